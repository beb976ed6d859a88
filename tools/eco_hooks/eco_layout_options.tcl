# ECO options of the layout tool
# Repairs of the change move no cells: laypnr's repair moves cells along late paths and
# may place a crowded die again unless told not to, and a released cell may not move
# (trial e10: four released cells moved in the hold repair before this).
set ::eco_repair_extra {-skip_cell_moves -skip_placing_again}
# The released clock nets, and the nets that the routing stage asks for, are routed first
# and give way last. With every released net so marked (trial e10) the router took three
# times as long and the routed setup slack was no better.
proc eco_route_options {held first} {
  set names {}
  foreach net $held {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  foreach net $first {
    lappend names [$net getName]
  }
  return [list -first_nets $names]
}
