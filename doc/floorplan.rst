Floorplan and clocking
======================

The block is a rectangle of 1.25:1 that holds twelve SRAM macros and about
110,000 standard cells. The macros stand in pairs that face a horizontal
channel, so that every macro's pins face the logic that reads them. The lanes
enter from the north, the events and the control port leave on the east edge,
and the clocks and resets come in at the southwest corner, beside the chip's
clock pad.

Sizes
-----

============================= ====================== =================================
Item                          Size                   Source
============================= ====================== =================================
2P 512x32 macro (8)           685.49 x 219.77 um     kit LEF
1P 512x64 macro (2)           784.48 x 191.34 um     kit LEF
2P 256x32 macro (2)           702.83 x 136.97 um     kit LEF
Macros together               1,697,939 um2          kit LEF
Cells and macros, stitched    3,798,000 um2          floorplan check, frozen RTL
Die                           2816.16 x 2252.88 um   this page
Core (5783 sites, 584 rows)   2775.84 x 2207.52 um   this page
============================= ====================== =================================

The outline is fixed from the frozen RTL (see :doc:`specification`, RTL freeze).
On a first outline with a core of 2761.44 x 2211.30 um (6,106,333 um2) the
floorplan check measured 62.2% utilization (cells and macros over the core)
after scan stitching, or about 3,798,000 um2 to place. At 62% the core needs
3,798,000 / 0.62 = 6,125,806 um2.

The 1.25:1 ratio holds for the die, and the core lies inside it on whole sites
(0.48 um) and rows (3.78 um). The floorplan tool starts the rows on the row grid
of the die, so the core is inset by six rows (22.68 um) at the top and bottom and
by 42 sites (20.16 um) at the sides, which leaves room for the power ring. The
smallest 1.25:1 die around 6,125,806 um2 of core is 2815.70 x 2252.56 um, whose
core is 583.9 rows high. The core therefore takes 584 rows (2207.52 um), and the
die is 2252.88 um high. A die 1.25 times as wide is 2816.10 um, and the nearest
whole number of sites, 5783 (2775.84 um), makes it 2816.16 um. The die is then
2816.16 x 2252.88 um (1.25003:1, 6,344,471 um2), within the outline's area goal
of 6,346,000 um2 and the 7 mm2 allowed. The core is 2775.84 x 2207.52 um
(6,127,722 um2), which the 3,798,000 um2 fill to 61.98%. With 583 rows no 1.25:1
die has enough core, and with 585 rows the die exceeds the area goal.

``make check_floorplan`` holds the die to 1.25:1 within 0.001, which is about
five sites of width, and its area to the goal of the sign-off limits. Runs up
to r07 used an earlier die of 2808.96 x 2259.18 um, which took the ratio from
the core before the inset and came to 1.243:1. The places below are given on
the planned 2800 x 2240 um outline and are scaled to the die by the floorplan
script.

``NUM_ENGINES`` is 9. Run :doc:`../runs/r01_trial_synthesis` gives the
placed count for 8 and 9 engines, and 9 comes nearest the planned 105,000.

Macro groups
------------

============== ====================== ================ ===================================
Group          Lower left corners     Orientation      Channel
============== ====================== ================ ===================================
Lane 0 FIFO    (50, 1990), (50, 1650) R0 above, MX     120 um, opening east to the rx0 pins
                                      below
Lane 1 FIFO    (1500, 1990),          R0 above, MX     120 um, opening east to the rx1 pins
               (1500, 1650)           below
Tile map       (589.5, 1230),         R0 above, MX     160 um for the dispatcher, with a
               (1515, 1230),          below            240 um gap between the two macros
               (589.5, 850),                           of a row for the hit from the
               (1515, 850)                             north and the dispatch bus to the
                                                       south
Lookup table   (1150, 289),           R0 (pins down)   the packer and arbiter channel
               (1994, 289)                             above the output FIFO
