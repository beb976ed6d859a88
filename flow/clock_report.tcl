# Clock report

source [file dirname [info script]]/settings.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/$stage.def"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/views/$top.spef"}]
set report_file $build_dir/reports/clock_report.txt
set failures 0

# Write each line as it comes, so that a crash of the timer leaves the sections before it.
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc say {text} {
  global report
  puts $report $text
  flush $report
  puts $text
}

proc judge {ok text} {
  global failures
  if {$ok} {
    say "PASS $text"
  } else {
    say "FAIL $text"
    incr failures
  }
}

proc finish {} {
  global failures report report_file
  say [expr {$failures ? "CLOCK REPORT FAIL ($failures)" : "CLOCK REPORT PASS"}]
  close $report
  puts "Clock report written to $report_file"
  exit [expr {$failures ? 1 : 0}]
}

# Stops the report where a section has nothing to measure.
proc missing {text} {
  judge 0 "$text: cannot be computed"
  finish
}

# Read the layout at both corners
# A spef of "placement" estimates the wires instead, for a look at an unrouted stage.
foreach file [list $def_file $spef_file] {
  if {$file ne "placement" && ![file exists $file]} {
    missing "input $file"
  }
}
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]
if {$spef_file eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  say "Clock report of $def_file with estimated wires"
} else {
  # Each corner reads its own copy of the extraction, with sign-off's capacitance unit
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef_file]_$corner.spef
  }
  say "Clock report of $def_file with $spef_file"
}

proc late {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc pin_name {inst pin} {
  return "[$inst getName]/$pin"
}

# Find the regional gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match $regional_gate_pattern [string map {\\ ""} [$inst getName]]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  missing "regional gates"
}

# Measure the trunk latency
say "\nTrunk latency from the core_clk port at slow (ns)"
set outputs {}
foreach inst $gates {
  set input [late [pin_name $inst CLK]]
  set output [late [pin_name $inst GCLK]]
  if {$input eq "" || $output eq ""} {
    missing "arrival at [$inst getName]"
  }
  lappend outputs $output
  say [format "  %-40s clock pin %.3f  output %.3f" [string map {\\ ""} [$inst getName]] $input $output]
}

# Check the regional arrival spread
set spread [expr {[tcl::mathfunc::max {*}$outputs] - [tcl::mathfunc::min {*}$outputs]}]
judge [expr {$spread <= $gate_spread_target}] \
  [format "regional gate output spread %.3f ns within %.1f ns (%d gates)" $spread $gate_spread_target [llength $gates]]

# Check the gating slacks
# Every clock gate is held to its enable setup and hold checks, the regional ones by name.
say "\nClock-gating checks"
set gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gate_pins [get_pins [pin_name $inst GATE]]
  }
}
foreach corner {slow fast} {
  foreach path_delay {max min} {
    set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -to $gate_pins \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
    if {![llength $paths]} {
      missing "gating $check at $corner"
    }
    set worst ""
    set failing 0
    array unset by_gate
    foreach path $paths {
      set slack [get_property $path slack]
      set gate [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set by_gate($gate) $slack
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
      }
    }
    foreach inst $gates {
      set name [get_full_name [get_cells [$inst getName]]]
      if {![info exists by_gate($name)]} {
        missing "gating $check of $name at $corner"
      }
      say [format "  %-5s %-4s %-40s slack %.3f" $check $corner $name $by_gate($name)]
    }
    judge [expr {$failing == 0}] [format "gating %s at %s: %d gates timed, worst slack %.3f ns, %d failing" \
      $check $corner [llength $paths] $worst $failing]
  }
}

# Collect the clock sinks of each domain
# Flops, latches and macro clock pins count. The lockup latches of the scan chains are
# left out, because they are clocked only in shift.
array set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  set cell [get_cells -of_objects $pin]
  if {[string match $lockup_latch [get_property $cell ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    lappend sinks([get_name $clock]) [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match *_CLK $name] || [string match *BIST* $name] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [pin_name $inst $name]]
    foreach clock [get_property $pin clocks] {
      lappend sinks([get_name $clock]) [get_full_name $pin]
    }
  }
}

# Check insertion and skew per domain
say "\nInsertion delay and skew at slow (ns)"
set limits {core_clk 3.0 aclk 2.7 rx0_clk 2.7 rx1_clk 2.7}
foreach {clock limit} $limits {
  if {![info exists sinks($clock)] || ![llength $sinks($clock)]} {
    missing "sinks of $clock"
  }
  set arrivals {}
  set latest ""
  set earliest ""
  foreach pin $sinks($clock) {
    set arrival [late $pin]
    if {$arrival eq ""} {
      missing "arrival at $pin"
    }
    lappend arrivals $arrival
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list $pin $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $pin $arrival]
    }
  }
  set insertion [lindex $latest 1]
  set skew [expr {$insertion - [lindex $earliest 1]}]
  say [format "  %-8s %5d sinks, earliest %.3f at %s, latest %.3f at %s" $clock [llength $arrivals] \
    [lindex $earliest 1] [lindex $earliest 0] $insertion [lindex $latest 0]]
  judge [expr {$insertion <= $limit}] [format "%s insertion %.3f ns within %.1f ns" $clock $insertion $limit]
  judge [expr {$skew <= 0.6}] [format "%s skew %.3f ns within 0.6 ns" $clock $skew]
}

# Check skew on the core_clk and aclk crossings
set worst_skew ""
set crossings 0
foreach {from to} {core_clk aclk aclk core_clk} {
  set paths [find_timing_paths -path_delay max -corner slow -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
  foreach path $paths {
    set start [get_cells -of_objects [get_property $path startpoint]]
    set end [get_cells -of_objects [get_property $path endpoint]]
    if {[string match $lockup_latch [get_property $start ref_name]]} continue
    set launch [get_pins -of_objects $start -filter "is_register_clock"]
    set capture [get_pins -of_objects $end -filter "is_register_clock"]
    if {![llength $launch] || ![llength $capture]} continue
    set skew [expr {abs([late [get_full_name $capture]] - [late [get_full_name $launch]])}]
    incr crossings
    if {$worst_skew eq "" || $skew > $worst_skew} {
      set worst_skew $skew
    }
  }
}
if {!$crossings} {
  missing "core_clk to aclk crossings"
}
judge [expr {$worst_skew <= 0.6}] [format "core_clk to aclk skew %.3f ns within 0.6 ns over %d paths" $worst_skew $crossings]

finish
