# Shift timing of the routed design

source [file dirname [info script]]/settings.tcl

# Read one corner alone
set corner $::env(CORNER)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Read the shift constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# Read the routed repair's extraction
# Fill adds no signal wire, so the final database has the nets of the routed repair.
read_spef $build_dir/touchup_$corner.spef

# Write the worst slack
set report_file $::env(SHIFT_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach path_delay {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  set total [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]]
  foreach line [list "shift: worst $check slack at $corner $worst ns" "shift: $check TNS at $corner $total ns"] {
    puts $report $line
    puts $line
  }
}
close $report

# Write the worst paths
set paths_file [file rootname $report_file]_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $paths_file
puts "Shift timing at $corner written to $report_file"
