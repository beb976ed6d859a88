# Floorplan and scan check

source [file dirname [info script]]/settings.tcl

set stage $::env(STAGE)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$stage.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Read the open items
# A miss whose key stands in signoff/pending is reported but does not fail the check.
set pending_keys {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend pending_keys [lindex [string trim $line] 0]
    }
  }
  close $pending_file
}

proc judge {ok text {key ""}} {
  global failures pending_keys
  if {$ok} {
    puts "PASS $text"
  } elseif {$key ne "" && [lsearch -exact $pending_keys $key] >= 0} {
    puts "PENDING $text ($key)"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

# Check the outline
# The die area goal is read from the locked limits, where sign-off reads it too.
set die [$block getDieArea]
set die_width_um [microns [$die dx]]
set die_height_um [microns [$die dy]]
set ratio [expr {$die_width_um / $die_height_um}]
judge [expr {abs($ratio - $die_ratio) <= $die_ratio_tolerance}] \
  [format "die %.2f x %.2f um, ratio %.5f within %.3f of %.2f" \
    $die_width_um $die_height_um $ratio $die_ratio_tolerance $die_ratio]
set limits_path signoff/$top.limits.toml
set area_goal ""
if {[file exists $limits_path]} {
  set limits_file [open $limits_path]
  set section ""
  set figure ""
  foreach line [split [read $limits_file] \n] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      set section $line
      set figure ""
    } elseif {$section eq {[[goal]]}} {
      regexp {^figure\s*=\s*"([^"]*)"} $line -> figure
      if {$figure eq "die_area_um2"} {
        regexp {^max\s*=\s*([0-9.]+)} $line -> area_goal
      }
    }
  }
  close $limits_file
}
set die_area [expr {$die_width_um * $die_height_um}]
if {$area_goal eq ""} {
  judge 0 "die area: no die_area_um2 goal with a max in $limits_path"
} else {
  judge [expr {$die_area <= $area_goal}] [format "die area %.0f um2 within %.0f um2" $die_area $area_goal]
}

# Check utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / $core_area}]
judge [expr {$utilization <= $target_utilization}] \
  [format "utilization %.1f%% within %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]] \
  floorplan_utilization

# Check macros
judge [expr {[llength $macros] == 12}] "[llength $macros] macros placed, 12 expected"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  judge [expr {[$inst getOrient] in $allowed_orientations}] "macro $name orientation [$inst getOrient]"
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "macro $name inside the core"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap [expr {2 * $macro_halo * $dbu}]
    if {[$a xMin] < [$b xMax] + $gap && [$b xMin] < [$a xMax] + $gap && [$a yMin] < [$b yMax] + $gap && [$b yMin] < [$a yMax] + $gap} {
      judge 0 "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] keep their halos apart"
    }
  }
}

# Check keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {$macro_halo * $dbu - 1}]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      incr intruders
      break
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells inside macro halos of $macro_halo um"

# Check engine regions
# The regions guide global placement only, so they are read from the floorplan's list.
set region_file [open $build_dir/engine_regions.txt]
set regions [split [string trim [read $region_file]] \n]
close $region_file
judge [expr {[llength $regions] == [llength $engine_regions]}] "[llength $regions] engine regions, [llength $engine_regions] expected"
foreach line $regions {
  lassign $line name prefix x1 y1 x2 y2 member_area
  set region_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  judge [expr {$member_area / $region_area <= $engine_region_utilization + 0.005}] \
    [format "region %s sized for its engine at %.1f%%" $name [expr {100 * $member_area / $region_area}]]
  set bx1 [expr {$x1 * $dbu}]
  set by1 [expr {$y1 * $dbu}]
  set bx2 [expr {$x2 * $dbu}]
  set by2 [expr {$y2 * $dbu}]
  judge [expr {$bx1 >= [$core xMin] && $by1 >= [$core yMin] && $bx2 <= [$core xMax] && $by2 <= [$core yMax]}] \
    "region $name inside the core"
  foreach macro $macros {
    set m [$macro getBBox]
    if {$bx1 < [$m xMax] && [$m xMin] < $bx2 && $by1 < [$m yMax] && [$m yMin] < $by2} {
      judge 0 "region $name clear of macro [$macro getName]"
    }
  }
  set members 0
  set inside 0
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $prefix] $prefix [string map {\\ ""} [$inst getName]]]} continue
    incr members
    lassign [$inst getLocation] x y
    if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
      incr inside
    }
  }
  judge [expr {$members > 0 && $inside >= 0.95 * $members}] "region $name holds $inside of $members engine cells"
}

