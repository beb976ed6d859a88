# Gated flop share

source [file dirname [info script]]/settings.tcl

set def_file $::env(SHARE_DEF)
set report_file $::env(SHARE_REPORT)
set target 0.90
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "Counting gated flops in $def_file"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk a clock pin back to its port
# The result is the number of clock gates on the way, or an error where the walk meets a
# cell that is neither a buffer, an inverter nor a clock gate.
proc gates_above {iterm} {
  global clock_gate_cell
  set gates 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return $gates
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $clock_gate_cell} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master_name [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] is more than 64 cells deep"
}

# Find the lockup latches
# A lockup latch passes scan data from one chain flop to the next, so its output reaches
# only scan inputs.
proc lockup {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

# Count sequential cells and their gated share
set flops 0
set gated 0
set lockups 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || $master_name eq $clock_gate_cell} continue
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} continue
  if {[string match sg13g2_dl* $master_name] && [lockup $inst]} {
    incr lockups
    continue
  }
  incr flops
  dict incr by_master $master_name
  if {[catch {gates_above $clock_pin} gates]} {
    puts "FAIL gated flop share: $gates"
    exit 1
  }
  if {$gates > 0} {
    incr gated
  }
}
if {$flops == 0} {
  puts "FAIL gated flop share: no sequential cells found in $def_file"
  exit 1
}
set share [expr {double($gated) / $flops}]

# Write the report
set report [open $report_file w]
puts $report "design $def_file"
dict for {master_name count} $by_master {
  puts $report "sequential cells $master_name: $count"
}
puts $report "lockup latches left out: $lockups"
puts $report [format "behind a clock gate: %d of %d, share %.1f%%, target %.0f%%" $gated $flops [expr {100 * $share}] [expr {100 * $target}]]
close $report
puts [format "Sequential cells %d, lockup latches left out %d, behind a clock gate %d" $flops $lockups $gated]
puts "Report written to $report_file"

if {$share < $target} {
  puts [format "FAIL gated flop share: %.1f%% below %.0f%%" [expr {100 * $share}] [expr {100 * $target}]]
  exit 1
}
puts [format "PASS gated flop share: %.1f%% (target %.0f%%)" [expr {100 * $share}] [expr {100 * $target}]]
