Whole sign-off run of the frozen RTL
====================================

The frozen RTL went through the whole flow on the fixed outline (2808.96 x
2259.18 um) with the clock and floorplan changes of run
:doc:`r05_clock_and_floorplan_trials`, and then through the whole sign-off run
in both modes at every corner (``signoff run`` with ``--record``, 53 minutes).

::

  placement: 110,598 cells, 61.7%, core_clk WNS +0.156 ns with ideal clocks
  global route: 0 overflowing gcells
  routed repair: 0 router violations, 0 antenna violations
  routed repair: worst setup slack at slow 0.018 ns, hold at fast 0.125 ns

Sign-off ended with SIGNOFF FAIL, with 24 checks passed, among them DRC, LVS,
equiv, rtl, gatesim, coverage, structure, grid, IR, power (65.9 mW), routing,
antenna and sdc. Setup at the slow corner was -0.394 ns on 92 endpoints, all
into the enables of split local clock gates from ``u_dispatch.flush_pending``.
Hold was +0.103 ns. Electrical failed on one scan input whose port buffer the routed
repair removed, crossings on the scan_out[15] entry (the last flop of its chain
changed), and mutants stayed at 24 of 30. The clocks and the earlier slew, hold
and shift misses passed, so their pending rows were stale.

The clock report of the same layout:

::

  FAIL regional gate output spread 0.210 ns within 0.2 ns (13 gates)
  PASS gating setup at slow: 6819 gates timed, worst slack 0.019 ns, 0 failing
  FAIL core_clk insertion 3.080 ns within 3.0 ns
  PASS core_clk skew 0.470 ns within 0.6 ns
  PASS aclk insertion 2.664 ns within 2.7 ns
  PASS core_clk to aclk skew 0.175 ns within 0.6 ns over 246 paths

Own checks (``make own_checks FINAL_STAGE=final``): scan shift PASS (16 chains,
17,659 flops), X check PASS, gated share 94.6% PASS, idle power 34.0% FAIL
(clock network 18.1 mW at idle, 37.7 mW at full load, slow corner).

The crossing entry was widened after the run, and no run has judged it. The
bench gained three checks while the run was going, and its bench step ran with
the earlier version.
