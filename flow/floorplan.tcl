# Floorplan

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

read_libraries
read_verilog $build_dir/synth/synth.v
link_design $top
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale_x [expr {$die_width / $plan_width}]
set scale_y [expr {$die_height / $plan_height}]

# Make the die and rows
set core_right [expr {$die_width - $core_inset_x}]
set core_top [expr {$die_height - $core_inset_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y $core_right $core_top]

# Make routing tracks
# The platform's tracks miss the cell grid, so Metal1 to Metal5 take the cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place macros by group
set core_box [$block getCoreArea]
set row_height 3.78
set site_width 0.48
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set placed_macros {}
foreach group $macro_groups {
  lassign $group name pattern master slots
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != [llength $slots]} {
    error "macro group $name: [llength $found] instances of $master match $pattern, [llength $slots] slots"
  }
  foreach inst_name $found slot $slots {
    lassign $slot x y orientation
    set x [expr {$core_x + round(($x * $scale_x - $core_x) / $site_width) * $site_width}]
    set y [expr {$core_y + round(($y * $scale_y - $core_y) / $row_height) * $row_height}]
    place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation
    [$block findInst $inst_name] setPlacementStatus FIRM
    lappend placed_macros $inst_name
    puts "Placed $name macro $inst_name at $x $y $orientation"
  }
}

# Check that no macro is left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [$inst getName]] < 0} {
    error "macro [$inst getName] belongs to no group"
  }
}

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Measure utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu) / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Core area %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100 * $utilization}]]

# Make engine regions
# Each region is sized from its engine's own cells at the region utilization and holds the
# engine and its regional gate. The regions guide global placement only and are released
# before repair and legalization, so their boxes are also kept in a file for the reports.
set region_log {}
set region_file [open $build_dir/engine_regions.txt w]
foreach entry $engine_regions {
  lassign $entry index centre_x centre_y aspect
  set members [find_insts "gen_engine\[$index\]."]
  if {![llength $members]} {
    puts "No engine $index in this netlist, region skipped"
    continue
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set region_area [expr {$area / $engine_region_utilization}]
  set height [expr {sqrt($region_area / $aspect)}]
  set width [expr {$region_area / $height}]
  set x1 [expr {$centre_x * $scale_x - $width / 2}]
  set y1 [expr {$centre_y * $scale_y - $height / 2}]
  set x2 [expr {$x1 + $width}]
  set y2 [expr {$y1 + $height}]
  set region [odb::dbRegion_create $block engine_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region engine_$index]
  foreach inst $members {
    $group addInst $inst
  }
  lappend region_log [format "engine %d: %d cells, %.0f um2, region %.0f x %.0f um at (%.0f, %.0f)" \
    $index [llength $members] $area $width $height $x1 $y1]
  puts $region_file [format "engine_%d gen_engine\[%d\]. %.3f %.3f %.3f %.3f %.1f" $index $index $x1 $y1 $x2 $y2 $area]
}
close $region_file
puts [join $region_log \n]

# Place pins
set edge_length(top) $die_width
set edge_length(bottom) $die_width
set edge_length(left) $die_height
set edge_length(right) $die_height
# Each place is scaled with the die and then put on the site grid, because a scaled place
# left the pin's edges off the manufacturing grid.
foreach entry $pin_places {
  lassign $entry port layer offset edge
  if {$edge eq "top" || $edge eq "bottom"} {
    set x [expr {round($offset * $scale_x / $site_width) * $site_width}]
    set y [expr {$edge eq "top" ? $die_height : 0.0}]
  } else {
    set x [expr {$edge eq "right" ? $die_width : 0.0}]
    set y [expr {round($offset * $scale_y / $row_height) * $row_height}]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.3 1.0}
}
foreach entry $pin_regions {
  lassign $entry edge from to patterns
  set scale [expr {$edge eq "top" || $edge eq "bottom" ? $scale_x : $scale_y}]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region $edge:[expr {$from * $scale}]-[expr {$to * $scale}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

# Set routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan

# Write the floorplan report
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core area %.0f um2" $die_width $die_height $core_area]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]
puts $report [join $region_log \n]
close $report
