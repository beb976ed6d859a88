Integration notes
=================

wuppertal-tee is a hard macro for IHP SG13G2. It takes hits from two sensor
lanes on the north edge, sends entry events and serves its AXI4-Lite control
port on the east edge, and takes its clocks and resets at the southwest corner,
beside the chip's clock pad. Its ports and registers are described in
:doc:`interface`. The figures on this page come from run r07, the routed layout
that sign-off passed, and each names that run. They will be refreshed from the
final run.

Hand-off files
--------------

``make handoff`` builds these files in ``build/wuppertal_tee/`` and lists each
with its size and sha256 in ``build/wuppertal_tee/handoff.txt``.
``make handoff_check`` reads the views back as the chip reads them (see
:doc:`../runs/r07_handoff_views`).

=================================== =====================================================
File                                Content
=================================== =====================================================
``final.gds``                       layout, with the kit's cell and SRAM layouts merged
``views/wuppertal_tee.lef``         abstract: outline, pins, supply stripes, obstructions
``views/wuppertal_tee_slow.lib``    timing model at 1.08 V, 125 C
``views/wuppertal_tee_fast.lib``    timing model at 1.32 V, -40 C
``views/wuppertal_tee.v``           netlist without supplies
``views/wuppertal_tee_power.v``     netlist with ``VDD`` and ``VSS`` on every cell
``views/wuppertal_tee.spef``        extracted wires, capacitance unit 1 pF
``views/wuppertal_tee_slow.spef``   the same, with the slow corner's unit of 1.12 pF
``views/wuppertal_tee_fast.spef``   the same, with the fast corner's unit of 0.88 pF
``views/wuppertal_tee_func.sdc``    functional mode, as the timer reads it on the layout
``views/wuppertal_tee_shift.sdc``   scan shift mode, likewise
``reports/clock_report.txt``        trunk latency, regional arrivals, gating slacks,
                                    insertion and skew per clock
=================================== =====================================================

The timing models give the block's arcs without the 5% derate of its
constraints. Apply that derate to the model as your timer applies it to any
cell: read that way, the models came within 5 ps of the routed timing of run
r07. The SDC views name pins inside the block, so read them with the netlist,
not with the model.

Outline and pins
----------------

The outline is 2808.96 x 2259.18 um (run r07), with its origin at the lower left
corner. Signal pins lie on Metal2 on the north and south edges and on Metal3 on
the east edge. The west edge has no pins. The tables below are written by
``make pin_table`` from the abstract, with each place measured along its edge
from the lower left corner.

.. Pin tables, written by make pin_table from the abstract

====================== ========= ===== ====== ==== ==================
Port                   Direction Edge  Layer  Pins Place (um)
====================== ========= ===== ====== ==== ==================
``rx0_hit_data[63:0]`` input     north Metal2 64   764.64 to 797.76
``rx0_hit_valid``      input     north Metal2 1    793.44
``rx0_clk``            input     north Metal2 1    925.44
``rx0_rst_n``          input     north Metal2 1    1077.60
``rx1_hit_data[63:0]`` input     north Metal2 64   2222.88 to 2253.12
``rx1_hit_valid``      input     north Metal2 1    2253.60
``rx1_rst_n``          input     north Metal2 1    2254.08
``rx1_clk``            input     north Metal2 1    2383.68
``ev_data[63:0]``      output    east  Metal3 64   162.54 to 194.04
``ev_ready``           input     east  Metal3 1    252.00
``ev_valid``           output    east  Metal3 1    254.52
``s_axi_bresp[1:0]``   output    east  Metal3 2    1609.44 to 1609.86
``s_axi_rdata[31:0]``  output    east  Metal3 32   1610.28 to 1623.30
``s_axi_rresp[1:0]``   output    east  Metal3 2    1623.72 to 1624.14
``s_axi_wdata[31:0]``  input     east  Metal3 32   1624.56 to 1637.58
``s_axi_wstrb[3:0]``   input     east  Metal3 4    1638.00 to 1639.26
``s_axi_wvalid``       input     east  Metal3 1    1639.68
``s_axi_araddr[15:0]`` input     east  Metal3 16   1654.80 to 2158.80
``s_axi_arready``      output    east  Metal3 1    1674.96
``s_axi_rready``       input     east  Metal3 1    1675.80
``s_axi_arvalid``      input     east  Metal3 1    1677.06
``s_axi_awaddr[15:0]`` input     east  Metal3 16   1680.00 to 2160.90
``s_axi_wready``       output    east  Metal3 1    1681.26
``s_axi_rvalid``       output    east  Metal3 1    1683.36
``s_axi_bready``       input     east  Metal3 1    1688.40
``s_axi_awready``      output    east  Metal3 1    1690.92
``s_axi_bvalid``       output    east  Metal3 1    1691.34
``s_axi_awvalid``      input     east  Metal3 1    1696.38
``s_axi_arprot[2:0]``  input     east  Metal3 3    2159.22 to 2160.06
``s_axi_awprot[2:0]``  input     east  Metal3 3    2161.32 to 2162.16
``core_clk``           input     south Metal2 1    40.32
``core_rst_n``         input     south Metal2 1    60.48
``aclk``               input     south Metal2 1    80.64
``aresetn``            input     south Metal2 1    100.80
``scan_in[15:0]``      input     south Metal2 16   201.60 to 1102.08
``scan_mode``          input     south Metal2 1    1058.88
``scan_out[15:0]``     output    south Metal2 16   1081.92 to 1103.52
``scan_en``            input     south Metal2 1    1105.92
====================== ========= ===== ====== ==== ==================

