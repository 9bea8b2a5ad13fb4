Goldfinch-RDP design review
===========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets, and each fault found is kept below with its
failing case. Rows 1 to 12 come from the review of the plan and rows 13 to 17
from a second review of the architecture as changed by those fixes. Rows 18
to 24 come from a review of the floorplan as redrawn for an outline of about
1.2:1 (tile 122.04 x 133.126 um, top 362.826 x 302.416 um), given only the
requirements and the changed plan. Rows 25 to 30 come from a review of the
counter clear ECO (doc/eco_counter_clear.rst), given the requirements, the
interface and the ECO plan with its RTL patch. Rows 31 and 32 are faults
found at the ports of release 1.2, and row 16 was corrected with them. Each
fix is part of the Goldfinch-RDP specification.

The last column names the bench runs (``test=``) and unit tests that exercise
each case on the RTL and gives their result. Bench runs are those of the
sign-off bench, and unit tests are run by ``tests/unit/run.sh``. Rows 5, 11,
12 and 18 to 24 are covered by checks on the placed and routed levels.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With back-to-back frames, tile 0 receives the next frame's first
       samples one cycle after tile 3's last sample of the previous frame. A
       buffer swap through the sequencer needs three more cycles, so tile 0
       overwrites corner-turn data that the Doppler FFT has not read. Waiting
       for the swap instead spaces frames about 4,240 cycles apart.
     - high
     - The frame start and beam position travel with the range stream. Each
       tile swaps its buffer on its own first sample of a frame. The
       sequencer starts each tile's Doppler phase from that tile's done flag
       and the CFAR from all four.
     - ``test=workload``, back-to-back frames at beam positions 10 and 11,
       every record against the model and ``frame_interval_cycles`` of
       4,096: passes
   * - 2
     - The kit's model of ``fakeram_256x64`` ORs new data into the stored
       word. A second write of a clutter background returns the OR of both
       values, and from power-up it returns X, so the first frame's reports
       are unknown in four-state simulation and wrong in two-state
       simulation.
     - high
     - The project keeps its own model of all three macros, with a plain
       write and an unknown output when not read, and uses it in all
       simulations and in sign-off.
     - ``tests/unit/sram``: passes. Every bench run uses the project's
       models through the sign-off configuration.
   * - 3
     - A single-path delay feedback IFFT releases the second half of the last
       symbol only as the next symbol enters. If the modem sends one frame and
       stops, that frame never reaches Doppler, CFAR or reports. Advancing
       every cycle instead breaks the pairing of samples n and n + 64 after
       any ``in_valid`` gap.
     - high
     - The IFFT advances on accepted samples and drains on zero input, with
       ``in_ready`` low, when a frame has ended and no next frame waits.
     - ``test=single`` (one frame, then nothing), ``test=targets``
       (``in_valid`` gaps inside frames) and ``test=edge_rank`` (one idle
       cycle after frame 0, so the drain begins and frame 1's ``in_sof``
       must wait): pass. Before ``in_ready`` fell in the first drain cycle,
       that ``in_sof`` was accepted and then held inside its open frame.
   * - 4
     - The core resets while it holds a status request and the fabric's
       acknowledge is high. Its acknowledge synchronizer restarts at 0, it
       raises a new request, sees the stale acknowledge and takes the word as
       delivered, or the fabric captures bits of two words.
     - high
     - Each source's acknowledge synchronizer resets to 1, so no request is
       raised before the acknowledge has been seen low. Each sink's request
       synchronizer resets to 0.
     - ``test=core_reset``, ``test=fabric_reset``, ``tests/unit/top``
       (``regs``) and ``tests/unit/crossing`` (``crossing_delivery``, see
       row 17): pass
   * - 5
     - M6 has a 0.064 um pitch, and the top owns a track every 0.192 um. A
       stock 0.16 um strap with its spacing covers five tracks and a 0.288 um
       strap seven, and each strap blocks one to three reserved tracks, about
       17% of the reservation.
     - high
     - Partition M6 supply wires are drawn at minimum width on the
       partition's own tracks only. The top's M7 straps land on them about
       every 10 um.
     - scripts/check_floorplan.tcl on all three placed levels (runs tile-4, xform-3, top-5): no partition M6 shape on a track the top owns, passes. On the routed databases of tile-r11, xform-r9 and top-r4, ``make route-check-NAME`` passes on all three levels and ``make own-top-routing`` finds no top signal off the reserved M6 tracks and no grid shape over a partition (888 findings on top-r2 before the abstracts closed the partitions' own M6 tracks).
   * - 6
     - A row scan to r = 137 tests cell 127 only when W/2 + 2 is 10. At
       W = 24 cells 124 to 127 of every row never see a full window, 128 cells
       a frame untested, and at W = 12 the scan runs two steps past the row.
     - high
     - Each row is scanned from r = 0 to 129 + W/2, and the CFAR takes
       8 x (130 + W/2) cycles plus the pipeline.
     - ``tests/unit/lane`` at W = 12, 16 and 24, every cell of every row
       against the model: passes
   * - 7
     - A configuration applied at the start of frame N also reaches the CFAR
       of frame N - 2 and the Doppler phase of frame N - 1, and the IFFT
       scaling changes inside frame N - 1's last symbol, a factor of two
       within one symbol.
     - medium
     - The configuration is latched at each frame's ``in_sof`` and travels
       with the frame. The sequencer keeps one copy for each phase in flight.
     - ``test=config_change``, every register rewritten at random while
       frames flow: passes
   * - 8
     - A detection limit of 4,095 plus the frame-end record fills all 4,096
       cycles of a frame, so a cycle with ``rpt_ready`` low is never
       recovered. The CFAR then overruns and ingress falls below one frame per
       4,096 cycles.
     - medium
     - The limit is at most 3,839, 15/16 of a record a cycle, which leaves
       256 cycles a frame to recover.
     - ``test=storm``, a frame at the limit of 3,839 with ``rpt_ready``
       low 2% of cycles, ``frame_interval_cycles`` of 4,096: passes
   * - 9
     - Background word j is read at burst cycle 2j and written L cycles later,
       and word j + 4 of the same bank is read at 2j + 8. With L = 8 or 16
       the write and the read need one single-port bank in the same cycle.
     - medium
     - Reads fall on even burst cycles and writes on odd ones, with an odd
       distance between them.
     - assertion in ``clutter_filter``, active in every bench run, and
       ``tests/unit/tile``: pass
   * - 10
     - At W = 16 a cell at r = 2 has eight padded references of 0xFFFF. At
       rank 12 the order statistic is 0xFFFF, which no 16-bit magnitude can
       exceed, so bins 0 to 5 and 122 to 127 never detect, and at rank 16
       bins 0 to 9 and 118 to 127.
     - medium
     - The rank used at a cell with p padded references is min(k, W - p).
     - ``test=edge_rank``: passes
   * - 11
     - At 16.72 x 42 um a 112 um tile holds two macros a column and six a
       row, so the eight corner-turn and clutter SRAMs cannot all sit behind
       the map SRAMs. Five columns leave 28.4 um for pin channels, each
       facing up to four macros and their 50 ps input hold.
     - medium
     - Two rows of five columns, pin edges paired across two channels of
       about 9.5 um and one at the core edge, map SRAMs next to a 28 um port
       band, SRAM clocks early so that skew covers most of the hold.
     - scripts/check_floorplan.tcl on the placed tile (run tile-4): two rows of five columns, R0 and MY only, channels at most 12 um, 53.1% utilization, passes. The tile was redrawn since (rows 18 and 24). On the routed tile-r11 the floorplan check passes, the SRAM clock pins lead the registers by 49.2 ps at SS (clock group check, tile-r10), and the ECO leaves hold at -2.5 ps on 4 endpoints at FF (the worst at a Doppler SI pin).
   * - 12
     - An outline of 315 x 252 um is 1.25:1, because a 12 um east channel
       existed only for the report FIFO.
     - medium
     - A 28 um spine holds the FIFO at its east end and the east margin is
       4 um, which gives 307 x 260 um, 1.18:1.
     - The redrawn floorplan (rows 18 to 24) gives 362.826 x 302.416 um, 1.200:1 and 109,724 um2, and the floorplan check on the routed top-r4 holds it within 1.15 to 1.25: passes.
   * - 13
     - Reports are stalled until cycle 12,000 behind a frame at the detection
       limit. Frame 0's CFAR ends near cycle 16,300, so frame 2's Doppler
       phase starts late and is still reading its corner-turn buffer when
       frame 4 arrives at the 16,384-cycle boundary. Frame 4's first burst
       would overwrite that buffer.
     - high
     - ``in_ready`` is held low at a frame boundary until every tile has read
       out the corner-turn buffer that the next frame fills (``frm_hold``).
     - ``test=stall`` on the six-frame ``backlog`` case: frame 4 is held
       about 790 cycles, ``in_ready`` stays high inside every open frame,
       frame 5's configuration is written while frame 4 waits, and every
       record matches. Passes. With ``frm_hold`` tied low the corner-turn
       assertion fires. The ingress RTL before the port-side sample count
       failed this run: ``in_ready`` fell only after two samples of frame 4,
       which then waited in the skid queue and took frame 5's
       configuration.
   * - 14
     - A gap in ``in_valid`` moves a background read onto the cycle of a
       background write, and both need the one address of the single-port
       banks.
     - high
     - A one-entry holding register takes the write and completes it in the
       next cycle without a read.
     - ``test=targets``, ``test=clear`` and ``test=malformed``
       (``in_valid`` gaps), which fail when the holding register is
       disabled, and ``tests/unit/tile`` (355 collisions resolved): pass
   * - 15
     - After a core reset alone the core accepts a frame with its own stale
       or default configuration while the register file holds other values.
     - high
     - After a core reset the core takes ``in_ready`` high only once a
       transfer that started after its reset has arrived, and a write made
       during the reset reaches the first frame.
     - ``test=core_reset``: frame 0's configuration, different in every
       field from frames 1 and 2, is written in reset, then a second reset
       follows with it already in the register file. Passes, and fails when
       the core is ready after its first transfer.
   * - 16
     - AHB writes issued while the internal fabric reset is asserted complete
       with OKAY and are lost, and a read returns 0. With ``ahb_hready`` high
       from another subordinate, a write presented in the last reset cycle
       completes at once and is lost, and a read held through the reset
       returns 0.
     - medium
     - The register file samples address phases in reset too. A transfer
       sampled in reset, or whose data phase the reset holds, is served in
       the first cycle after the reset on the reset state. ``ahb_hready``
       must be high at an edge of the power-up reset (interface, Resets).
     - ``test=ahb`` (``ahb_reset``: resets of 4 to 6 cycles with a shared
       bus, writes and reads from the cycle before the reset to the first
       cycle after it, bad transfers from the edge before the reset takes
       hold, every ERROR checked for its two cycles in reset too) and
       ``test=fabric_reset`` (a ``CFAR``
       write in the last reset cycle in mid-traffic): pass, and fail on the
       RTL of release 1.2
   * - 17
     - A fabric reset in the middle of a configuration transfer changes the
       word while the core captures it, and the core loads a torn word. The
       status crossing has the same hazard.
     - high
     - Each crossing sends from a holding register without reset, loaded
       only while the request and the synchronized acknowledge are both low.
       A transfer starts only after the acknowledge has been low for a quiet
       time longer than the round trip.
     - ``tests/unit/crossing``, both crossings under random resets of
       either side from the four-cycle minimum: ``crossing_words`` (whole
       words only, sink word changed only by a take) and
       ``crossing_delivery`` (no word counted as delivered before the sink
       took it) pass. Before the quiet time at the source,
       ``crossing_delivery`` failed: the fabric acknowledged a status
       request that a short core reset had withdrawn, and that acknowledge
       closed the core's next handshake.
   * - 18
     - The redrawn tile left 122.04 - 5 x 16.72 = 38.44 um for three
       channels, and the draft put 16.44 um of it in a centre band. That band
       held the pins of four macros and their interface logic, the same as
       an 11 um channel, so it was a plain channel over 12 um.
     - high
     - Three plain channels of exactly 12 um and the 2.44 um remainder
       between the back-to-back columns 3 and 4. The centre channel
       (x = 62.16 to 74.16 um) stays under the ports.
     - scripts/check_floorplan.tcl on the placed tile: every channel at most
       12 um, passes (see the runs record, tile-r9)
   * - 19
     - The budget text said every tile port is the same distance from the
       spine centre. R0 and MX mirror y only, so the same port is 42.7 um from
       the crossbar in tile 0 and 89.5 um in tile 1, and up to 238 um from the
       range distribution at the spine's west end.
     - high
     - The top's share is derived again per port group from the worst of the
       four placements and the top-r2 measurements (Partition port budgets).
       The split of 612 ps and 329 ps holds with at least 50 ps to spare.
     - flat timing of the routed design with the port groups of all four
       tiles reported (``make own-flat-timing``)
   * - 20
     - The fixed outlines miss the freeze utilization targets: 4,881 um2 of
       placed cells in the tile give 53.1% against 52%, and the transform
       55.7% against 55%. Sizing from the placed area makes the tile
       134.746 um high and the die 111,041 um2, over the outline goal.
     - medium
     - No change. The outline goal caps the tile at 16,300 um2, and the
       tile's 16,247 um2 is within it. The floorplan check holds
       utilization within 4 points of the target, and the placed tile
       (53.0%) and transform (55.3%) meet it.
     - scripts/check_floorplan.tcl on the placed tile and transform: passes
   * - 21
     - If the channels hold only the SRAM interfaces, the 48.8 um port band
       must take about 4,300 um2 of logic, 72% against the 52% target.
     - medium
     - The placer spreads logic from the port band into the channels, and
       routability is judged at global placement and global route.
     - global route of the tile without overflow (tile-r9)
   * - 22
     - The plan said the read path pays for the SRAM clock lead. An early SRAM
       clock costs setup on the paths into the SRAMs and gives it to the read
       path, and at FF a flop's clock to output (33 ps) leaves each input 25
       ps short of the macro's 50 ps hold while the tree's delays shrink.
     - medium
     - Text corrected. The lead is set at the slow corner large enough for
       the fast corner's hold, and hold repair covers the rest.
     - hold at FF in the tile's sign-off and the clock group check (SRAM
       clock pins against the registers)
   * - 23
     - The top's south edge needs 96 + 96 scan ports, ``scan_en``, two clocks
       and two resets, 197 pins, where the plan said 181.
     - low
     - Pin table corrected. 197 pins fit on 363 um.
     - scripts/check_floorplan.tcl pin edges on the placed top
   * - 24
     - The macro is 16.72 x 42.0 um with its 139 signal pins on the long
       edge, where the plan said 42.288 um and one short edge, and the east
       channel faces two macros, not four.
     - low
     - Text corrected. The row pitch of 42.288 um keeps the upper row's pins
       on the M4 tracks.
     - the floorplan stage's macro track check on the tile
   * - 25
     - The interface gave the outcome of a counter clear and an event in the
       same core cycle at the ports. An ``in_sof`` accepted in the clear cycle
       reaches ``FRAMES`` two cycles later and is counted, and a dropped
       sample three cycles later, so the stated outcomes did not hold at the
       ports and no bench at the ports could check them.
     - medium
     - The clear cycle is defined at the counters, and the interface gives
       the delay from each port to its counter.
     - eco/unit/run.sh, an event in the clear cycle and in the cycle after
       for each counter, at the counters' inputs; the patched bench checks
       the counts at the ports against bounds from the port events
   * - 26
     - The ECO's repair round used a hold margin of 10 ps. The released top
       holds at +2.0 ps at FF, so any round would also buffer base endpoints
       that sign-off already passes, beyond the planned cell count.
     - medium
     - The hold margin is 2 ps. A round runs only where the first extraction
       misses setup or hold.
     - the ECO record (cells added, repair rounds)
   * - 27
     - A ``CTRL`` write whose data phase is held by a fabric reset completes
       with OKAY and has no effect, and ``STATUS[0]`` then reads 1 after the
       next transfer, while the interface said that ``STATUS[0]`` reading 1
       after a clear means the counters were cleared.
     - low
     - A write held by a fabric reset is stored after the reset (row 16), so
       a held ``CTRL`` write makes its clear after the reset.
     - the bench's writes held through a fabric reset (``test=ahb``);
       tests/unit/counter on the register file, the crossing and the
       counters, with a clear held by a fabric reset (one clear), the clear
       repeated after the reset and a clear written in the first cycle after
       a fabric reset
   * - 28
     - ``ID`` read 0x4746_0100 with and without the counter clear, so
       software could not tell whether a write to ``CTRL[1]`` acts.
     - low
     - ``ID`` reads 0x4746_0102 in the top with the counter clear.
     - the patched bench's register reads (``test=ahb``, ``test=fabric_reset``)
   * - 29
     - The ECO takes fill off and places it again. If sign-off counted fill,
       ``cells_removed`` and ``cells_added`` would fail on fill alone.
     - low
     - None needed. Sign-off's frozen check of the released top's database
       before fill against the filled one counted no cell added or removed.
     - the frozen check of the ECO's own sign-off
   * - 30
     - Base cells whose every load moves to a new net stay without a load,
       against the rule that every cell serves the function.
     - low
     - Kept, because the ECO removes no start cell. The ECO record lists
       them.
     - the structure check of the ECO's sign-off
   * - 31
     - A clutter clear that reaches the core one or two edges before the
       transform accepts an ``in_sof`` is retired by that frame's
       ``sts_sof_taken`` although the frame did not carry it, so neither that
       frame nor the next clears.
     - medium
     - The transform reports on ``sts_clear_taken`` an ``in_sof`` that opens
       a frame with the request, and the top retires the request only then.
     - ``test=clear`` (``clear_sof``: 36 clears 10 to 44 cycles before an
       ``in_sof``, each cleared by exactly one frame) and
       tests/unit/top ``tb_clear_take`` (requests from two edges before to
       two edges after the ``in_sof``, and an ``in_sof`` waiting in the
       queue): pass, and fail on the RTL of release 1.2
   * - 32
     - After a core reset of four cycles ``in_ready`` is high in the cycle
       after the transform enters reset, and an ``in_sof`` taken then is
       lost with the rest of its frame.
     - medium
     - The transform's ``in_ready`` register is also reset by its ``rst_n``
       input, so it is low from the edge at which the transform enters reset.
     - ``test=core_reset`` (``ready_reset``: core resets of 4 to 9 cycles,
       idle, with a record on offer and in mid-frame): pass, and fails on
       the RTL of release 1.2
