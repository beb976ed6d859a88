Run r12: the changed RTL laid out by the whole flow
====================================================

Release 1.2 holds two changes of the RTL after release 1.1: the OUT_STALLS
register, and three repairs of the ports' behaviour at resets (see
:doc:`../doc/specification`, RTL freeze). The OUT_STALLS change had been made as
an ECO on the routed database of release 1.1 (run r11), and no trial of it met
setup at the slow corner (-0.126 ns at best, on e18). The reset repairs change
the control slave, the output FIFO's port flops and both lane FIFOs, so a second
netlist patch would have gone onto a layout that missed setup. Trial f1 of run
r11 had laid the OUT_STALLS RTL out by the whole flow and met setup (+0.036 ns),
so run r12 lays the changed RTL out once, from synthesis on, with the release's
scripts and settings on the same outline. Every build ran on eight threads.

Builds
------

The first build (r12a) met setup and hold and every clock target but one: the
core_clk skew read 0.623 ns against 0.6 in its clock report. The routed flow
gate also failed on two endpoints that the timer listed as unconstrained, the
first flops of the two new synchronizers that sample ``core_rst_n``
(``u_axi.u_core_up`` and ``u_out_port_reset``), although the maximum delay on
the reset ports bounds both paths (7.02 and 7.50 ns of slack).

The skew lies between the output gate's trees and the SRAM clock pins:

- The latest sink is ``u_packer.after_last[1]`` at 2.901 ns. The output gate's
  two trees reach 2.87 and 2.90 ns, against 2.60 and 2.68 ns in release 1.1,
  because the stall counter's 32 flops are placed 700 um north of the output
  FIFO, next to the control registers that read them, so the gate's sinks
  spread over 1,550 x 800 um.
- The earliest sinks are SRAM clock pins, led by up to 0.32 ns over their
  capture flops (``u_lane1.u_memory_high`` B_CLK at 2.278 ns).

Four trials of other inputs were stopped, each for a cause that its reports
showed:

====== ================================================ ==============================================
Build  Change against r12a                              Result
====== ================================================ ==============================================
r12b   Synchronizers fed from the synchronized core     Clock stage: one copy's trunk leaf 0.47 ns
       reset (no unconstrained endpoint), three copies  late, target gate spread 0.574 ns; stopped
       of the output gate                               after routing (-0.393 ns)
r12c   As r12b with two copies, SRAM lead capped at     Clock stage: insertion 3.335 ns, gate spread
       0.25 ns                                          0.542 ns; global route overflowed (124 in 1
                                                        gcell)
r12d   As r12c with a lead of 0.3 ns, and the output    Stall counter in the channel, output trees
       FIFO's logic held over its macros during         down to 2.64 ns, but the lookup table's tree
       global placement                                 rose to 3.064 ns and the detailed route read
                                                        -0.789 ns (TNS -240 ns); stopped in the
                                                        routed repair at -0.732 ns
r12e   As r12d with the region's upper half left free   Global route overflowed (93 in 3 gcells)
====== ================================================ ==============================================

The clock stage and routing react strongly to small changes of the netlist and
placement, and none of these trials came as close as r12a. The flow gives the
same database from the same inputs at a fixed thread count, so the release
goes back to the inputs of r12a and mends its two misses after the routed
repair:

- The final timing repair (``flow/touchup.tcl``) now pads each SRAM clock pin
  that lies more than the skew bound (0.55 ns) before the latest sink, while
  it keeps at least 0.15 ns of lead over its capture flops. On r12a's routed
  repair it padded four pins, one pad each: ``u_lane1.u_memory_high`` and
  ``u_memory_low`` B_CLK, ``u_lut.gen_bank[0]`` and ``u_tile_map.gen_bank[2]``
  A_CLK, whose leads are now 0.207, 0.195, 0.149 and 0.138 ns. Build r12f is
  r12a with this stage, from the same routed repair's database.
- The routed flow gate judges unconstrained endpoints on the final database:
  an endpoint that a maximum delay bounds, or an input port that nothing
  reads, is printed and passes (see ``Makefile``, routed flow gate).