# Check pin sides
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box xMin] <= [$die xMin]} { return left }
  return inside
}
proc pin_offset {bterm edge} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge eq "top" || $edge eq "bottom"} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set scale_x [expr {[microns [$die dx]] / $plan_width}]
set scale_y [expr {[microns [$die dy]] / $plan_height}]
set misplaced 0
set judged 0
foreach entry $pin_regions {
  lassign $entry edge from to patterns
  set scale [expr {$edge eq "top" || $edge eq "bottom" ? $scale_x : $scale_y}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match [string map {\[ \\\[ \] \\\]} $pattern] $name]} {
        set match 1
      }
    }
    if {!$match} continue
    incr judged
    set offset [pin_offset $bterm $edge]
    if {[pin_edge $bterm] ne $edge || $offset < $from * $scale - 1 || $offset > $to * $scale + 1} {
      puts "  $name at [pin_edge $bterm] [format %.1f $offset], expected $edge $from to $to"
      incr misplaced
    }
  }
}
foreach entry $pin_places {
  lassign $entry name layer offset edge
  set bterm [$block findBTerm $name]
  incr judged
  set scale [expr {$edge eq "top" || $edge eq "bottom" ? $scale_x : $scale_y}]
  if {$bterm eq "NULL" || [pin_edge $bterm] ne $edge || abs([pin_offset $bterm $edge] - $offset * $scale) > 5} {
    puts "  $name not at $edge $offset"
    incr misplaced
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    incr signal_ports
  }
}
judge [expr {$misplaced == 0 && $judged == $signal_ports}] \
  "pin sides: $judged of $signal_ports signal ports judged, $misplaced misplaced"

# Check scan
set flops 0
set plain 0
set loose 0
set stitched 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master_name]} continue
  incr flops
  if {![string match sg13g2_sdf* $master_name]} {
    incr plain
    continue
  }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "NULL"} {
    incr loose
  }
}
proc past_buffers {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[past_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc reaches_port {net name} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm X] getNet] $name]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL" && [llength [past_buffers $net]] > 0} {
    incr stitched
  }
}
judge [expr {$plain == 0 && $flops > 0}] "$flops flops, $plain without scan"
judge [expr {$loose == 0}] "$loose scan flops with an open scan enable"
if {$stitched == 0} {
  puts "SKIP chain count and balance: the chains are not stitched at stage $stage"
} else {
  set lengths {}
  set ends_ok 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set steps 0
    while {$net ne "NULL" && $steps <= $flops} {
      incr steps
      set next "NULL"
      foreach iterm [past_buffers $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && $master_name eq $lockup_latch)} {
          set next [[$inst findITerm Q] getNet]
          if {$pin eq "SCD"} {
            incr length
          }
        }
      }
      if {$next eq "NULL" && [reaches_port $net "scan_out\[$chain\]"]} {
        incr ends_ok
      }
      set net $next
    }
    lappend lengths $length
  }
  judge [expr {$ends_ok == $scan_chains}] "$ends_ok of $scan_chains chains end on their scan output"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  judge [expr {[llength $lengths] == $scan_chains && $longest - $shortest <= 1 && [tcl::mathop::+ {*}$lengths] == $flops}] \
    "$scan_chains chains of $shortest to $longest flops cover [tcl::mathop::+ {*}$lengths] of $flops"
}

# Check routing layers
regexp {^(\S+)-(\S+)$} $signal_layers -> lowest highest
judge [expr {$highest eq $highest_signal_layer && [string match Metal* $lowest]}] "signal layers $signal_layers"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $forbidden_layers} {
          incr high_wires
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && ([$layer getName] in $forbidden_layers || [$layer getName] eq "TopMetal1")} {
      incr high_wires
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $forbidden_layers || ($layer eq "TopMetal1" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND")} {
        incr high_wires
      }
    }
  }
}
judge [expr {$high_wires == 0}] "$high_wires shapes on layers reserved for the chip or the grid"

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
