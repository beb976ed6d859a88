Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases came from a later
reading of the plan. Each fault below was shown with a failing case, and the
fix is in the specification. The last column names the testbench run
(``+test=NAME``), assertion or flow run that covers the case.

First review
------------

=== ======== ================================================ ================================================ =====================================
ID  Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ =====================================
R1  high     Nine tracks open in one window with eight        The open track with the oldest last ``toa``      ``engines`` run with ``NUM_ENGINES``
             engines. The ninth track's first hit stalls S3   closes early and is flagged. The idle flush      + 1 tracks in one window, each engine
             for ever, because windows expire only against    closes every open track after ``FLUSH_CYCLES``   in turn the oldest below 2^31, above
             the ``toa`` of hits at S3. The last tracks of a  idle cycles, and CONTROL.FLUSH does so at once.  it and across the wrap, and one track
             stream never close.                                                                               on each lane followed by silence
R2  high     Tile entries were never cleared and liveness     Exclusive ownership, clears of every claimed     ``tiles`` run with revisits after 8
             used a 3-bit tag, so one new track in eight      tile on close, engine freed only after its       and 2,048 tracks, overlapping
             joined an unrelated track far away, and a core   clears, and a full map clear after a core reset. neighbourhoods, traffic right after a
             reset left stale entries.                        Liveness is valid and engine open.               core reset, and six clears of one
                                                                                                               track in each bank in turn, with the
                                                                                                               track in each engine, at the same
                                                                                                               cycles
R3  high     A lane idle past the merge wait stopped holding  A lone head waits ``MERGE_HOLD`` cycles unless   ``merge`` run with near-simultaneous
             the other back, so a hit one count older popped  the other lane's last popped hit proves it       hits after an idle lane, lone heads
             after a younger one and expired every track.     older. Time differences are signed 32-bit.       held or let go against the other
                                                                                                               lane's last ``toa``, and a ``toa``
                                                                                                               wrap inside a track, and
                                                                                                               ``sustained`` run with each lane
                                                                                                               alone at its full rate
R4  medium   Forwarding matched 16-bit tiles, but a read and  Whole-word forwarding on bank and word from the  ``forward`` run with back-to-back
             a write of one word on one edge corrupt the      three latest writes, hit writes carry the whole  hits on one tile and on the two tiles
             whole word.                                      word, clears never land on a read edge.          of one word at distances of 1 to 4
                                                                                                               cycles
R5  medium   The throughput goal accepted one lost cycle in   The goal is 126 M hits/s on the full-rate        ``workload`` run (``FIGURE
             eight, and the 2n + 12 bound was not checked.    workload. The bound is asserted on every track.  ingest_mhits_per_s``), ``sustained``
                                                                                                               run and the engine's cycle-bound
                                                                                                               assertion
R6  medium   A 1-pixel track closing with every other engine  One grant per requester at most, the address     ``engines`` run with every engine
             waited about 20 cycles at the shared lookup      goes straight to the macro, and each engine has  closing 1- and 2-pixel tracks
             table and packer, against 14 allowed.            its own output register.                         together and the cycle-bound
                                                                                                               assertion on, and ``control`` run
                                                                                                               with table reads against the lookups
                                                                                                               of every engine, within
                                                                                                               ``NUM_ENGINES`` cycles of an idle
                                                                                                               read
R7  medium   An asynchronous reset of one domain half-cleared Resets cross domains only through synchronizers. ``resets`` run with each reset alone
             words that a running domain was sampling.        Flops that feed a running domain reset           in mid-traffic, swept over the phases
                                                              synchronously in their own clock.                of the other clocks
R8  medium   With the core in reset, the control port         No control channel is ready once the slave has   ``control`` run with a table access
             accepted a table write and lost it.              seen the core reset, two ``aclk`` edges after    during a core reset and in the first
                                                              the fall. An access taken before then or         ``aclk`` cycle after it
                                                              outstanding in the core ends with SLVERR.
R9  high     Lane and output FIFO macros turned on their side Every macro stands upright (R0 or MX), in pairs  The floorplan check in CI, and the
             left their Metal4 supply stripes parallel to the facing a horizontal channel.                     grid and supply checks of sign-off
             Metal5 straps.
