# Idle against full-load standard-cell power

source [file dirname [info script]]/../../flow/settings.tcl

set def_file $::env(POWER_DEF)
set full_saif $::env(POWER_FULL_SAIF)
set idle_saif $::env(POWER_IDLE_SAIF)
set report_file $::env(POWER_REPORT)
set limit 0.15

proc give_up {text} {
  puts "FAIL idle power: $text"
  exit 1
}

foreach file [list $def_file $full_saif $idle_saif] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}

# Load the slow corner and the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    give_up "$spef_file is missing"
  }
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]

# Put a simulated activity on every net's driver
# The simulator writes activity by net, which the power reader does not map onto the
# pins of a flat netlist, so each net's toggle count and high time go to its driver here.
proc annotate {saif_file} {
  global block
  set channel [open $saif_file]
  set duration 0
  set nets 0
  set missing 0
  set unknown_time 0
  set total_time 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> value]} {
      set duration $value
      continue
    }
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx toggles]} continue
    if {$duration == 0} {
      give_up "$saif_file gives no duration ahead of its nets"
    }
    set plain [string map {\\ ""} $name]
    set net [$block findNet [string map {[ \\[ ] \\]} $plain]]
    if {$net eq "NULL"} {
      set net [$block findNet $plain]
    }
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    incr nets
    incr unknown_time $tx
    incr total_time [expr {$t0 + $t1 + $tx}]
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$pin eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set pin [sta::find_pin [$bterm getName]]
        }
      }
    }
    if {$pin eq "" || $pin eq "NULL" || [sta::is_clock_src $pin]} continue
    set density [expr {$toggles / ($duration * 1e-12)}]
    set duty [expr {double($t1) / $duration}]
    sta::set_power_pin_activity $pin $density $duty
  }
  close $channel
  list $nets $missing [expr {$total_time ? double($unknown_time) / $total_time : 1.0}] [expr {$duration * 1e-6}]
}

# Read the groups of the power report
# The result is a dict of group totals in watts.
proc power_groups {} {
  global report_file
  set temporary $report_file.groups
  report_power > $temporary
  set channel [open $temporary]
  set text [read $channel]
  close $channel
  file delete $temporary
  set groups [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      give_up "the power report has no $group line"
    }
  }
  return $groups
}

proc cell_power {groups} {
  expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3] - [lindex [dict get $groups Pad] 3]}
}

set results [dict create]
foreach {mode saif_file} [list full $full_saif idle $idle_saif] {
  puts "Annotating $mode activity from $saif_file"
  lassign [annotate $saif_file] nets missing unknown window_us
  puts [format "  %d nets annotated, %d not found, %.2f%% of the time unknown, window %.1f us" $nets $missing [expr {100 * $unknown}] $window_us]
  if {$nets == 0 || $missing > 0} {
    give_up "$missing of [expr {$nets + $missing}] nets in $saif_file are not in the design"
  }
  if {$unknown > 0.05} {
    give_up [format "%.2f%% of the $mode window is unknown in simulation" [expr {100 * $unknown}]]
  }
  set groups [power_groups]
  dict set results $mode [list $groups [cell_power $groups] $nets $window_us]
  puts [format "  standard-cell power %.3f mW" [expr {1e3 * [cell_power $groups]}]]
}

# Compare and write the report
set full_power [lindex [dict get $results full] 1]
set idle_power [lindex [dict get $results idle] 1]
if {$full_power <= 0} {
  give_up "full-load power is $full_power W"
}
set ratio [expr {$idle_power / $full_power}]
set report [open $report_file w]
puts $report "design $def_file"
puts $report "corner slow 1.08 V 125 C, parasitics $parasitics"
puts $report [format "%-6s %10s %10s %10s %10s %12s %10s" mode "seq mW" "comb mW" "clock mW" "macro mW" "std cell mW" "window us"]
foreach mode {full idle} {
  lassign [dict get $results $mode] groups power nets window_us
  puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f %12.3f %10.1f" $mode \
    [expr {1e3 * [lindex [dict get $groups Sequential] 3]}] [expr {1e3 * [lindex [dict get $groups Combinational] 3]}] \
    [expr {1e3 * [lindex [dict get $groups Clock] 3]}] [expr {1e3 * [lindex [dict get $groups Macro] 3]}] \
    [expr {1e3 * $power}] $window_us]
}
puts $report [format "idle against full load: %.1f%%, limit %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
close $report
puts "Report written to $report_file"

if {$ratio > $limit} {
  puts [format "FAIL idle power: %.1f%% of full load, above %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
  exit 1
}
puts [format "PASS idle power: %.1f%% of full load (limit %.0f%%)" [expr {100 * $ratio}] [expr {100 * $limit}]]
