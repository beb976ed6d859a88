Scan-joint exceptions on the r07 layout
=======================================

The functional constraints bounded every path between aclk, rx0_clk and
rx1_clk, in both directions, to 10 ns and cut its hold, although only the
lockup latches of the scan chains join those domains. A functional path between
them would have been hidden under the bound. The exceptions now start at the
enable pins of the lockup latches (``scan_lockup_*/GATE_N``) and end on rx0_clk
or rx1_clk. The latches are added when the chains are stitched, so the SDC sets
these exceptions only where it finds latches. Synthesis and the stages before
stitching read it with no warning and no empty match, and without ``-quiet``
both warned about the latch pins.

The routed layout of run r07 has three latches, all on chain 15: core_clk to
aclk, aclk to rx0_clk and rx0_clk to rx1_clk. The paths were counted in OpenROAD
on ``final.def`` with the slow SPEF, one path per endpoint:

=============================================== ============= ===========
Exception                                       Before        After
=============================================== ============= ===========
10 ns bound, aclk to rx0_clk                    1 path        1 path
10 ns bound, rx0_clk to rx1_clk                 1 path        1 path
10 ns bound, the other four pairs               none          removed
Hold cut, aclk to rx0_clk                       1 path        1 path
Hold cut, rx0_clk to rx1_clk                    1 path        1 path
Hold cut, the other four pairs                  none          removed
=============================================== ============= ===========

The two joints end on ``u_lane0.u_core_alive_sync.meta`` and
``u_lane1.drop_gray[2]``, with 8.134 and 8.157 ns of setup slack against the
bound at the slow corner. No other path runs between these clocks, so the
narrower exceptions exposed no functional path. The core_clk to aclk joint is
timed as a related crossing, as before.

Shift mode has no joint exception, because the tester drives one clock on all
four ports. Its lane crossing bounds between core_clk and the lane clocks cover
no path from a latch, since no chain joins core_clk and a lane clock. The three
joints have 15.3 to 17.0 ns of setup slack and 21.0 to 22.6 ns of hold slack
there at the slow corner.

Sign-off checks on the same layout, each run with its own output folder. The
exceptions figures before the change are those of the whole r07 run.

=========== ======================================= =======================================
Check       Before                                  After
=========== ======================================= =======================================
slack       36 of 36, setup +0.063 ns, hold         36 of 36, every item unchanged
            +0.121 ns
crossings   6 of 6                                  6 of 6
exceptions  3 of 3, 18 exceptions, 390 endpoints    3 of 3, 20 exceptions, 390 endpoints
=========== ======================================= =======================================

Sign-off counts exceptions by SDC line, so the four scoped lines in place of
two lines in a loop raise the count from 18 to 20. The excepted endpoints stay
at 390. ``runs/signoff.csv`` was renewed by a run with ``--only exceptions
--record``. The sdc and constrained checks passed too (23 of 23 and 19 of 19).
No whole sign-off run was made, and the flow was not run again from stitching
with these constraints.
