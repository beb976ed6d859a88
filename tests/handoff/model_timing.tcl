# Timing model read-back

source [file dirname [info script]]/measure.tcl

set name $::env(HANDOFF_NAME)
set top $::env(TOP)
set corner $::env(CORNER)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set work $::env(HANDOFF_WORK)

# Read the kit's cells for the port drivers and the block's model
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $::env(HANDOFF_LIB)
set model [get_lib_cells -quiet */$top]
if {[llength $model] != 1} {
  puts "FAIL the model library holds no cell $top"
  exit 1
}

# Write a chip top that holds the block and passes every pin out
array set bus_width {}
set pins {}
foreach pin [get_lib_pins -of_objects $model] {
  set pin_name [get_full_name $pin]
  if {[regexp {^(.*)\[(\d+)\]$} $pin_name -> bus bit]} {
    set bus_width($bus) [expr {max([info exists bus_width($bus)] ? $bus_width($bus) : 0, $bit + 1)}]
  } else {
    lappend pins [list $pin_name [get_property $pin direction]]
  }
}
set declarations {}
set connections {}
foreach pin $pins {
  lassign $pin pin_name direction
  set range [expr {[info exists bus_width($pin_name)] ? "\[[expr {$bus_width($pin_name) - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$pin_name"
  lappend connections "    .$pin_name\($pin_name\)"
}
set wrapper $work/chip_top_$corner.v
set stream [open $wrapper w]
puts $stream "module chip_top (\n[join $declarations ",\n"]\n);\n  $top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $stream
read_verilog $wrapper
link_design chip_top
puts "Model of $top at $corner read with [llength [get_ports *]] ports"

# Take the clocks, drivers, loads and derates from the mode's constraints
# Exceptions and port budgets name pins inside the block, which the model has not got.
set stream [open $::env(HANDOFF_SDC)]
set commands [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream
set kept 0
foreach command $commands {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_timing_derate|set_case_analysis) } $command]} {
    eval $command
    incr kept
  }
}
puts "Kept $kept lines of $::env(HANDOFF_SDC)"

# Measure the boundary
compare_constraints
measure_boundary
puts "PASS $name"
