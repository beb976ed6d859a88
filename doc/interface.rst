wuppertal-tee interface
=======================

wuppertal-tee has four clocks with their resets, two hit lanes, an event output,
an AXI4-Lite control port and the scan ports. The data flow and the algorithms
behind them are in :doc:`specification`.

Ports
-----

========================== ===== ====== ========== =================================
Port                       Dir   Width  Clock      Function
========================== ===== ====== ========== =================================
``core_clk``               in    1                 core clock, 127.5 MHz
``core_rst_n``             in    1      async      core reset, active low
``aclk``                   in    1                 control clock, 63.75 MHz
``aresetn``                in    1      async      control reset, active low
``rx0_clk``                in    1                 lane 0 clock, 100 MHz
``rx0_rst_n``              in    1      async      lane 0 reset, active low
``rx0_hit_valid``          in    1      rx0_clk    lane 0 hit strobe
``rx0_hit_data``           in    64     rx0_clk    lane 0 hit word
``rx1_clk``                in    1                 lane 1 clock, 100 MHz
``rx1_rst_n``              in    1      async      lane 1 reset, active low
``rx1_hit_valid``          in    1      rx1_clk    lane 1 hit strobe
``rx1_hit_data``           in    64     rx1_clk    lane 1 hit word
``ev_valid``               out   1      core_clk   entry event valid
``ev_ready``               in    1      core_clk   entry event ready
``ev_data``                out   64     core_clk   entry event
``s_axi_*``                             aclk       AXI4-Lite slave, 16-bit address,
                                                   32-bit data
``scan_en``                in    1                 scan shift enable
``scan_mode``              in    1                 scan mode
``scan_in``                in    16                scan chain inputs
``scan_out``               out   16                scan chain outputs
========================== ===== ====== ========== =================================

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. ``awprot`` and ``arprot`` are not
used.

Hit lanes
---------

A hit is taken on each rising edge of the lane clock on which
``rxN_hit_valid`` is 1. The lane has no back-pressure. A hit that finds the
lane FIFO full, or that arrives while the lane is in its rx reset, is dropped
and counted in ``LANE0_DROPS`` or ``LANE1_DROPS``. This includes the rx cycle
in which ``rxN_rst_n`` falls. The hit word is
``{column[8:0], row[8:0], toa[31:0], tot[13:0]}`` from bit 63 down.

A lane FIFO holds 515 hits (512 in the macros and three in the prefetch).
After ``rxN_rst_n`` rises, the lane takes hits again within 8 cycles of its rx
clock, and the hits before that are dropped and counted. After ``core_rst_n``
rises, both lanes open once the rx sides have seen the core out of reset, within
8 rx cycles. Hits that arrive while ``core_rst_n`` is low, or before the rx side
has seen it rise (at most five rx cycles later), are dropped and not counted,
because the core reset clears the drop counters. Later hits are dropped and
counted until the lane opens. The hits that a lane FIFO holds when either of its
resets is asserted are discarded. A reset of an rx clock alone does not clear
the drop counter.

Entry events
------------

An event is transferred on a rising edge of ``core_clk`` on which ``ev_valid``
and ``ev_ready`` are both 1. ``ev_valid`` and ``ev_data`` hold until the
transfer. Events leave in an order that the block chooses, and you should
compare them as a set. The output FIFO holds 259 events (256 in the macros and
three in its read pipeline).

========= ======== ============================================================
Bits      Field    Meaning
========= ======== ============================================================
63:55     x        entry pixel column
54:46     y        entry pixel row
45:42     sub_x    sub-pixel column offset, sixteenths of a pixel
41:38     sub_y    sub-pixel row offset, sixteenths of a pixel
37:36     bin      energy bin
35        early    the track was closed early because every engine was open
34        overflow the track had more than 32 pixels and hits were dropped
33:32     reserved reads 0
31:0      toa      ``toa`` of the track's first hit
========= ======== ============================================================

``ev_valid`` and ``ev_data`` come from flops that take the core reset through a
two-flop synchronizer on ``core_clk``, so they change only at rising
``core_clk`` edges. When ``core_rst_n`` falls, ``ev_valid`` stays as it was up
to and including the third rising edge after the fall and is low after it. An
event that it offers until then stays whole and can still be taken on those
edges. No new event is offered after the fall.

Registers
---------

Every register is 32 bits wide at a word address. Writes honour
``s_axi_wstrb``. Address bits 1:0 are ignored. An access to an address that the
table does not list gets DECERR, with read data 0.

====== =============== ===== ========== ==========================================
Offset Name            Type  Reset      Function
====== =============== ===== ========== ==========================================
0x0000 ID              RO    0x7EE002NN bits 15:8 register map revision (0x02),
                                        bits 7:0 ``NUM_ENGINES``
0x0004 CONTROL         WO    0          bit 0 FLUSH (writing 1 closes every open
                                        track), reads 0
0x0008 STATUS          RO               bit 0 map clear running, bits 11:8
                                        number of open engines, bits 19:16
                                        number of closing engines
0x0010 WINDOW          RW    256        track window in ``toa`` counts,
                                        unsigned. From 2^31 on, no track
                                        expires by its window.
0x0014 MERGE_HOLD      RW    32         merge hold, core cycles (bits 7:0)
0x0018 FLUSH_CYCLES    RW    4096       idle flush, core cycles (bits 15:0),
                                        0 acts as 1
