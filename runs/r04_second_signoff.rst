Whole sign-off run on the routed design
=======================================

The run took the design of the previous record, with the crossings, latches and
unread inputs listed, the shift-mode bound on the lane crossings and buffers on
the scan inputs, through the whole flow and then through the whole sign-off run
in both modes at the slow, typical and fast corners. Nothing else large ran
beside it. The flow ended with no overflow after global routing and no router
violation:

::

  global route: 0 overflowing gcells
  detailed route: 0 router violations
  detailed route: worst setup slack at slow -1.32 ns
  detailed route: worst hold slack at fast 0.1 ns
  detailed route: setup TNS -590.8067973632811 ns

The sign-off run took 26 minutes and ended with SIGNOFF FAIL: 25 checks passed
and five failed.

======================= ======= ===========================================================
Check                   Verdict Main item
======================= ======= ===========================================================
lock, design, size      PASS    87,342 synthesized cells
placement, macros,      PASS
grid, antenna, routing
structure, crossings    PASS    3 lockup latches and 10 unread inputs listed, aclk and
                                core_clk related
equiv, rtl              PASS    compared with scan_en and scan_mode at 0
bench, coverage,        PASS    all eleven runs, on RTL and on both netlists
gatesim
power, ir               PASS    50.4 mW at the typical corner from the workload
drc, lvs                PASS    without the kit's extra rules and without density
parasitics, corners,    PASS
sdc, constrained,
exceptions, goals
slack                   FAIL    setup -2.367 ns at slow (1,143 endpoints), hold -0.0004 ns
                                at fast (1), scan_out[15] -4.55 ns in shift
clocks                  FAIL    clock-pin slew 420 ps at typical on 366 pins
electrical              FAIL    1 slew and 20 capacitance misses after routing repair
mutants                 FAIL    15 of 30 caught, 26 needed
record                  ERROR   no recorded figures yet
======================= ======= ===========================================================

The clock report of the same layout:

::

  FAIL regional gate output spread 0.262 ns within 0.2 ns (13 gates)
  FAIL gating setup at slow: 3563 gates timed, worst slack -1.094 ns, 346 failing
  FAIL core_clk insertion 4.424 ns within 3.0 ns
  FAIL core_clk skew 1.536 ns within 0.6 ns
  FAIL aclk insertion 3.002 ns within 2.7 ns
  PASS core_clk to aclk skew 0.347 ns within 0.6 ns over 246 paths

The setup misses and the clock misses have one cause. Flops behind the
synthesis-inferred local clock gates are clocked up to 1.5 ns after the SRAM
clock pins and the ungated taps, because the tree builder, run on the listed tap
nets, balances neither the local-gate subtrees against each other nor against
the taps. Paths from gated flops into ungated flops, and into clock-gate enables,
lose that time. The dispatcher's S3 decision into its claim and write logic is
the longest logic in the block and misses even with an ideal clock.

A trial of balancing the local gates (copying scattered gates, moving gates to
their flops, padding early leaves) met skew and every gating check on
placement estimates, with 0.59 ns of skew, but gave 1.14 ns of skew and worse
setup after routing, so it was not taken. A packer output register, which
removes the engine-to-output-FIFO path, was tried in the same trial and is not
in this run.

The scan_out[15] miss in shift comes from the bound that the previous record
put on the lane crossings in shift. Its -to clock also catches the scan output
port, which is timed against core_clk.

The project's own checks on the same routed design (``make own_checks
FINAL_STAGE=final``, with the extracted SPEF of the views):

::

  PASS scan shift: 16 chains, 16978 flops
  PASS X check: every control output known after reset
  PASS gated flop share: 95.4% (target 90%)
  FAIL idle power: 24.2% of full load, above 15%

=========== ========== ============= ========== ================
Activity    Sequential Combinational Clock      Standard cells
=========== ========== ============= ========== ================
Full load   18.00 mW   8.18 mW       25.90 mW   52.08 mW
Idle        3.24 mW    0.07 mW       9.30 mW    12.58 mW
=========== ========== ============= ========== ================

Before the clock tree, idle power was 14.9% of full load. The tree's own power
now dominates idle, because the trunk, the taps, the 13 regional gates and the
local gates on ungated taps stay clocked with no hits. The clock's share is
9.3 mW.
