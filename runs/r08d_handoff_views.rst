Hand-off views of run r08d read back
====================================

The hand-off views of the routed layout of run r08d were read back with
``make handoff_check`` on three threads, in a copy of the run's build folder
(final database, DEF, netlist, GDS, views, reports and stamps). Make was given
``-o build/wuppertal_tee/final.odb``, so no layout stage could run. No stamp
changed and every view was found up to date, so the views checked are those
that the flow of run r08d wrote. The whole check took 3.2 minutes and ended
with ``13 passed, 0 failed``.

``make clock_report`` on the same copy wrote a report equal, byte for byte, to
the one that the flow of run r08d wrote (``clock_report_r08d.txt``). It ends
with ``CLOCK REPORT FAIL (2)`` on the core_clk insertion delay and skew, which
stand in ``signoff/pending``. The GDS of the copy has the sha256
``7db96306...``. Sign-off has not run on this layout.

What was read
-------------

============= =================================== ===================================================
Session       Read                                Result
============= =================================== ===================================================
files         the 10 views and the final DEF      all present and not empty
ports         the RTL, with the kit's cell and    358 port bits
              SRAM Liberty as black boxes
abstract      the LEF with the kit's technology   class BLOCK, 2816.16 x 2252.88 um as in the DEF,
              and cell LEFs                       358 signal pins for the 358 port bits, with their
                                                  directions (north 134, east 186, south 38),
                                                  signal pins on Metal2 and Metal3, each on one
                                                  edge, ``VDD`` 38 and ``VSS`` 39 stripes on
                                                  TopMetal1, 5 um at 75.6 um, obstructions over
                                                  the whole outline on Metal1 to TopMetal1,
                                                  nothing on TopMetal2
netlist       ``wuppertal_tee.v`` with the kit's  300,229 instances of 65 cells, none unresolved,
              slow cell and SRAM Liberty          12 SRAMs, 358 ports
netlist_power ``wuppertal_tee_power.v``, likewise every instance ties ``VDD`` and ``VSS`` and no
                                                  supply pin goes to the other supply
constraints   each mode's SDC with the netlist    no warning or error, four clocks, ``scan_en``
                                                  and ``scan_mode`` at 0 (func) and 1 (shift)
model         each corner's Liberty with the      358 ports and eight boundary figures per
              kit's cells for the port drivers    corner, below
routed        the final DEF with that corner's    the same eight figures, and the crossing slacks
              Liberty, SPEF and the func SDC      between ``core_clk`` and ``aclk``
============= =================================== ===================================================

The sessions are those of run r07 (:doc:`r07_handoff_views`), unchanged.

Model against routed timing
---------------------------

================================ ============== ============== ============== ==============
Figure (ns)                      Routed, slow   Model, slow    Routed, fast   Model, fast
================================ ============== ============== ============== ==============
``ev_valid`` latest arrival      4.024          4.027          1.848          1.849
``ev_valid`` earliest arrival    3.589          3.590          1.655          1.655
``s_axi_rdata`` latest arrival   3.461          3.464          1.522          1.523
``s_axi_rdata`` earliest arrival 2.950          2.951          1.319          1.319
``rx0_hit_valid`` setup slack    4.605          4.612          5.003          5.007
``rx0_hit_valid`` hold slack     0.398          0.390          0.398          0.394
``s_axi_wdata`` setup slack      8.509          8.510          8.014          8.015
``s_axi_wdata`` hold slack       -1.771         -1.778         -0.911         -0.914
================================ ============== ============== ============== ==============

Every model figure came within 8 ps of the routed one, against a tolerance of
0.02 ns. The largest differences are on the ``rx0_hit_valid`` slacks at the
slow corner (+0.007 and -0.008 ns), where run r07 left 5 ps. As before, the
``s_axi_wdata`` hold slack is negative only because the budget of this check
starts at the ``aclk`` port, about 2.6 ns ahead of the block's flops.

The crossing slacks between ``core_clk`` and ``aclk``:

::

  Crossing core_clk to aclk at slow: worst setup slack 1.524 ns
  Crossing core_clk to aclk at slow: worst hold slack 0.910 ns
  Crossing aclk to core_clk at slow: worst setup slack 0.880 ns
  Crossing aclk to core_clk at slow: worst hold slack 0.855 ns
  Crossing core_clk to aclk at fast: worst setup slack 2.556 ns
  Crossing core_clk to aclk at fast: worst hold slack 0.335 ns
  Crossing aclk to core_clk at fast: worst setup slack 5.141 ns
  Crossing aclk to core_clk at fast: worst hold slack 0.251 ns

An ``aclk`` edge may therefore come up to 0.335 ns after the ``core_clk`` edge
at the ports, or up to 0.251 ns before it.

The abstract session noted the same six pins beyond the outline as on run r07:

::

  NOTE 6 pins reach beyond the outline: {aclk (80.49 -0.50 80.79 0.50)} ...
    {rx0_clk (925.29 2252.38 925.59 2253.38)} {rx1_clk (2383.53 2252.38 2383.83 2253.38)}

Against run r07
---------------

=================================== ==================== ====================
Figure                              r07                  r08d
=================================== ==================== ====================
Outline (um)                        2808.96 x 2259.18    2816.16 x 2252.88
Instances in the netlist            301,143              300,229
``VSS`` stripes on TopMetal1        40                   39
``ev_valid`` latest, slow (ns)      3.940                4.024
``ev_valid`` earliest, fast (ns)    1.583                1.655
``s_axi_wdata`` hold, slow (ns)     -1.901               -1.771
Latest ``aclk`` after ``core_clk``  0.266 ns             0.335 ns
Earliest ``aclk`` before            0.207 ns             0.251 ns
``core_clk``
Largest model difference            5 ps                 8 ps
Clock report                        PASS                 FAIL (2)
=================================== ==================== ====================

The narrower die holds one ``VSS`` stripe less at the same pitch. ``ev_valid``
is launched by ``u_out_fifo.out_valid``, whose clock arrives 2.92 ns after the
``core_clk`` edge at the slow corner on run r08d. The r07 path was not kept, so
the 0.08 ns that it moved is not broken down here.

What was not checked
--------------------

- The check was not run again on a bad input. Its failing run on a damaged copy
  of the r07 views stands in :doc:`r07_handoff_views`.
- ``make handoff`` was not run, because its clock report step exits with an
  error on this layout, so no ``handoff.txt`` was written.
- The GDS was only copied and hashed. DRC and LVS of run r08d have not been
  run, and no merge into a chip was tried.
- The nominal SPEF was only listed. The corner copies were read by the routed
  sessions.
- The models were compared at four ports, two outputs and two inputs, and not
  at the other 354. Their minimum period and pulse width groups and their clock
  tree path groups were not compared. No typical model exists.
- The antenna figures of the abstract were not checked.
- The SDC views were read for warnings, clocks and test settings, not timed.
- The power netlist was checked for its supply ties as text and was not
  simulated.
- No timing of the block inside a chip, flat or with the model, was run.