======= ========= ======= ========== ========== ================ ===============
Net     Layer     Stripes Width (um) Pitch (um) x (um)           y (um)
======= ========= ======= ========== ========== ================ ===============
``VDD`` TopMetal1 38      5.00       75.60      7.16 to 2804.00  9.68 to 2243.20
``VSS`` TopMetal1 39      5.00       75.60      14.16 to 2797.00 9.68 to 2243.20
======= ========= ======= ========== ========== ================ ===============

.. End of the pin tables

Six pins (``core_clk``, ``core_rst_n``, ``aclk``, ``aresetn``, ``rx0_clk`` and
``rx1_clk``) reach 0.5 um beyond the outline, because the floorplan centres
their 1 um shapes on the edge (run r07). Keep that strip free beside them.

Supplies
--------

The supply pins are the vertical TopMetal1 stripes of the block's grid, 5 um
wide at a pitch of 75.6 um for each net, with ``VDD`` and ``VSS`` alternating.
The outermost stripe of each net on each side belongs to the ring. Feed them
from horizontal TopMetal2 straps that cross the whole block and drop onto every
stripe, because the block's IR figure assumes that feed.

Sign-off's static analysis of run r07 took every TopMetal1 stripe as an ideal
source over its whole length and found a worst drop of 2.14 mV (0.18%) on
``VDD`` and 0.62 mV (0.05%) on ``VSS`` at 1.20 V, with the 65.8 mW of the
full-rate workload at the typical corner. That figure holds only for a feed
along every stripe. The drop of your grid up to the stripes adds to it, and the
3% limit covers both.

TopMetal2 stays free for the chip. The abstract has no shape on TopMetal2, and
its obstructions cover the whole outline on Metal1 to TopMetal1, so route no
chip signal across the block below TopMetal2.

Clocks
------

``core_clk`` (127.5 MHz) and ``aclk`` (63.75 MHz) come from one pad. ``aclk``
is ``core_clk`` divided by two at the chip, and its rising edges must fall on
rising edges of ``core_clk`` at the block's ports, because every path between the
two clocks is timed as a single-cycle path. The worst core_clk and aclk
crossing slacks of run r07 bound the skew that you may leave between the two
edges at the ports:

============================ ========== ========== ========== ==========
Crossing                     Setup slow Hold slow  Setup fast Hold fast
============================ ========== ========== ========== ==========
``core_clk`` to ``aclk``     1.625 ns   0.757 ns   2.641 ns   0.266 ns
``aclk`` to ``core_clk``     0.369 ns   0.704 ns   4.928 ns   0.207 ns
============================ ========== ========== ========== ==========

An ``aclk`` edge that comes late takes hold slack from the ``core_clk`` to
``aclk`` paths, and one that comes early takes it from the ``aclk`` to
``core_clk`` paths. Keep the two edges within 0.2 ns of each other at the ports
(0.266 ns late and 0.207 ns early were left on run r07).

The insertion delays of the block at the slow corner are:

========== ============= =========== ======================
Clock      Earliest sink Latest sink Model clock tree path
========== ============= =========== ======================
core_clk   2.553 ns      2.941 ns    2.398 to 2.768 ns
aclk       2.620 ns      2.640 ns    2.461 to 2.482 ns
rx0_clk    1.025 ns      1.201 ns    0.920 to 1.088 ns
rx1_clk    0.553 ns      0.725 ns    0.441 to 0.605 ns
========== ============= =========== ======================

The sink arrivals are from the clock report of run r07, with the 5% late derate.
The last column is the slow model's range for a sharp clock edge, before
derates. The model gives the insertion of each clock pin in its
``min_clock_tree_path`` and ``max_clock_tree_path`` groups, and counts every
clock-to-output arc and every setup and hold constraint from the clock pin, so
your timer needs no extra latency for the block. The flops of the chip that
exchange data with the block should be clocked about as late as the block's port
flops, or the difference comes out of the port budgets below.