R10 high     Ungated units left about 16% of the flops        Every register with a load enable is behind a    The gated-flop share from the
             ungated, and idle power at 15 to 30% of full     local gate in every unit and domain.             synthesized netlist, and idle against
             load.                                                                                             full-load power on the placed design
R11 medium   Engine regions of 0.25 mm2 for about 0.2 mm2 of  Regions are sized from the trial synthesis at    Per-region density and congestion at
             cells meant 80% local density.                   62% or less.                                     the first placement
R12 low      The two lookup-table macros did not fit side by  The lookup table and output FIFO form one group  The floorplan check in CI (macro
             side in the east half, and the output channel    along the south edge, opening onto the east edge orientation, pin sides)
             did not open onto the ``ev_*`` pins.             at the ``ev_*`` pins.
=== ======== ================================================ ================================================ =====================================

Second review
-------------

=== ======== ================================================ ================================================ =====================================
ID  Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ =====================================
S1  high     A new electron's hits B1, B2, B3 on a tile whose A tile that names a closing engine is free. A    ``tiles`` run with three back-to-back
             previous owner is closing each opened a new      claim of it cancels that engine's pending clear  hits on a tile whose owner has just
             engine, because the tile was neither free nor    of the tile.                                     expired
             the new owner's.
S2  high     A hit's whole-word write restored an entry that  Every held copy of a word is updated from every  ``forward`` and ``tiles``, and the
             a clear had removed between the hit's read and   write that lands after its read, clears          tile map's assertions
             its write.                                       included.
S3  high     Tiles claimed by hits that a full engine drops   The dispatcher keeps each track's claimed tiles  ``tiles`` run with a track of more
             were never cleared, because only pixel slots     (up to ``CLAIMS`` = 8) apart from the pixel      than 32 pixels spilling into free
             recorded the track's tiles.                      slots, and clears from that list.                tiles, then far-away tracks
S4  medium   The idle flush fired during back-pressure and    The flush counts only cycles in which the lane   ``backpressure`` run with
             split tracks whose hits were waiting.            FIFOs and S0 to S3 hold no hit.                  ``ev_ready`` low past
                                                                                                               ``FLUSH_CYCLES`` and hits waiting
S5  medium   An asynchronous core reset changed the lookup    The registers that drive the table macros assert ``control`` run with the table read
             macros' inputs inside their setup window and     reset synchronously. The table's gate passes no  back after a core reset in
             could damage stored words.                       short pulse, because its enable goes through the mid-traffic
                                                              gate's latch. The table survives a core reset.
=== ======== ================================================ ================================================ =====================================

Ingest gates
------------

The ingest gates (see :doc:`specification`, Clocks) change the clock
architecture after the RTL freeze, so the changed clocking text was reviewed
alone against the requirements in the same way. The report ended during a
fourth finding of low severity, whose case was not received.

=== ======== ================================================ ================================================ =====================================
ID  Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ =====================================
G1  medium   After a wake the control registers first act on  The control registers hold their completion      ``control``: register and table
             an ``aclk`` edge instead of between two, so a    until the slave withdraws its request, and the   accesses that start on each core
             completion held for one core cycle would be      specification says so.                           phase after closures of odd and even
             missed by the slave.                                                                              length
G2  medium   A lane held in receive reset kept the ingest     The closed-lane term holds only until the read   ``idle`` with ``+gates`` (``make
             gates open for good, so idle power stayed at     side has cleared its pointers and snapshots.     gate_probe``): one lane held in
             its old level.                                                                                    receive reset while the other idles,
                                                                                                               with the gates seen closed
G3  medium   A register behind a local gate whose enable is   Every clock gate, regional and local, takes      The scan shift simulation through all
             a write decode would not shift, since only the   ``scan_en`` on its test enable.                  16 chains on the routed netlist
             regional gates were said to open in shift.
=== ======== ================================================ ================================================ =====================================

Hub gates and the registered clear tile
---------------------------------------

The copies of the dispatcher's and the lanes' gates and the registered clear
tile (see :doc:`specification`, RTL freeze, and :doc:`floorplan`, Clock trunk)
change the clocking and the RTL after the freeze, so the changed text of both
documents was reviewed alone against the requirements in the same way.

