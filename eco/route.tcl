# Detailed routing of the ECO's changed nets

source [file dirname [info script]]/../flow/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/clock_trim.tcl

load_corner_stage eco_global
set block [ord::get_db_block]
set report_dir $build_dir/reports
set summary [open $report_dir/eco_route.txt w]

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
  if {[file exists $::report_dir/eco_drc.rpt]} {
    set stream [open $::report_dir/eco_drc.rpt]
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
  if {[file exists $::report_dir/eco_drc.rpt]} {
    set stream [open $::report_dir/eco_drc.rpt]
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

# Returns the nets that the router's violations name
proc violation_named_nets {} {
  set names {}
  if {[file exists $::report_dir/eco_drc.rpt]} {
    set stream [open $::report_dir/eco_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      lappend names $name
    }
    close $stream
  }
  lsort -unique $names
}

# Options of the layout tool for the routing and repairs of this change, if it has any
set ::eco_repair_extra {}
# They lie in the folder that ECO_HOOKS names, apart from the release's hooks, whose stages
# they would otherwise touch.
if {[info exists ::env(ECO_HOOKS)] && [file exists $::env(ECO_HOOKS)/eco_layout_options.tcl]} {
  source $::env(ECO_HOOKS)/eco_layout_options.tcl
}

# Read the released cells, which keep their places
set start_places [cell_state]
set stream [open $build_dir/eco_released_cells.txt]
set released [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set released $name 1
}
close $stream

# Read the nets that the change touched
set stream [open $build_dir/eco_changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set changed $name 1
}
close $stream

# Route the changed nets only
# Every other net keeps its released wires: it is marked do-not-touch, so the router
# neither routes it again nor moves its wires.
proc route_changed_nets {{first {}}} {
  global block changed report_dir
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # The layout tool may be told to let the released wires give way last
  set extra {}
  if {[llength [info procs eco_route_options]] == 1} {
    set extra [eco_route_options $held $first]
  }
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 20 -verbose 1 {*}$extra
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Legalize the cells that are not released, with every released cell locked
proc legalize_new {} {
  global block released
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Released nets on late paths
# The nets of paths within 0.5 ns of the clock at the slow corner, on the global route's
# timing, are routed first and give way last wherever the layout tool can be told so.
set late_nets [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max 0.5 -sort_by_slack] {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net] != 1} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && ![dict exists $changed [$db_net getName]]} {
      dict set late_nets [$db_net getName] $db_net
    }
  }
}
note "route: [dict size $late_nets] released nets on paths within 0.5 ns of the clock"

# Route the nets that the global route left without wires
# The router keeps the released wires. Where it still reports violations after a bounded
# number of iterations, the nets at and near each one are freed and routed again.
route_changed_nets [dict values $late_nets]

# Route again the released nets that the router lengthened
# The router keeps the released wires but moves them to make way for the change, and on
# trial e11 it lengthened three released nets on the worst paths by 390 to 570 um (net26029
# from 1.39 to 1.96 mm). A released net whose wire grew by over a tenth and 10 um is freed,
# routed globally again and then in detail ahead of all others.
proc base_lengths {} {
  global build_dir
  set lengths [dict create]
  set stream [open $build_dir/eco_base_lengths.txt]
  foreach line [split [string trim [read $stream]] \n] {
    dict set lengths [lindex $line 0] [lindex $line 1]
  }
  close $stream
  return $lengths
}
proc grown_nets {lengths} {
  global block
  set grown {}
  set most 0.0
  dict for {name length} $lengths {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set now [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    if {$now > 1.1 * $length + 10.0} {
      lappend grown $net
      set most [expr {max($most, $now - $length)}]
    }
  }
  return [list $grown $most]
}
set lengths [base_lengths]

for {set round 1} {$round <= 2} {incr round} {
  lassign [grown_nets $lengths] grown most
  note [format "restore round %d: %d released nets grew by over a tenth, by up to %.1f um" $round [llength $grown] $most]
  if {[llength $grown] == 0} break
  global_route -start_incremental
  foreach net $grown {
    odb::dbWire_destroy [$net getWire]
    dict set changed [$net getName] 1
  }
  global_route -end_incremental
  route_changed_nets [concat $grown [dict values $late_nets]]
}

# Clear the router's last violations and the antenna violations
set violations [router_violations]
for {set pass 1} {$pass <= 3 && $violations > 0} {incr pass} {
  global_route -start_incremental
  set freed 0
  # The nets that a violation names are freed, released or not, and the changed nets near it
  set named [violation_named_nets]
  foreach name [violation_nets 10.0] {
    if {![dict exists $changed $name] && [lsearch -exact $named $name] < 0} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set changed $name 1
      incr freed
    }
  }
  global_route -end_incremental
  note "clean pass $pass: $violations router violations before, $freed nets routed again"
  route_changed_nets [dict values $late_nets]
  set violations [router_violations]
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  legalize_new
  route_changed_nets [dict values $late_nets]
  set violations [router_violations]
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
}

lassign [grown_nets $lengths] grown most
note [format "route: %d released nets longer by over a tenth, by up to %.1f um" [llength $grown] $most]
note "route: $violations router violations"
note "route: $antennas antenna violations"
write_db $build_dir/eco_routed.odb
extract_routed eco_routed
timing_summary "routed"

# Repair the new logic on the extracted wires
# Released cells and the nets that the change left alone are held, so the repair sizes
# and buffers the new logic and buffers the changed nets only.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [cell_state]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -setup -setup_margin 0.1 -skip_last_gasp {*}$::eco_repair_extra
repair_timing -hold -hold_margin 0.05 {*}$::eco_repair_extra
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach object $held {
  $object setDoNotTouch 0
}
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend fresh $inst
  }
}
note "routed repair: [llength $fresh] cells added"
if {[llength $fresh] > 0} {
  legalize_new

  # Route the nets that the repair changed
  set after [cell_state]
  set rerouted [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
        dict set changed [$net getName] 1
      }
    }
  }
  global_route -start_incremental
  # A released net keeps its wire: the repair changed only the size of a new cell on it,
  # whose pin the router joins in place. Routed anew, 91 of them came out a tenth longer
  # on trial e16.
  set kept 0
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      if {[dict exists $lengths $name]} {
        incr kept
        continue
      }
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  note "routed repair: [dict size $rerouted] nets changed, $kept released nets of them keep their wires"
  route_changed_nets [dict values $late_nets]
  set violations [router_violations]
  for {set pass 1} {$pass <= 3 && $violations > 0} {incr pass} {
    global_route -start_incremental
    set freed 0
    # The nets that a violation names are freed, released or not, and the changed nets near it
    set named [violation_named_nets]
    foreach name [violation_nets 10.0] {
      if {![dict exists $changed $name] && [lsearch -exact $named $name] < 0} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set changed $name 1
        incr freed
      }
    }
    global_route -end_incremental
    note "routed repair clean pass $pass: $violations router violations before, $freed nets routed again"
    route_changed_nets [dict values $late_nets]
    set violations [router_violations]
  }
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
}
note "routed repair: $violations router violations"
note "routed repair: $antennas antenna violations"

lassign [grown_nets $lengths] grown most
note [format "routed repair: %d released nets longer by over a tenth, by up to %.1f um" [llength $grown] $most]

# Count the released cells that the routing stage moved
set moved 0
dict for {name state} $start_places {
  if {![dict exists $released $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lrange $state 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
note "moves: $moved released cells moved in the routing stage"

save_stage touchup
extract_routed touchup
timing_summary "routed repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/eco_hold_paths.txt
close $summary
