# Placement report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Time each clock
set summary [open $report_dir/place_summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
  set worst ""
  set total 0.0
  set count 0
  foreach path_end $ends {
    if {[get_name [get_property $path_end endpoint_clock]] ne $name} continue
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  puts $summary [format "setup %-8s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $name $worst $total $count]
}
puts $summary [format "hold worst %.3f ns with ideal clocks" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Measure utilization and regions
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts $summary [format "placed cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set region_file [open $build_dir/engine_regions.txt]
foreach line [split [string trim [read $region_file]] \n] {
  lassign $line name prefix x1 y1 x2 y2
  set box [odb::Rect [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  set inside_area 0.0
  set members 0
  set members_inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
    if {$inside} {
      set inside_area [expr {$inside_area + $area}]
    }
    if {[string equal -length [string length $prefix] $prefix [string map {\\ ""} [$inst getName]]]} {
      incr members
      incr members_inside $inside
    }
  }
  set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts $summary [format "region %s density %.1f%%, %d of %d engine cells inside" \
    $name [expr {100 * $inside_area / $region_area}] $members_inside $members]
}
close $region_file

# Count gated flops
lassign [gating_share] flops gated
puts $summary [format "flops %d, behind a clock gate %d, share %.1f%%" $flops $gated [expr {100.0 * $gated / max(1, $flops)}]]
close $summary

# Write paths and checks
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/place_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt

# Estimate congestion
# The router writes its congestion report only where gcells overflow.
set congestion_file $report_dir/place_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
report_wire_length -global_route -summary > $report_dir/place_wire_length.txt
set overflow_count 0
if {[file exists $congestion_file]} {
  set congestion [open $congestion_file]
  set overflow_count [regexp -all {violation type} [read $congestion]]
  close $congestion
}
set summary [open $report_dir/place_summary.txt a]
puts $summary "global route: $overflow_count congested gcell markers"
close $summary

puts "Placement report written to $report_dir"
