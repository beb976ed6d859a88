# Boundary timing measures

# Put the same budgets on the compared ports in both sessions
# The block's own constraints count the control port's budget from a clock pin inside the
# block, which a model has not got, so these ports take plain budgets at the clock port.
proc compare_constraints {} {
  set_input_delay 4.5 -max -clock rx0_clk [get_ports rx0_hit_valid]
  set_input_delay 0.5 -min -clock rx0_clk [get_ports rx0_hit_valid]
  set_input_delay 7.8 -max -clock aclk [get_ports s_axi_wdata*]
  set_input_delay 0.0 -min -clock aclk [get_ports s_axi_wdata*]
  set_output_delay 3.1 -max -clock core_clk [get_ports ev_valid]
  set_output_delay 0.0 -min -clock core_clk [get_ports ev_valid]
  set_output_delay 7.8 -max -clock aclk [get_ports s_axi_rdata*]
  set_output_delay 0.0 -min -clock aclk [get_ports s_axi_rdata*]
}

proc measure {name value} {
  if {$value eq ""} {
    puts "FAIL no timing path for $name"
    return
  }
  puts [format "MEASURE %-24s %8.4f" $name $value]
}

# Returns the latest (max) or earliest (min) arrival at any of the output ports.
proc port_arrival {ports delay} {
  set worst ""
  foreach path [find_timing_paths -to $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$worst eq "" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

proc port_slack {ports delay} {
  set worst ""
  foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc measure_boundary {} {
  foreach {name ports} {ev_valid ev_valid s_axi_rdata s_axi_rdata*} {
    foreach delay {max min} {
      report_checks -to [get_ports $ports] -path_delay $delay -fields {slew cap}
      measure "$name.arrival_$delay" [port_arrival [get_ports $ports] $delay]
    }
  }
  foreach {name ports} {rx0_hit_valid rx0_hit_valid s_axi_wdata s_axi_wdata*} {
    foreach {delay check} {max setup min hold} {
      report_checks -from [get_ports $ports] -path_delay $delay -fields {slew cap}
      measure "$name.${check}_slack" [port_slack [get_ports $ports] $delay]
    }
  }
}
