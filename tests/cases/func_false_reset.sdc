# Functional constraints with the core reset's path into the control port's synchronizer cut
# A bad input of the routed flow gate, which must then fail on an unconstrained endpoint.
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_false_path -from [get_ports core_rst_n] -to [get_pins {u_axi.u_core_up.meta$_DFF_P_/D}]