=== ======== ================================================ ================================================ =====================================
ID  Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ =====================================
H1  high     On the split trees of r08c and r08e the clear    The copies hang on one hub near the root, and    Clock report of r09a: core_clk skew
             paths missed by 0.95 ns, which only 0.64 ns or   the routed repair trims them by their sinks.     0.551 ns over all sinks; sign-off of
             more of clock difference between copies can      The registered tile takes the claim read off     its layout: setup +0.005 ns
             explain, and the plan gave no copy skew.         the clear paths.
H2  medium   Useful skew in the routed repair could move a    A clock pad, and every trim of a gate or tap,    ``eco.txt`` of run r10c: pads refused
             clock past the 3.0 ns insertion and the 0.6 ns   goes in only while its sinks stay within the     by aim and by skew are counted per
             skew limits.                                     2.9 ns aim and within 0.55 ns of the domain's    round; clock report of r10c
                                                              earliest sink.
H3  medium   The repair caps aclk from above only, so aclk    The aclk tap gains or loses pads while a         ``eco.txt`` and ``cts.log`` of r10c:
             sinks could lie more than 0.6 ns before the      core_clk to aclk path would come more than       crossing skew per round over 251
             control registers' sinks.                        0.55 ns apart either way, within its aim.        paths; clock report of r10c
H4  low      The tap trim pulls a tap that feeds only SRAM    The trims aim at flop means without the macro    ``eco.txt`` of r10c: each SRAM's lead
             clock pins back to the gated mean and takes      clock pins, no trim takes an SRAM's lead below   over its capture flops before and
             away the macro clock lead.                       what the clock stage gave it, and the clock      after the repair, and the worst
                                                              stage moves each SRAM clock pin up its tree      tile-map read slack
                                                              until it leads its flops by 0.15 ns.
H5  low      "A closing engine takes no new claim" is false   None needed for the tile: a claim's tile is      ``control`` run (48 flushes at one
             at the close edge, when a flush closes an        written on that edge, and its pending bit, which hit a cycle, every event checked
             engine whose hit at S3 writes a claim.           the choice reads, loads with the closing state.  against its run of hits) and
                                                              That hit is in the closed track's event. The     ``make rtl_assertions`` (the
                                                              next hit starts a new track. The specification   assertions on claims of closing
                                                              (Track close and tile clears) now says so.       engines)
H6  low      The specification still named one enable flop    The specification and the floorplan document     This page
             beside each of 18 gates, and the floorplan said  describe the copies and their shared enable,
             900 um for the lane status flops.                and give the copies' tree depth.
=== ======== ================================================ ================================================ =====================================

Clock network routed at the clock stage
---------------------------------------

Run r10 changes the trunk, the gate copies and the clock stage (see
:doc:`floorplan`, Clock trunk). The changed text of the floorplan and of the
specification was reviewed alone against the requirements in the same way.

=== ======== ================================================ ================================================ =====================================
ID  Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ =====================================
J1  high     With the 5% late derate, a sink at the 2.9 ns    None needed: the flow and the clock report read  Clock report of r10c, whose figures
             aim would read 3.045 ns against the 3.0 ns       late arrivals with the derate of the             are derated arrivals
             limit.                                           constraints, so the aim and the limit are on
                                                              the same, derated, scale. The floorplan says so.
J2  high     A derated skew (late arrival against early)      None in the flow. The skew limit is measured as  Clock report of r10c; sign-off's
             of 0.55 ns of nominal spread between regions     the spread of the derated late arrivals, as      setup and hold, which derate each
             that share only the trunk to the root exceeds    since run r07, and the setup and hold of every   path and remove the common part
             0.6 ns.                                          path carry the derate and its common-path
                                                              credit.
J3  medium   The specification copied only the dispatcher     The specification names every copied gate and    This page; the clock report of r10
             and lane gates and held the 0.2 ns target to     holds the target to all 23 outputs, which the    judges 23 gate outputs
             13 outputs, while the layout copies the engine   clock report judges.
             and output gates too.
J4  medium   A gate left 0.08 ns ahead by the trim and the    None: the trims and the report work on derated   Clock report of r10c: spread of the
             derate can take two outputs past 0.2 ns.         arrivals, so the window already holds the        23 target outputs
                                                              derate.
J5  medium   Two copies of an engine gate still leave 686     Not fixed in this run. The copies stay, and      Clock report of r10c: engine trees
             sinks to a tree, which needs four levels at a    their tree depth is measured.                    measured per copy
             fanout of 8, so the copies do not remove a
             level as the floorplan claimed.
