r11: OUT_STALLS as an ECO on the release 1.1 layout
===================================================

The OUT_STALLS register and the register map revision in ID (see
:doc:`../doc/specification`, RTL freeze) were added as an ECO on the routed
database of release 1.1, after its final timing repair. Every trial below
started from the release 1.1 build (the database of run r10c, rebuilt from
committed files) and ran ``make eco`` with 8 threads (e16 with 4, e17 and e18
with 6, beside other runs). The netlist patch, the
layout script and the routing script are ``eco/derive_patch.py``,
``eco/layout.tcl`` and ``eco/route.tcl``.

Netlist patch
-------------

Synthesis of the patched RTL gives 95,157 cells against the release's 94,466,
with 32 new registers behind seven new clock gates of four or five registers,
whose enable is ``ev_ready`` inverted. It maps much of the rest differently
(6,647 XNOR cells against 6,939), so a structural match of the two syntheses marked
8,539 of 17,704 register inputs as changed. A first patch that rebuilt every
register input whose logic read a new register took 1,570 cells for the read
path alone, because the new read multiplexer reached into the lanes and the
merge.

The patch is therefore derived by simulation: the routed netlist and the new
synthesis run on the same vectors, and only the registers of the changed
modules (``u_axi`` and ``u_out_fifo``) may change. Trials e1 to e8 used up to
65,536 vectors and e9 262,144. On e8 it moves
the inputs of 42 released registers (``rdata`` and ``resp`` of the control
registers, and the output FIFO's write address, whose logic synthesis built
otherwise), adds 958 cells and removes 190. 192 of the added cells are buffers
that read released nets which already run far, at their drivers.

From e10 on the patch reuses no released logic: the logic of every changed
register input is copied whole from the new synthesis, down to registers, ports
and tie cells (``--reuse`` keeps the old choice for comparison). From e11 on
every released net that the new logic reads goes through a buffer of its own at
its driver. The patch of e11 to e18 moves the same 42 register inputs, adds
1,293 cells (431 of them such buffers) and removes 205.

Trials
------

===== ======================================================== ======== ============== ============== ===============================================
Trial Change                                                   Cells    Global route   Routed setup   Outcome
                                                               added    setup (ns)     (ns)
===== ======================================================== ======== ============== ============== ===============================================
e1    every changed input rebuilt, cells at the mean of their  635      -33.8          not routed     the counter's carry chain strung over 1 mm
      neighbours
e2    logic reused from any released net of the same values    429      +0.016         -0.951         new loads on a buffer tree of ``window``
e3    reuse from nets that synthesis made; new gates at the    476      not judged     -2.324         a reused inverter 1 mm away, clock leaves up to
      centre of the output gate's registers                                                           664 um from their gates
e4    new registers at their module's centre, reuse within 150 766      +0.015         -0.427 after   the new multiplexer loads ``bin_th2`` outputs
      um                                                                               repair         that also reach the engines
e5    buffers at the drivers of released nets that run far,    958      +0.015         -1.098 after   the router moved released wires (net26029 +0.18
      inputs placed by their drivers and outputs by their                              repair         pF) and a clock leaf of the control registers
      loads                                                                                           (launch +0.28 ns)
e6    only changed nets routed, and only they freed at router  958      +0.015         -0.973 after   clock report: core_clk insertion 3.002 ns, skew
      violations                                                                       repair         0.747 ns, 5 gating setup misses
e7    e6 with a second routed repair that may buffer released  958      +0.015         -0.520         an aclk to core_clk path of the released
      nets, with every released cell held                                                             ``window`` write logic
e8    new clock gates on the nearest leaf that arrives by 2.50 958      +0.015         -0.475 after   leaves at 2.353 to 2.493 ns
      ns                                                                               repair
e9    e8's patch derived on 262,144 vectors                    965      -1.113         not routed     7 more cells in the read path
e10   logic copied whole (no reuse), released cells locked in  1,062    +0.015         -0.889 before  new loads on released nets: ``u_packer.wr_valid``
      the repairs, gates one or two levels above the leaves,                           repair         +1,232 um, ``window[17]`` +615 um
      every released net routed first
