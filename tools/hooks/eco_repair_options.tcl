# Routed repair options
# On the routed layout the setup repair only sizes, swaps and rebuilds cells in place.
# Left free on run r07, one round added 6,531 buffers and resized 5,792 cells for 39
# endpoints that missed by 0.11 ns, and the layout, routed again, missed by 1.39 ns. Steps
# of a few cells at a time stalled at -0.05 ns after three rounds.
set ::eco_setup_options {-skip_buffering -skip_cell_moves}
