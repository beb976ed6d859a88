# Routed repair

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corner_stage route
set block [ord::get_db_block]
set report_dir $build_dir/reports
set summary [open $report_dir/eco.txt w]

proc note {text} {
  global summary
  puts $summary $text
  flush $summary
  puts $text
}

proc timing_summary {stage} {
  foreach path_delay {max min} {
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      note "$stage: worst [expr {$path_delay eq "max" ? "setup" : "hold"}] slack at $corner $worst ns"
    }
  }
  note "$stage: setup TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
  note "$stage: hold TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
  note "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

# Returns each instance's master and place, to find what a repair touched.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair on the extracted wires
# Each round repairs limits, setup and hold on sign-off's extraction, moves only the new
# and resized cells, and routes again every net whose pins were touched.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_routed eco
  timing_summary "routed, before round $round"
  set before [cell_state]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement

  # Free the wires of the touched nets
  set after [cell_state]
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      note "round $round removed $name"
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
  note "round $round: $antennas antenna violations"
  if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

# Count router violations
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set stream [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note "routed repair: $violations router violations"

save_stage eco

# Time the repaired layout
extract_routed eco
timing_summary "routed repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/eco_hold_paths.txt
close $summary
