Integration notes
=================

wuppertal-tee is a hard macro for IHP SG13G2. It takes hits from two sensor
lanes on the north edge, sends entry events and serves its AXI4-Lite control
port on the east edge, and takes its clocks and resets at the southwest corner,
beside the chip's clock pad. Its ports and registers are described in
:doc:`interface`.

Every layout figure on this page comes from run r12f, the layout of release
1.2, which ``make handoff`` hands off, and names that run. Release 1.2 was laid
out again from synthesis on, so its outline, pins and supply stripes were read
again from its abstract and final DEF. The figures that only sign-off gives
(static IR drop, whole-block power and the mean clock arrival at the registers)
come from sign-off's release run on the r12f build. The read-back of the views
(``make handoff_check``), the scan shift simulation and the idle power check ran
on a fresh clone's build of commit ``6976bf6``, whose final DEF and netlist
have the same sha256 as r12f's.

Hand-off files
--------------

``make handoff`` builds these files in ``build/wuppertal_tee/`` and lists each
with its size and sha256 in ``build/wuppertal_tee/handoff.txt``.
``make handoff_check`` reads the views back as the chip reads them (see
:doc:`../runs/r12_changed_rtl`, Release build).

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

The clock report of run r12f meets every clock target. ``make handoff`` lists
the files even where the clock report fails, the report among them.

The timing models give the block's arcs without the 5% derate of its
constraints. Apply that derate to the model as your timer applies it to any
cell. Read that way, the models came within 14 ps of the routed timing of run
r12f at both corners. The SDC views name pins inside the block, so read them with the netlist,
not with the model.

Outline and pins
----------------

The outline is 2816.16 x 2252.88 um (1.25:1, run r12f), with its origin at the
lower left corner. The core inside it is 5783 sites by 584 rows (2775.84 x
2207.52 um). Signal pins lie on Metal2 on the north and south edges and on
Metal3 on the east edge. The west edge has no pins. The tables below are
written by ``make pin_table`` from the abstract, with each place measured along
its edge from the lower left corner.

.. Pin tables, written by make pin_table from the abstract

====================== ========= ===== ====== ==== ==================
Port                   Direction Edge  Layer  Pins Place (um)
====================== ========= ===== ====== ==== ==================
``rx0_hit_data[63:0]`` input     north Metal2 64   764.64 to 803.04
``rx0_hit_valid``      input     north Metal2 1    900.48
``rx0_clk``            input     north Metal2 1    925.44
``rx0_rst_n``          input     north Metal2 1    1085.76
``rx1_hit_data[63:0]`` input     north Metal2 64   2222.88 to 2253.12
``rx1_hit_valid``      input     north Metal2 1    2253.60
``rx1_rst_n``          input     north Metal2 1    2254.08
``rx1_clk``            input     north Metal2 1    2383.68
``ev_data[63:0]``      output    east  Metal3 64   170.10 to 211.26
``ev_ready``           input     east  Metal3 1    482.16
``ev_valid``           output    east  Metal3 1    482.58
``s_axi_rdata[31:0]``  output    east  Metal3 32   1609.44 to 1638.00
``s_axi_wdata[31:0]``  input     east  Metal3 32   1615.32 to 1634.22
``s_axi_wstrb[3:0]``   input     east  Metal3 4    1625.40 to 1633.80
``s_axi_rresp[1:0]``   output    east  Metal3 2    1637.16 to 1638.42
``s_axi_bresp[1:0]``   output    east  Metal3 2    1638.84 to 1639.26
``s_axi_araddr[15:0]`` input     east  Metal3 16   1639.68 to 2158.80
``s_axi_arvalid``      input     east  Metal3 1    1665.72
``s_axi_arready``      output    east  Metal3 1    1670.76
``s_axi_awaddr[15:0]`` input     east  Metal3 16   1672.44 to 2160.90
``s_axi_wready``       output    east  Metal3 1    1682.52
``s_axi_wvalid``       input     east  Metal3 1    1683.36
``s_axi_awready``      output    east  Metal3 1    1687.14
``s_axi_rready``       input     east  Metal3 1    1688.40
``s_axi_bready``       input     east  Metal3 1    1690.50
``s_axi_awvalid``      input     east  Metal3 1    1690.92
``s_axi_rvalid``       output    east  Metal3 1    1695.12
``s_axi_bvalid``       output    east  Metal3 1    1696.38
``s_axi_arprot[2:0]``  input     east  Metal3 3    2159.22 to 2160.06
``s_axi_awprot[2:0]``  input     east  Metal3 3    2161.32 to 2162.16
``core_clk``           input     south Metal2 1    40.32
``core_rst_n``         input     south Metal2 1    60.48
``aclk``               input     south Metal2 1    80.64
``aresetn``            input     south Metal2 1    100.80
``scan_in[15:0]``      input     south Metal2 16   201.60 to 1102.56
``scan_out[15:0]``     output    south Metal2 16   1083.84 to 1104.48
``scan_en``            input     south Metal2 1    1105.44
``scan_mode``          input     south Metal2 1    1105.92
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
their 1 um shapes on the edge (run r12f). Keep that strip free beside them.