The lane clocks ``rx0_clk`` and ``rx1_clk`` (100 MHz) are forwarded with their
hit lanes and are asynchronous to each other and to the core. Route each lane's
clock with its 65 data and valid bits as one group: the lane budgets count from
the rx clock at the block's pin.

Resets
------

Each clock domain has its own active-low reset. Assert it at any time and hold
it low, with the clocks running, for at least its minimum length. The block
releases it through a two-flop synchronizer in every domain that it reaches, so
you may also release it at any time.

============== ====================== ==============================================
Reset          Minimum low time       Clears
============== ====================== ==============================================
``core_rst_n`` 16 ``core_clk`` cycles core logic, both sides of both lane FIFOs,
                                      the output FIFO and the tile map. ``ev_valid``
                                      goes low and the control port is not ready.
                                      The lookup table keeps its contents.
``aresetn``    8 ``aclk`` cycles      the control port's slave. The core keeps
                                      running with its registers.
``rx0_rst_n``  8 ``rx0_clk`` cycles   both sides of lane 0's FIFO. Lane 0 drops
                                      its hits.
``rx1_rst_n``  8 ``rx1_clk`` cycles   both sides of lane 1's FIFO. Lane 1 drops
                                      its hits.
============== ====================== ==============================================

Each reset may be applied alone, in traffic. You may also apply them together,
each held for at least its own minimum. The testbench applies each alone at its
minimum length, swept over the phases of the other clocks, and all four within
2.3 ns of one another from a random start state.

After ``core_rst_n`` rises, the tile map is cleared in 512 core cycles, during
which the lanes fill their FIFOs and no hit is popped. The lanes open within 8
rx cycles of the core leaving reset. No port takes a transfer while the logic
behind it is in reset. A lane drops and counts its hits, and the control port
keeps ``awready``, ``wready`` and ``arready`` low. The full rules are in
:doc:`interface` and in :doc:`specification` (Resets).

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, with
no inversion between them. They were stitched by location after the first
placement and hold 17,659 flops in run r07:

========= ====== ========================================================
Chains    Length Domains, in shift order
========= ====== ========================================================
0 to 10   1,104  ``core_clk``
11 to 14  1,103  ``core_clk``
15        1,103  ``core_clk`` (704 flops), ``aclk`` (111), ``rx0_clk``
                 (144), ``rx1_clk`` (144)
========= ====== ========================================================

A lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) joins each pair of
domains in chain 15. It is open while the launching clock is low, so it hands
the bit on half a cycle later.

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and drive all four clock
ports from one shift clock of 25 MHz or less. ``scan_mode`` holds every
synchronized reset inactive, and ``scan_en`` opens every clock gate through its
test enable and selects the scan data. In functional mode both must be 0. The
shift simulation of run r07 (``make scan_shift``) ran the routed netlist
without delays in this way: one 40 ns clock on the four clock ports, the reset
ports high, ``scan_in`` changed on the falling edge, 2,272 shifts of a random
pattern and its inverse, ``scan_out`` compared after every shift and every flop
compared after one and two chain lengths. All 16 chains passed.

The shift mode's constraints give the scan ports 10 ns (a quarter of the shift
period) on either side. ``scan_out[0]`` to ``scan_out[14]`` are timed on
``core_clk`` and ``scan_out[15]`` on ``rx1_clk``, the clock of its last flop.
Capture is neither constrained nor simulated.

Port budgets
------------

The block was closed against these budgets at every corner. An input delay is
the time that the chip uses before the block's port, and an output delay the
time that it needs after the port. Inputs are driven by an ``sg13g2_buf_4``, the
clock ports by an ``sg13g2_buf_8``, and every output sees 20 fF.

============================= ========== ================== ============ ============
Ports                         Clock      Counted from       Input delay  Output delay
                                                            min / max    min / max
============================= ========== ================== ============ ============
``rx0_hit_valid``,            rx0_clk    the block's        0.5 / 4.5 ns
``rx0_hit_data``                         ``rx0_clk`` pin
``rx1_hit_valid``,            rx1_clk    the block's        0.5 / 4.5 ns
``rx1_hit_data``                         ``rx1_clk`` pin
``ev_ready``                  core_clk   mean port-flop     0 / 3.1 ns
                                         arrival
``ev_valid``, ``ev_data``     core_clk   likewise                        0 / 3.1 ns
``s_axi_*`` inputs            aclk       likewise           0 / 7.8 ns
``s_axi_*`` outputs           aclk       likewise                        0 / 7.8 ns
``scan_in``, ``scan_out``     core_clk   likewise           0 / 1.0 ns   0 / 1.0 ns
(functional mode)
============================= ========== ================== ============ ============

