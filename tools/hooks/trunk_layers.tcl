# Trunk layers
# Keeps the trunk nets on the layers that the settings name.
set_net_routing -layers $::trunk_layers [get_nets $::trunk_nets]