Supplies
--------

The supply pins are the vertical TopMetal1 stripes of the block's grid, 5 um
wide at a pitch of 75.6 um for each net, with ``VDD`` and ``VSS`` alternating.
The outermost stripe of each net on each side belongs to the ring. Feed them
from horizontal TopMetal2 straps that cross the whole block and drop onto every
stripe, because the block's IR figure assumes that feed.

Sign-off's static analysis of run r12f took the 38 ``VDD`` and 39 ``VSS``
TopMetal1 pin shapes as ideal sources and found a worst drop of 1.4 mV (0.12%)
on ``VDD`` and 1.0 mV (0.08%) on ``VSS`` at 1.20 V, with the 56.8 mW of the
full-rate workload at the typical corner. That figure holds only for a feed along every stripe. The drop of your grid up to the stripes adds to it, and the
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
crossing slacks of run r12f, read with the flow's timer on its final layout and
corner SPEF views (``make handoff_check``), bound the skew that you may leave between
the two edges at the ports:

============================ ========== ========== ========== ==========
Crossing                     Setup slow Hold slow  Setup fast Hold fast
============================ ========== ========== ========== ==========
``core_clk`` to ``aclk``     1.390 ns   0.798 ns   2.500 ns   0.248 ns
``aclk`` to ``core_clk``     0.541 ns   0.877 ns   5.021 ns   0.301 ns
============================ ========== ========== ========== ==========

An ``aclk`` edge that comes late takes hold slack from the ``core_clk`` to
``aclk`` paths, and one that comes early takes it from the ``aclk`` to
``core_clk`` paths. Keep the two edges within 0.2 ns of each other at the ports
(run r12f leaves 0.248 ns late and 0.301 ns early).

The insertion delays of the block at the slow corner are:

========== ============= =========== ======================
Clock      Earliest sink Latest sink Model clock tree path
========== ============= =========== ======================
core_clk   2.333 ns      2.900 ns    2.193 to 2.732 ns
aclk       2.520 ns      2.534 ns    2.368 to 2.382 ns
rx0_clk    0.756 ns      1.152 ns    0.639 to 1.017 ns
rx1_clk    0.623 ns      1.012 ns    0.492 to 0.863 ns
========== ============= =========== ======================

The sink arrivals are from the clock report of run r12f, with the 5% late
derate. The last column is the slow model's range for a sharp rising
clock edge, before derates. Every sink comes within the specification's 3.0 ns
for core_clk and 2.7 ns for the others. The model gives the insertion of each clock pin in its
``min_clock_tree_path`` and ``max_clock_tree_path`` groups, and counts every
clock-to-output arc and every setup and hold constraint from the clock pin, so
your timer needs no extra latency for the block. The flops of the chip that
exchange data with the block should be clocked about as late as the block's port
flops, or the difference comes out of the port budgets below.