e11   every released net that new logic reads through a        1,293    +0.015         -0.806 after   the router moved released wires: net26029
      buffer at its driver; only clock nets routed first                               repair         +566 um, ``bin_th2[1]`` +481 um
e12   released nets that grew by a tenth routed again, first   1,293    +0.015         -0.636 before  chain boundary links: 15 released flop outputs
                                                                                       repair         up to +1,178 um to their scan output buffers
e13   e12 with released nets on paths within 0.5 ns routed     1,293    +0.015         stopped        same lengthened nets as e12; stopped for e14
      first
e14   a buffer at each chain's new last flop to its scan       1,293    +0.011         -0.756 before  tapped register outputs routed anew:
      output; restore rounds leave the layout's own nets                               repair         ``bin_th2[7]`` +376 um, ``bin_th0[4]`` +291 um
e15   restore rounds on every released net that grew           1,293    +0.011         -0.531 before, after two rounds 89 released nets stay a tenth longer
                                                                                       -0.929 after   (net32048 +604 um); the routed repair's route
                                                                                       repair         left 119 (up to +754 um)
e16   released nets that the change only unloads or reads      1,293    +0.011         -0.238 before, 590 released nets keep their wires; the routed
      through a buffer at their driver keep their wires                                -0.147 after   repair's route left 91 a tenth longer (up to
                                                                                       repair         +721 um); worst path a lane's drop count to
                                                                                                      the lane gates' enables
e17   e16 with released nets keeping their wires in the routed 1,293    +0.011         -0.179 after   6 released nets kept their wires there; the
      repair's route too                                                               repair         route left 90 a tenth longer (up to +863 um)
e18   e17 with the routed repair's lengthened released nets    1,293    +0.011         -0.126 after   TNS -0.485 ns, but 8 router and 8 antenna
      routed again first, and the new registers' names                                 repair         violations left after three clean passes
      escaped as the released ones
===== ======================================================== ======== ============== ============== ===============================================

The global route read the new logic with its estimates and the released nets
with theirs. It read the released paths faster than their extraction, so every
trial from e2 on passed there and missed after routing, on released paths whose
nets the new cells load or whose wires the router moved. The router keeps the
released wires but may move them to make way, and marking the released nets
do-not-touch did not stop it (e6: net26029 took 105 more wire segments).

Proof
-----

The proof of e6's final netlist against the patched RTL (the final job of
``tools/equiv.sh``) ended undecided after 779 s (exit 2). A check of the netlist
at global route against the new synthesis, with registers paired and scan held
off, also ended undecided, but it named the register inputs that differ. On e8
it named eight bits of the control registers' read data (``rdata[13]``, 15, 16,
17 and four more): the patch had taken released nets that agreed with the new
logic on all 65,536 vectors but not on every input. With 262,144 vectors (e9)
it named ``rdata[17]`` alone. The simulation is therefore not enough to choose
released nets for reuse, and from e10 on the patch reuses none.

On e10's global route the direct proof ended undecided three more times: in
mode replace (916 s, no difference after reset), with the resets named (1,083
s) and in mode settled (1,800 s, budget). The paired check left 10,427
registers without partners because the new synthesis numbers 97 of the
released clock gates differently and because the layout's chains and lockup
latches have no counterpart in an unstitched synthesis.

