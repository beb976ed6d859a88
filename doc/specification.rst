wuppertal-tee specification
===========================

wuppertal-tee is the electron-track entry-point estimator that sits behind the
readout of a 512 x 512 monolithic sensor. Two hit lanes deliver
time-over-threshold hits, the block groups them into electron tracks, finds the
pixel where each electron entered the sensor, and sends one 64-bit entry event
for each track. It is one flat block, ``wuppertal_tee``, in IHP SG13G2, clocked
at 127.5 MHz.

This specification is the plan of the block. The RTL, the reference model and
the testbench are written from it, and a change of the design starts here.

Port-level and register-level behaviour is in :doc:`interface`. The review of
the plan is in :doc:`design_review`. Floorplan and clocking are derived in
:doc:`floorplan`.

Data flow
---------

A hit enters on its lane's receive clock and is written into that lane's FIFO.
The merge pops the older of the two lane heads, one hit a core cycle. The tile
map tells the dispatcher which engine owns the open track at and around the
hit, and the dispatcher hands the hit to that engine or to a free one. An
engine grows its track one hit a cycle. When the track's time window has
passed, the engine closes the track, walks its skeleton to find the entry end,
reduces the shape to a 10-bit code, and looks up the entry offset in the
lookup table. The event then goes through the output packer and FIFO to the
``ev_*`` port.

============== ========================== ================= ==================
Unit           Instance                   Clock             Memories
============== ========================== ================= ==================
Lane FIFO      ``u_lane0``, ``u_lane1``   rx, core          2 x 2P 512x32 each
Merge          ``u_merge``                core
Tile map       ``u_tile_map``             core, 2 gates     4 x 2P 512x32
Dispatcher     ``u_dispatch``             core
Track engine   ``gen_engine[i].u_engine`` core, 1 gate each
Lookup table   ``u_lut``                  core, 1 gate      2 x 1P 512x64
Output packer  ``u_packer``               core, 1 gate
Output FIFO    ``u_out_fifo``             core, 1 gate      2 x 2P 256x32
Control        ``u_axi``                  aclk, core
============== ========================== ================= ==================

``NUM_ENGINES`` is the number of track engines. The architecture accepts 4 to
10. It is set from the trial synthesis (see :doc:`floorplan`).

Hits and time
-------------

A hit word is ``{column[8:0], row[8:0], toa[31:0], tot[13:0]}`` from bit 63
down. ``toa`` counts the sensor's time-stamp clock and wraps at 2^32. Every
time comparison in the block is made on the signed 32-bit difference of two
``toa`` values, so a hit that is up to 2^31 - 1 counts older than another is
older, and a stream may wrap through 2^32 inside a track.

Each lane delivers its hits in non-decreasing ``toa``. The lane skew is the
largest time by which a hit can reach its lane's pins after a hit of the other
lane whose ``toa`` is equal or later. The receivers keep the lane skew at or
below 200 ns.

The merged order is by ``toa``, then by lane (lane 0 first), then by the order
within a lane.

Tiles
-----

The sensor is divided into 64 x 64 tiles of 8 x 8 pixels. A hit's tile is
``tile_col = column[8:3]``, ``tile_row = row[8:3]``. Its neighbourhood is the
2 x 2 block of tiles that contains the hit's tile and the tiles next to it in
the direction of the hit's quadrant inside the tile:

* the horizontal neighbour ``(tile_col + sx, tile_row)``,
* the vertical neighbour ``(tile_col, tile_row + sy)``,
* the diagonal neighbour ``(tile_col + sx, tile_row + sy)``,

with ``sx = +1`` when ``column[2]`` is 1 and ``-1`` otherwise, and ``sy``
likewise from ``row[2]``. A neighbour beyond the sensor's edge does not exist.

The four tiles of a neighbourhood always fall into the four banks, because the
bank of a tile is ``{tile_row[0], tile_col[0]}``. Inside its bank, a tile is
entry ``tile_col[1]`` of word ``{tile_row[5:1], tile_col[5:2]}``.

A tile-map entry is 16 bits: ``valid`` (bit 15), ``engine`` (bits 14:11) and
``time`` (bits 10:0, which is ``toa[15:5]`` of the last hit on the tile). An
entry is *live* when it is valid and its engine holds an open track that does
not expire at the current hit.

Ownership is exclusive: a live entry names the engine whose open track owns the
tile, and no other engine writes it.

Track assignment
----------------

