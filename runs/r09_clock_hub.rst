Run r09: dispatcher gate on a hub
=================================

The layout of run r08d met idle power but missed core_clk insertion (3.750 ns)
and skew (1.255 ns), because the dispatcher's ingest gate drove its 1,718 flops
through one tree 1.6 ns deep across the die. Run r09 is the third attempt at
that tree, after the four gate copies of r08c and r08e. It changes three things
(see :doc:`../doc/floorplan`, Clock trunk):

- the clear candidate's tile is registered with its choice (RTL, see
  :doc:`../doc/specification`, RTL freeze), which takes the claim list read off
  the clear paths that broke r08c and r08e;
- the dispatcher's gate is copied over eight compact groups that hang on one hub
  buffer near the root, and each lane's read-side gate over six groups tapped
  from the trunk;
- the routed repair trims the 13 target gates by their outputs and every other
  gate and tap by its sinks, keeps useful skew below the insertion aim, and
  routes again while the router leaves violations.

The trials were judged at the clock-tree stage first, on the flow's estimated
wires, and then routed.

Clock-tree trials
-----------------

====== ================================================== ============ ============ ==========
Trial  Copies                                             Trunk target Deepest mean WNS (ns)
====== ================================================== ============ ============ ==========
r08d   none                                               1.271 ns     3.159 ns     n/a
1      dispatcher 8 by count, each wired from the hub     1.499 ns     3.547 ns     +0.124
2      dispatcher 8, lanes 4 each, hubs branch by halving 1.375 ns     3.045 ns     +0.122
3      every group within 400 um (99 dispatcher copies)   1.775 ns     3.608 ns     -0.099
4      widest first up to 8, 6 and 6, all on hubs        1.556 ns     3.255 ns     +0.054
r09a   as 4, lane copies tapped from the trunk            1.433 ns     3.129 ns     +0.009
====== ================================================== ============ ============ ==========

The trunk target is the latest gate input before padding, to which every gate
input is padded. The deepest mean is the mean sink arrival of the deepest tree,
to which the tree stage pads the others. Both are on estimated wires at the slow
corner.

In trial 1 the far copies' wires from the hub set the trunk target, and the
lane gates' trees (262 sinks from x = 50 to 2,305 um) became the deepest, 1.5 ns
with no pad. Trial 2 copied the lanes too and let the hub branch out like the
trunk. Its deepest tree was a lane copy of 52 flops, seven buffer levels deep,
because the group still reached 900 um across. Trial 3 split by span alone and
made 99 dispatcher copies, whose hub tree was deeper than what it saved. Trial 4
found that a few status flops of each lane (``drops``, ``snapshot_count``) sit
beside the control unit, 900 um from their FIFO, and wiring those copies from
the lane's hub set the trunk target. r09a taps the lane copies from the trunk
like any other gate.

Routing and the routed repair
-----------------------------

============================================ =========== ========== ======== ========= ============
Stage of r09a                                WNS (ns)    TNS (ns)   Hold     Overflow  Router DRC
============================================ =========== ========== ======== ========= ============
global route                                 -0.489      -4.61      -0.093   0         n/a
global route, repaired                       -0.325      -3.46      +0.100   0         n/a
detailed route, repaired                     -0.419      -74.8      +0.120   n/a       0
routed repair, first try                     -0.028      -0.028     n/a      n/a       0
routed repair, useful skew within the aim    +0.001      0          +0.103   n/a       5
routed repair, with a clean pass             +0.001      0          +0.103   n/a       0
============================================ =========== ========== ======== ========= ============

Hold is at the fast corner. The worst routed paths before the repair ran from
``u_dispatch.match_now[2]`` to local gate enables of the dispatcher, with 6.5 ns
of data path launched at 3.49 ns in one copy's tree and captured at 2.91 ns in
another's. On the extracted wires the copies' trees came 0.3 to 0.6 ns later
than their estimate, and unevenly. The first round of the routed repair took
117 pads from behind gates and 90 from ahead of gates and taps, and the mean
sink arrival of the target gates fell to 2.96 ns.

The first try of the repair put 290 clock pads ahead of registers that missed
setup, some of them past the insertion aim. With useful skew held within the
aim, the repair ended at +0.001 ns with five shorts and spacing misses on
Metal2 and Metal5 in the dispatcher channel, left by the antenna pass. One more
pass of the router removed them, and the timing stayed as it was.

================ ========================================================== ==================================================== =======
Check            Start                                                      End                                                  Slack
================ ========================================================== ==================================================== =======
setup slow       ``u_tile_map.gen_bank[2].u_sram.u_macro/A_DOUT[23]``       ``u_tile_map.gen_bank[2].capture[23]``               +0.001
setup fast       ``scan_lockup_15_707``                                     ``u_axi_reset.meta`` (SCD)                           +2.531
hold slow        ``u_lane1.write_bin[8]``                                   ``u_lane1.u_memory_high.u_macro/A_ADDR[8]``          +0.282
hold fast        ``u_lane1.write_bin[8]``                                   ``u_lane1.u_memory_high.u_macro/A_ADDR[8]``          +0.103
================ ========================================================== ==================================================== =======

These were read from the routed repair's database with the flow's timer and its
corner SPEF files.

Clock report
------------

``clock_report_r09a.txt`` is the clock report of the final layout:

======================================== ============= ============= ========
Figure                                   r08d          r09a          Limit
======================================== ============= ============= ========
core_clk insertion                       3.750 ns      3.306 ns      3.0 ns
core_clk skew                            1.255 ns      0.551 ns      0.6 ns
target gate output spread                0.110 ns      0.102 ns      0.2 ns
aclk insertion                           2.593 ns      2.627 ns      2.7 ns
core_clk to aclk skew                    0.370 ns      0.326 ns      0.6 ns
gating checks, both corners              met           met           met
======================================== ============= ============= ========