``make eco_equiv`` now proves the ECO in two steps with scan held off, as the
release's proof does: the scan-swapped synthesis of the patched RTL (the copy's
floorplan and scan stages, in ``build/wuppertal_tee_eco/proof``) against the
RTL, then the layout's netlist against it, register by register.
``eco/proof_netlists.py`` prepares copies of both: it gives the layout's clock
gates, and the trunk's copies of them, the names of the new synthesis's gates
that clock the same registers (97 gates, 162 instances with the copies), ties
every scan input of both to 0 and leaves out the three lockup latches, after
checking that every scan flop's select comes from ``scan_en`` through buffers
and inverter pairs. On the global route of e14 (the same netlist as e15's)
both steps are EQUIVALENT, in 25 s and 6 s. On e15's final netlist
(``make eco_equiv``) they are EQUIVALENT in 25 s and 7 s, and on e18's final
netlist as well. ``make
eco_equiv_bad_input`` shows the proof refusing a copy with the data inputs of
``rdata[0]`` and ``rdata[1]`` swapped (exit 2, the two registers named as the
points that differ) and a copy with one scan select tied high, which
``eco/proof_netlists.py`` refuses before any proof.

Clock
-----

On e6 the seven new clock gates joined the nearest output-tree leaves, which
arrive at up to 2.49 ns, and their registers came at 2.79 to 3.002 ns, against
the release's latest sink of 2.783 ns and earliest of 2.225 ns. On e8 each gate
joined the nearest leaf that arrives by 2.50 ns; its clock report
(``runs/clock_report_r11e8.txt``) passed the insertion (2.927 ns) and failed the
core_clk skew at 0.672 ns, since each new gate and its four or five registers
add about 0.45 ns below the leaf.

From e10 on each new gate joins its tree one or two levels above the leaves,
at a net that arrives by 2.25 ns (2.06 to 2.25 ns), and the new registers come
at 2.56 ns on the global route. The clock report of e15
(``runs/clock_report_r11e15.txt``) passes the core_clk insertion (2.849 ns),
the core_clk skew (0.589 ns, earliest 2.261 ns at an SRAM of lane 1, latest
2.849 ns at ``u_lut.read_slice[1]``), the 23 target gate outputs (within 0.181
ns), the aclk and rx insertion and skew, the core_clk to aclk skew (0.148 ns)
and gating hold at both corners, and fails gating setup at the slow corner:
86 gates, worst -0.352 ns, on the enables of released gates whose paths run
through the lengthened released nets. The clock report of e18
(``runs/clock_report_r11e18.txt``) passes the core_clk insertion (2.824 ns) and
skew (0.562 ns), the 23 target gate outputs (0.171 ns), aclk, rx and the
core_clk to aclk skew (0.155 ns), and fails gating setup at the slow corner at
2 gates (worst -0.039 ns).

Comparison
----------

``eco/compare.py`` on e15's final DEF against release 1.1
(``runs/r11_e15_compare.txt``, make eco_compare) passes its nine checks: 1,817
cells added and 205 removed, none resized, no released cell moved, the 16
chains at 1,108 or 1,109 flops (spread 1, each two longer than before), 39
clock sinks added under the output gate's copy (seven new gates and their 32
registers), and no change to the ports or the power grid. The router routed
4,335 nets again, against 2,003 that the change touches at its global route.
On e18 (``runs/r11_e18_compare.txt``) the same checks pass with 1,807 cells
added, 205 removed, none moved or resized, and 4,899 nets routed again.
On e8 (``runs/r11_e8_compare.txt``) 17 released cells had moved, by up to
2.88 um; the moves came from the layout tool's repairs, which since e10 run with
every released cell locked and with ``-skip_cell_moves``.

Full implementation trial f1
----------------------------

As the fallback that the plan names, the patched RTL went through the whole
flow of the release with 7 threads (``make all`` in the patched copy, build
folder of its own, not a committed target). It reached routing with 112,233
placed cells and 62.1% utilization, which ``make check_floorplan`` fails against
its 62% bound. The routed repair ended at +0.036 ns setup at the slow corner,
TNS 0, hold +0.100 ns at the fast corner, no router or antenna violation. Its
clock report passes the skew (0.540 ns), the 23 target gate outputs (0.135 ns),
gating at both corners, aclk and rx, and fails the core_clk insertion at 3.015
ns against 3.0 (latest sink ``u_out_fifo.out_data[54]``). No sign-off was run
on it.

Still open
----------

