# Functional ECO on the routed database

source [file dirname [info script]]/../flow/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/corners.tcl
source $flow_dir/clock_trim.tcl

set base_dir $::env(ECO_BASE)
set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/eco_layout.txt w]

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

# Load the released routed database
read_corner_libraries
read_db $base_dir/touchup.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
run_hook repair_options
set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set released [cell_state]
note "base: [dict size $released] cells in $base_dir/touchup.odb"

# Record the wire length of every released net, for the routing stage
set stream [open $build_dir/eco_base_lengths.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  puts $stream "[list [$net getName]] [format %.3f [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]]"
}
close $stream

# Count the released cells that a step has moved
# Every placement step below runs with the released cells locked; this count shows whether
# one of them moved anyway, and which step did it.
proc released_moves {step} {
  global block released units
  set moved 0
  set largest 0.0
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    lassign [dict get $released $name] master x y
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} {
      incr moved
      set largest [expr {max($largest, (abs($nx - $x) + abs($ny - $y)) / $units)}]
      if {[llength $names] < 5} {
        lappend names $name
      }
    }
  }
  note [format "moves: %d released cells moved after %s, largest %.2f um %s" $moved $step $largest $names]
}

# Options of the layout tool for the repairs of this change, if it has any
set ::eco_repair_extra {}

# Lock the released cells that are placed, for a step that places cells of its own
proc lock_released {} {
  global block released
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# They lie in the folder that ECO_HOOKS names, apart from the release's hooks, whose stages
# they would otherwise touch.
if {[info exists ::env(ECO_HOOKS)] && [file exists $::env(ECO_HOOKS)/eco_layout_options.tcl]} {
  source $::env(ECO_HOOKS)/eco_layout_options.tcl
}

# Time the released clock network on its extraction, for the choice of leaves below
foreach {corner scale} $::wire_cap_scale {
  read_spef -corner $corner $base_dir/touchup_$corner.spef
}

source $::env(ECO_PATCH)

# Net of a patch name, made when it is new
proc patch_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Take out the released logic that the change leaves without loads
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}
set removed 0
foreach name $patch_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch removes $name, which the base does not hold"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Add the new cells and connect them
set added {}
foreach entry $patch_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "the base already holds $name"
  }
  # The database keeps the brackets of an escaped Verilog name escaped, as the released
  # registers have them; unescaped, the sign-off extraction names the new registers in a
  # way that its power analysis cannot find (trial e15).
  if {[string first "\\\[" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach entry $patch_pins {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [patch_net $net_name]
  $iterm connect $net
  touch $net
}

# Move the changed inputs of released cells onto their new logic
foreach entry $patch_endpoints {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [patch_net $net_name]
  $iterm connect $net
  touch $net
}

# Remove nets left without pins
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
note "patch: [llength $added] cells added, $removed removed, [llength $patch_endpoints] released inputs moved, $emptied nets emptied"

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Place the new state elements
# A new register starts at the centre of the released registers of its module, and a new
# clock gate at the centre of the registers that it clocks.
proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set module_members [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] || ![is_flop [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set module [string range $name 0 [string last . $name]]
  dict lappend module_members $module $inst
}
set gates {}
foreach inst $added {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $clock_gate_cell} {
    lappend gates $inst
    continue
  }
  if {![is_flop $master_name]} continue
  set name [string map {\\ ""} [$inst getName]]
  set module [string range $name 0 [string last . $name]]
  if {$module eq "" || ![dict exists $module_members $module]} {
    error "no released register shares the module of $name"
  }
  $inst setLocation {*}[centre [dict get $module_members $module]]
  $inst setPlacementStatus PLACED
}
foreach gate $gates {
  set clocked {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate && [$iterm getInst] in $added} {
      lappend clocked [$iterm getInst]
    }
  }
  if {[llength $clocked] == 0} {
    error "the new gate [$gate getName] clocks no new register"
  }
  $gate setLocation {*}[centre $clocked]
  $gate setPlacementStatus PLACED
}

# Place the new logic at the mean of its neighbours
# Each sweep moves every new logic cell to the mean of its inputs' drivers and of its
# output's loads, so that the logic settles between the cells that it reads and feeds.
proc neighbour_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    set cells {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      # An input looks to its driver, an output to its loads
      if {[$iterm isOutputSignal] != [$other isOutputSignal]} {
        lappend cells $cell
      }
    }
    if {[llength $cells] > 0} {
      lassign [centre $cells] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
# Place each tap buffer at the driver of the released net that it reads
foreach inst $added {
  if {![string match eco_tap_* [$inst getName]]} continue
  set driver [output_driver [[$inst findITerm A] getNet]]
  if {$driver ne ""} {
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
  }
}
set logic {}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend logic $inst
  }
}
for {set sweep 0} {$sweep < 30} {incr sweep} {
  foreach inst $logic {
    set place [neighbour_mean $inst]
    if {$place ne ""} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] has no placed neighbour"
  }
}