0x001C BIN_TH0         RW    64         first energy threshold (bits 19:0)
0x0020 BIN_TH1         RW    256        second energy threshold (bits 19:0)
0x0024 BIN_TH2         RW    1024       third energy threshold (bits 19:0)
0x0030 LANE0_DROPS     RO    0          hits dropped by lane 0 (wraps at 2^16)
0x0034 LANE1_DROPS     RO    0          hits dropped by lane 1 (wraps at 2^16)
0x0038 HITS            RO    0          hits popped by the merge (wraps)
0x003C EVENTS          RO    0          events written to the output FIFO (wraps)
0x0040 OUT_STALLS      RO    0          core cycles in which ``ev_valid`` is 1
                                        and ``ev_ready`` is 0 (wraps at 2^32)
0x8000 LUT             RW    kept       lookup-table window, 0x8000 to 0x9FFF
====== =============== ===== ========== ==========================================

Bits that the table does not name read 0 and ignore writes. WINDOW uses all 32
bits. A write to a read-only register is answered OKAY and changes nothing.

The lookup-table window holds code ``c`` at byte offset ``0x8000 + 8c``. The
word at ``+0`` holds bins 0 and 1 (bin 0 in bits 15:0), and the word at ``+4``
holds bins 2 and 3. The table is not reset, so a read before the first write
returns an undefined value.

WINDOW may be written at any time. The hits switch from the old value to the
new one once, in merged order.

Change MERGE_HOLD only while both lanes are idle. A new value takes full
effect after twice the old value in core cycles, so raising it during traffic
can reorder hits for that long.

The reset values of WINDOW, MERGE_HOLD, FLUSH_CYCLES and the thresholds take
effect at a core reset. A reset of ``aclk`` alone leaves every register as it
is.

OUT_STALLS tells you how long the output framer has held the block back. The
core reset clears it, as it clears HITS and EVENTS.

Bits 15:8 of ID give the revision of the register map, so that your software
can tell which registers the block has. Revision 0x02 is the map in the table
above. Revision 0x01 is the map of releases 1.0 and 1.1, which has no
OUT_STALLS, and there a read of 0x0040 gets DECERR.

Control port timing
-------------------

The slave takes one access at a time. A write needs both the address and the
data, and its handshake is the later of the two. When a write and a read are
both waiting, the write goes first, unless the master has not yet taken the
previous write response. Then the read goes first. A write is carried out only
once the previous write response has been taken, and a read only once the
previous read response has. Every access is carried out in the core.
``s_axi_bvalid`` or ``s_axi_rvalid`` rises at most 3 ``aclk`` edges after the
access's handshake, or after the answer of the access carried out before it
where that is later, and at most 9 for a table access at ``NUM_ENGINES`` = 10,
while the master takes each response at once. An access's answer here is the
edge on which its valid rises, not its response handshake, which comes one edge
later when the master takes it at once.

While ``aresetn`` is low, ``awready``, ``wready`` and ``arready`` are low. After
``aresetn`` rises, they rise on the second ``aclk`` edge.

The core reset reaches the slave through a two-flop synchronizer on ``aclk``, so
it changes the readies only at rising ``aclk`` edges. When ``core_rst_n``
falls, they stay as they were up to and including the second rising edge after
the fall and are low after it, so a handshake on the first or second edge after
the fall is still taken. They rise again on the second ``aclk`` edge after
``core_rst_n`` rises.

An access that the core has not finished when ``core_rst_n`` falls ends with
SLVERR (read data 0). So does an access that the slave has taken whole (both
write channels, or the read address) but not passed to the core when its
readies fall, including one taken on the two edges after the fall. None of them
is carried out after the reset. An access that the core has finished by the
fall can end with its own response or with SLVERR. A table write that ends with
SLVERR may still have been written, because the table keeps its contents
through the reset, so write the entry again.

A write of which the slave holds only the address or only the data when its
readies fall keeps that half through the reset. Once the other half arrives
after the reset, the write is carried out and answered OKAY.

Where requests meet
-------------------

================================ ===============================================
Case                             Outcome
================================ ===============================================
Back-to-back hits on one tile    Each hit sees the entry that the hit before it
                                 wrote, through forwarding. The second joins
                                 the first one's track.
Hits on the two tiles of one     Each hit sees the other tile's entry as the
word                             earlier hit left it.
Clear against a read of its word The clear waits one edge. The read sees the
                                 entry before the clear, and its later write
                                 carries the cleared entry.
Claim of a tile that a closing   The claim wins and the clear of that tile is
track still names                cancelled.
Control access to the table and  The arbiter serves them in round-robin order,
lookups                          and the access takes one cycle from the lookups.
Two engines at the lookup table  Round-robin order, one a cycle.
Two engines at the packer        Round-robin order, one a cycle.
Read and write of one register   One access at a time, the write first when both
                                 wait, unless the previous write response has
                                 not been taken yet (then the read first).
Read of HITS, EVENTS or          The read returns the count up to the core cycle
OUT_STALLS while it counts       in which the core takes the read, all 32 bits
                                 from that one cycle.
Full output FIFO                 The packer and the engines hold their events,
                                 and the ingest waits once no engine is free. No
                                 event is lost.
Full lane FIFO                   The hit is dropped and counted.
FLUSH during traffic             Every track that is open on the edge of the
                                 write closes. Later hits start new tracks.
================================ ===============================================
