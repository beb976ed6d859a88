Trial synthesis and the engine count
====================================

The first full-size synthesis at 7.843 ns with eight engines gave 110,162 cells
(105,286 without buffers and ties) and 15,423 flops, and placement gave 126,778
cells. Only 38 clock gates were inserted, the twelve regional gates of the RTL
and 26 local ones, all on the lane input registers. The gated share was 74.9%
against the 90% target, and each engine kept an enable multiplexer in front of
almost every flop.

The synthesis log named the cause only indirectly:

::

  SEQ-011 module wuppertal_tee: 26 clock gates for 128 bits ... 98 with a late or untimed enable

Synthesis of the engine or the dispatcher alone gated 1,330 and 1,846 bits. At
the top, every register whose asynchronous clear comes from a reset
synchronizer stayed ungated, while the lane input registers, which have no
reset, were gated. The synchronizers' clear depends on ``scan_mode``, which has
no input delay, and on the reset ports, which carry a ``set_max_delay``
exception. Synthesis does not turn the enable of a register into a gate when its
clear is untimed or lies on an exception.

The fix times the reset ports and the test controls as plain inputs in
synthesis only (the constraints check a variable that the synthesis script
sets). Layout and sign-off keep the bounds on the asynchronous inputs.

================== ============ ============ ============
Figure             8, before    8, after     9, after
================== ============ ============ ============
Synthesized cells  110,162      78,778       88,709
Clock gates        38           3,074        3,415
Gated flop share   74.9%        90.7%        91.4%
Placed cells       126,778      94,013       107,851
Utilization        61.0%        57.9%        61.7%
core_clk WNS       -0.246 ns    +0.119 ns    +0.036 ns
================== ============ ============ ============

``NUM_ENGINES`` is set to 9, which gives the placed count nearest the planned
105,000 cells. With eight engines the count would be 11,000 short. The ninth
engine gets its own region in the northeast corner, which was empty.

The "9, after" run placed the ninth engine without a region, so its figures are
only a guide for the cell count. The worst placement paths before the fix were
SRAM read paths into the lane capture flops. After it, the worst path is the
recovery of the core reset through a long buffer chain to the output FIFO.