Every engine is in one of three states: free, open (it holds an open track) or
closing (its track is closed and its event or tile clears are not finished).
For every engine the dispatcher holds its state, the ``toa`` of its track's
last hit (``last_toa``) and the number of tiles that the track has claimed.

For each hit ``h``, in merged order:

1. Every open engine with ``h.toa - last_toa > WINDOW`` (signed) closes its
   track. This is the normal end of a track.
2. The hit goes to the engine of its own tile's entry if that entry is live.
3. Otherwise it goes to the engine of a live neighbour entry. Where several
   are live, the entry with the latest ``time`` wins (signed 11-bit
   difference). On equal times the horizontal neighbour comes before the
   vertical one, and the vertical before the diagonal. Where no entry is later
   than every other, any of them may win. This happens when two times are
   exactly 1024 apart, or when times beat each other in a circle, which a large
   ``WINDOW`` allows.
4. Otherwise the hit starts a new track in the lowest-numbered free engine.
5. Where no engine is free and every engine is open, the open track with the
   oldest ``last_toa`` (lowest engine number on a tie) closes early, and its
   event carries the early flag. The hit then waits, as in rule 6.
6. Where no engine is free and some engine is closing, the hit waits at S3,
   and the whole ingest waits with it, until an engine is free. The waiting
   hit is decided again in every cycle.

The hit's own tile is then written with ``{1, engine, toa[15:5]}`` unless the
tile was not live (a new claim) and the engine's track already holds
``CLAIMS`` = 8 claimed tiles. A new claim counts against the engine's track.
The engine's ``last_toa`` becomes ``h.toa``.

A tile whose entry names a closing engine is not live, so a new track can claim
it at once. The claim replaces that engine's pending clear of the tile (the
clear is cancelled), so a track never loses a tile that it has just claimed.

Track close and tile clears
---------------------------

A track closes by window expiry (rule 1), by early close (rule 5), by the idle
flush, or by a flush command. The engine then becomes closing. The dispatcher
clears every tile that the track claimed, through port B of the tile-map banks
that no hit writes in that cycle, at most one clear per bank per cycle. Each
bank's next clear is chosen a cycle ahead from the clears that are due, so the
first clear of a track is issued on the second cycle after its close. The
chosen clear's tile is registered with the choice. A closing engine takes no
new claim after its close edge, so the registered tile equals the claim that the
choice names for as long as that claim is pending. An engine becomes free when
its clears have all landed and its event has been taken by the packer.

A flush closes every open engine in one cycle. The hit at S3 one cycle earlier
is the last hit of its track and is in that track's event. Its claim is written
on the close edge and its pending bit loads on the same edge as the closing
state, so the tile is cleared with the others. The hit at S3 in the flush cycle
finds no live entry and starts a new track, and where its tile still names the
closing engine, its claim cancels that engine's clear of the tile.

The idle flush closes every open track after ``FLUSH_CYCLES`` consecutive core
cycles in which both lane FIFOs (with their prefetch registers) and the stages
S0 to S3 hold no hit. A cycle in which the ingest waits for an engine, or for
the output, is not idle. The flush command (CONTROL.FLUSH) closes every open
track at once, whatever the traffic.

After a core reset the tile map is cleared in 512 cycles, the four banks in
parallel, before the merge pops the first hit.

Track engine
------------

An engine holds up to 32 pixel slots, each with its ``column``, ``row`` and
``deposit`` (the saturating 16-bit sum of the ``tot`` of the hits on that
pixel). It also holds the track's total deposit (saturating 20-bit sum of every
accepted hit's ``tot``), the ``toa`` of its first hit, the overflow and early
flags, and the slot with the largest deposit.

Grow
  Every hit is compared against all 32 slots in one cycle. A hit on a pixel
  that a slot holds adds its ``tot`` to that slot's deposit. A hit on a new
  pixel takes the next empty slot. A hit on a new pixel when all 32 slots are
  taken is dropped and sets the overflow flag.

Maximum deposit
  The slot with the largest deposit is kept up to date as hits arrive. On equal
  deposits the pixel with the smaller ``row``, then the smaller ``column``,
  wins. This pixel is the far endpoint ``F``.

Skeleton walk
  The walk starts at ``F`` and marks it visited. In each step the candidates
  are the unvisited slots whose pixel touches the current pixel (a Chebyshev
  distance of 1). Where there is none, the current pixel is the entry end
  ``E`` and the walk ends. Otherwise the walk moves to the candidate with the
  largest Manhattan distance from ``F``; on a tie, the smaller ``row``, then
  the smaller ``column``, wins. An n-pixel track takes at most n - 1 steps.