Output FIFO    (1200, 23), (2076, 23) MX (pins up)     opens onto the east edge
============== ====================== ================ ===================================

Every macro stands upright, because its supply pins are vertical Metal4
stripes that only horizontal Metal5 straps can cross. A 5 um hard halo keeps
each macro's edge free for the straps and for pin access. The channels have no
density cap, because the legalizer treats a partial blockage as a hard one and
emptied them. The capture flops are pulled to the macro pins after global
placement instead.

No vertical routing layer crosses an SRAM, since the macros block Metal2 to
Metal4 and TopMetal1 carries the grid. Every north-south net of the dispatcher
must therefore pass between the tile-map banks or around them. With the planned
60 um gap the dispatcher's nets were routed up to ten times their placed length
around the banks, and the global route read -3.6 ns of setup slack. The gap is
240 um wide, where the global route read -1.7 ns on the same RTL (run
:doc:`../runs/r05_clock_and_floorplan_trials`). Placement is routability driven
for the same reason.

Engine regions
--------------

Each engine has a guide region sized from its own synthesized cell area at 62%.
The regions are released after global placement, because the legalizer treats
a region as a fence for every other cell, which moved cells by up to 1.7 mm.

====== =================== ======== =========================================
Engine Centre (um)         Aspect   Place
====== =================== ======== =========================================
0      (300, 1420)         1.4      west band, under lane 0
1      (300, 960)          1.4      west band
2      (350, 470)          1.6      west band
3      (910, 480)          0.79     south centre
4      (1700, 665)         2.25     south centre, above the lookup table
5      (2500, 720)         1.4      east band
6      (2500, 1250)        1.4      east band
7      (1120, 1640)        2.1      north strip, between the lanes
8      (2490, 1900)        1.4      northeast corner
====== =================== ======== =========================================

Pins
----

========================== ================ ======================================
Ports                      Edge             Place (um from the lower left corner)
========================== ================ ======================================
``rx0_*``                  north            760 to 1080, ``rx0_clk`` at 920
``rx1_*``                  north            2210 to 2530, ``rx1_clk`` at 2370
``ev_*``                   east             140 to 480
``s_axi_*``                east             1600 to 2150
``core_clk``, ``aclk``     south            40 and 80, at the southwest corner
``core_rst_n``             south            60
``aresetn``                south            100
``scan_*``                 south            200 to 1100
========================== ================ ======================================

Routing layers
--------------

Signals and clocks use Metal1 to Metal5. The power grid uses Metal1 rails,
Metal5 straps over the macros and vertical TopMetal1 straps, which are the
block's supply pins. TopMetal2 is left to the chip.

Power grid
----------

================= ====================== ==========================================
Layer             Shape                  Purpose
================= ====================== ==========================================
Metal1            rails, 0.44 um         standard-cell supplies
Metal5            2.2 um at 20 um pitch  crosses every macro's Metal4 supply pins
TopMetal1         5 um at 75.6 um pitch  block supply pins, fed from the chip
Metal5, TopMetal1 5 um ring              joins the straps at the core edge
================= ====================== ==========================================

Every supply pin of every macro (``VDD!``, ``VDDARRAY!``, ``VSS!``) must reach a
Metal5 strap, and the grid stage fails otherwise. The rails join TopMetal1
directly, because Metal5 straps over the core run parallel to the rails and
block their vias.

Clock trunk
-----------

The core clock enters at the southwest corner. A trunk of placed buffers carries
it to a root in the dispatcher channel at the die centre, and branches go from
there to the regional gates and to the ungated taps. Each gate sits at the
centre of its sinks, with its enable flop beside it on the ungated clock. The
tree builder then works only below the gates and taps. Only the synchronizers,
the lanes' handshake flops, the reset synchronizers and the enable flops hang on
the taps, which group them on a 3 x 3 grid.