The lane clocks ``rx0_clk`` and ``rx1_clk`` (100 MHz) are forwarded with their
hit lanes and are asynchronous to each other and to the core. Route each lane's
clock with its 65 data and valid bits as one group: the lane budgets count from
the rx clock at the block's pin.

Keep all four clocks running in functional mode. The block does not support a
stopped clock, because each rx side follows a core reset through synchronizers
on its own clock, and a lane clock that stops across a core reset leaves that
lane's pointers unreset.

Inside the block, ``core_clk`` reaches its logic through 18 regional clock
gates. Thirteen serve the track units (the nine engines, the two tile-map bank
pairs, the lookup table and the output), and five ingest gates serve the read
sides of the two lanes, the merge, the dispatcher and the control registers.
The layout copies each engine's gate and the output gate twice, the dispatcher's
gate 16 times and each lane's six times, so the netlist holds 53 regional gate
cells. On run r12f the 23 outputs of the track-unit gates and their copies lie
within 0.106 ns of each other at the slow corner, and every gating check is met
at both corners (worst setup slack 0.075 ns at slow, worst hold slack 0.220 ns
at fast).

The ingest gates close while the block holds no hit and no control access, and
open on the first core edge after the block sees the next hit or control
request. You will see this at the ports in two ways:

* The first hit after an idle period reaches the dispatcher one core cycle
  later than it would in a busy block. Hits that follow it, and hits that
  arrive on both lanes together, are not delayed further, and the throughput is
  unchanged.
* A control access that starts while the gates are closed takes one core cycle
  longer, which is at most one ``aclk`` cycle at the port.

The gates are open during a core reset and through the map clear that follows
it. The rules are in :doc:`specification` (Clocks).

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
                                      the output FIFO and the tile map.
                                      ``ev_valid`` is low after the third
                                      ``core_clk`` edge after the fall, and the
                                      control port's readies after the second
                                      ``aclk`` edge. The lookup table keeps its
                                      contents.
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
rx cycles of the core leaving reset. A lane drops its hits while either of its
resets is low. The control port answers with SLVERR the accesses that a core
reset interrupts, and its readies stay as they were for two ``aclk`` edges after
``core_rst_n`` falls. The full rules are in :doc:`interface` (Control port
timing) and in :doc:`specification` (Resets).

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, with
no inversion between them. They were stitched by location after the first
placement and hold 17,738 flops in run r12f, 1,108 or 1,109 in each chain:

========= ====== ========================================================
Chains    Length Domains, in shift order
========= ====== ========================================================
0 to 9    1,109  ``core_clk``
10 to 14  1,108  ``core_clk``
15        1,108  ``core_clk`` (709 flops), ``aclk`` (111), ``rx0_clk``
                 (144), ``rx1_clk`` (144)
========= ====== ========================================================

A lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) joins each pair of
domains in chain 15. It is open while the launching clock is low, so it hands
the bit on half a cycle later.

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and drive all four clock
ports from one shift clock of 25 MHz or less. ``scan_mode`` holds every
synchronized reset inactive, and ``scan_en`` opens every clock gate through its
test enable and selects the scan data. In functional mode both must be 0. The
shift simulation (``make scan_shift``) runs the routed netlist without delays in
this way: one 40 ns clock on the four clock ports, the reset ports high,
``scan_in`` changed on the falling edge, a random pattern and its inverse
shifted through, ``scan_out`` compared after every shift and every flop compared
after one and two chain lengths. All 16 chains passed on the release 1.2 build.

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
``ev_ready``                  core_clk   mean register      0 / 3.1 ns
                                         arrival
