Run r08: ingest gates
=====================

Run r07 signed off but missed the idle power target, 33.7% of full load
against 15%, because the lane read sides, the merge, the dispatcher and the
control registers hung on trunk taps that never stop. Run r08 puts these units
behind five ingest gates (see :doc:`../doc/specification`, Clocks), makes the
dispatcher's reads past the last engine defined, narrows the scan-joint
exceptions to the lockup latches, and lays the block out on the 1.25:1 die of
2816.16 x 2252.88 um. It took five layouts, r08a to r08e.

Trials
------

====== ============================================= =========== ========== ========= ======== ======== =========
Run    Change                                        Stage       WNS (ns)   TNS (ns)  Hold     Overflow Cells
====== ============================================= =========== ========== ========= ======== ======== =========
r08a   ingest gates, clear read selected over the    global      n/a        n/a       n/a      92 in 14 94,685
       engines, earlier die                          route                                               (synth)
r08b   clear read zeroed past the last engine,       routed      -0.582     -37.7     +0.110   0        93,582
       1.25:1 die                                                                                        (synth)
r08c   dispatcher gate copied into four parts        routed      -0.948     -80.9     n/a      0        93,582
r08d   one dispatcher gate, index clamped ahead of   routed      +0.050     0         +0.121   0        93,582
       the read, useful skew in the routed repair    repair
r08e   four parts again, ingest gates trimmed like   routed      -0.354     -6.23     +0.047   0        93,582
       taps in the routed repair                     repair,
                                                     round 1
====== ============================================= =========== ========== ========= ======== ======== =========

WNS and TNS are setup at the slow corner and hold is the worst hold slack at the
fast corner, all from the flow's timer on sign-off's extraction. Cells are the
synthesized count.

r08a: overflow in the dispatcher channel
  Selecting the clear candidate's tile with one compare per engine, so that
  reads past the last engine give zero, added 1,100 cells, and global routing
  overflowed in 14 gcells at x = 670 to 677 um, y = 1,087 to 1,202 um, on the
  claim lists of engines 4 to 7. An indexed read behind a compare with
  ``NUM_ENGINES`` removed the extra cells and the overflow (r08b).

r08b: clear paths after routing
  Worst path ``u_dispatch.candidate_claim[0]`` to ``u_dispatch.match_now[0]``,
  -0.582 ns: 7.52 ns of data path against 7.09 ns on the like path of r07, and
  a clock launched behind a local gate at 3.727 ns and captured at a free flop
  at 3.195 ns, with 0.211 ns of reconvergence credit. The dispatcher's gate
  drove 1,718 sinks; its output was at 1.917 ns and its sinks at 3.52 to
  4.01 ns. The routed repair (sizing only) left -0.568 ns after two rounds, and
  the run was stopped. On its routed netlist the idle power check gave 9.2% of
  full load (6.09 of 66.0 mW) and the equivalence check EQUIVALENT in 200 s,
  without the pinned copy of the RTL that r07 needed.

r08c: four gate copies
  The clear paths then ran between copies, whose clocks part at the trunk: the
  reconvergence credit fell to 0.073 ns, and the global-route hold repair
  (1,197 and 2,616 buffers) took setup from +0.095 ns to -2.17 ns on estimated
  wires. Routed, the worst path was ``candidate_claim[6]`` to ``match_now[2]``
  at -0.948 ns. The run was stopped, and its database is gone, so its other
  worst paths are not known.

r08d: clamped index and useful skew
  The index is clamped to engine 0 past the last engine on the register
  outputs, so the read is a plain mux again. Global routing repaired to
  +0.073 ns and detailed routing left -0.105 ns. The routed repair put 33, 0
  and 8 clock pads ahead of registers that missed setup, in its three rounds,
  and ended at +0.050 ns. Its clock report failed: core_clk insertion 3.750 ns
  at ``u_dispatch.candidate_claim[7]`` and skew 1.255 ns, against 3.0 and
  0.6 ns, because the dispatcher's one tree spans the channel. Gate spread
  0.110 ns, gating checks met at both corners, aclk 2.593 ns. A first routed
  repair of r08d ran while the stopped r08c's repair was still writing to the
  same build folder; it was run again alone and gave the same figures, round
  for round. On r08d's routed netlist the own checks passed: scan shift through
  16 chains and 17,664 flops, the X check, 97.6% of flops behind a gate, the
  gate probe, and idle power at 9.0% of full load (5.83 of 64.8 mW at the slow
  corner).

r08e: four parts with the ingest gates trimmed like taps
  Copying the dispatcher's gate again, with the ingest gates left out of the
  arrival target's trim, gave -0.562 ns after detailed routing. In the first
  round of the routed repair the gate outputs lay 0.667 ns apart and the aim,
  set by the latest gate that no pad removal could bring down, was 2.207 ns,
  so 36 pads went ahead of early gates; setup was -0.354 ns after the round.
  With the aim that high the insertion target was out of reach as well, and
  the run was stopped. The release goes on from the configuration of r08d, and
  the core_clk insertion and skew targets stay in ``signoff/pending``.

