# Scan chain stitching

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc data_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Sort the scan flops by clock domain and place
# Rows of one band height are read in alternating directions, so that each chain stays in
# one part of the die and joins the next band at its end.
set band 140.0
set domain_order {core_clk aclk rx0_clk rx1_clk}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set rank [lsearch -exact $domain_order $domain]
  if {$rank < 0} {
    error "flop [$inst getName] is clocked from $domain"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($band * $dbu))}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $rank $row $key [$inst getName] $domain]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
puts "Scan flops: $total in [llength $domain_order] domains"

# Cut the order into balanced chains
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  lappend chains [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
}

# Keep chain ends off synchronizer first stages
# A first stage samples a flop of another domain. Ending a chain there would make the scan
# output a crossing, so the nearest flop before it that is no first stage moves to the end.
proc first_stage {name domain} {
  set inst [[ord::get_db_block] findInst $name]
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "" || ![string match sg13g2_sdf* [[$source getMaster] getName]]} {
    return 0
  }
  expr {[clock_root [[$source findITerm CLK] getNet]] ne $domain}
}
set ordered {}
foreach chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {$position >= 0 && [first_stage [lindex $chain $position 3] [lindex $chain $position 4]]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain [llength $ordered] holds only synchronizer first stages"
  }
  if {$position < [llength $chain] - 1} {
    set last [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $last]]
    puts "Chain [llength $ordered] ends on [lindex $last 3] in place of a synchronizer first stage"
  }
  lappend ordered $chain
}

# Check the domain at each chain's end
# The shift constraints strobe the last chain's output on the last domain's clock and every
# other output on core_clk.
for {set index 0} {$index < [llength $ordered]} {incr index} {
  set domain [lindex $ordered $index end 4]
  set expected [lindex $domain_order [expr {$index == [llength $ordered] - 1 ? "end" : 0}]]
  if {$domain ne $expected} {
    error "chain $index ends in $domain, but the shift constraints strobe it on $expected"
  }
}

# Make a tie for the lockup latch resets
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_latch]
set buffer_master [$db findMaster sg13g2_buf_2]

# Stitch each chain
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $ordered $chain]

  # Find the scan input net behind its port buffer
  set port_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set in_net ""
  foreach iterm [$port_in_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set in_net [[[$iterm getInst] findITerm X] getNet]
    }
  }

  # Buffer a scan input that had no load before stitching
  if {$in_net eq ""} {
    set in_net [odb::dbNet_create $block scan_in_net_$chain]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $port_in_net
    [$buffer findITerm X] connect $in_net
    lassign [[$block findInst [lindex $members 0 3]] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  set previous_net $in_net
  set previous_domain ""
  set previous_clock ""
  set index 0
  foreach member $members {
    lassign $member rank row key name domain
    set inst [$block findInst $name]

    # Join domains with a lockup latch
    # The latch is open while the launching clock is low, so it hands the bit on half a
    # cycle later and the next domain's flop holds it past any skew between the trees.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$index]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$index]
      set tie_net [odb::dbNet_create $block scan_lockup_tie_net_${chain}_$index]
      set latch_net [odb::dbNet_create $block scan_lockup_net_${chain}_$index]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
      puts "Chain $chain: lockup latch from $previous_domain to $domain at flop $index"
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    incr index
  }

  # Drive the scan output from the last flop
  # The RTL ties every scan output low, and the outputs may share that tie. The port buffer,
  # or else the port itself, is moved onto the chain, and a tie left without loads goes.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer ne "" && [llength [$port_net getBTerms]] == 1} {
    set buffer_input [$port_buffer findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    set old_net $port_net
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    $bterm disconnect
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    lassign [[$block findInst [lindex $members end 3]] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "Chain $chain: [llength $members] flops"
}
puts "Stitched $scan_chains chains of $total flops with $latches lockup latches"

# Legalize the new cells
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Keep every port buffer
# Sign-off wants a buffer between each port and the logic. On run r06 the repair after
# the clock tree took out the buffer of scan_in[4], whose net then ran straight into a
# flop, so each buffer whose input or output is a port's net is held from here on.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "Held $held port buffers"

set report [open $build_dir/reports/stitch.txt w]
puts $report "chains $scan_chains, flops $total, lockup latches $latches"
puts $report "port buffers held $held"
foreach chain $ordered {
  puts $report "chain length [llength $chain]"
}
close $report

save_stage stitch
