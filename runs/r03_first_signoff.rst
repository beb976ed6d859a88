First routed design and the first whole sign-off run
====================================================

The flow took the nine-engine design with its per-region reset synchronizers
and the idle clock gating from synthesis to the GDS and hand-off views in about
ten minutes on eight threads. Global routing ended with no overflow, the router
with no violation and the antenna check with none (19 diodes). The run had
113,442 cells at placement.

The flow's own figures after routing and one repair on extracted wires were:

::

  detailed route: 0 router violations
  detailed route: worst setup slack at slow -1.72 ns
  detailed route: worst hold slack at fast 0.046 ns
  detailed route: setup TNS -802.3614224243163 ns

The clock report of the same run missed three targets:

================================= ================= ==================
Figure                            Measured          Target
================================= ================= ==================
Trunk latency to the gates        1.62 to 1.80 ns   1.6 ns budget
Regional gate output spread       0.165 ns          0.2 ns or less
core_clk insertion, skew          3.46 ns, 1.02 ns  3.0 ns, 0.6 ns
aclk insertion, skew              2.65 ns, 0.06 ns  2.7 ns, 0.6 ns
rx0 and rx1 insertion             1.57 and 1.39 ns  2.7 ns
core_clk to aclk skew             0.35 ns           0.6 ns or less
Gating setup at slow              -0.68 ns, 199     met
================================= ================= ==================

These clock figures come from the run before the per-region reset
synchronizers, which had the same trunk and tree scripts.

The sign-off run was stopped after 23 minutes by the machine running out of
memory, because a layout run of 15 GB was going on beside it. It had judged
these checks:

======================= ======= ===========================================================
Check                   Verdict Main item
======================= ======= ===========================================================
lock, design, size      PASS    84,706 synthesized cells
placement, grid,        PASS
antenna, macros
equiv                   PASS    compared with scan_en and scan_mode at 0
parasitics, corners     PASS
sdc, constrained,       PASS
exceptions
structure               FAIL    3 lockup latches and 10 unread AXI address and protection
                                bits not listed
crossings               FAIL    5,507 crossings with no entry
electrical              FAIL    12 slew and 13 capacitance misses, 5 scan inputs without a
                                port buffer
slack                   FAIL    setup -2.66 ns at slow (1,215 endpoints), hold -0.034 ns at
                                fast (3), shift-mode hold -2.08 ns on lane crossings,
                                scan_out -0.63 ns
clocks                  FAIL    clock-pin slew 435 ps at typical on 358 pins behind local
                                gates
bench                   OPEN    the control run failed
coverage, mutants       ERROR   both need every run to pass
======================= ======= ===========================================================

The control run failed through a fault of the testbench. It sampled the ready
signals half an aclk cycle before the edge, so a write presented as the core
reset fell was counted as taken after the ready had dropped. The sampling moved
to just before the edge, and the run passes.

The structure and crossings items were answered by listing the lockup latches,
the unread byte-address and protection bits and the crossings with their
schemes, and aclk and core_clk as related clocks. The shift-mode hold misses are
on the lanes' functional crossings, which shift does not use, and now carry the
functional bound there. The scan ports get a nominal 1 ns budget in functional
mode, and the scan inputs without a load before stitching get a port buffer.
The setup misses at slow are mostly in the dispatcher (S3 into the claim and
write logic) and on clock-gate enables, where gated flops launch about 1 ns
after the gates' own clock pins.