J6  medium   Pads that the routed repair moves are timed on   None needed: each round of the routed repair     ``eco.txt`` of r10c; the clock report
             the round's old extraction.                      extracts the layout again, and the clock report  of the final layout
                                                              reads the final extraction.
J7  low      A clock pad ahead of a local gate must keep the  The repair already holds the gate's enable and   ``eco.txt`` of r10c: pads refused by
             gate's enable hold and the scan-shift hold of    every input of its flops, scan inputs included,  hold are counted; sign-off of r10c in
             its flops.                                       over the hold margin at both corners.            both modes
J8  low      The budget gives no row to the local gate and    The tree row ends at the flop and SRAM clock     This page
             the pad beside it.                               pins, behind the local gates, and says so.
=== ======== ================================================ ================================================ =====================================

Stall counter ECO
-----------------

Release 1.2 adds the register OUT_STALLS at 0x0040, which counts the core cycles
in which ``ev_valid`` is 1 and ``ev_ready`` is 0, and makes ID bits 15:8 the
register map's revision (0x02). The change is made as an ECO on the routed
database of release 1.1. The counter runs on the output gate's clock, the
control registers read it, and a netlist patch adds the new cells to the
placed, clocked, stitched and routed design. The plan of the change was reviewed
alone against the requirements in the same way, before its first run. The
change is now laid out by the whole flow (run r12), so the rows on the netlist
patch and its placement and routing (K2, K4 to K7 and K14) hold for the ECO of
run r11 only, and the scan step of the flow reties the test enable of the
counter's gates (K1) as it does for every inferred gate.

The cases were worked on the patched RTL, on the release's synthesis of the
release 1.1 RTL and of the patched RTL, and on the stitched layout, whose chains
are the same in runs r09a and r10c. Each fix is a change to the plan. A row
whose fix reads "None needed" is a case that was worked and holds, and the
``stalls`` run is the bench test of the counter (no stall, a single stall, long
stalls, an empty and a full FIFO, a core reset in between and a read while
counting).

=== ======== ================================================ ================================================ =====================================
ID  Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ =====================================
K1  high     Synthesis ties the test enable of the gates that The ECO ties the test enable of every new clock  ``make scan_shift`` on the ECO
             it infers low, and the plan reties none. The     gate to ``scan_en``, as the release's scan step  netlist once it also shifts with
             counter gets seven inferred gates whose enable   did for its 3,663 inferred gates, and fails      ``ev_ready`` at 1; open until then
             is ``ev_ready`` inverted. In shift with          where a gate's test enable is on a tie.
             ``ev_ready`` at 1 they pass no edge, so the two
             counter flops in every chain hold and all 16
             chains lose their data. The scan shift
             simulation ties ``ev_ready`` to 0, which opens
             the gates, so it passes with the fault.
K2  high     The netlist patch is not local. The release's    The patch takes new logic only for the registers The ECO's patch report, its
             synthesis gives the same netlist on every run,   of the changed modules (u_axi and u_out_fifo):   comparison report, and the two-step
             but the patched RTL changes the mapping across   an input whose logic differs in a simulation of  proof of the ECO netlist against the
             the block. Matched by structural signature       262,144 vectors gets the changed synthesis's     patched RTL (make eco_equiv),
             (buffers passed, inverter pairs removed, drive   logic, copied whole and reading released nets    EQUIVALENT on trial e15, which shows
             strength ignored), 8,539 of 17,704 registers get through buffers at their drivers. Every other    that nothing else changed
             a new D-input signature, 6,068 of them in the    register keeps its released logic. (Trials e1 to
             unchanged engines, and 14,739 a new clock pin    e9 reused released nets of the same simulated
             signature. The patch would rebuild most of the   values; the proof found some that differ, and
             logic, not a few hundred cells.                  that reuse was dropped.)
K3  medium   The bench still expects revision 0x01. Every run The ECO's bench patch expects 0x7EE002NN, adds   ``control`` run and the ID read at
             reads ID first and stops on 0x7EE00209, and the  OUT_STALLS to the reset and read-only checks,    the start of every run
             ``control`` run expects DECERR at 0x0040 among   and takes 0x0040 out of the unlisted addresses.
             the unlisted addresses and in its late reads.
             The plan changes no existing test.
