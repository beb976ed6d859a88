# Scan flop swap

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Swap every flop for its scan twin
# A new instance takes the old one's nets, group and name. Until the chains are stitched,
# each scan input reads the flop's own output, so that shift holds the flop.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $scan_twins $master_name] in the libraries"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set scan_inst [odb::dbInst_create $block $twin ${name}_scan_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [[$scan_inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$scan_inst findITerm Q] connect $output
  }
  [$scan_inst findITerm SCD] connect $output
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "Swapped $swapped flops for their scan twins"

# Check for flops left without a twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_flop $master_name] && ![string match sg13g2_sdf* $master_name]} {
    error "flop [$inst getName] ($master_name) has no scan twin"
  }
}

# Tie every clock gate test enable to scan_en
# Synthesis ties the test enable of the gates that it infers low.
set gates 0
set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
  }
}
puts "Clock gates: $gates, test enables tied to scan_en: $retied"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ne "sg13g2_tielo" && $master_name ne "sg13g2_tiehi"} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    puts "Removed unloaded tie cell [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

# Count gated flops
lassign [gating_share] flops gated
set report [open $build_dir/reports/scan.txt w]
puts $report "scan flops $swapped"
puts $report "clock gates $gates, test enables retied $retied"
puts $report [format "flops %d, behind a clock gate %d, share %.1f%%" $flops $gated [expr {100.0 * $gated / max(1, $flops)}]]
close $report
puts [format "Gated flops: %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / max(1, $flops)}]]

save_stage scan
