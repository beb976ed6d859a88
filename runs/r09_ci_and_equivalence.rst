CI, equivalence and bench build on the layout of r09a
====================================================

The layout of run r09a (release 1.0) did not change in these runs. They mend
the two steps that made CI fail or run long on it, add the flush sweep to the
bench, and run sign-off again on the same layout.

Equivalence
-----------

CI of commit ``10cc805`` failed with exit 1 after 2,395 s. Every step passed but
the equivalence of the routed netlist::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 765 s;
    no-reset the designs differ from some power-up, but no difference was found after a reset

The same job on the r09a build ended the same way after 916 s with a budget of
1,500 s, and with the four resets named (held for four clocks) it ran out of
the 1,500 s. On the netlist of each stage, the stitched netlist proved in 96 s
and the trunk stage's netlist ran out of its budget. From r09a on the trunk
copies the regional gates of the dispatcher and the lanes, and the 3,042 copies
of inferred gates behind them hang on two levels of copies. Run r08d, whose
trunk copied only inferred gates, had proved in one job in 176 s.

``make equiv`` now proves the stitched netlist against the RTL and the last
netlist against the stitched one, registers paired by name and copies of clock
gates allowed. On the r09a build both gave EQUIVALENT (122 s and 11 s on seven
threads), and a copy of ``final.v`` with one gate changed failed the second job
(exit 2) with the changed gate named as the suspect. ``tools/README.rst``
(Equivalence) gives the jobs, the keys and the runs.

Bench build
-----------

The sign-off of the sources took 2,391 s of that CI run. Verilator had put all
twelve tests and the tasks that they call into the one top initial block, a C++
function of 165,951 lines, and compiling it at -O1 took 15 minutes, once for
the bench and once for the mutants. Each test now runs in an initial block of
its own. The largest function has 45,829 lines, the bench compiles in 3 min
50 s on two jobs, and every run with seed 1 printed the same log as before.

The first version of that change began a comment line with the word Verilator,
which Verilator reads as a metacomment, and the bench stopped with
``BADVLTPRAGMA``. A CI run of commit ``9ec7650`` was stopped after 30 minutes once
the failed bench build was seen, and commit ``0ade977`` rewords the comment.

CI timing
---------

``.ci/run`` in a fresh clone of ``0ade977`` with an empty ``HOME`` passed every
step in 2,455 s. The sign-off of the sources ended after 11 minutes (bench 145 s,
coverage 153 s, mutants 649 s). The flow is now the long pole: the routed repair
ran from 10 to 38 minutes, 17 of them in its third round and the antenna and
clean passes. The README (Continuous integration) gives the steps. Its final DEF
and netlist have the same sha256 as those of r09a.

Since that run, the equivalence job of the RTL runs beside the flow as soon as
the design is stitched, only the layout job follows the flow, and the routed
repair's first round reads the route stage's extraction (below). CI of commit
``b12cc0a`` then passed every step in 1,938 s, with the routed repair from 9 to
31 minutes (its third round 14), the proof of the stitched netlist ended after
9 minutes beside the flow, and the layout job in 8 s. CI of commit ``d582c01``,
which changes no file that CI reads, passed in 1,790 s. Both final DEFs have
the same sha256 as that of r09a.

make signoff
------------

On the build of that CI run, brought to commit ``24299f5``, ``make signoff``
built the GDS, views and clock report, ran sign-off, the own checks and the
equivalence proof in 2,817 s::

    SIGNOFF PASS wuppertal_tee: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS scan shift: 16 chains, 17704 flops
    PASS X check: every control output known after reset
    PASS gated flop share: 97.6% (target 90%)
    PASS idle power: 9.3% of full load (limit 15%)
    PASS gate probe: idle and control with every regional gate probed
    PASS RTL assertions: 12 runs, every assertion held
    PASS equivalence: final.v equals stitch.v, which equals the RTL
    make signoff: flow 2, sign-off 0, own checks 0, equivalence 0

The lock item was not applicable there, because that clone has no lock folder
beside it. The flow step exits with an error from the clock report, which
fails only the core_clk insertion delay (3.306 ns against 3.0 ns), as on r09a.

Flush sweep
-----------

Design review finding H5 had no test of a flush that closes an engine while a
hit at S3 writes a claim. The ``control`` run now ends with 48 epochs of one hit
a cycle on both lanes, with a flush command written 1.5 core cycles later in
each. It checks that every hit is in exactly one event, that the model, with
the flush put before one of the hits, gives exactly the epoch's events, and that
every engine comes free. With seeds 1 to 5 the flushes cut the stream before 41
to 44 different hits, and every check passed, also with the design's assertions
on. A copy of the dispatcher that keeps a closing engine's clear of a tile that
the new track claims on the flush edge failed the sweep in its first epoch. The
specification (Track close and tile clears) now describes the flush edge.

The sign-off of the sources at commit ``c1ec5cb`` passed in 1,041 s: bench 18
of 18 items, coverage 3 of 3, and mutants 27 of 30 (one more proved equivalent)
and 18 of 20 in control logic. Mutant 10 of that draw is new and survives the
bench, because the ports cannot show it. The gate probe catches it on a copy of
the RTL, and now also checks that every regional gate's enable is 1 in reset
(README, Mutants). The own checks at commit ``3d8ff74``, with that check, all
passed on the r09a build (scan shift, X check, gated share 97.6%, idle power
9.3%, gate probe, and the twelve runs with the design's assertions).

Sign-off's gate-level simulation with the flush sweep (``--only gatesim`` on the
r09a build) passed 24 of 24 items in 1,288 s. The ``control`` run reaches 1 ms
of simulated time and took 187 to 201 s on the final netlist and 73 to 82 s on
the synthesized one, against 140 s on the final netlist before.

Routed repair
-------------

The route stage extracts its saved layout, and the routed repair extracted the
same layout again before its first round. The first round now reads the route
stage's SPEF files. The repair of r09a's routed layout, run again with that
change on eight threads, took 1,516 s and wrote an ``eco.def`` with the same
sha256 as that of r09a.

Not run
-------

No whole ``make signoff`` was run on a commit with the flush sweep. Its bench,
mutants and coverage are in the sign-off of the sources above, and its
gate-level simulation in the run above. The record (``signoff.csv``) was not
renewed, because no recorded figure moved.
