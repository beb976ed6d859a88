Corner extraction and the routed clock trim
===========================================

Run r06 ended with setup at -0.394 ns in sign-off where the flow had read
+0.018 ns on the same layout. The nets on the failing path had the same total
capacitance in both SPEF files, but sign-off's slow SPEF carries a ``C_UNIT`` of
1.12 pF and its fast SPEF one of 0.88 pF, while the flow wrote and read 1 pF.
Sign-off's ``corners`` check says so too. The kit's rules are nominal, and its
max and min RC are the capacitance times 1.12 and 0.88. Read into the flow's
timer, sign-off's slow SPEF of run r06 gave -0.395 ns. The flow now writes a copy
of every extraction for each corner with that unit and reads each with
``read_spef -corner``.

The same correction moved the clock figures. With the slow SPEF, the latest
sink of run r06 was at 3.189 ns, not 3.080 ns. Of that, 0.35 to 0.47 ns were
pads ahead of the regional gates, because the routed trim had padded every gate
up to the latest output. The trim now weighs each gate's pads. The latest output
that removing pads can't bring down sets the aim, later gates lose pads, earlier
ones get pads only to within 0.08 ns of the aim, and roots whose sinks come after
2.95 ns (2.65 ns on aclk) lose pads too.

Trials of the routed repair on the routed database, slow corner, flow timing with
the scaled SPEF:

====================================== ============== ============== ===============
Routed repair                          After round 1  Final setup    Cells changed
====================================== ============== ============== ===============
r06 layout, new trim, free repair (e1) -0.303 ns      +0.034 ns      418 resized
r07 layout, free repair                -1.39 ns       +0.078 ns      6,531 buffers
r07 layout, ``-few_cells`` (e2, e4)    -0.236 ns      -0.051 ns      39 resized
r07 layout, no buffering or moves (e3) -0.835 ns      +0.062 ns      sizing only
====================================== ============== ============== ===============

The free repair on the r07 layout buffered 4,032 nets for 39 endpoints that
missed by 0.11 ns. The flow takes the last row, three rounds with sizing, pin
swaps and rebuilt cones only.

::

  placement: 110,598 cells, 61.7%
  global route: 0 overflowing gcells
  routed repair: 0 router violations, 0 antenna violations
  routed repair: worst setup slack at slow 0.062 ns, hold at fast 0.126 ns

Sign-off (``signoff run`` with ``--record``, 40 minutes) passed 27 checks,
among them slack, clocks, electrical, DRC, LVS, equiv, rtl, gatesim, bench,
coverage, mutants, crossings, grid, IR and power (65.8 mW). It printed SIGNOFF
FAIL only because two pending rows had nothing left under them (setup and the
scan_in[4] port buffer), and those rows are now removed. Worst slack in sign-off:

======= ========== ========== ==========
Mode    Corner     Setup (ns) Hold (ns)
======= ========== ========== ==========
func    slow       +0.063     +0.298
func    fast       +2.642     +0.121
func    typical    +2.218     +0.206
shift   slow       +6.222     +0.305
shift   fast       +7.182     +0.121
======= ========== ========== ==========

The mutants check caught 27 of 30 drawn mutants and 18 of 20 in control logic
with the bench's new clear-order and table-read checks.

The clock report of the same layout, with the scaled SPEF of each corner:

::

  PASS regional gate output spread 0.124 ns within 0.2 ns (13 gates)
  PASS gating setup at slow: 6819 gates timed, worst slack 0.165 ns, 0 failing
  PASS core_clk insertion 2.941 ns within 3.0 ns
  PASS core_clk skew 0.388 ns within 0.6 ns
  PASS aclk insertion 2.640 ns within 2.7 ns
  PASS core_clk to aclk skew 0.196 ns within 0.6 ns over 246 paths
  CLOCK REPORT PASS

The own checks (``make own_checks FINAL_STAGE=final`` with the slow SPEF) passed
the scan shift (16 chains, 17,659 flops), the X check and the gated share
(94.6%), and failed idle power at 33.7% (22.4 of 66.4 mW). The clock network
draws 18.3 mW at idle and 38.3 mW at full load. ``make equiv`` proved the routed netlist equal to the RTL
in 101 s on four threads.

A probe of the r06 layout with the idle activity split the idle power. The trees
of the ungated taps drew 13.2 mW (8.2 mW inside their ``buf_8`` and ``buf_16``
buffers, 4.9 mW in their wires), the clock pins of the local gates 2.6 mW, free
and enabled flops 4.0 mW, and the trunk, taps and pads 2.1 mW. The
gated regions drew almost nothing. The taps carry the ungated units' 911 local
gates, split into 1,741 copies, and 790 free flops, so splitting the gates back
or using smaller tree buffers would leave the block well above 15%.

A second whole run on the same layout, without ``--record`` and with the two
stale rows removed, printed SIGNOFF PASS with 30 checks passed (frozen, rebuilt,
levels and faults not applicable), the record check included.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  placement    3 of 3 items passed, 59 s
  PASS  structure    7 of 7 items passed, 82 s
  PASS  grid         7 of 7 items passed, 150 s
  PASS  antenna      1 of 1 items passed, 159 s
  PASS  crossings    6 of 6 items passed, 230 s
  PASS  equiv        6 of 6 items passed, 302 s
  PASS  parasitics   3 of 3 items passed, 730 s
  PASS  electrical   19 of 19 items passed, 731 s
  PASS  corners      12 of 12 items passed, 736 s
  PASS  slack        36 of 36 items passed, 737 s
  PASS  macros       15 of 15 items passed, 1190 s
  PASS  bench        17 of 17 items passed, 1269 s
  PASS  exceptions   3 of 3 items passed, 1303 s
  PASS  clocks       28 of 28 items passed, 1303 s
  PASS  constrained  19 of 19 items passed, 1303 s
  PASS  sdc          23 of 23 items passed, 1303 s
  PASS  power        6 of 6 items passed, 1459 s
  PASS  lvs          12 of 12 items passed, 1744 s
  PASS  coverage     3 of 3 items passed, 1765 s
  PASS  routing      6 of 6 items passed, 1869 s
  PASS  ir           2 of 2 items passed, 1894 s
  PASS  gatesim      22 of 22 items passed, 1895 s
  PASS  drc          3 of 3 items passed, 1913 s
  PASS  mutants      2 of 2 items passed, 2041 s
  PASS  rtl          7 of 7 items passed, 2084 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS wuppertal_tee: 30 passed; not applicable: frozen, rebuilt, levels, faults

A trial that is not landed swapped the 743 buffers of the ungated tap trees one
size down (``buf_16`` to ``buf_8``, ``buf_8`` to ``buf_4``) right after the tree
was built, and ran the flow from the tree on. The routed repair ended at
+0.054 ns setup and +0.096 ns hold, and idle power fell to 29.0% (17.9 of 61.7
mW, clock network 13.8 mW at idle). It stays far above 15% and would need a new
sign-off run, so the signed-off
layout was kept.