Shape code
  ``code[7:0]`` is the occupancy of the eight pixels around ``E`` (any slot,
  visited or not), bit k for the offset ``(dc, dr)`` in raster order:
  ``(-1,-1), (0,-1), (+1,-1), (-1,0), (+1,0), (-1,+1), (0,+1), (+1,+1)``.
  ``code[8]`` is 1 when ``E.column < F.column`` and ``code[9]`` is 1 when
  ``E.row < F.row``, so the top bits give the walk's direction.

Energy bin
  ``bin`` is the number of the thresholds ``BIN_TH0``, ``BIN_TH1`` and
  ``BIN_TH2`` that the total deposit reaches or exceeds.

Entry event
  The lookup-table entry for ``(code, bin)`` gives signed offsets ``dx``,
  ``dy`` (4 bits each) and sub-pixel fractions ``sub_x``, ``sub_y`` (4 bits
  each, in sixteenths of a pixel). The entry pixel is ``E + (dx, dy)``, each
  coordinate clamped to 0 to 511. The event format is in :doc:`interface`.

Lookup table
------------

The table holds 1,024 codes by four bins. Bank ``code[9]`` holds the code at
word ``code[8:0]``, and the word holds bin k in bits ``16k + 15 : 16k``. An
entry is ``{dx[3:0], dy[3:0], sub_x[3:0], sub_y[3:0]}`` from bit 15 down. A
round-robin arbiter takes one request a cycle from the engines and the control
port, so a request waits at most one grant for each other requester. The table
is loaded and read back over the control port and keeps its contents through a
core reset. A track that closes while a write to a threshold or to its table
entry lands may use the old or the new value.

Output
------

Each engine loads its event into its own output register. The packer drains the
output registers round-robin, one event a cycle, into a register of its own in
front of the output FIFO, and the FIFO drives ``ev_valid``, ``ev_data`` and
``ev_ready``. The output FIFO holds 259 events (256 in the macros and three in
its read pipeline). The packer's register refills on the edge on which the FIFO
takes its event, so it costs one cycle of latency and no throughput. While the
FIFO is full, the packer and the output registers hold their events, the engines
that own them stay closing, and the ingest waits when it needs a free engine.

The output FIFO counts the core cycles in which ``ev_valid`` is 1 and
``ev_ready`` is 0 in a 32-bit counter, which you read as OUT_STALLS. The counter
runs on the output's gated clock and is reset with the FIFO by the output's reset
synchronizer, so the core reset clears it. The control registers sample it on
the edge on which a read starts, over a timed single-cycle path between two gated
branches of ``core_clk``.

Ingest pipeline
---------------

========= ==================================================================
Stage     Work
========= ==================================================================
S0        The merge selects and pops a lane head.
S1        The four tile addresses are computed and registered on the banks'
          port A address pins. The hit's ``toa`` differences to the tracks'
          ``last_toa`` are registered.
S2        The banks read. The read data is captured in flops at the macro pins.
          The differences are tested against ``WINDOW``, and the hit's words
          are matched against the port-B writes that S3 will forward.
S3        Forwarding, liveness, window expiry, owner or free-engine choice,
          early close, the tile write data and the claim decision.
S4        The tile write is on port B. The hit is on the dispatch bus.
S5        The hit is in the engine's input register.
========= ==================================================================

Without contention a hit is in its engine five cycles after its pop, within
the seven that the requirements allow.

Forwarding
  A bank read that is latched on the same edge as a write of the same word
  gives undefined data for the whole word. At S3 the hit's captured words are
  therefore updated from the three most recent port-B writes of each bank: the
  one that landed on the read edge, the one that landed on the capture edge,
  and the one about to land. The update applies each write's bit mask, oldest
  first. A hit write carries the whole word (its own entry and the other entry
  as S3 sees it). A clear writes one entry under a 16-bit mask, so it is
  forwarded like any other write. The word matches that S3 uses are registered
  one cycle ahead. The writes that landed on the read and capture edges are
  matched at S2, one step earlier in the history, and the write about to land
  is matched against every write that could be issued, which is selected once
  the issue is decided.

