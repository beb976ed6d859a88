# Final timing repair

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_trim.tcl

load_corner_stage eco
set block [ord::get_db_block]
set report_dir $build_dir/reports
set summary [open $report_dir/touchup.txt w]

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

proc router_violations {} {
  set violations 0
  if {[file exists $::report_dir/touchup_drc.rpt]} {
    set stream [open $::report_dir/touchup_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  return $violations
}

# Returns the nets at the router's violations and those of the cells within reach of one
proc violation_nets {reach} {
  global block
  set names {}
  set boxes {}
  if {[file exists $::report_dir/touchup_drc.rpt]} {
    set stream [open $::report_dir/touchup_drc.rpt]
    set text [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      lappend names $name
    }
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
      lappend boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
  }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area bx1 by1 bx2 by2
      if {[$box xMin] / $units < $bx2 && [$box xMax] / $units > $bx1
          && [$box yMin] / $units < $by2 && [$box yMax] / $units > $by1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend names [[$iterm getNet] getName]
          }
        }
        break
      }
    }
  }
  lsort -unique $names
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed repair's layout on its own extraction
foreach {corner scale} $::wire_cap_scale {
  read_spef -corner $corner $build_dir/eco_$corner.spef
}
timing_summary "before the final repair"

# Repair what the last routing left
# The routing after the routed repair's last round can leave a few endpoints short (one
# endpoint at -0.014 ns of setup on run r10c) and the gate outputs apart (0.286 ns
# between the target gates there). One more trim of the clock roots and one more sizing
# step repair them, only the changed cells move, and only their nets are routed again.
set eco_setup_options {}
run_hook eco_repair_options
set before [cell_state]
global_route -start_incremental
read_clock_bounds 1 "final repair"
set trim_pad_prefix clock_final_pad
set trim_pads 0
set clock_nets [trim_clock_roots 1 $eco_insertion_aim $eco_aclk_insertion_aim]

# Bring the latest target gates back within the spread
# The trim cannot pad the gates of the deepest trees, whose sinks would pass the skew
# bound (the lookup table and a tile-map pair on run r10c), so the latest outputs lose
# pads ahead of them until they lie within the aimed share of the 0.2 ns target.
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell
      && [string match $regional_gate_pattern [string map {\\ ""} [$inst getName]]] && [in_named_region $inst]} {
    lappend targets $inst
  }
}
set outputs [lmap gate $targets {get_property [get_pins [$gate getName]/GCLK] arrival_max_rise}]
set limit [expr {[tcl::mathfunc::min {*}$outputs] + $gate_spread_target * $gate_spread_aim}]
set pulled 0
foreach gate $targets output $outputs {
  if {$output <= $limit} continue
  set pads [pads_ahead $gate CLK]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set count [expr {min([llength $pads], int(ceil(($output - $limit) / $eco_pad_delay)))}]
  set count [expr {-[bounded_count $sinks -$count]}]
  foreach pad [lrange $pads 0 [expr {$count - 1}]] {
    lappend clock_nets [remove_pad $pad]
    incr pulled
  }
  shift_sinks $sinks [expr {-$count * $eco_pad_delay}]
}
note [format "final repair: target gate outputs %.3f to %.3f ns, %d pads removed ahead of the gates after %.3f ns" \
  [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] $pulled $limit]

# Pad the SRAM clock pins that hold the skew open
# The SRAM clock pins lead their capture flops and are the earliest sinks of their domain.
# Where the latest sink lies more than the skew bound after one, that pin gets pads of its
# own, as long as it keeps sram_clock_lead_min over its capture flops, because the latest
# sinks lie deep under the output gate and no trim brings them earlier (run r12).
set sram_pads 0
dict for {sram captures} $sram_captures {
  set clock [dict get $sink_clock $sram]
  lassign [domain_range $clock {} 0] earliest latest
  set short [expr {$latest - $skew_bound - [dict get $sink_arrival $sram]}]
  if {$short <= 0} continue
  set count [expr {int(ceil($short / $eco_pad_delay))}]
  while {$count > 0 && [sram_lead $sram $captures [dict create $sram 1] [expr {$count * $eco_pad_delay}]] < $sram_clock_lead_min} {
    incr count -1
  }
  set escaped [string map {[ \\[ ] \\]} $sram]
  lassign [split $escaped /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  for {set pad 0} {$pad < $count} {incr pad} {
    set name clock_final_sram_pad_[incr sram_pads]
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $escaped] -location $location \
      -buffer_name $name -net_name ${name}_net
    lappend clock_nets ${name}_net
  }
  shift_sinks [list $sram] [expr {$count * $eco_pad_delay}]
  note [format "final repair: SRAM clock %s %.3f ns before the skew bound, %d pads, lead %.3f ns" \
    $sram $short $count [sram_lead $sram $captures {} 0]]
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin
set repaired [cell_state]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] eq [dict get $repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set after [cell_state]
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "final repair: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/touchup_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas and route again while the router leaves violations
set antennas [check_antennas -report_file $report_dir/touchup_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  detailed_route -output_drc $report_dir/touchup_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [router_violations]
if {$violations > 0} {
  hold_back_macro_corners
}
for {set pass 1} {$pass <= 3 && $violations > 0} {incr pass} {
  global_route -start_incremental
  set freed 0
  foreach name [violation_nets 10.0] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  global_route -end_incremental
  note "clean pass $pass: $violations router violations before, $freed nets routed again"
  detailed_route -output_drc $report_dir/touchup_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [router_violations]
}
set antennas [check_antennas -report_file $report_dir/touchup_antennas.rpt]
note "routed repair: $violations router violations"
note "routed repair: $antennas antenna violations"

save_stage touchup

# Time the repaired layout
extract_routed touchup
timing_summary "routed repair"
find_sram_captures
report_clock_bounds "routed repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/touchup_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/touchup_hold_paths.txt
close $summary
