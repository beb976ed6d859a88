# Netlist and constraints read-back

set name $::env(HANDOFF_NAME)
set top $::env(TOP)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Read the kit's cells and SRAMs at the slow corner
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit_dir/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}

# Link the netlist
read_verilog $::env(HANDOFF_NETLIST)
if {[catch {link_design $top} message]} {
  puts "FAIL link of $top: $message"
  exit 1
}
set instances [get_cells *]
set unresolved {}
array set masters {}
foreach instance $instances {
  set cell [get_property $instance liberty_cell]
  if {$cell eq ""} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  } else {
    incr masters([get_name $cell])
  }
}
set sram_count 0
foreach master [array names masters RM_IHPSG13_*] {
  incr sram_count $masters($master)
}
puts "Cells [llength $instances] instances of [array size masters] cells, $sram_count SRAMs"
judge [expr {![llength $unresolved]}] "every instance has a cell of the kit[expr {[llength $unresolved] ? ": [llength $unresolved] unresolved, such as [lrange $unresolved 0 4]" : ""}]"
judge [expr {$sram_count == 12}] "$sram_count SRAM macros, 12 expected"

# Compare the ports with the RTL
set stream [open $::env(HANDOFF_PORTS)]
set rtl_ports [lsort [lmap line [split [string trim [read $stream]] \n] {lindex $line 1}]]
close $stream
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set supplies {}
if {[info exists ::env(HANDOFF_SUPPLIES)]} {
  set supplies {VDD VSS}
}
judge [expr {$ports eq [lsort [concat $rtl_ports $supplies]]}] \
  "[llength $ports] ports, [llength $rtl_ports] port bits of the RTL[expr {[llength $supplies] ? " and $supplies" : ""}]"

# Check that every instance ties its supply pins
# The timer reads no supply pins, so the netlist text is searched instead. Every instance
# must tie one pin to VDD and one to VSS (an SRAM ties VDD!, VDDARRAY! and VSS!), and each
# supply pin must go to its own supply.
if {[llength $supplies]} {
  set stream [open $::env(HANDOFF_NETLIST)]
  set text [read $stream]
  close $stream
  set tied 0
  set untied {}
  set crossed {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(} $statement -> cell instance]} continue
    if {[regexp {\(VDD\)} $statement] && [regexp {\(VSS\)} $statement]} {
      incr tied
    } else {
      lappend untied "$instance ($cell)"
    }
    if {[regexp {\.\\?(VDD|VDDARRAY)!?\s*\((?!VDD\))} $statement] || [regexp {\.\\?VSS!?\s*\((?!VSS\))} $statement]} {
      lappend crossed "$instance ($cell)"
    }
  }
  unset text
  puts "Supply ties: $tied instances tie VDD and VSS"
  judge [expr {$tied == [llength $instances] && ![llength $untied]}] \
    "every instance ties VDD and VSS[expr {[llength $untied] ? ": [llength $untied] do not, such as [lrange $untied 0 4]" : ""}]"
  judge [expr {![llength $crossed]}] \
    "every supply pin goes to its own supply[expr {[llength $crossed] ? ": [lrange $crossed 0 4]" : ""}]"
}

# Read the mode's constraints
# A query that matches nothing is only a warning in the timer, so the log is searched for
# warnings between the two markers.
if {[info exists ::env(HANDOFF_SDC)]} {
  set mode $::env(HANDOFF_MODE)
  puts "Reading constraints $::env(HANDOFF_SDC)"
  if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    puts "FAIL constraints of $mode: $message"
    incr failures
  }
  puts "Constraints read"
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  puts "Clocks $mode: $clocks"
  judge [expr {$clocks eq {aclk core_clk rx0_clk rx1_clk}}] "four clocks in mode $mode"
  set expected [expr {$mode eq "shift" ? 1 : 0}]
  foreach port {scan_en scan_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    judge [expr {$value eq $expected}] "$port held at $value in mode $mode"
  }
}

if {$failures} {
  puts "FAIL $name: $failures faults"
  exit 1
}
puts "PASS $name"