# Join the pins that follow a released net
# Each pin takes the net of the nearest released cell that has the same pin on the same
# source, and a net takes at most a few new pins so that no leaf or reset branch is
# overloaded.
set follow_limit {CLK 1 RESET_B 4 SCE 4}
set joined [dict create]
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / $::units}
}
# Latest arrival at the driver of a clock net at the slow corner, or none
proc clock_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
          return $arrival
        }
      }
    }
  }
  return ""
}

# A new clock gate adds its own delay below the leaf, so it joins the nearest leaf that
# arrives early enough to keep its registers within the latest released sink.
set clock_leaf_aim 2.50
proc join_nearest {inst pin candidates} {
  global block joined follow_limit clock_leaf_aim
  set best ""
  set best_distance 1e12
  set early ""
  set early_arrival 1e12
  foreach candidate $candidates {
    lassign $candidate cell_name cell_pin
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} continue
    set net [[$cell findITerm $cell_pin] getNet]
    if {$net eq "NULL"} continue
    set key [$net getName]
    if {[dict exists $joined $key] && [dict get $joined $key] >= [dict get $follow_limit $pin]} continue
    set d [distance $inst $cell]
    if {$pin eq "CLK"} {
      set arrival [clock_arrival $net]
      if {$arrival eq ""} continue
      if {$d < 300.0 && $arrival < $early_arrival} {
        set early $net
        set early_arrival $arrival
      }
      if {$arrival > $clock_leaf_aim} continue
    }
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$pin eq "CLK" && ($best eq "" || $best_distance > 300.0) && $early ne ""} {
    set best $early
    set best_distance [distance $inst [[lindex [$early getITerms] 0] getInst]]
  }
  if {$pin eq "CLK" && $best ne ""} {
    note [format "clock: %s joins %s, which arrives at %.3f ns" [$inst getName] [$best getName] [clock_arrival $best]]
  }
  if {$best eq ""} {
    error "no net left for [$inst getName]/$pin"
  }
  [$inst findITerm $pin] connect $best
  dict incr joined [$best getName]
  touch $best
  if {$best_distance > 100.0} {
    note [format "follow: %s/%s joined %s %.1f um away" [$inst getName] $pin [$best getName] $best_distance]
  }
  return $best_distance
}
# A new clock gate joins its source tree one or two levels above the leaves where that is near
# A leaf already drives its registers and comes late; the net that feeds the leaf buffers
# arrives about a buffer earlier, so the new gate's registers, a gate and a short net below,
# land among the released sinks and not after them. The gate takes the nearest such net
# that arrives by the aim, else the earliest one within reach.
set clock_parent_aim 2.25
proc join_clock {inst candidates} {
  global block joined clock_parent_aim
  set nets [dict create]
  foreach candidate $candidates {
    lassign $candidate cell_name cell_pin
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} continue
    set leaf [[$cell findITerm $cell_pin] getNet]
    if {$leaf eq "NULL"} continue
    # The leaf's input net and the one above it
    set net $leaf
    for {set level 0} {$level < 2} {incr level} {
      set driver [output_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} break
      dict set nets [$net getName] $net
    }
  }
  set best ""
  set best_distance 1e12
  set early ""
  set early_arrival 1e12
  dict for {name net} $nets {
    if {[dict exists $joined $name] && [dict get $joined $name] >= 3} continue
    set arrival [clock_arrival $net]
    if {$arrival eq ""} continue
    set d 1e12
    foreach iterm [$net getITerms] {
      set d [expr {min($d, [distance $inst [$iterm getInst]])}]
    }
    if {$d < 300.0 && $arrival < $early_arrival} {
      set early $net
      set early_arrival $arrival
    }
    if {$arrival <= $clock_parent_aim && $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {($best eq "" || $best_distance > 300.0) && $early ne ""} {
    set best $early
    set best_distance 0.0
    foreach iterm [$early getITerms] {
      set best_distance [expr {max($best_distance, [distance $inst [$iterm getInst]])}]
    }
  }
  if {$best eq ""} {
    return -1
  }
  note [format "clock: %s joins %s, which arrives at %.3f ns, %.1f um away" [$inst getName] [$best getName] \
    [clock_arrival $best] $best_distance]
  [$inst findITerm CLK] connect $best
  dict incr joined [$best getName]
  touch $best
  return $best_distance
}
set farthest 0.0
foreach entry $patch_follow {
  lassign $entry name pin candidates
  set inst [$block findInst $name]
  set d -1
  if {$pin eq "CLK" && [[$inst getMaster] getName] eq $clock_gate_cell} {
    set d [join_clock $inst $candidates]
  }
  if {$d < 0} {
    set d [join_nearest $inst $pin $candidates]
  }
  set farthest [expr {max($farthest, $d)}]
}

# Join the scan enables of the new scan flops
set scan_candidates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
    lappend scan_candidates [list [$inst getName] SCE]
  }
}
set new_flops {}
foreach inst $added {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
    set d [join_nearest $inst SCE [lsort -unique $scan_candidates]]
    set farthest [expr {max($farthest, $d)}]
  }
}
note [format "follow: %d pins joined released nets, farthest reference %.1f um" \
  [expr {[llength $patch_follow] + [llength $new_flops]}] $farthest]