================ ======================================================= ==================================================== =======
Run, check       Start                                                   End                                                  Slack
================ ======================================================= ==================================================== =======
r08b setup slow  ``u_dispatch.candidate_claim[0]``                       ``u_dispatch.match_now[0]``                          -0.582
r08b setup fast  ``scan_lockup_15_705``                                  ``u_axi_reset.meta`` (SCD)                           +2.656
r08b hold slow   ``rx0_hit_data[40]``                                    ``u_lane0.hit_data_q[40]``                           +0.350
r08b hold fast   ``u_dispatch.match_last[3]``                            ``u_dispatch.hold_word[109]`` (SCD)                  +0.110
r08d setup slow  ``u_dispatch.match_now[2]``                             ``clockgate$_294_copy_1`` (GATE)                     +0.050
r08d setup fast  ``scan_lockup_15_705``                                  ``u_axi_reset.stable`` (SCD)                         +2.556
r08d hold slow   ``u_lane1.buffer0_data[0]``                             ``u_dispatch.s1_hit[8]`` (SCD)                       +0.247
r08d hold fast   ``u_dispatch.claim_tile[8][74]``                        ``u_dispatch.claim_tile[8][48]`` (SCD)               +0.121
================ ======================================================= ==================================================== =======

The worst paths were read from the routed databases with the flow's timer and
the corner SPEF files.

Release run
-----------

The release run took a fresh clone of commit ``ba34682`` (the configuration of
r08d) with an empty build folder through ``make signoff``, in 4,724 s: the
flow, the clock report, a whole sign-off and the own checks. Its final DEF and
netlist have the same sha256 as those of r08d.

Sign-off (``make signoff``, 55 minutes) printed::

    FAIL  clocks       27 of 28 items passed, 2166 s
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.59414 ns (at most 0.5), u_dispatch.claim_tile[0][20]$_DFFE_PP_/CLK at 3.485, mean 2.89; 3 of 114 port registers over
    FAIL  record       14 of 18 items passed, 0 s
            fail bench_workload_window_start_ns: 10631, recorded as 10098 (within 202)
            fail cell_area_um2: 2.3772e+06, recorded as 2.3243e+06 (within 4.65e+04)
            fail excepted_endpoints: 394, recorded as 390 (within 0.02)
            fail power_mw: 59.399, recorded as 65.767 (within 1.32)
    SIGNOFF FAIL wuppertal_tee (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, among them slack, equiv, bench, coverage, mutants (28
of 30 drawn, 17 of 20 in control logic), DRC, LVS, antenna, IR drop (1.17 mV,
0.10%) and power (59.4 mW at the typical corner). Worst slack in sign-off:

======= ========== ========== ==========
Mode    Corner     Setup (ns) Hold (ns)
======= ========== ========== ==========
func    slow       +0.050     +0.247
func    fast       +2.556     +0.121
func    typical    +1.944     +0.207
shift   slow       +6.270     +0.247
shift   fast       +7.221     +0.121
======= ========== ========== ==========

On the same build, ``signoff run signoff/wuppertal_tee.toml --release`` took
50 minutes and printed the same verdict, with the port skew marked as listed
open::

    SIGNOFF FAIL wuppertal_tee (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules were not run, as sign-off does not run them on a
release of over 10,000 cells. Both runs gave the same figures.

The record check failed because the main figures moved with the ingest gates;
a sign-off run with ``--record`` renews them, and none was run on this layout.
The clock report failed as on r08d (insertion 3.750 ns, skew 1.255 ns).

The own checks of ``make signoff`` ran on the stitched design instead of the
routed one, because the sub-make took the stitch stage's DEF and netlist from
the environment (idle power 5.4% there, without clock trees); that is fixed in
the Makefile. Run again on the routed design of the release build, they gave
the results of r08d: scan shift through 16 chains and 17,664 flops, the X
check, 97.6% gated flops, idle power and the gate probe.

The mutants that survived are 12 (``~engine_idle`` stuck at 1 in an engine's
gate enable) and 15 (a lane macro's write clock inverted), and in control logic
94 (``s3_waited``), 105 (``snapshot_new`` in the closed-lane term of the busy
term) and 106 (``pair_due`` stuck at 1). Mutants 12, 105 and 106 change only
when a gate is open; the bench cannot see them at the ports, and the gate probe
reads the busy term from the RTL itself. No better test was written for them.

``make handoff`` on the release build then listed the hand-off files (sizes in
bytes), among them::

    build/wuppertal_tee/views/wuppertal_tee.lef               199383  031de11f183c...
    build/wuppertal_tee/views/wuppertal_tee_slow.lib         1196249  08ce2afecb07...
    build/wuppertal_tee/views/wuppertal_tee_fast.lib         1199312  c97774e2b3f1...
    build/wuppertal_tee/views/wuppertal_tee.v               28672423  b20efb947eeb...
    build/wuppertal_tee/final.gds                          197961988  70b3ded8eda7...
    build/wuppertal_tee/reports/clock_report.txt                7545  b3c037e68188...

The clock report among them carries its two failing lines.
