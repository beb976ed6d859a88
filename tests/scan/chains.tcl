# Scan chain trace

source [file dirname [info script]]/../../flow/settings.tcl

set def_file $::env(SCAN_DEF)
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "Tracing chains in $def_file"

# Cells that pass scan data on unchanged or inverted
proc passes_through {master_name} {
  expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name] ||
        [string match sg13g2_dlygate* $master_name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find every scan input, lockup latch or scan output that a net reaches
# Each result is {kind object inverted latches}.
proc scan_loads {net inverted latches} {
  global lockup_latch
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master_name]} {
      lappend found [list flop $inst $inverted $latches]
    } elseif {$pin eq "D" && $master_name eq $lockup_latch} {
      lappend found {*}[scan_loads [[$inst findITerm Q] getNet] $inverted [concat $latches [list [$inst getName]]]]
    } elseif {[passes_through $master_name]} {
      set flip [string match sg13g2_inv_* $master_name]
      lappend found {*}[scan_loads [output_net $inst] [expr {$inverted ^ $flip}] $latches]
    }
  }
  return $found
}

proc plain_name {name} {
  string map {\\ ""} $name
}

# Name a cell as the netlist writes it
proc verilog_name {name} {
  set name [plain_name $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
puts "Scan flops: $scan_flops, scan inputs: $chain_count"

# Walk each chain from its scan input
set failures 0
set visited [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$bterm getNet] 0 {}]
  set members {}
  set latch_count 0
  set end ""
  while {1} {
    if {[llength $loads] != 1} {
      set last [expr {[llength $members] ? [lindex $members end 0] : "scan_in\[$chain\]"}]
      puts "FAIL chain $chain: [llength $loads] scan loads after $last"
      incr failures
      break
    }
    lassign [lindex $loads 0] kind object inverted latches
    incr latch_count [llength $latches]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        puts "FAIL chain $chain ends on $object"
        incr failures
      }
      set end [list $object $inverted]
      break
    }
    set name [plain_name [$object getName]]
    if {[dict exists $visited $name]} {
      puts "FAIL chain $chain: $name is already in chain [dict get $visited $name]"
      incr failures
      break
    }
    dict set visited $name $chain
    lappend members [list $name $inverted]
    set loads [scan_loads [[$object findITerm Q] getNet] 0 {}]
  }
  puts "Chain $chain: [llength $members] flops, $latch_count lockup latches"
  lappend chains [list $members [lindex $end 1]]
}
if {[dict size $visited] != $scan_flops} {
  puts "FAIL [expr {$scan_flops - [dict size $visited]}] scan flops are in no chain"
  incr failures
}

# Write the chain list and the testbench table
# A flop's inversion is counted from the scan input of its own chain, the scan output's
# from the last flop.
set list_file [open $out_dir/chains.txt w]
set table [open $out_dir/chains.svh w]
set lengths {}
set out_inverted {}
set index 0
set chain 0
foreach entry $chains {
  lassign $entry members end_inverted
  lappend lengths [llength $members]
  lappend out_inverted [expr {$end_inverted eq "" ? 0 : $end_inverted}]
  puts $list_file "chain $chain length [llength $members]"
  set parity 0
  set position 0
  foreach member $members {
    lassign $member name inverted
    set parity [expr {$parity ^ $inverted}]
    puts $list_file "  $position $name[expr {$parity ? " inverted" : ""}]"
    puts $table "assign probe\[$index\] = dut.[verilog_name $name].Q;"
    puts $table "initial place\[$index\] = '{$chain, $position, $parity, \"$name\"};"
    incr position
    incr index
  }
  lset out_inverted end [expr {[lindex $out_inverted end] ^ $parity}]
  incr chain
}
close $list_file
close $table
set header [open $out_dir/chains_size.svh w]
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam int FLOPS = $index;"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit OUT_INVERTED \[CHAINS\] = '{[join $out_inverted {, }]};"
close $header
puts "Chain list written to $out_dir/chains.txt"

if {$failures} {
  puts "FAIL scan chain trace: $failures faults"
  exit 1
}
puts "Chain trace: $chain_count chains, $index flops, lengths [lsort -integer -unique $lengths]"