# Legalize the new cells around the released ones
# Every released cell is locked, so only the new cells take sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
released_moves "legalizing the new cells"

# Trace the scan chains
# A link runs from a flop's output through buffers and lockup latches to the next scan
# input, and the last flop reaches its scan output through the port buffer.
proc scan_targets {net latches} {
  global lockup_latch
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master_name]} {
      lappend found [list flop $inst $latches]
    } elseif {$pin eq "D" && $master_name eq $lockup_latch} {
      lappend found {*}[scan_targets [[$inst findITerm Q] getNet] [expr {$latches + 1}]]
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]
              || [string match sg13g2_dlygate* $master_name]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend found {*}[scan_targets $out $latches]
      }
    }
  }
  return $found
}
proc port_buffer {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan_out\[$chain\] has no driving buffer"
}
proc trace_chain {chain} {
  global block
  set targets [scan_targets [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
  set flops {}
  set latched {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {[llength $targets] != 1} {
      error "chain $chain forks or stops after [llength $flops] flops at [expr {[llength $flops] ? [[lindex $flops end] getName] : {its input}}]: $targets"
    }
    lassign [lindex $targets 0] kind target latches
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $target"
      }
      return [list $flops $latched]
    }
    lappend flops $target
    lappend latched $latches
    set targets [scan_targets [[$target findITerm Q] getNet] 0]
  }
  error "chain $chain does not end"
}
proc move_pin {iterm net} {
  touch [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
}
proc scd {inst} {
  $inst findITerm SCD
}
proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      return none
    }
    set next [$driver findITerm A]
    if {$next eq "NULL"} {
      set next [$driver findITerm CLK]
    }
    if {$next eq "NULL"} {
      return none
    }
    set net [$next getNet]
  }
  return none
}


set chains {}
set lengths_before {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain $chain]
  lappend lengths_before [llength [lindex $chains end 0]]
}
note "scan: chain lengths before [join $lengths_before { }]"

