Nine engines on the planned floorplan
=====================================

The run uses ``NUM_ENGINES`` = 9 on the 2.8 x 2.24 mm outline, with nine engine
regions and the macro groups of the floorplan. The placed design has 106,457
cells, 2.02 mm2 of cell area and 1.70 mm2 of macros, which is 61.3% of the core.
91.4% of the 16,956 flops are behind a clock gate. Global routing of the placed
design reports no congested gcell.

::

  setup core_clk WNS   -0.068 ns  TNS     -0.068 ns  failing endpoints 1
  setup aclk     WNS    2.661 ns  TNS      0.000 ns  failing endpoints 0
  setup rx0_clk  WNS    3.993 ns  TNS      0.000 ns  failing endpoints 0
  setup rx1_clk  WNS    4.103 ns  TNS      0.000 ns  failing endpoints 0
  hold worst -0.602 ns with ideal clocks

The only failing endpoint is the recovery check of an output FIFO register
against the synchronized core reset, which reaches about 15,000 flops through
a chain of 25 buffers. The miss is 0.9% of the period, within the 5% allowed at
placement. Hold is repaired after the clock tree.

Each engine's own cells fill 62% of its region, and with the other cells that
the placer lets in, the regions reach 72.8 to 75.5%. Between 98.7% and 99.2% of
each engine's cells are inside its region.
