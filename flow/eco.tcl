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

  # Even out the regional gate outputs on the extracted trunk
  # The trunk's routed wires spread the gates' clock pins by about 0.1 ns more than the
  # placement estimate that the tree stage trimmed on, so early gates get pads here. A pad
  # that the tree stage put behind such a gate moves ahead of it, so that its flops keep
  # their arrival; padding ahead alone raised the insertion delay from 2.95 to 3.22 ns.
  set moved_nets {}
  if {$round == 1} {
    set gates {}
    set outputs {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
      if {![string match $regional_gate_pattern [string map {\\ ""} [$inst getName]]]} continue
      lappend gates $inst
      lappend outputs [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}$outputs]
    set trim_pads 0
    set moved_pads 0
    foreach gate $gates output $outputs {
      set count [expr {int(round(($latest - $output) / $eco_pad_delay))}]
      lassign [$gate getLocation] x y
      for {set pad 0} {$pad < $count} {incr pad} {
        set name clock_eco_pad_[incr trim_pads]
        insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$gate getName]/CLK] \
          -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
          -buffer_name $name -net_name ${name}_net
        set gated [[$gate findITerm GCLK] getNet]
        set behind ""
        foreach iterm [$gated getITerms] {
          if {![$iterm isOutputSignal] && [string match clock_subtree_pad_* [[$iterm getInst] getName]]} {
            set behind [$iterm getInst]
          }
        }
        if {$behind eq ""} continue
        set output [[$behind findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads $iterm
          }
        }
        # The tree stage froze its clock cells, so these few are released for the move.
        $behind setDoNotTouch 0
        foreach iterm $loads {
          [$iterm getInst] setDoNotTouch 0
          $iterm disconnect
          $iterm connect $gated
        }
        odb::dbInst_destroy $behind
        odb::dbNet_destroy $output
        lappend moved_nets $gated
        incr moved_pads
      }
    }
    note [format "round 1: regional gate outputs spread %.3f ns, %d trim pads, %d pads moved from behind the gates" \
      [expr {$latest - [tcl::mathfunc::min {*}$outputs]}] $trim_pads $moved_pads]
  }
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
  foreach net $moved_nets {
    dict set touched [$net getName] $net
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
}

# Repair what antennas are left and route again
for {set pass 1} {$pass <= $antenna_passes && $antennas > 0} {incr pass} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
  note "antenna pass $pass: $antennas antenna violations"
}

# Count router violations
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set stream [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note "routed repair: $violations router violations"
note "routed repair: $antennas antenna violations"

save_stage eco

# Time the repaired layout
extract_routed eco
timing_summary "routed repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/eco_hold_paths.txt
close $summary