The skew target is met, and insertion is not. On the routed repair's extraction
3,110 of the 17,341 core_clk sinks (local gate clock pins counted) come after
3.0 ns. The latest are behind dispatcher copies 2 and 6 (sinks 3.17 to 3.31 ns
and 3.12 to 3.27 ns), whose trees are 1.2 to 1.3 ns deep on the extracted wires
with no pad left ahead or behind, and behind the output gate, whose 235 sinks
span the packer and the output FIFO (2.99 to 3.21 ns). The target gates' outputs
cannot come earlier than the latest of them, 1.98 ns, which the trunk's length
to the farthest engines sets, and an engine's tree is about 1.0 ns deep. The
insertion target therefore stays in ``signoff/pending``, with 3.306 ns as its
best figure.

Record run
----------

``signoff run signoff/wuppertal_tee.toml --record`` on the build of r09a
(commit ``3708b6a`` with the CI change ``9e88a2f``) took 46 minutes and wrote
``signoff.csv``. Every check but one passed. The clocks check failed only on the
old pending row of the port-register skew, which now passes (0.233 ns against
0.5 ns)::

    FAIL  clocks       28 of 29 items passed, 1605 s
            fail pending/port_skew/func/slow_1p08V_125C/core_clk: nothing fails under the pending row ...: remove the row
    SIGNOFF FAIL wuppertal_tee (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The row was removed after the run. No second record run was made, so this run
is not a SIGNOFF PASS by itself. Its figures:

======= ========== ========== ==========
Mode    Corner     Setup (ns) Hold (ns)
======= ========== ========== ==========
func    slow       +0.0048    +0.281
func    fast       +2.531     +0.103
func    typical    +1.981     +0.161
shift   slow       +5.493     +0.281
shift   fast       +6.897     +0.103
======= ========== ========== ==========

Power 63.4 mW at the typical corner (clock 36.0 mW), IR drop 1.0 mV (0.08%),
clock skew at the port registers 0.233 ns, mutants 27 of 30 and 17 of 20 in
control logic, DRC, LVS, antennas, equivalence, bench, coverage and gate-level
simulation passed. Setup at the slow corner has 5 ps to spare, so the layout has
no margin for a change that lengthens a tile-map read path.

Release run
-----------

The release run took a fresh clone of commit ``f1d70c8`` with an empty build
folder through ``make signoff`` in 89 minutes: the flow, the clock report, a
whole sign-off and the own checks. Its cts, route and final DEF and its final
netlist have the same sha256 as those of r09a. It printed::

    SIGNOFF PASS wuppertal_tee: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS scan shift: 16 chains, 17704 flops
    PASS X check: every control output known after reset
    PASS gated flop share: 97.6% (target 90%)
    PASS idle power: 9.3% of full load (limit 15%)
    PASS gate probe: idle and control with every regional gate probed
    PASS RTL assertions: 12 runs, every assertion held
    make signoff: flow 2, sign-off 0, own checks 0

``make signoff`` still exits with an error, because the flow's last step, the
clock report, fails on the core_clk insertion delay (3.306 ns against 3.0 ns).
The sign-off figures are those of the record run, except the mutants: with the
new check in the ``forward`` run, 28 of 30 and 18 of 20 in control logic were
caught (mutant 94 now is). Idle power, on the routed netlist at the slow corner,
is 6.42 mW against 68.8 mW at full load (clock network 4.79 and 40.2 mW).
``clock_report_release.txt`` is the clock report of this build, as ``make
clock_report`` wrote it; below its first line it is the same as that of r09a.

``make handoff`` on the release build listed the hand-off files (sizes in
bytes), among them::

    build/wuppertal_tee/views/wuppertal_tee.lef                    207390  d1f2e1617ecc
    build/wuppertal_tee/views/wuppertal_tee_slow.lib              1186732  6d4e25abc018
    build/wuppertal_tee/views/wuppertal_tee_fast.lib              1192142  2a39d1b58e9b
    build/wuppertal_tee/views/wuppertal_tee.v                    28973783  4c22e06e0f63
    build/wuppertal_tee/final.gds                               203150882  7124f180d263
    build/wuppertal_tee/reports/clock_report.txt                    18985  10f30bd2533d

On the same build, ``signoff run signoff/wuppertal_tee.toml --release --out
build/signoff/release`` took 44 minutes, started while the own checks of ``make
signoff`` were ending, and passed::

    SIGNOFF PASS wuppertal_tee: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules were not run, as sign-off does not run them on a
release of over 10,000 cells. ``make handoff_check`` on the release build passed
13 of 13 checks; every model figure came within 0.02 ns of the routed timing
(the largest difference 7 ps, ``s_axi_wdata`` hold at the slow corner).

The block is signed off by sign-off, and its own checks pass. The clock report
still fails one target, the core_clk insertion delay (3.306 ns against
3.0 ns), which stays in ``signoff/pending``. The hand-off views were built by
the release build; ``make handoff`` was run there after ``make signoff``.

Not run
-------

The whole bench with assertions enabled (``make rtl_assertions``) passed on the
changed RTL, and the plain bench passed all twelve runs. Sign-off, mutants and
coverage on this layout are in the sign-off runs of the release.

``make equiv`` was not part of ``make signoff`` then and was not run on the
release build. Its first run on this layout, in CI, ended INCONCLUSIVE after
768 s: the one job from the RTL to ``final.v`` found no relation once the trunk
had copied the regional gates. The step now proves the stitched netlist against
the RTL and ``final.v`` against the stitched netlist, and on the r09a build both
jobs gave EQUIVALENT in 135 s (``tools/README.rst``, Equivalence).
``make signoff`` runs it after the own checks.
