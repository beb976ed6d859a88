Hand-off views of run r07 read back
===================================

The hand-off views of the routed layout of run r07 were listed with
``make handoff`` and read back with ``make handoff_check``, on four threads.
The views had been written by the flow of run r07, so ``make handoff`` found
them up to date and only wrote the clock report again, with the same figures
(``clock_report_r07.txt``). The GDS has the sha256 that sign-off recorded for
the run (``20ca3760...``). Each view was read in a fresh session: OpenROAD for
the abstract and the routed layout, the timer (OpenSTA) for the netlists, the
constraints and the models, and Yosys for the ports of the RTL. The whole check
took 3.5 minutes and ended with ``13 passed, 0 failed``.

What was read
-------------

============= =================================== ===================================================
Session       Read                                Result
============= =================================== ===================================================
files         the 10 views and the final DEF      all present and not empty
ports         the RTL, with the kit's cell and    358 port bits
              SRAM Liberty as black boxes
abstract      the LEF with the kit's technology   class BLOCK, 2808.96 x 2259.18 um as in the DEF,
              and cell LEFs                       358 signal pins for the 358 port bits, with their
                                                  directions (north 134, east 186, south 38),
                                                  signal pins on Metal2 and Metal3, each on one
                                                  edge, ``VDD`` 38 and ``VSS`` 40 stripes on
                                                  TopMetal1, 5 um at 75.6 um, obstructions over
                                                  the whole outline on Metal1 to TopMetal1,
                                                  nothing on TopMetal2
netlist       ``wuppertal_tee.v`` with the kit's  301,143 instances of 65 cells, none unresolved,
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

Each corner was loaded alone. The model sessions took the clocks, drivers, loads
and derates of the functional SDC view, and both sessions gave the compared
ports the same plain budgets at the clock ports, because the block's own
constraints count the core and control budgets from a clock pin inside the
block.

Model against routed timing
---------------------------

================================ ============== ============== ============== ==============
Figure (ns)                      Routed, slow   Model, slow    Routed, fast   Model, fast
================================ ============== ============== ============== ==============
``ev_valid`` latest arrival      3.940          3.942          1.769          1.770
``ev_valid`` earliest arrival    3.515          3.515          1.583          1.583
``s_axi_rdata`` latest arrival   3.796          3.798          1.634          1.635
``s_axi_rdata`` earliest arrival 3.062          3.064          1.353          1.354
``rx0_hit_valid`` setup slack    4.289          4.293          4.886          4.888
``rx0_hit_valid`` hold slack     0.508          0.503          0.441          0.438
``s_axi_wdata`` setup slack      8.394          8.395          8.004          8.005
``s_axi_wdata`` hold slack       -1.901         -1.904         -0.949         -0.949
================================ ============== ============== ============== ==============

Every model figure came within 5 ps of the routed one, against a tolerance of
0.02 ns. The arrivals count from the clock edge at the port. The
``s_axi_wdata`` hold slack is negative because the budget here starts at the
``aclk`` port, 2.5 ns ahead of the block's flops. The block's own constraints
start it at those flops, where hold is met.

A first model session without the functional SDC's derates read ``ev_valid``
0.19 ns earlier than the routed layout (3.75 against 3.94 ns at slow). The
model's arcs carry no derate, and the chip's timer must apply the block's 5%, as
the integration notes say.

The crossing slacks give the skew that the chip may leave between the
``core_clk`` and ``aclk`` edges at the ports:

::

  Crossing core_clk to aclk at slow: worst setup slack 1.625 ns
  Crossing core_clk to aclk at slow: worst hold slack 0.757 ns
  Crossing aclk to core_clk at slow: worst setup slack 0.369 ns
  Crossing aclk to core_clk at slow: worst hold slack 0.704 ns
  Crossing core_clk to aclk at fast: worst setup slack 2.641 ns
  Crossing core_clk to aclk at fast: worst hold slack 0.266 ns
  Crossing aclk to core_clk at fast: worst setup slack 4.928 ns
  Crossing aclk to core_clk at fast: worst hold slack 0.207 ns

A late ``aclk`` may come 0.266 ns after ``core_clk`` and an early one 0.207 ns
before it.

The abstract session also noted six pins that reach beyond the outline:

::

  NOTE 6 pins reach beyond the outline: {aclk (80.01 -0.50 80.31 0.50)} ...
    {rx0_clk (922.89 2258.68 923.19 2259.68)} {rx1_clk (2377.29 2258.68 2377.59 2259.68)}

These are the six pins that the floorplan places one by one with
``place_pin``, which centres their 1 um shapes on the edge. It is left as it is
on this layout and stands in the integration notes.

The check fails on a bad input
------------------------------

The check was run once on a copy of the views in which the ``ev_ready`` pin was
taken out of the LEF, every ``ev_valid`` delay of the slow model was made
0.05 ns longer and the shift SDC was missing. It ended with ``9 passed, 4
failed`` and exit 1:

::

  missing or empty: /tmp/hc/bad_build/views/wuppertal_tee_shift.sdc
  FAIL files (see /tmp/hc/bad_build/handoff_check/files.log)
  FAIL every port of the RTL has a pin and every pin a port: {ev_ready (no pin)}
  FAIL constraints of shift: Error 340: wuppertal_tee_shift.sdc line 1, cannot open ...
  ev_valid.arrival_max          3.940    3.974          +0.034 OFF
  ev_valid.arrival_min          3.515    3.545          +0.030 OFF
  FAIL 2 measures differ by more than 0.02 ns or are missing

An RTL that could not be elaborated gave no ports, and every session that
compares with them failed.

What was not checked
--------------------

- The GDS was only listed. Its layers, cells and DRC and LVS rest on sign-off of
  run r07, and no merge into a chip was tried.
- The nominal SPEF was only listed. The corner copies were read by the routed
  sessions.
- The models were compared at four ports, two outputs and two inputs, and not
  at the other 354. Their minimum period and pulse width groups and their clock
  tree path groups were not compared. No typical model exists.
- The antenna figures of the abstract were not checked.
- The SDC views were read for warnings, clocks and test settings, not timed.
- The power netlist was checked for its supply ties as text, since the timer
  reads no supply pins, and was not simulated.
- No timing of the block inside a chip, flat or with the model, was run.