Clear timing
  A clear never lands on the edge that latches a read of the same word that a
  hit will use, because its mask covers only half the word. A clear that would
  do so waits, and it is offered again two cycles later at the earliest,
  because the choice for the next cycle leaves out the clear on offer. While
  the hit at S3 waits, clears go on, so that the engine that the hit waits for
  can become free. A clear that then meets the word of the hit at S1 drops that
  bank's read, and the hit at S1 reads again on the next edge.
  Because every held copy of a word is updated from every write that lands
  after its read, a hit's whole-word write never restores an entry that was
  cleared after the hit read it.

Waits
  A wait at S3 holds S0 to S3. The hit at S3 keeps its words and updates them
  from every write that lands. The hit at S2 keeps the words that it read. The
  hit at S1 reads again on every edge of the wait.

Cycle bound
  The bound of 2n + 12 core cycles for an n-pixel track counts from the edge on
  which the engine takes its close to the edge on which its event is loaded
  into its output register, with the output register empty. The walk visits
  at most n pixels, one a cycle, and the lookup request is registered on the
  edge after the last visit. The request waits at most ``NUM_ENGINES`` cycles
  for its grant (the other engines and the control port). The granted address
  goes straight to the macro, which latches it on the next edge, the read data
  is captured on the edge after that, and the event is formed and loaded on
  the third edge. The worst case is therefore n + NUM_ENGINES + 3 cycles, which
  is 2n + 12 at n = 1 and NUM_ENGINES = 10, and less for every larger n or
  fewer engines.

  At the ports, an event reaches ``ev_valid`` at most 5 core cycles after it is
  loaded into its output register while the packer register and the output
  FIFO are empty and ``ev_ready`` is 1. A FLUSH write closes the open tracks at
  most 6 core cycles after its handshake, counted to the edge on which the
  engines take the close, when every access before it has been answered.

Throughput
  The ingest takes one hit a cycle, 127.5 M hits/s, while the engines keep up.
  At a 12-pixel mean track an engine is busy for the track's arrival span plus
  at most 36 cycles, so eight engines carry about 2.7 hits a cycle.

Merge
-----

A lane head is visible once it is in the lane's prefetch register. The merge
pops:

* the older of two visible heads (lane 0 on equal ``toa``);
* a lone visible head, once it is not later than the last popped hit of the
  other lane (strictly earlier, for lane 1);
* a lone visible head, once it has been visible for ``MERGE_HOLD`` cycles;
* a lone visible head that the lane marks as old.

Each lane FIFO takes a snapshot of its synchronized write pointer every
``MERGE_HOLD`` cycles and keeps the one before it. A word below the older
snapshot became visible to the core at least ``MERGE_HOLD`` cycles ago, so it
is old. A lane with a backlog therefore drains at one hit a cycle while the
other lane is idle, and a hit waits at most twice ``MERGE_HOLD`` cycles after
its write.

``MERGE_HOLD`` must cover the lane skew plus the synchronizer and prefetch
delay of the other lane: 200 ns is 26 cycles, and the other lane's write
pointer needs at most 5 more cycles to become visible, so the reset value is
32.

Clocks
------

========== ========== ================== =============================
Clock      Period     Source             Sinks
========== ========== ================== =============================
core_clk   7.843 ns   southwest port     most of the block
aclk       15.686 ns  southwest port     the control port's slave
rx0_clk    10 ns      north, at lane 0   lane 0 write side
rx1_clk    10 ns      north, at lane 1   lane 1 write side
========== ========== ================== =============================

``aclk`` is ``core_clk`` divided by two at the chip, from the same pad, so its
rising edges fall on rising edges of ``core_clk``. Every path between the two
is a single-cycle timed path. The rx clocks are asynchronous to each other and
to the core; data crosses only as Gray-coded pointers and counters through
two-flop synchronizers.

The core trunk runs from the southwest port to a root in the dispatcher
channel and then to eighteen regional clock gates (at ``NUM_ENGINES`` = 9).
Thirteen of them serve the units that work on tracks: one for each engine, one
for each tile-map bank pair, one for the lookup table and one for the output.
Five more, the ingest gates, serve the units that run whenever a hit or a
control access is in the block: one for the read side of each lane FIFO, one
for the merge, one for the dispatcher and one for the control registers. Each
gate's enable comes from a flop on the ungated clock, loaded one cycle ahead.
The layout copies the gates of the engines, the output, the dispatcher and the
lanes' read sides over compact groups of their registers (see :doc:`floorplan`,
Clock trunk). The copies share their gate's enable flop, so they open and close
on the same edges as one gate. Registers with a load enable are behind local gates that
synthesis inserts.