============================================= =============== ===============
Figure (slow corner unless noted)             r12a            r12f
============================================= =============== ===============
Setup, worst and total                        +0.073 ns, 0    +0.073 ns, 0
Hold at the fast corner                       +0.093 ns       +0.093 ns
core_clk insertion                            2.900 ns        2.900 ns
core_clk skew                                 0.623 ns (FAIL) 0.567 ns
Target gate outputs                           0.106 ns        0.106 ns
Gating checks, worst                          0.075 ns        0.075 ns
Worst tile-map read setup                     +0.281 ns       +0.281 ns
Router and antenna violations                 0               0
============================================= =============== ===============

r12a placed 111,487 cells (61.9% utilization after placement, 62.0% with the
scan stitching, within the 62% of the floorplan check), with 98.2% of 17,738
flops behind a clock gate.

Sign-off of r12f
----------------

``signoff run signoff/wuppertal_tee.toml --out build/signoff/r12`` in the
working checkout, 64 minutes beside the own checks and a second build, gave
SIGNOFF FAIL with 29 checks passed and one failed:

::

    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       28 of 28 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       16 of 18 items passed
            fail power_mw: 56.76, recorded as 59.048 (within 1.18)
            fail wire_length_um: 9.7503e+06, recorded as 1.0078e+07 (within 2.02e+05)

The record holds release 1.1's figures, so it fails where the changed design
moved them; the release runs record release 1.2's. Setup is +0.075 ns at the
slow corner and hold +0.093 ns at the fast one, in both modes (shift: +5.925
and +0.093 ns). The static drop is 0.12% on VDD (1.4 mV) and 0.08% on VSS. The
crossing entries now name the reset synchronizers for the reset ports, and the
two new synchronizers for ``core_rst_n`` on its own entry, and both hold.

The own checks on the final netlist (``make own_checks FINAL_STAGE=final``,
5 minutes) passed all seven: the scan shift through 16 chains of 17,738 flops,
the four-state check, 98.2% of flops gated, idle power at 8.5% of full load,
the gate probe, the RTL assertions in all 12 bench runs and the stall counter's
wrap. ``make equiv`` proved the final netlist equal to the RTL in two jobs
(184 s and 11 s), and ``make check_flow`` passed (27 s).

Not run on r12f: the sign-off's DRC with the kit's extra rules and its density
check (left out by the configuration), and the bench at other engine counts
than nine.

Release build
-------------

A fresh clone of commit ``6976bf6`` with an empty build folder ran ``make
all`` in 27 minutes, and its final DEF and netlist have the same sha256 as
r12f's (``724a8a65...`` and ``4e4b4e14...``), so the flow gives the same layout
from the committed files. On that build:

::

    signoff run signoff/wuppertal_tee.toml --record
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  slack        36 of 36 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wuppertal_tee: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The recorded figures differ from release 1.1's in power (56.76 against 59.05
mW), wire length (9.75 against 10.08 m), cell area (2.35 against 2.38 mm2)
and slack (setup +0.075 against +0.082 ns, hold +0.093 against +0.097 ns). The
own checks (7 passed), ``make equiv`` (both jobs EQUIVALENT) and ``make
handoff_check`` (13 passed, 0 failed) passed on the same build. The clone lay
outside the folder that holds the locked limits, so its ``lock`` check compared
nothing; it passed in the working checkout. With the record committed,
``signoff run signoff/wuppertal_tee.toml --release`` on the working checkout's
build (the same final DEF and netlist) ended, in 46 minutes::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS wuppertal_tee: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI
--

``.ci/run`` in a fresh clone of commit ``daff62d`` with an empty ``HOME`` and
build folder passed all 7 steps in 1,130 s, within its 30-minute aim (3,080 s
on the previous landing, which built the ECO to its global route). Its final
DEF has the same sha256 as r12f's. The sign-off of the sources beside the flow
was the last to end; the routed flow gate took 14 s and its bad inputs 10 s.