K4  medium   Synthesis gives seven gates of four or five      The ECO takes the gates as synthesized and hangs Clock report of the ECO layout (skew,
             counter flops, with ``ev_ready`` inverted as     each on its own leaf of the output trees, one    insertion, sinks per tree), sign-
             enable and ``ev_valid`` in the sum, not one gate with a spare load that arrives by 2.52 ns. Idle  off's electrical check and ``make
             on ``out_valid`` and ``ev_ready``. The plan      power is unchanged, because the output gate is   gated_share``
             hangs one gate on one leaf, and seven clock pins closed in idle and passes no edge to the new
             on a leaf with two loads or more exceed the      gates.
             fanout limit of 8. Each gate adds about 0.25 ns
             at slow, and the earliest core_clk sink is the
             output FIFO's read macro at 2.225 ns, so a leaf
             later than 2.52 ns takes the skew past the
             flow's 0.55 ns bound.
K5  medium   The 32 flops sit together, so they share the     Each new reset and scan-enable pin joins the     The ECO's routed report, sign-off's
             nearest released flop, and its reset and scan-   nearest released net of its kind that has taken  electrical check and hold in both
             enable nets take 32 more pins each (33 to 40     fewer than four new pins, and each new clock     modes
             loads against 8). The plan has no repair step. A gate a leaf of its own. A repair of the new and
             short shift link into a counter flop, which is   changed nets only, with every released cell
             one gate delay late, keeps about 0.04 ns of hold held, fixes slew, capacitance, setup and hold at
             at the fast corner before any difference between global route and again on the routed extraction.
             the two leaves, while the output trees spread
             their registers over 0.16 ns.
K6  medium   Two counter flops go into every chain at its     The 32 flops go into chain 0 beside the output   ``make check_floorplan`` (balance),
             nearest link. With the counter anywhere between  FIFO, whose nearest link is 27 um away, and each ``make scan_shift``, sign-off's shift
             the output FIFO and the control registers, chain later chain starts earlier, by 30 flops for      hold and electrical check; the domain
             10's nearest link lies 1.7 to 2.4 mm away, so    chain 1 and two fewer for each chain after it.   order is open
             each of its two new links puts 0.30 to 0.42 pF   Every new link is then short and within
             on a scan flop output rated for 0.3 pF, across   core_clk, and the chains stay within one flop of
             the tile-map rows where runs r10a and r10b ran   each other.
             out of tracks. Chain 15's nearest link joins two
             aclk flops, which puts two core_clk flops in its
             aclk stretch with no lockup latch.
K7  medium   The plan judges timing at placement and global   The ECO is judged after its detailed route, on   Sign-off timing and the clock report
             route only. On run r10c the repaired global      the extraction at both corners and in both       of the ECO layout
             route read -0.015 ns and the detailed route      modes, with the clock report, before its own
             -1.189 ns, and release 1.1 keeps +0.082 ns of    sign-off.
             setup and +0.097 ns of hold. The ECO routes nets
             of the output FIFO's own paths again
             (``ev_ready``, ``ev_valid``, clock leaves, reset
             and scan enable).
K8  low      A read of OUT_STALLS during a stall returns N or The interface document gives the outcome at the  ``stalls`` run: read while counting,
             N+1, and the bench cannot tell which is right.   ports. The count is taken on one core edge       checked against the bench's counts at
             The interface document gives the count up to the between the read address handshake and the read  both handshakes
             cycle in which the core takes the read, but that response, so a stall in that span may or may not
             is one core edge after the request when the      be counted.
             ingest gates are open and two when they are
             closed, which the ports do not show.
K9  none     An event written into an empty FIFO on edge e is None needed.                                     ``stalls`` run: single and long
             held from e+2 and raises ``ev_valid`` on e+3.                                                     stalls, empty and full FIFO, on the
             With ``ev_ready`` low from that edge, the stall                                                   RTL and the netlists
             is counted on e+4, which the gate passes,
             because the held event made the FIFO non-empty
             in the cycle before. A stall in any cycle
             follows a cycle with the event held or shown. In
             and just after reset the enable is 1 and
             ``ev_valid`` is 0.
K10 none     With 200 events held, ``ev_ready`` low and no    None needed.                                     ``stalls`` run: read while counting,
             hits, the ingest gates close while the output                                                     with no hits
             gate counts. A read request opens the control
             gate on the next edge, and the registers load
             the count on their own edge, from 32 flops that
             change on one core edge, over a timed single-
             cycle path. No read samples while the gate is
             closed, and the count is current, because no
             stall can occur while the output gate is closed.