======================= ======================================================
Regional gate           Enabled when
======================= ======================================================
engine i                the engine is not free, or a hit goes to it next cycle
tile-map banks 0 and 1  a hit is in S0 to S4, a clear is pending, or the map
                        is being cleared after reset (likewise banks 2 and 3)
lookup table            a lookup or a control access to the table is pending
output                  an output register, the packer or the output FIFO
                        holds an event
ingest gates (five)     the block is busy (below)
======================= ======================================================

Only these stay on the ungated core clock: the synchronizers of the lanes'
pointers and drop counts, the lanes' open handshake flops, the reset
synchronizers, the enable flops of all regional gates and the wake logic that
computes the busy term. The control port's slave stays on the ungated ``aclk``.

The five ingest gates share one busy term, and each loads it into its own
enable flop, so that they open and close on the same edges. The block is busy
when any of the following holds:

* a lane's synchronized write pointer differs from its read pointer, a word of
  the lane is being read or held in its prefetch registers, its synchronized
  drop count differs from the registered count, or the lane has been closed by
  its receive reset and its read side has not yet cleared its pointers and
  snapshots;
* the merge is counting the age of a visible head, or it took a hit in the
  last cycle;
* the dispatcher holds a hit in S0 to S4, a port-B write is in its forwarding
  history, a clear is due or chosen, the map clear after reset is running, an
  engine is open or closing, a close pulse or an engine count is not zero, or a
  flush (command or idle flush) is pending;
* an engine is not idle or holds an event, or the packer holds an event;
* the control port's slave presents a request, the control registers are in an
  access, a lookup-table access is pending, or a flush command is being passed
  on.

Every term is decided from register outputs. While none holds, a cycle of the
units behind the ingest gates would leave their state unchanged, so the cycles
that the closed gates withhold change nothing. With no hits, the gates close two cycles after the
last condition ends. Every enable flop resets to 1, so the gates are open
during a core reset and through the map clear that follows it.

Wake-up
  A hit that reaches an idle lane is written on its receive clock and its write
  pointer reaches the core through a two-flop synchronizer, as before. The
  enable flops load the busy term on the next core edge, and the lane issues
  its first read one core cycle later than with an ungated clock. The first hit
  after an idle period therefore reaches S0 one core cycle later. Because every
  ingest gate opens on the same edge, hits that arrive on both lanes together
  are merged as usual. A control-port request wakes the gates in the same way,
  and an access that starts while they are closed takes one core cycle longer,
  which is at most one ``aclk`` cycle at the port. This holds on either phase of
  ``aclk``, because the control registers hold their completion until the
  slave withdraws its request.

Bounds
  The ingest gates are open on every edge on which a hit is in S0 to S4, so
  the five cycles from pop to engine and the throughput are unchanged. A
  delayed head only waits longer in the merge, so the merged order and the
  ``MERGE_HOLD`` argument stand. The write-pointer snapshots hold while the
  lane's gate is closed, when the lane holds no word, so a head that they mark
  as old has been visible for at least ``MERGE_HOLD`` cycles, as before.

Test
  ``scan_en`` opens every clock gate, regional and local, through its test
  enable, so that every chain shifts whatever the enables hold.

The arrival target of 0.2 ns applies to the outputs of the thirteen gates that
serve the track units and of every copy of them, 23 outputs at nine engines.
Arrivals are the late arrivals at the slow corner with the 5% derate of the
constraints, as for the insertion delay. The ingest gates sit on the same trunk,
and their arrivals are reported beside them.

Resets
------

Each domain has its own active-low reset. Most flops clear at once when it is
asserted, and every release goes through a two-flop synchronizer. In the core,
every engine, the lookup table and the output have a synchronizer of their own
beside the one of the rest of the core, so that the release never has to cross
the die in one cycle. These regions can leave reset one cycle apart, which is
never seen: the engines and the output get no work before the tile map has been
cleared, 512 cycles later, and a control access reaches the lookup table no
sooner than two aclk cycles after the release. Flops whose outputs feed another
running domain assert their reset synchronously in their own clock. This holds
at the ports too. ``ev_valid`` and ``ev_data``, and the control port's readies,
take the core reset through a two-flop synchronizer on their own clock and
change only at its rising edges.