There is a regional gate for each engine, for each pair of tile-map banks, for
the lookup table and for the output, 13 in all at nine engines, and one for each
of the lane read sides, the merge, the dispatcher and the control registers.
Where a gate's sinks spread too far for one shallow tree, the trunk script
copies the gate over compact groups. It halves the widest group of the gate's
sinks along the longer side of its box, until the gate has its number of copies
or every group spans 300 um or less (width and height added), and puts each copy
at the centre of its group. Every copy shares the gate's enable flop and is a
leaf of the trunk like any other gate, and the clock report lists it under its
region.

=================== ======== =====================================================
Gate                Copies   Reason
=================== ======== =====================================================
Engine              2 each   each tree spans half the engine's region; a copy
                             still needs four buffer levels for its 686 sinks
Dispatcher          16       sinks from x = 360 to 2,215 um, one tree was 1.6 ns
                             deep on run r08d
Lane read side      6 each   a few status flops sit beside the control unit, up
                             to 2 mm from the FIFO
Output              2        the packer and the output FIFO lie apart
=================== ======== =====================================================

The trunk has a buffer (sg13g2_buf_16) at the port and one at least every
1,250 um after it. From the root, each node feeds up to eight branches, found by
halving its leaves three times, so that about 60 leaves are reached in two
branch levels. A gate within 1,250 um of its branch point takes the branch wire
at its clock pin, without a buffer of its own. Trunk wires keep double spacing
on Metal4 and Metal5. These choices come from ``make trunk_wire``, which routes
buffer chains alone on a block of the die's size and times them on the kit's
extraction at the slow corner:

================= ========= =============== ==========
Cell              Spacing   Delay per mm    Slew
================= ========= =============== ==========
sg13g2_buf_16     900 um    0.181 ns        0.077 ns
sg13g2_buf_16     1,200 um  0.159 ns        0.101 ns
sg13g2_buf_16     1,500 um  0.149 ns        0.132 ns
sg13g2_buf_16     2,000 um  0.143 ns        0.194 ns
sg13g2_buf_8      1,200 um  0.191 ns        0.128 ns
================= ========= =============== ==========

Beyond about 1,250 um the gain per mm flattens while the slew keeps rising. The
kit's extraction gives one to eight tracks of width the same resistance, so a
wider trunk wire gains nothing that sign-off sees, and the trunk is one track
wide. One buf_16 feeding eight branch buffers over a box of 1,200 um reached the
latest in 0.353 ns, against 0.250 ns for four, so two levels of eight are faster
than three levels of four.

Synthesis gives every group of four or five registers with one enable a local
clock gate. A local gate drives its flops directly, with no tree of its own, so
that they are clocked one gate delay after the flops beside them. Before the
trees are built, every local gate whose flops are more than six or lie more than
40 um apart (width and height added) is copied until each copy drives a close
group, and each gate is placed at the centre of its group. The tree builder
then sees the gates' clock pins as sinks like any flop. A flop on a tree with
local gates gets a pad of its own (sg13g2_buf_2) when the flops behind the local
gates come 0.06 ns or more later.

The latency budget at the slow corner is set per segment, on the clock stage's
extraction of the routed clock network. Every clock figure here is a late
arrival with the 5% derate of the constraints, as the clock report reads it, and
the tree row ends at the flop and SRAM clock pins, behind the local gates:

=================================== ========
Segment                             Budget
=================================== ========
Port to regional gate clock pin     1.50 ns
Regional gate                       0.25 ns
Tree, gate output to latest sink    0.95 ns
Kept for the routed repair          0.10 ns
Total                               2.80 ns
=================================== ========

The clock stage trims the clock network towards 2.7 ns, and the routed repair
lets no sink come after 2.9 ns, which leaves 0.1 ns of the 3.0 ns limit to
sign-off's own extraction. :doc:`../runs/r10_clock_network` gives the figures
of each segment on the clock stage and on the routed layout.