K11 none     A core reset clears the counter at once, and     None needed.                                     ``stalls`` run: core reset in
             ``ev_valid`` three edges later, with the counter                                                  between; an ``aclk`` reset alone
             held in reset meanwhile. No event reaches                                                         during a read of OUT_STALLS is open
             the output before the 512-cycle map clear, and
             the first access comes two ``aclk`` edges after
             the release, so it reads 0. An ``aclk`` reset
             alone leaves the counter counting, and a read in
             flight is withdrawn and started afresh. The
             counter clears without a clock, so the 16-cycle
             minimum covers it.
K12 none     The counter adds in 32 bits and wraps to 0 after None needed.                                     The equivalence check of the ECO
             2^32 stall cycles, 33.7 s at 127.5 MHz, which no                                                  netlist; the wrap at the ports is
             simulation reaches. ID reads 0x7EE00209 with                                                      open
             nine engines, and no register offset has changed
             since the first RTL, so revision 0x01 stands for
             releases 1.0 and 1.1.
K13 none     ``ev_ready`` reaches the new gates about 5.9 ns  None needed.                                     Clock report gating checks at both
             after the edge (3.1 ns after the mean register                                                    corners, ``make idle_power`` and
             clock, plus the port buffer and an inverter),                                                     ``make check_floorplan``
             about 3.7 ns before the next edge latches them.
             In idle the output gate is closed, so the new
             gates see no edge. Two more flops in each chain
             of 1,106 or 1,107 keep the balance.
K14 medium   Found on trial e12, not by the review. Moving a  Each chain's new last flop drives a new buffer   The routing stage's report of
             chain boundary leaves the scan output's port     beside it, which drives the port buffer, so the  released nets a tenth longer (trials
             buffer where the released chain ended, so the    long wire lies on a net that only shift mode     e14, e15); sign-off's shift-mode
             link to it from the chain's new last flop, up to uses.                                            timing; make scan_shift on the ECO
             30 flops earlier, runs far on that flop's                                                         netlist, not run on e15
             functional output net: 15 released flops gained
             up to 1.18 mm of wire, and released paths
             through them missed setup.
=== ======== ================================================ ================================================ =====================================

Faults found at the ports
-------------------------

These faults were found after release 1.1 by tests at the ports, not by the
review. Each was repaired in the RTL of release 1.2, and each test failed
before the repair and passes after it.

=== ======== ================================================ ================================================ =====================================
ID  Severity Failing case                                     Fix                                              Covered by
=== ======== ================================================ ================================================ =====================================
L1  high     A core reset late in an aclk cycle hung the      The slave and the event port see the core reset  ``resets`` run: 72 accesses judged 1 to
             control port. The slave's readies fell at the    through two-flop synchronizers on their own      5 ns before the edge, with the fall 0.3
             instant ``core_rst_n`` fell, because the raw     clocks, so their outputs change at clock edges.  to 6.5 ns before it; checks in every run
             port cleared its aclk reset synchronizer, so a   An access that the slave takes before its        that the control and event ports change
             master that judged the handshake a few ns before readies fall ends with SLVERR.                   only at rising edges; ``control`` run
             the edge counted a transfer that the slave never                                                  sampling the readies right after each
             took, and waited for ever (16 of 36 cases). The                                                   edge
             event port's flops cleared the same way.
L2  medium   An access taken just before ``core_rst_n`` fell  An access that the slave holds when it sees the  ``resets`` run: writes and reads of
             waited in the slave through the reset and was    core reset ends with SLVERR and never reaches    WINDOW with the fall 0.5 to 14 ns after
             carried out after it with OKAY (WINDOW read 0x55 the core.                                        the handshake, and writes with one half
             after the reset, 16 of 16 cases).                                                                 taken
L3  medium   A hit taken on a full lane just before           The read pointer's synchronizer on the rx side   ``resets`` run: a full lane on each
             ``rxN_rst_n`` fell was neither kept nor counted: has no reset, as those of the core state have    side, the rx reset 1.3 to 8.7 ns after a
             the rx reset cleared the read pointer's          none.                                            hit
             synchronizer, so the FIFO read as not full in
             that cycle.
=== ======== ================================================ ================================================ =====================================
