# Routed boundary timing

source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/measure.tcl

set name $::env(HANDOFF_NAME)
set corner $::env(CORNER)

# Read the routed layout at one corner with its extraction
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_def $build_dir/final.def
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(HANDOFF_SPEF)

# Measure the boundary
compare_constraints
measure_boundary

# Measure the core_clk and aclk crossings
# Their worst slacks bound the skew that the chip may leave between the two clock ports.
foreach {from to} {core_clk aclk aclk core_clk} {
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "FAIL no $check path from $from to $to"
      continue
    }
    puts [format "Crossing %s to %s at %s: worst %s slack %.3f ns" $from $to $corner $check $worst]
  }
}
puts "PASS $name"