The trunk stage pads every gate input and tap to the latest gate input. After
the trees are built, the clock stage trims the outputs of the gates of the
0.2 ns target, balances the trees' mean sink arrival with pads behind the gates
of the shallower trees, and pads the taps until their sinks meet the gated
sinks, all on estimated wires. It then routes the clock network ahead of the
signal nets: the global route takes every net, so that the clock keeps out of
crowded channels, and the detailed route takes the clock nets alone, with every
signal net held as a special net. The clock network is extracted with its
capacitance raised 1.45 times, which stands for the signal wires that will run
beside it (:doc:`../runs/r10_clock_network`, Cause), and trimmed again on that
extraction in two rounds, as the routed repair trims it. The timing repair of
the clock stage comes after these trims, and the route stage keeps the clock
wires and times the clock on the clock stage's extraction.

A trim works on the pads ahead of and behind each gate and tap. The gates of the
target are trimmed by their outputs: the latest output that no pad removal can
bring down sets the aim, later gates lose pads down to it, and gates more than
0.08 ns ahead of it get pads. A target gate whose flops come early against the
mean of the target gates' flops gets pads behind it. The other gates and the
taps are trimmed by their flops: pads ahead of them go or come until their mean
flop arrival meets that of the target gates. No pad may take a sink past the
insertion aim, and no move may take a domain's skew, or the skew of a core_clk
to aclk path, past 0.55 ns, which keeps 0.05 ns of the 0.6 ns limit in hand. The
aclk trunk follows the core trunk to the control unit in the northeast, and its
tap gains or loses pads as the core_clk registers it exchanges data with come
earlier or later. The rx clocks get local trees at their lanes, within 2.7 ns.

A final timing repair follows the routed repair. It trims the clock roots once
more on the routed repair's extraction, takes pads from ahead of the target
gates that come more than 0.15 ns after the earliest (the gates of the deepest
trees cannot take a pad within the skew bound), and sizes what misses setup or
hold.

The SRAM read paths are the tightest in the block, because a macro's
clock-to-output is 6.4 to 6.6 ns of the 7.843 ns period at the slow corner, and
the macros' inputs need about 0.45 ns of hold. The trees are built without the
macros' own clock insertion, which the builder had met with chains of single
buffers ahead of the flops. Each macro clock pin instead moves up its tree, a
buffer level at a time, until it leads the mean of the tree's flops by 0.15 ns
or the buffer above has no room under the fanout limit of 8, and gets pads where
it leads by more than 0.3 ns. No trim takes a macro's lead
over its capture flops below what the clock stage gave it.

The clear paths of the dispatcher read the candidate's tile from the claim
lists behind the candidate register, 7.52 ns of the 7.843 ns period, and
missed setup by up to 0.95 ns on the split trees of runs r08c and r08e. The
tile is now registered with the candidate (see :doc:`specification`, RTL
freeze), which takes the claim list read off these paths. The routed repair
also puts clock pads ahead of a flop that misses setup, or ahead of the local
gate of its flops, where every path that they launch keeps the pads' delay and
0.1 ns of slack, their inputs keep it over the hold margin, and the clock stays
within the insertion aim and the skew bound.

Changes after release 1.1
-------------------------

Release 1.2 adds the OUT_STALLS register and repairs the ports' behaviour at
resets (see :doc:`specification`, RTL freeze). The changed RTL is laid out by
the whole flow with the release's scripts and settings, from synthesis on, on
the same outline (run r12).

The OUT_STALLS change was first made as an ECO on the routed database of
release 1.1 (run r11). A netlist patch added the new cells to the placed,
clocked, stitched and routed design and held every released cell in place.
It did not meet setup at the slow corner (-0.126 ns at best), because the
change reads the control registers, whose outputs also run to all nine
engines, and every routing of those nets came out longer than the release's.
The ECO's scripts, patch and sign-off configuration stay in ``eco/`` and
``tools/eco_hooks/`` for reference. They run at commit ``b4a1b9a`` (``make eco_all``
and ``make signoff`` there), whose RTL is release 1.1's; they are not part of
the build or of CI.