# Stitch the new flops into the nearest link of one chain
# The link must join two flops of one domain without a latch. The new flops follow each
# other from the nearest one to the link's first flop onwards.
lassign [list 0 0] sum_x sum_y
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / double([llength $new_flops])}]
set centre_y [expr {$sum_y / double([llength $new_flops])}]
set best {}
set best_distance 1e12
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chains $chain] flops latched
  set count [llength $flops]
  for {set index 0} {$index < $count - 1} {incr index} {
    if {[lindex $latched [expr {$index + 1}]] != 0} continue
    set first [lindex $flops $index]
    set second [lindex $flops [expr {$index + 1}]]
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set d [expr {(abs(($x1 + $x2) / 2.0 - $centre_x) + abs(($y1 + $y2) / 2.0 - $centre_y)) / $units}]
    if {$d < $best_distance} {
      set best [list $chain $index]
      set best_distance $d
    }
  }
}
lassign $best home link
lassign [lindex $chains $home] flops latched
set first [lindex $flops $link]
set second [lindex $flops [expr {$link + 1}]]
if {[domain $first] ne [domain $second]} {
  error "the chosen link joins two domains"
}
set order {}
set left $new_flops
set here $first
while {[llength $left] > 0} {
  set nearest [lindex $left 0]
  foreach inst $left {
    if {[distance $here $inst] < [distance $here $nearest]} {
      set nearest $inst
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set here $nearest
}
set feed [[scd $second] getNet]
foreach inst $order {
  move_pin [scd $inst] $feed
  set feed [[$inst findITerm Q] getNet]
}
move_pin [scd $second] $feed
note [format "scan: %d new flops into chain %d after %s, %.1f um from their centre" \
  [llength $order] $home [$first getName] $best_distance]

# Shift flops across the chain boundaries to balance the chains
# A chain ends where the next one starts, so the last flops of one chain become the first
# of the next (or the other way), and only the links at the boundary change.
set extra [llength $order]
set share [expr {$extra / $scan_chains}]
if {$extra % $scan_chains != 0} {
  error "$extra new flops do not share out evenly over $scan_chains chains"
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain $chain]
}
# A chain's new last flop reaches its scan output through a buffer of its own
# The port buffer of the scan output stays where the released chain ended, so the link to
# it from a flop some tens of flops earlier can run far. On trial e12 such links lengthened
# the functional output nets of 15 released flops by up to 1.2 mm. The new buffer sits at
# the flop and carries the long wire, which only shift mode uses.
set scan_taps {}
proc scan_out_tap {port_buffer net} {
  global block db scan_taps
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set name "eco_scan_tap_[llength $scan_taps]"
  set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $out
  touch $net
  if {$driver ne ""} {
    $tap setLocation {*}[$driver getLocation]
  } else {
    $tap setLocation {*}[$port_buffer getLocation]
  }
  $tap setPlacementStatus PLACED
  lappend scan_taps $tap
  move_pin [$port_buffer findITerm A] $out
}
proc shift_boundary {upper count} {
  global chains
  set lower [expr {$upper - 1}]
  set lower_flops [lindex $chains $lower 0]
  set upper_flops [lindex $chains $upper 0]
  set lower_buffer [port_buffer $lower]
  if {$count > 0} {
    # The last flops of the lower chain go to the head of the upper chain
    set moved [lrange $lower_flops end-[expr {$count - 1}] end]
    set tail [lindex $lower_flops end-$count]
    set head [lindex $upper_flops 0]
    set check [concat $moved [list $tail $head]]
    set into_lower [[scd [lindex $moved 0]] getNet]
    set into_upper [[scd $head] getNet]
    set out_lower [[$lower_buffer findITerm A] getNet]
    scan_out_tap $lower_buffer $into_lower
    move_pin [scd [lindex $moved 0]] $into_upper
    move_pin [scd $head] $out_lower
  } else {
    # The first flops of the upper chain go to the end of the lower chain
    set count [expr {-$count}]
    set moved [lrange $upper_flops 0 [expr {$count - 1}]]
    set head [lindex $upper_flops $count]
    set tail [lindex $lower_flops end]
    set check [concat $moved [list $tail $head]]
    set into_upper [[scd [lindex $moved 0]] getNet]
    set into_next [[scd $head] getNet]
    set out_lower [[$lower_buffer findITerm A] getNet]
    move_pin [scd $head] $into_upper
    move_pin [scd [lindex $moved 0]] $out_lower
    scan_out_tap $lower_buffer $into_next
  }
  set domains [lsort -unique [lmap inst $check {domain $inst}]]
  if {[llength $domains] != 1} {
    error "the boundary of chains $lower and $upper joins the domains $domains"
  }
}
set flow 0
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  # Flops that leave this chain for the next one (negative: come back from it)
  set flow [expr {$flow - $share + ($chain == $home ? $extra : 0)}]
  if {$flow != 0} {
    shift_boundary [expr {$chain + 1}] $flow
    note "scan: $flow flops across the boundary of chains $chain and [expr {$chain + 1}]"
  }
}
set lengths_after {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths_after [llength [lindex [trace_chain $chain] 0]]
}
note "scan: chain lengths after [join $lengths_after { }]"
# Legalize the scan output buffers with every other cell locked
if {[llength $scan_taps] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $scan_taps $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  unlock $locked
  check_placement
  note "scan: [llength $scan_taps] buffers at the chains' new last flops"
  released_moves "legalizing the scan output buffers"
}
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
  error "the chains are out of balance"
}