- Routed setup of the ECO: every trial missed on released paths. The change
  reads the control registers (``u_axi``) whose outputs (``bin_th*``,
  ``window``) also run to all nine engines. Routed anew, as they were up to
  e15 whenever the change touched them, those nets came out 200 to 600 um
  longer than the release's, and the router also moves released wires that
  cross the ECO's region. Since e16 a released net that the change only
  unloads or reads through a buffer at its driver keeps its wire (590 nets),
  which took the routed slack from -0.929 ns (e15) to -0.147 ns (e16, TNS
  -0.434 ns, a clean route). With the routed repair's lengthened nets routed
  again first, e18 reached -0.126 ns (TNS -0.485 ns) but left 8 router and 8
  antenna violations. The worst paths now run from a lane's drop counter to
  the lane gates' enables and through released nets that stay a tenth longer
  after the routed repair (57 to 90 nets). Still to try: a repair of slew and
  load on the extraction, the antenna repair after the routed repair's route,
  and keeping the wires of the follow-joined reset and scan-enable nets. The
  full implementation (f1), the fallback that the plan names, meets setup and
  misses the core_clk insertion by 0.015 ns.
- Gating setup at the slow corner on e15 (86 gates, -0.352 ns), from the same
  paths; on e18 2 gates (-0.039 ns).
- Since e16 the released nets that keep their wires have global routes that
  the global router reports out of date (GRT-1345, 232 to 251 nets); the
  detailed route joined their new pins (no partial net in e18's
  ``parasitics`` check), but sign-off's LVS and DRC decks were not run on a
  layout with kept wires (e16 to e18).
- Slew and load on the extraction: sign-off's ``electrical`` check fails at
  five pins on e15 and one on e18; the routed repair repairs timing only.
- Sign-off of e15: see below. The release 1.2 build, record, release and
  hand-off were not run.
- The route stage takes 35 to 45 minutes, so CI builds the ECO to its global
  route only.

Sign-off of e15
---------------

``signoff run signoff/wuppertal_tee_eco.toml`` on e15's layout in the working
checkout (its own ``--out``, about 50 minutes beside other runs) gave SIGNOFF
FAIL with 24 checks passed, among them ``lock``, ``bench`` (18 of 18),
``equiv`` and ``rtl`` (the final netlist against the new synthesis and
against the patched RTL), ``lvs``, ``drc``, ``antenna``, ``routing``,
``placement``, ``clocks``, ``crossings``, ``gatesim`` and ``mutants``. It
failed:

- ``slack``: setup at the slow corner in functional mode, -0.932 ns, 157 of
  43,138 endpoints (open, as signoff/pending lists).
- ``parasitics``, ``power`` and ``ir``: the new registers had unescaped
  brackets in their names in the database, unlike the released registers, so
  the extraction's nets of their 96 pins did not match the layout (fixed for
  e18 in ``eco/layout.tcl``).
- ``electrical``: two pins over the slew limit (new logic, 2.527 ns against
  2.507) and three over the capacitance limit (buffers of the repair, up to
  319.7 fF against 300), in both modes at the slow corner. The routed repair of
  ``eco/route.tcl`` repairs timing only; a repair of slew and capacitance on the
  extraction is still to be added.
- ``frozen``: the exception ``FILLER_*`` matched no change, since the check
  does not count fill (dropped from the exceptions).
- ``record``: ``runs/signoff.csv`` has no row for the ECO, which only a
  ``--record`` run of the release build adds.

Sign-off of e18
---------------

``signoff run signoff/wuppertal_tee_eco.toml --only
frozen,parasitics,power,ir,electrical,slack,routing,antenna`` on e18's layout
(its own ``--out``): ``frozen`` (6 of 6, with the removed cells as its only
exceptions) and ``parasitics`` (3 of 3) now pass. ``slack`` stays open at
-0.124 ns (8 of 43,138 endpoints, from a lane's drop counter to the lane
gates' enables); ``electrical`` fails at one pin (a buffer of the routed
repair, 325.5 fF against 300); ``antenna`` fails on the 8 nets that e18's
route left, which the routing stage as committed (e17's) does not leave.
``power`` (6 of 6, idle power among them) and ``ir`` (2 of 2) now pass as
well. ``routing`` fails on the shorts and spacing violations that e18's route
left (7 shorts and 3 spacing, all near 1,522 um, 1,076 um). SIGNOFF FAIL with
4 checks passed; the other checks were not run on e18.

