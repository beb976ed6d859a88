# Abstract read-back

set name $::env(HANDOFF_NAME)
set top $::env(TOP)
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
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

proc um {value} {
  format %.2f [expr {$value / 1000.0}]
}

# Read the kit's views and the abstract
read_lef $kit_lef/sg13g2_tech.lef
read_lef $kit_lef/sg13g2_stdcell.lef
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL the abstract holds no macro $top"
  exit 1
}
judge [expr {[$master getType] eq "BLOCK"}] "$top is a macro of class [$master getType]"

# Compare the outline with the layout's
set stream [open $::env(HANDOFF_DEF)]
set die ""
set dbu ""
while {[gets $stream line] >= 0 && $die eq ""} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
  regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y
  if {[info exists die_y]} {
    set die [list $die_x $die_y]
  }
}
close $stream
if {$die eq "" || $dbu eq ""} {
  puts "FAIL no DIEAREA or UNITS in $::env(HANDOFF_DEF)"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set die_width [expr {round([lindex $die 0] * 1000.0 / $dbu)}]
set die_height [expr {round([lindex $die 1] * 1000.0 / $dbu)}]
judge [expr {$width == $die_width && $height == $die_height}] \
  "outline [um $width] x [um $height] um, layout [um $die_width] x [um $die_height] um"

# Read the ports of the RTL
set stream [open $::env(HANDOFF_PORTS)]
array set rtl {}
foreach line [split [string trim [read $stream]] \n] {
  lassign $line direction port
  set rtl($port) [string toupper $direction]
}
close $stream

# Compare the signal pins with the RTL
set top_metal1 [$tech findLayer TopMetal1]
set highest_signal [[$tech findLayer Metal5] getRoutingLevel]
set signal_pins 0
set missing {}
set wrong_direction {}
set wrong_layer {}
set off_edge {}
set outside {}
array set edge_count {}
array set found {}
array set supply_shapes {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set supply_shapes($pin) [list [$mterm getSigType] $shapes]
    continue
  }
  incr signal_pins
  set found($pin) 1
  if {![info exists rtl($pin)]} {
    lappend missing "$pin (not in the RTL)"
  } elseif {$rtl($pin) ne [$mterm getIoType]} {
    lappend wrong_direction "$pin ([$mterm getIoType], RTL $rtl($pin))"
  }
  if {![llength $shapes]} {
    lappend off_edge "$pin (no shape)"
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach box $shapes {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < 1 || $level > $highest_signal} {
      lappend wrong_layer "$pin ([[$box getTechLayer] getName])"
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set edges {}
  if {$y1 >= $height} {lappend edges north}
  if {$x1 >= $width} {lappend edges east}
  if {$y0 <= 0} {lappend edges south}
  if {$x0 <= 0} {lappend edges west}
  if {[llength $edges] != 1} {
    lappend off_edge "$pin ([um $x0] [um $y0] [um $x1] [um $y1])"
  } else {
    incr edge_count($edges)
  }
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    lappend outside "$pin ([um $x0] [um $y0] [um $x1] [um $y1])"
  }
}
foreach port [array names rtl] {
  if {![info exists found($port)]} {
    lappend missing "$port (no pin)"
  }
}
set sides [lmap edge {north east south west} {
  format "%s %d" $edge [expr {[info exists edge_count($edge)] ? $edge_count($edge) : 0}]
}]
puts "Pins $signal_pins signal pins for [array size rtl] port bits of the RTL; [join $sides {, }]"
judge [expr {![llength $missing]}] "every port of the RTL has a pin and every pin a port[expr {[llength $missing] ? ": [lrange $missing 0 9]" : ""}]"
judge [expr {![llength $wrong_direction]}] "pin directions match the RTL[expr {[llength $wrong_direction] ? ": [lrange $wrong_direction 0 9]" : ""}]"
judge [expr {![llength $wrong_layer]}] "signal pins lie on Metal1 to Metal5[expr {[llength $wrong_layer] ? ": [lrange $wrong_layer 0 9]" : ""}]"
judge [expr {![llength $off_edge]}] "every signal pin lies on one edge of the outline[expr {[llength $off_edge] ? ": [lrange $off_edge 0 9]" : ""}]"
if {[llength $outside]} {
  puts "NOTE [llength $outside] pins reach beyond the outline: [lrange $outside 0 9]"
}

# Check the supply pins
foreach {pin kind} {VDD POWER VSS GROUND} {
  if {![info exists supply_shapes($pin)] || [lindex $supply_shapes($pin) 0] ne $kind} {
    judge 0 "supply pin $pin of use $kind"
    continue
  }
  set shapes [lindex $supply_shapes($pin) 1]
  set layers [lsort -unique [lmap box $shapes {[$box getTechLayer] getName}]]
  judge [expr {[llength $shapes] && $layers eq "TopMetal1"}] "supply pin $pin: [llength $shapes] shapes on $layers"
  set widths [lsort -unique [lmap box $shapes {um [expr {[$box xMax] - [$box xMin]}]}]]
  set lefts [lsort -integer [lmap box $shapes {$box xMin}]]
  array unset pitches
  foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
    incr pitches([um [expr {$right - $left}]])
  }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get pitches]] 0]
  puts "Supply $pin: [llength $shapes] stripes on TopMetal1, widths $widths um, pitch $pitch um,\
    x from [um [lindex $lefts 0]] to [um [lindex $lefts end]] um"
}

# Check the obstructions
array set covered {}
set above {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > [$top_metal1 getRoutingLevel]} {
    lappend above [$layer getName]
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    set covered([$layer getName]) 1
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_metal1 getRoutingLevel]} continue
  if {![info exists covered([$layer getName])]} {
    lappend open_layers [$layer getName]
  }
}
judge [expr {![llength $open_layers]}] "obstructions cover the outline on Metal1 to TopMetal1[expr {[llength $open_layers] ? ", open on $open_layers" : ""}]"

# Keep the layers above TopMetal1 free
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_metal1 getRoutingLevel]} {
        lappend above "[$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge [expr {![llength $above]}] "nothing on TopMetal2[expr {[llength $above] ? ": [lrange $above 0 9]" : ""}]"

if {$failures} {
  puts "FAIL $name: $failures faults"
  exit 1
}
puts "PASS $name"