# Hold the released design
# Released cells and the nets that the change leaves alone are marked do-not-touch while
# the repairs below size and buffer the new logic only.
set held_cells {}
set held_nets {}
proc hold_released {} {
  global block touched held_cells held_nets
  foreach inst [$block getInsts] {
    if {[dict exists $::released [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
proc free_released {} {
  global held_cells held_nets
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set held_cells {}
  set held_nets {}
}

# Legalize the cells that a repair added and mark their nets as changed
proc settle_new_cells {before} {
  global block
  set fresh {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend fresh $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fresh $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  released_moves "legalizing the repairs' cells"
  return [llength $fresh]
}

# Route the changed nets globally
# A released net keeps its wire where the change only took loads off it or gave it a
# buffer at its driver: the router then joins the buffer's pin, which lies inside the
# net's own guides, and the rest of the wire stays as released. Routed anew in full, such
# nets came out 200 to 600 um longer on trials e11 to e15 (bin_th2[1], bin_th0[4]).
proc keeps_wire {net} {
  global released
  set driver_released 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $released $name]} {
      if {[$iterm isOutputSignal]} {
        set driver_released 1
      }
      continue
    }
    if {![string match eco_tap_* $name] && ![string match eco_scan_tap_* $name]} {
      return 0
    }
    if {[[$iterm getMTerm] getName] ne "A"} {
      return 0
    }
  }
  return $driver_released
}
set kept_wires [dict create]
proc route_changed {} {
  global block touched kept_wires
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      if {[keeps_wire $net]} {
        dict set kept_wires $name 1
        continue
      }
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer and size the new logic
set before_repair [cell_state]
hold_released
estimate_parasitics -placement
set locked [lock_released]
repair_design
unlock $locked
released_moves "repair_design"
note "repair: [settle_new_cells $before_repair] buffers on the changed nets"
route_changed
estimate_parasitics -global_routing
timing_summary "new logic routed globally"
set before_repair [cell_state]
hold_released
set locked [lock_released]
repair_timing -setup -setup_margin 0.1 -skip_last_gasp {*}$::eco_repair_extra
released_moves "setup repair"
repair_timing -hold -hold_margin 0.05 {*}$::eco_repair_extra
released_moves "hold repair"
unlock $locked
free_released
note "repair: [settle_new_cells $before_repair] cells added by the setup and hold repairs"

# Judge the change at global route
route_changed
note "route: [dict size $touched] nets changed, of which [dict size $kept_wires] released nets keep their wires"
estimate_parasitics -global_routing
timing_summary "global route"
set latest 0.0
set latest_name ""
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || ![is_flop [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
    set latest $arrival
    set latest_name [$inst getName]
  }
}
note [format "clock: latest new register %s at %.3f ns at slow on global routes" $latest_name $latest]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/eco_global_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/eco_global_hold_paths.txt
released_moves "the layout stage"
save_stage eco_global

# Record the changed nets and the released cells for the routing stage
set stream [open $build_dir/eco_changed_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open $build_dir/eco_released_cells.txt w]
puts $stream [join [lsort [dict keys $released]] \n]
close $stream
close $summary
