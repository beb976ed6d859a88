Runs
====

Each row is one run of the flow at full size. WNS and TNS are setup at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainties,
and hold is the worst hold slack, all on ``core_clk`` unless noted. Placement
figures use ideal clocks and estimated wires. Cells are counted at placement.
Cell area is taken at placement for flow rows and after routing for sign-off
rows. The record of each run that
decided something is linked in the first column.

==================================================== ======= ========= ========= ======== ========= ======== === ======= =========
Run                                                  Engines Stage     WNS (ns)  TNS (ns) Hold (ns) Overflow DRC Cells   Cell area
==================================================== ======= ========= ========= ======== ========= ======== === ======= =========
:doc:`r01_trial_synthesis` first                     8       placement -0.246    -7.945   -0.604    0        n/a 126,778 2.01 mm2
:doc:`r01_trial_synthesis` gated, 8                  8       placement +0.119    0        -0.667    0        n/a 94,013  1.81 mm2
:doc:`r01_trial_synthesis` gated, 9                  9       placement +0.036    0        -0.578    0        n/a 107,851 2.04 mm2
:doc:`r02_nine_engines`                              9       placement -0.068    -0.068   -0.602    0        n/a 106,457 2.02 mm2
:doc:`r03_first_signoff` flow                        9       routed    -1.72     -802     +0.046    0        0   113,442 2.07 mm2
:doc:`r03_first_signoff` sign-off                    9       routed    -2.66     -1465    -0.034    0        n/a 113,442 2.07 mm2
:doc:`r04_second_signoff` flow                       9       routed    -1.32     -591     +0.100    0        0   113,442 2.07 mm2
:doc:`r04_second_signoff` sign-off                   9       routed    -2.37     -1274    -0.0004   0        0   113,442 2.25 mm2
:doc:`r06_frozen_rtl_signoff` flow                   9       routed    +0.018    0        +0.125    0        0   110,598 2.09 mm2
:doc:`r06_frozen_rtl_signoff` sign-off               9       routed    -0.394    -11.66   +0.103    0        0   110,598 2.32 mm2
:doc:`r07_corner_extraction_and_clock_trim` flow     9       routed    +0.062    0        +0.126    0        0   110,598 n/a
:doc:`r07_corner_extraction_and_clock_trim` sign-off 9       routed    +0.063    0        +0.121    0        0   110,598 2.32 mm2
:doc:`r08_ingest_gates` r08a                         9       global    n/a       n/a      n/a       92       n/a n/a     n/a
:doc:`r08_ingest_gates` r08b                         9       routed    -0.582    -37.7    +0.110    0        n/a n/a     n/a
:doc:`r08_ingest_gates` r08c                         9       routed    -0.948    -80.9    n/a       0        n/a n/a     n/a
:doc:`r08_ingest_gates` r08d                         9       routed    +0.050    0        +0.121    0        0   110,620 2.09 mm2
:doc:`r08_ingest_gates` release sign-off             9       routed    +0.050    0        +0.121    0        0   110,620 2.38 mm2
:doc:`r08_ingest_gates` r08e                         9       routed    -0.354    -6.23    +0.047    0        n/a n/a     n/a
:doc:`r09_clock_hub` r09a                            9       routed    +0.001    0        +0.103    0        0   110,780 2.09 mm2
:doc:`r09_clock_hub` release sign-off                9       routed    +0.0048   0        +0.103    0        0   110,780 2.39 mm2
:doc:`r10_clock_network` r10a                        9       routed    -0.083    -0.087   +0.103    0        20  110,780 n/a
:doc:`r10_clock_network` r10b                        9       global    n/a       n/a      n/a       167      n/a 110,780 n/a
:doc:`r10_clock_network` r10c                        9       routed    +0.074    0        +0.097    0        0   110,780 n/a
:doc:`r10_clock_network` release sign-off            9       routed    +0.082    0        +0.097    0        0   110,780 2.38 mm2
:doc:`r11_out_stalls_eco` e1                         9       global    -33.8     n/a      n/a       n/a      n/a n/a     n/a
:doc:`r11_out_stalls_eco` e5                         9       routed    -1.098    -20.8    +0.018    n/a      0   n/a     n/a
:doc:`r11_out_stalls_eco` e6                         9       routed    -0.973    -10.0    +0.097    n/a      0   n/a     n/a
:doc:`r11_out_stalls_eco` e7                         9       routed    -0.520    -3.22    +0.097    n/a      0   n/a     n/a
:doc:`r11_out_stalls_eco` e8                         9       routed    -0.475    -2.77    +0.097    n/a      0   n/a     n/a
:doc:`r11_out_stalls_eco` e9                         9       global    -1.113    -2.26    +0.061    n/a      n/a n/a     n/a
:doc:`r11_out_stalls_eco` e11                        9       routed    -0.806    -5.54    +0.097    n/a      0   n/a     n/a
:doc:`r11_out_stalls_eco` e15                        9       routed    -0.929    -24.3    +0.097    n/a      0   n/a     n/a
:doc:`r11_out_stalls_eco` e16                        9       routed    -0.147    -0.434   +0.097    n/a      0   n/a     n/a
:doc:`r11_out_stalls_eco` e18                        9       routed    -0.126    -0.485   +0.097    n/a      8   n/a     n/a
:doc:`r11_out_stalls_eco` f1 (full flow)             9       routed    +0.036    0        +0.100    0        0   112,233 n/a
:doc:`r12_changed_rtl` r12a                          9       routed    +0.073    0        +0.093    0        0   111,487 2.10 mm2
:doc:`r12_changed_rtl` r12b                          9       routed    -0.393    n/a      n/a       0        0   n/a     n/a
:doc:`r12_changed_rtl` r12c                          9       global    n/a       n/a      n/a       124      n/a n/a     n/a
:doc:`r12_changed_rtl` r12d                          9       routed    -0.789    -240     n/a       0        0   n/a     n/a
:doc:`r12_changed_rtl` r12e                          9       global    n/a       n/a      n/a       93       n/a n/a     n/a
:doc:`r12_changed_rtl` r12f                          9       routed    +0.073    0        +0.093    0        0   111,487 2.10 mm2
:doc:`r12_changed_rtl` r12f sign-off                 9       routed    +0.075    0        +0.093    0        0   111,487 2.35 mm2
==================================================== ======= ========= ========= ======== ========= ======== === ======= =========

The layout of run r07 was timed again with the scan-joint exceptions narrowed
to the lockup latches (:doc:`r07_scan_joint_exceptions`).

``signoff.csv`` holds the main figures of the routed design as the sign-off
command recorded them with ``--record``, so that later runs are compared with
them.

:doc:`r08d_handoff_views` reads the hand-off views of run r08d back as the chip
does, and :doc:`r07_handoff_views` those of run r07. ``clock_report_r08d.txt``
and ``clock_report_r07.txt`` are the clock reports of those layouts, as ``make
clock_report`` wrote them, and ``clock_report_r09a.txt`` is that of run r09a.
``signoff.csv`` holds the figures of the record run on r09a's layout
(:doc:`r09_clock_hub`).

:doc:`r09_ci_and_equivalence` gives the CI runs, the two-job equivalence proof,
the bench build and the flush sweep on the layout of r09a, with ``make signoff``
and sign-off of the sources run again on it.

:doc:`r12_changed_rtl` lays the changed RTL of release 1.2 out by the whole flow.
``clock_report_r12.txt`` is the clock report of its build r12f, as ``make
clock_report`` wrote it.
