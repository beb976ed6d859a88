# Unconstrained endpoints of the routed design

source [file dirname [info script]]/settings.tcl

# Read the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# List what the timer calls unconstrained
set report_file $::env(ENDPOINT_REPORT)
file mkdir [file dirname $report_file]
set check_file [file rootname $report_file]_check_setup.txt
check_setup -unconstrained_endpoints -verbose > $check_file
set listed {}
set in_list 0
set check [open $check_file]
foreach line [split [read $check] \n] {
  if {[regexp {unconstrained endpoints} $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } else {
    set in_list 0
  }
}
close $check

# Counts the cell inputs that an input port reaches through buffers
proc port_loads {name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $name] getNet]]
  set loads 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        incr loads
      }
    }
  }
  return $loads
}

# Keep those that no timed path reaches
# An endpoint whose only paths start at an asynchronous input is listed by the timer
# although a maximum delay bounds those paths, and so is an input port that nothing reads.
# The first is reported as bounded with its slack, the second as unread, and every other
# one as unconstrained.
set report [open $report_file w]
puts $report "endpoints that the timer lists as unconstrained: [llength $listed]"
foreach name $listed {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    if {[get_property $port direction] eq "input" && [port_loads $name] == 0} {
      puts $report "unread $name"
    } else {
      puts $report "unconstrained $name"
    }
    continue
  }
  set pin [get_pins -quiet $name]
  set slack none
  if {[llength $pin]} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
    }
  }
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $report [format "bounded %s slack %.3f ns" $name $slack]
  } else {
    puts $report "unconstrained $name"
  }
}
close $report
puts "Endpoints written to $report_file"