``ev_valid``, ``ev_data``     core_clk   likewise                        0 / 3.1 ns
``s_axi_*`` inputs            aclk       likewise           0 / 7.8 ns
``s_axi_*`` outputs           aclk       likewise                        0 / 7.8 ns
``scan_in``, ``scan_out``     core_clk   likewise           0 / 1.0 ns   0 / 1.0 ns
(functional mode)
============================= ========== ================== ============ ============

The core and control budgets count from the mean clock arrival at the block's
registers of that clock. Sign-off gives it on run r12f as 2.448 ns after the
``core_clk`` edge at its port and 2.408 ns after the ``aclk`` edge at the slow
corner, and 1.144 and 1.133 ns at the fast corner. Measured from the clock ports
instead, ``ev_valid`` is valid 4.12 ns after the ``core_clk`` edge at the slow
corner and holds until 1.62 ns after it at the fast corner, and an
``s_axi_wdata`` bit must be held for 1.82 ns after the ``aclk`` edge at the slow
corner and 0.95 ns at the fast corner (run r12f, from the routed timing, with
the models within 0.01 ns of it). The reset ports are bounded at one core period from the port to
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
func  ``set_max_delay 10.0 -ignore_clock_latency``  from the enables of the       The chains join ``aclk`` to ``rx0_clk`` and
                                                    lockup latches                ``rx0_clk`` to ``rx1_clk`` through lockup
                                                    (``scan_lockup_*/GATE_N``) to latches, and these joints are timed in this
                                                    ``rx0_clk`` and ``rx1_clk``   mode although ``scan_en`` holds every scan
                                                                                  flop on its functional input. The clocks
                                                                                  are asynchronous, so one rx period keeps
                                                                                  the joints timed.
func  ``set_false_path -hold``                      the same                      The joints have no fixed phase between the
                                                                                  clocks.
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

The table follows ``constraints/func.sdc`` and ``constraints/shift.sdc`` of
release 1.2. The scan-joint exceptions start at the latches, so they cover the two
joints of chain 15 and no functional path between ``aclk`` and the lane clocks
(:doc:`../runs/r07_scan_joint_exceptions`). The functional SDC sets them only
where it finds the latches, which exist from scan stitching on. The
``core_clk`` to ``aclk`` joint needs no exception, because the two clocks are
timed as related. In shift mode one shift clock drives all four clock
ports, so every joint is timed without an exception.

Power
-----

=========================== ========== ====================== ================================= =====
Load                        Power      Corner                 Source                            Run
=========================== ========== ====================== ================================= =====
Full-rate workload          56.8 mW    typical, 1.20 V, 25 C  sign-off, whole block with SRAMs  r12f
                                                              (7.4 mW) and clock network
                                                              (29.9 mW)
Full-rate workload          61.7 mW    slow, 1.08 V, 125 C    standard cells only (clock        r12f
                                                              network 33.5 mW), idle power
                                                              check
Idle, lanes clocked, no     5.26 mW    slow, 1.08 V, 125 C    standard cells only (clock        r12f
hits                                                          network 4.0 mW), idle power check
=========================== ========== ====================== ================================= =====

The full-rate workload is the testbench's ``workload`` run, which carries
127.5 M hits/s. The idle power check runs it on the routed netlist of release 1.2
and reads its activity over 22.5 us of full load and over 20 us of an idle
period with the lanes clocked and no hits, and times both with the slow SPEF of
the same layout. The activity comes from a simulation without cell delays, so
glitch power is left out. Idle power is 8.5% of full load (run r12f), within the
specification's 15%, because the ingest gates stop the clock of the lanes' read
sides, the merge, the dispatcher and the control registers.

What is open
------------

These points are open:

- The clock report of release 1.2 (run r12f) keeps 0.100 ns of the 3.0 ns
  core_clk insertion target (2.900 ns), 33 ps of the 0.6 ns skew limit
  (0.567 ns) and 94 ps of the 0.2 ns spread of the target gates (0.106 ns). Sign-off's worst slacks are +0.075 ns
  for setup and +0.093 ns for hold. See :doc:`../runs/r12_changed_rtl`.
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
