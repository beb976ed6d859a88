# Placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl

load_stage pdn

# Place globally
set place_options [list -density $place_density]
if {$place_timing_driven} {
  lappend place_options -timing_driven
}
if {$place_routability_driven} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

# Release the engine regions
# The legalizer treats a region as a fence for every other cell, and repair buffers join no
# group, so the regions end with global placement.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Pull capture flops to the macro pins
# An SRAM read leaves about 0.6 ns of the cycle, so every flop that a data output drives,
# directly or through one buffer, moves to the front of its pin before legalization.
set dbu [$block getDbUnitsPerMicron]
set pulled 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set front [expr {[$inst getOrient] eq "R0" ? [$box yMin] - round(($macro_halo + 2.0) * $dbu) : [$box yMax] + round(($macro_halo + 2.0) * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set loads [[$iterm getNet] getITerms]
    foreach load $loads {
      set buffer [$load getInst]
      if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && ![$load isOutputSignal]} {
        $buffer setLocation $x $front
        lappend loads {*}[[[$buffer findITerm X] getNet] getITerms]
      }
    }
    foreach load $loads {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![is_flop [[$flop getMaster] getName]]} continue
      $flop setLocation $x $front
      incr pulled
    }
  }
}
puts "Pulled $pulled capture flops to their macro pins"

# Buffer ports and repair electrical rules
# Inputs under case analysis get no buffer from buffer_ports, so scan_en and scan_mode are
# buffered by hand to give every port a driver of its own.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${port}_port_buffer -net_name ${port}_core
}
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Repair setup with ideal clocks
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement -verbose

save_stage place

source [file dirname [info script]]/report.tcl
