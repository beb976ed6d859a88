r11: OUT_STALLS as an ECO on the release 1.1 layout
===================================================

The OUT_STALLS register and the register map revision in ID (see
:doc:`../doc/specification`, RTL freeze) were added as an ECO on the routed
database of release 1.1, after its final timing repair. Every trial below
started from the release 1.1 build (the database of run r10c, rebuilt from
committed files) and ran ``make eco`` with 8 threads. The netlist patch, the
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
===== ======================================================== ======== ============== ============== ===============================================

The global route read the new logic with its estimates and the released nets
with theirs. It read the released paths faster than their extraction, so every
trial from e2 on passed there and missed after routing, on released paths whose
nets the new cells load or whose wires the router moved. The router keeps the
released wires but may move them to make way, and marking the released nets
do-not-touch did not stop it (e6: net26029 took 105 more wire segments).

Proof
-----

The proof of e6's final netlist against the patched RTL (``make eco_equiv``, the
final job of ``tools/equiv.sh``) ended undecided after 779 s (exit 2). A check of
the netlist at global route against the new synthesis, with registers paired and
scan held off, also ends undecided, since the copies of clock gates leave
registers without partners, but it names the register inputs that differ. On e8
it named eight bits of the control registers' read data (``rdata[13]``, 15, 16,
17 and four more): the patch had taken released nets that agreed with the new
logic on all 65,536 vectors but not on every input. With 262,144 vectors (e9)
the patch copies more of the read path and the check names ``rdata[17]`` alone.
The simulation is therefore not enough to choose released nets for reuse, and
the patch is not proved.

Clock
-----

On e6 the seven new clock gates joined the nearest output-tree leaves, which
arrive at up to 2.49 ns, and their registers came at 2.79 to 3.002 ns, against
the release's latest sink of 2.783 ns and earliest of 2.225 ns. The core_clk
insertion target (3.0 ns) and skew target (0.6 ns) were missed by 0.002 and
0.147 ns. The layout script now joins each new gate to the nearest leaf that
arrives by 2.50 ns on the released extraction. On e8 the seven leaves arrive
at 2.353 to 2.493 ns, and the clock report (``runs/clock_report_r11e8.txt``)
passes the insertion (2.927 ns), the 23 target gate outputs (within 0.162 ns)
and every gating check (worst setup 0.022 ns), and fails the core_clk skew at
0.672 ns: the new registers still come 0.14 ns after the latest released sink,
since each new gate and its four or five registers add about 0.45 ns to the
leaf.

Comparison
----------

``eco/compare.py`` on e8's final DEF against release 1.1
(``runs/r11_e8_compare.txt``): 1,468 cells added and 190 removed, none resized,
17 released cells moved by up to 2.88 um, 4,583 nets routed again, the 16
chains at 1,108 or 1,109 flops (spread 1, each two longer than before, 240
released flops on another chain), and 39 clock sinks added under the output
gate and its copy. The comparison fails its budget of no moved cell. The moved
cells were not locked by the ECO's legalization steps, whose cause was not
found.

Still open
----------

- Routed setup misses on released paths, worst -0.973 ns on e6 (``bin_th1`` to
  the engines' ``lut_bin``), where the router moved a released net, and
  -0.520 ns on e7, whose second repair was run by hand on e6's database and is
  not in ``eco/route.tcl``. The next step is to hold the released wires fixed in
  the router, or to let the routed repair buffer released nets that the route
  changed.
- The clock report of e8 fails the core_clk skew (0.672 ns).
- 17 released cells moved (up to 2.88 um) and 4,583 nets were routed again on
  e8.
- One antenna violation after the routed repair on e6.
- The patch is not proved equal to the patched RTL (see Proof).
- Sign-off of the ECO (``signoff/wuppertal_tee_eco.toml``) and the own checks
  on it were not run. Its sources pass sign-off's lock, design and bench
  checks (18 of 18 bench items, 146 s).
- ``flow/check_flow.py --eco`` fails on e7's report, as it should: 1 antenna
  violation and setup -0.52 ns at the slow corner with no pending row.
- The route stage takes 35 to 45 minutes, so CI builds the ECO to its global
  route only. ``.ci/run`` in a fresh clone of commit ``6eca123`` with an empty
  ``HOME`` passed 7 of 7 steps in 2,876 s, and its ECO global route read
  -1.113 ns, as e9 did.