The core and control budgets count from the mean clock arrival at the block's
port flops, which sign-off measured without derates as 2.649 ns after the
``core_clk`` edge at its port and 2.508 ns after the ``aclk`` edge at the slow
corner, and 1.221 and 1.144 ns at the fast corner (run r07). Measured from the
clock ports instead, ``ev_valid`` is valid 3.94 ns after the ``core_clk`` edge
at the slow corner and holds until 1.58 ns after it at the fast corner, and an
``s_axi_wdata`` bit must be held for 1.90 ns after the ``aclk`` edge at the slow
corner and 0.95 ns at the fast corner (run r07, from the routed timing and the
models alike). The reset ports are bounded at one core period from the port to
every flop that they clear, and ``scan_en`` and ``scan_mode`` are constants in
each mode.

Timing exceptions
-----------------

Every exception of the two modes, with the reason that the constraint files
give for it:

===== ============================================= ============================= =============================================
Mode  Constraint                                    Paths                         Reason
===== ============================================= ============================= =============================================
func  ``set_max_delay 7.843 -ignore_clock_latency`` ``rx0_clk`` and ``rx1_clk``   Only Gray-coded FIFO pointers, drop counters
                                                    to ``core_clk`` and back      and synchronized resets cross, each into a
                                                                                  two-flop synchronizer. One core period keeps
                                                                                  the skew between the bits of a Gray word
                                                                                  below one period of either clock.
func  ``set_false_path -hold``                      the same                      Hold has no meaning between asynchronous
                                                                                  clocks.
func  ``set_max_delay 10.0 -ignore_clock_latency``  between ``aclk``, ``rx0_clk`` The scan chains join these domains through
                                                    and ``rx1_clk``, each way     lockup latches, and the joints are timed in
                                                                                  this mode although ``scan_en`` holds every
                                                                                  scan flop on its functional input. One rx
                                                                                  period keeps them timed.
func  ``set_false_path -hold``                      the same                      The clocks are asynchronous in this mode.
func  ``set_max_delay 7.843``                       from the four reset ports     The assertion must reach every flop that it
                                                                                  clears within one core period.
func  ``set_false_path -hold``                      from the four reset ports     The release is timed behind the synchronizer.
shift ``set_max_delay 7.843``                       from the four reset ports     The reset ports still reach the first stage
                                                                                  of each synchronizer.
shift ``set_false_path -hold``                      from the four reset ports     The release is timed behind the synchronizer.
shift ``set_max_delay 7.843 -ignore_clock_latency`` ``rx0_clk`` and ``rx1_clk``   The lane crossings run on functional inputs,
                                                    to ``core_clk`` and back      which shift does not use, and no chain joins
                                                                                  ``core_clk`` and a lane clock, so they keep
                                                                                  the functional bound.
shift ``set_false_path -hold``                      the same                      They lose only hold.
===== ============================================= ============================= =============================================

The table follows ``constraints/func.sdc`` and ``constraints/shift.sdc`` of run
r07. The scan-joint bound of the functional mode covers every path between its
clocks, not only the joints.

Power
-----

=========================== ========== ================================= ===========================
Load                        Power      Corner                            Source
=========================== ========== ================================= ===========================
Full-rate workload          65.8 mW    typical, 1.20 V, 25 C             sign-off, whole block with
                                                                         SRAMs (7.9 mW) and clock
                                                                         network (37.6 mW)
Full-rate workload          66.4 mW    slow, 1.08 V, 125 C               standard cells only, idle
                                                                         power check
Idle, lanes clocked, no     22.4 mW    slow, 1.08 V, 125 C               standard cells only, idle
hits                                                                     power check
=========================== ========== ================================= ===========================

All three are from run r07. The full-rate workload is the testbench's
``workload`` run, which carries 127.5 M hits/s. The activity comes from a
simulation without cell delays, so glitch power is left out. Idle power is 33.7%
of full load, where the specification asks for 15% or less.

What is open
------------

These points are open on run r07:

- Idle power misses its target (33.7% against 15%). The always-on clock network
  of the ungated units draws most of it, and meeting the target needs a regional
  gate over the dispatcher's tables, which is an RTL change.
- The scan-joint exceptions of the functional mode cover every path between
  ``aclk``, ``rx0_clk`` and ``rx1_clk``, so a functional path between them would
  be hidden under the 10 ns bound.
- Scan capture is neither constrained nor simulated.
- The six clock and reset pins named above reach 0.5 um beyond the outline.
- The kit's SRAM layouts hold empty placeholder cells for their bit cells, which
  the GDS merge lets through. Take the SRAM layouts for the chip's own DRC and
  LVS from the kit's release for tape-out.
- The IR figure assumes a feed along every TopMetal1 stripe, and the power
  figures leave out glitches.
- The timing models exist for the slow and fast corners only. The fast corner
  pairs the cells' -40 C views with the SRAMs' -55 C views, the nearest that the
  kit gives.

No figure on this page rests on an abstract or typical-only SRAM model, because
the kit gives the SRAMs Liberty views at the slow, typical and fast corners.
