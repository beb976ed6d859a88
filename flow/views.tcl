# Hand-off views

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

switch $view {
  abstract {
    read_libraries
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  }
  netlist {
    read_libraries
    read_db $build_dir/final.odb
    write_verilog $views_dir/$top.v
    write_verilog -include_pwr_gnd $views_dir/${top}_power.v
  }
  constraints {
    # Write one file for each mode as the timer reads it behind the tree
    read_libraries
    read_db $build_dir/final.odb
    set ::clock_tree_built 1
    set mode $::env(MODE)
    read_sdc $::env([string toupper $mode]_SDC)
    write_sdc -map_hpins $views_dir/${top}_$mode.sdc
  }
  liberty {
    # Read one corner alone, because with several loaded a model takes the slow
    # clock-to-output at the fast corner too. The drivers of the ports are left out, since
    # they name the slow library and would be counted into every arc.
    set corner $::env(CORNER)
    set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $build_dir/final.odb
    set source [open $func_sdc]
    set lines {}
    foreach line [split [read $source] \n] {
      if {![string match set_driving_cell* [string trim $line]]} {
        lappend lines $line
      }
    }
    close $source
    set model_sdc $views_dir/model_func.sdc
    set stream [open $model_sdc w]
    puts $stream [join $lines \n]
    close $stream
    set ::clock_tree_built 1
    read_sdc $model_sdc
    # The corner's own copy of the extraction, with sign-off's capacitance unit
    read_spef $views_dir/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  }
  default {
    error "unknown view $view"
  }
}
puts "Wrote view $view"
