Clock tree, extraction and floorplan trials
===========================================

These trials took the routed design of the previous record from -2.37 ns of
setup slack and 1.54 ns of core_clk skew to the flow that the next record runs.
Each trial ran the changed stages in a build folder of its own, at 5 to 8
threads, from the previous trial's databases. The slacks are setup at the slow
corner, read by the flow after the stage named.

Routed timing and sign-off disagreed
------------------------------------

On the routed layout of the previous record the flow read -1.32 ns and sign-off
read -2.367 ns. Sign-off's SPEF of that layout, read into the layout tool's
timer, gave -2.37 ns, so the whole gap lay in the extraction. Sign-off extracts
in OpenROAD, and the layout tool's own extraction read the trunk wires about 12%
lighter. The flow now times routed wires from OpenROAD's extraction
(``flow/extract.tcl``), 102 s for the whole block. On one later layout the two
extractions read -2.98 and -2.58 ns.

Local gates and the trees
-------------------------

Synthesis gives each group of four or five registers with one enable a local
gate. The previous flow built a tree below every local gate, up to three levels
deep for five flops spread over the dispatcher, and padded the ungated taps by
up to eight buffers to match. The trial copies every local gate whose flops lie
more than 40 um apart or number more than six (1,286 to 1,520 gates split, 2,121
to 2,414 copies), places each gate at its group's centre, and builds no tree
below it. It also puts a trunk buffer at the port, makes the trunk wires three
tracks wide at double spacing, builds the trees from ``sg13g2_buf_8`` and
``sg13g2_buf_16`` only, pads behind the gates of shallow regional trees, and
stops the gate-output trim at 0.15 ns.

=============================== ================== ================== ===========
Layout                          Earliest sink (ns) Latest sink (ns)   Skew (ns)
=============================== ================== ================== ===========
Previous record, routed         2.887              4.424              1.537
Split gates, at the tree        2.375              3.150              0.775
Split gates, routed             2.469              3.260              0.791
With regional balance, at tree  2.579              2.808              0.229
Final RTL and floorplan, routed 2.631              2.963              0.333
=============================== ================== ================== ===========

The arrivals are the slow-corner clock arrivals at every core_clk register, with
OpenROAD's extraction after routing. A call of the layout tool's own routed
clock repair on one trial moved its skew from 589 to 588 ps and was not taken.

Placement and the tile-map gaps
-------------------------------

The worst routed paths ran through nets that were routed far beyond their
placed length. Of the 934 nets on failing paths, 30 were routed more than twice
their half-perimeter, up to 3,300 um for 340 um, all around the tile-map banks.
No vertical layer crosses an SRAM, so every north-south net of the dispatcher
passes through the gap between two banks or goes round them.

============================================ ============ =========== ============ ===========
Trial                                        Global route Detailed    After repair Routed TNS
                                                          route       stage        (ns)
============================================ ============ =========== ============ ===========
Previous RTL, timing-driven placement        -4.51        -2.58 [1]_  -2.51 [1]_   -1,617
Previous RTL, routability-driven placement   -3.48        -1.08 [1]_  -1.68        -1,088
Previous RTL, all flow changes               -2.95        -1.90       -1.93        -961
Final RTL, 60 um gap                         -3.56        -0.48       -0.75        -26.5
Final RTL, 240 um gap                        -1.73        -1.17       -0.66        -22.4
============================================ ============ =========== ============ ===========

.. [1] read with the layout tool's own extraction

A wider channel (300 um) with 120 um gaps overflowed the global route at the
lower gap's mouth in two trials and was not taken. Moving each macro by up to
eight rows so that its edges fell near gcell boundaries raised the overflow in
gcells that macros block from 1 to 11 and was reverted. Such gcells have no
capacity and report one wire where a net reaches an SRAM pin at the macro edge,
so the routing stage now counts them apart and leaves them to the detailed
router.

The repair's price of area against period stopped setup repair early
(``RSZ-9933``, with 85% of the free room left). The layout hook now prices a
percent of the period at 20% of area. The flow platform's Liberty of the
lookup-table macro gives its outputs a capacitance limit of 6.4e-14 pF, which
left 129 capacitance misses after routing. The kit's views are read instead, and
none was left.

What was not checked
--------------------

The trials were judged by the flow's own timing and the clock arrivals. No
sign-off run was made on them, and the clock report, idle power and the other
own checks ran only in the next record.