============ ========================= =========================================
Reset        Minimum low time          Effect
============ ========================= =========================================
core_rst_n   16 core_clk cycles        Core logic, both sides of both lane
                                       FIFOs, the output FIFO and the tile map
                                       are reset. ``ev_valid`` is low after the
                                       third ``core_clk`` edge after the fall,
                                       and the control port's readies after
                                       the second ``aclk`` edge. The lookup
                                       table keeps its contents.
aresetn      8 aclk cycles             The control port's slave is reset. The
                                       core keeps running with its registers.
rx0_rst_n    8 rx0_clk cycles          Both sides of lane 0's FIFO are reset;
                                       lane 0 drops hits. The rest runs.
rx1_rst_n    8 rx1_clk cycles          As rx0_rst_n, for lane 1.
============ ========================= =========================================

The core minimum covers three rx cycles for the lane write sides, two aclk
cycles for the control port and three core_clk cycles for the event port to see
the core reset, with margin. After the core reset ends, the tile map clear takes
512 cycles, during which the lanes fill their FIFOs and the merge pops nothing.

A lane accepts hits only when both of its sides are out of reset. No control
channel is ready while ``aresetn`` is low, or after the second ``aclk`` edge
after ``core_rst_n`` falls until the second edge after it rises. An access that
the core has not finished when ``core_rst_n`` falls ends with SLVERR, whether it
is in the core or still held by the control port's slave, and it is not carried
out after the reset. The port-level rules are in :doc:`interface`.

In scan shift (``scan_mode`` = 1) every synchronized reset is held inactive and
``scan_en`` opens every clock gate through its test enable.

Scan
----

Sixteen chains, balanced to within one flop, are stitched by location after
the first global placement. Each chain is ordered by clock domain, and a
lockup latch joins two domains. ``scan_out`` is tied low in the RTL and driven
by the chains after stitching.

RTL freeze
----------

The RTL was frozen at commit ``57060ec``. A later change to the RTL needs a
reason from a report, a review finding, a failing test or a change of this
specification, which its commit message gives. Five such changes followed:

============================================ ==========================================
Change                                       Reason
============================================ ==========================================
Five ingest gates and their busy term        The idle power check of run r07 read 33.7%
                                             of full load against 15%
Defined reads of the clear candidate past    The equivalence check needed a pinned copy
the last engine                              of the RTL, which left those reads x
The clear candidate's tile registered with   The setup reports of runs r08c and r08e,
its choice                                   whose worst paths (up to -0.95 ns) read the
                                             candidate's tile from the claim lists
                                             behind the candidate register, 7.52 ns of
                                             the 7.843 ns period
OUT_STALLS at 0x0040, and register map       A change of this specification, because
revision 0x02 in bits 15:8 of ID             the firmware needs to see how long the
                                             output framer holds the block back
Core reset of the control port's readies and Tests at the ports: a core reset late in
of ``ev_valid`` and ``ev_data`` through      an aclk cycle hung the control port, an
synchronizers on their own clocks, accesses  access taken just before a core reset was
held at a core reset ended with SLVERR, and  carried out after it, and a hit dropped at
no reset on the rx side's read-pointer       an rx reset was not counted
synchronizer
============================================ ==========================================

ID reads 0x7EE002NN from the OUT_STALLS change on, and 0x01 in bits 15:8 marks
the register map of releases 1.0 and 1.1, without OUT_STALLS.

The counter's 32 flops sit under the output regional gate (``u_out_gate``),
behind local gates that synthesis infers from the counter's enable. Synthesis of
the changed RTL puts them behind seven gates of at most five flops each, which
are enabled while ``ev_ready`` is 0, and leaves ``ev_valid`` in the counter's
data input. The output gate is open on every edge that counts a stall. A stall
cycle needs ``ev_valid`` at 1, and ``ev_valid`` is 1 only when the event was in
the FIFO's hold register or already at the port in the cycle before. The FIFO
did not read empty in that cycle, so the gate's enable flop loads a 1 on the
edge that starts the stall cycle, and the gate passes the edge that ends it.
With the lanes clocked and no hits, ``ev_valid`` stays 0 and the output FIFO is
empty, so the output gate stays closed and the counter's flops get no clock
edge in the idle power check.

The outline was fixed on the frozen RTL. The die is 2816.16 x 2252.88 um
(6,344,471 um2) at 1.25:1, with a core of 5783 sites by 584 rows (2775.84 x
2207.52 um) inset by 20.16 um at the sides and 22.68 um at the top and bottom.
The core holds about 3,798,000 um2 of stitched cells and macros at 62%
utilization. :doc:`floorplan` gives the derivation.
