# Pin tables of the integration notes

source [file dirname [info script]]/settings.tcl

set lef_file $build_dir/views/$top.lef
set document $::env(PIN_DOCUMENT)
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$lef_file holds no macro $top"
}
set width [$master getWidth]
set height [$master getHeight]

proc um {value} {
  format %.2f [expr {$value / 1000.0}]
}

# Group the signal pins by port, with edge, layer and place along the edge
# Places are counted along the edge from the lower left corner of the outline.
array set groups {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes $box
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [list $name $boxes]
    continue
  }
  if {$y1 >= $height} {
    set edge north
    set place [expr {($x0 + $x1) / 2}]
  } elseif {$x1 >= $width} {
    set edge east
    set place [expr {($y0 + $y1) / 2}]
  } elseif {$y0 <= 0} {
    set edge south
    set place [expr {($x0 + $x1) / 2}]
  } elseif {$x0 <= 0} {
    set edge west
    set place [expr {($y0 + $y1) / 2}]
  } else {
    error "pin $name lies on no edge"
  }
  set port [regsub {\[\d+\]$} $name ""]
  set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : ""}]
  lappend groups($port) [list $edge [lsort -unique $layers] $place $bit [string tolower [$mterm getIoType]]]
}

# Write one row for each port
set rows {}
foreach port [array names groups] {
  set edges [lsort -unique [lmap pin $groups($port) {lindex $pin 0}]]
  set layers [lsort -unique [concat {*}[lmap pin $groups($port) {lindex $pin 1}]]]
  set places [lsort -real [lmap pin $groups($port) {lindex $pin 2}]]
  set bits [lmap pin $groups($port) {lindex $pin 3}]
  set direction [lindex $groups($port) 0 4]
  set label "``$port``"
  if {[lindex $bits 0] ne ""} {
    set bits [lsort -integer $bits]
    set label "``$port\[[lindex $bits end]:[lindex $bits 0]\]``"
  }
  if {[llength $places] == 1} {
    set where [um [lindex $places 0]]
  } else {
    set where "[um [lindex $places 0]] to [um [lindex $places end]]"
  }
  set order [lsearch {north east south west} [lindex $edges 0]]
  lappend rows [list $order [lindex $places 0] $label $direction [join $edges ", "] [join $layers ", "] [llength $places] $where]
}
# Sort by edge, then along the edge (Tcl's sort keeps the order of equal keys)
set rows [lsort -index 0 -integer [lsort -index 1 -real $rows]]

proc table {columns rows} {
  set widths {}
  for {set index 0} {$index < [llength $columns]} {incr index} {
    set width [string length [lindex $columns $index]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule [string trimright [join [lmap column $columns width $widths {format %-*s $width $column}] " "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set pin_rows [lmap row $rows {lrange $row 2 end}]
set pin_table [table {Port Direction Edge Layer Pins "Place (um)"} $pin_rows]

# Write one row for each supply
# Every supply shape is a vertical stripe of TopMetal1, the ring's sides included.
set supply_rows {}
foreach supply [lsort -index 0 $supplies] {
  lassign $supply name boxes
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  set lefts [lsort -integer [lmap box $boxes {$box xMin}]]
  set stripe_widths [lsort -unique [lmap box $boxes {um [expr {[$box xMax] - [$box xMin]}]}]]
  array unset pitches
  foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
    incr pitches([um [expr {$right - $left}]])
  }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get pitches]] 0]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend supply_rows [list "``$name``" [join $layers ", "] [llength $boxes] [join $stripe_widths ", "] $pitch \
    "[um [lindex $lefts 0]] to [um [lindex $lefts end]]" "[um $bottom] to [um $top_edge]"]
}
set supply_table [table {Net Layer Stripes "Width (um)" "Pitch (um)" "x (um)" "y (um)"} $supply_rows]

# Replace the tables between the markers of the document
set stream [open $document]
set text [read $stream]
close $stream
set begin ".. Pin tables, written by make pin_table from the abstract"
set end ".. End of the pin tables"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "$document has no pin table markers"
}
set tables "$begin\n\n$pin_table\n\n$supply_table\n\n"
set text "[string range $text 0 [expr {$first - 1}]]$tables[string range $text $last end]"
set stream [open $document w]
puts -nonewline $stream $text
close $stream
puts "Wrote [llength $pin_rows] port rows and [llength $supply_rows] supply rows into $document"
