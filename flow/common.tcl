# Shared stage steps

proc read_libraries {} {
  global tech_lef cell_lef macro_lefs slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build_dir func_sdc platform_dir dont_use_cells
  read_libraries
  read_db $build_dir/$stage.odb
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  run_hook repair_options
  puts "Loaded stage $stage"
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
  puts "Saved stage $stage"
}

proc find_insts {prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length $length $prefix [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_flop {master_name} {
  expr {[string match sg13g2_*df* $master_name]}
}

proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return port
}

proc gating_share {} {
  global clock_gate_cell
  set flops 0
  set gated 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_flop [$master getName]]} continue
    incr flops
    if {[clock_source [[$inst findITerm CLK] getNet]] eq $clock_gate_cell} {
      incr gated
    }
  }
  return [list $flops $gated]
}

# Tool hooks
# A stage may hand a step to the layout tool's own commands. The hooks lie in the folder
# that LAYOUT_HOOKS names, and a stage without that folder runs on without them.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}
