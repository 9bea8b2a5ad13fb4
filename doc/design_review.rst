Goldfinch-RDP design review
===========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets, and each fault found is kept below with its
failing case. Rows 1 to 12 come from the review of the plan and rows 13 to 17
from a second review of the architecture as changed by those fixes. Each fix
is part of the Goldfinch-RDP specification. No covering test or run has been
made yet, and all rows stand as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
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
     - ``test=targets`` (back-to-back frames at alternating beam positions
       against the model), ``test=workload`` (``frame_interval_cycles``)
     - planned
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
     - ``tests/unit/sram`` (write twice, read the last value, unknown output
       when not enabled)
     - planned
   * - 3
     - A single-path delay feedback IFFT releases the second half of the last
       symbol only as the next symbol enters. If the modem sends one frame and
       stops, that frame never reaches Doppler, CFAR or reports. Advancing
       every cycle instead breaks the pairing of samples n and n + 64 after
       any ``in_valid`` gap.
     - high
     - The IFFT advances on accepted samples and drains on zero input, with
       ``in_ready`` low, when a frame has ended and no next frame waits.
     - ``test=single`` (one frame, reports before the watchdog),
       ``test=targets`` (``in_valid`` gaps inside frames)
     - planned
   * - 4
     - The core resets while it holds a status request and the fabric's
       acknowledge is high. Its acknowledge synchronizer restarts at 0, it
       raises a new request, sees the stale acknowledge and takes the word as
       delivered, or the fabric captures bits of two words.
     - high
     - Each source's acknowledge synchronizer resets to 1, so no request is
       raised before the acknowledge has been seen low. Each sink's request
       synchronizer resets to 0.
     - ``test=core_reset``, ``test=fabric_reset`` (reset in mid-traffic,
       access in the first cycle after, configuration and status read back)
     - planned
   * - 5
     - M6 has a 0.064 um pitch, and the top owns a track every 0.192 um. A
       stock 0.16 um strap with its spacing covers five tracks and a 0.288 um
       strap seven, and each strap blocks one to three reserved tracks, about
       17% of the reservation.
     - high
     - Partition M6 supply wires are drawn at minimum width on the
       partition's own tracks only. The top's M7 straps land on them about
       every 10 um.
     - ``make check-floorplan`` on each routed partition (no partition shape
       on a reserved track), partition IR in the flow runs
     - planned
   * - 6
     - A row scan to r = 137 tests cell 127 only when W/2 + 2 is 10. At
       W = 24 cells 124 to 127 of every row never see a full window, 128 cells
       a frame untested, and at W = 12 the scan runs two steps past the row.
     - high
     - Each row is scanned from r = 0 to 129 + W/2, and the CFAR takes
       8 x (130 + W/2) cycles plus the pipeline.
     - ``tests/unit/lane`` at W = 12, 16 and 24, each cell of each row
       against the model
     - planned
   * - 7
     - A configuration applied at the start of frame N also reaches the CFAR
       of frame N - 2 and the Doppler phase of frame N - 1, and the IFFT
       scaling changes inside frame N - 1's last symbol, a factor of two
       within one symbol.
     - medium
     - The configuration is latched at each frame's ``in_sof`` and travels
       with the frame. The sequencer keeps one copy for each phase in flight.
     - ``test=config_change`` (rank, scale, alpha and S written while frames
       flow, one configuration per frame in the model)
     - planned
   * - 8
     - A detection limit of 4,095 plus the frame-end record fills all 4,096
       cycles of a frame, so a cycle with ``rpt_ready`` low is never
       recovered. The CFAR then overruns and ingress falls below one frame per
       4,096 cycles.
     - medium
     - The limit is at most 3,839, 15/16 of a record a cycle, which leaves
       256 cycles a frame to recover.
     - ``test=storm`` (detections at the limit with ``rpt_ready`` gaps,
       ``frame_interval_cycles`` and each frame-end record's count)
     - planned
   * - 9
     - Background word j is read at burst cycle 2j and written L cycles later,
       and word j + 4 of the same bank is read at 2j + 8. With L = 8 or 16
       the write and the read need one single-port bank in the same cycle.
     - medium
     - Reads fall on even burst cycles and writes on odd ones, with an odd
       distance between them.
     - assertion in ``clutter_filter`` that no bank is read and written in one
       cycle, active in all bench runs
     - planned
   * - 10
     - At W = 16 a cell at r = 2 has eight padded references of 0xFFFF. At
       rank 12 the order statistic is 0xFFFF, which no 16-bit magnitude can
       exceed, so bins 0 to 5 and 122 to 127 never detect, and at rank 16
       bins 0 to 9 and 118 to 127.
     - medium
     - The rank used at a cell with p padded references is min(k, W - p).
     - ``test=edge_rank`` (targets in the first and last ten range bins at
       rank W and 3W/4)
     - planned
   * - 11
     - At 16.72 x 42 um a 112 um tile holds two macros a column and six a
       row, so the eight corner-turn and clutter SRAMs cannot all sit behind
       the map SRAMs. Five columns leave 28.4 um for pin channels, each
       facing up to four macros and their 50 ps input hold.
     - medium
     - Two rows of five columns, pin edges paired across two channels of
       about 9.5 um and one at the core edge, map SRAMs next to a 28 um port
       band, SRAM clocks early so that skew covers most of the hold.
     - first placed tile in the flow runs, with channel utilization and
       hold-buffer count in its run record, ``make check-floorplan``
     - planned
   * - 12
     - An outline of 315 x 252 um is 1.25:1, because a 12 um east channel
       existed only for the report FIFO.
     - medium
     - A 28 um spine holds the FIFO at its east end and the east margin is
       4 um, which gives 307 x 260 um, 1.18:1.
     - ``make check-floorplan`` on the top (outline, aspect, channel widths)
     - planned
   * - 13
     - After a report stall, a new frame overwrites corner-turn data that the
       Doppler FFT has not yet read.
     - high
     - ``in_ready`` is held low at a frame boundary until all four tiles have
       finished reading the corner-turn buffer that the new frame will fill.
     - ``test=storm`` with long ``rpt_ready`` gaps, ``tests/unit/top``
     - planned
   * - 14
     - An ``in_valid`` gap inside a burst shifts the clutter schedule, so a
       background read and write meet in one single-port bank.
     - high
     - A one-entry write holding register takes the write and completes it
       in the next cycle in which the bank is not read.
     - assertion in ``clutter_filter``, ``test=targets`` and ``test=clear``
       (``in_valid`` gaps), ``tests/unit/tile``
     - planned
   * - 15
     - After a core reset alone, the core runs with its default configuration
       while the register file still holds the programmed values.
     - high
     - The configuration crossing runs continuously, and after a reset the
       core accepts a frame only once a transfer that started after its reset
       has completed.
     - ``test=core_reset``
     - planned
   * - 16
     - AHB writes issued while the internal fabric reset is asserted complete
       with OKAY and are lost.
     - medium
     - ``ahb_hreadyout`` is low while the internal fabric reset is asserted,
       so the transfer waits and completes after the reset.
     - ``test=fabric_reset``, ``test=ahb``
     - planned
   * - 17
     - A fabric reset during a configuration transfer can change the data
       while the core captures it, so the core loads a torn word.
     - high
     - The data comes from a holding register without reset, loaded only
       while the request and the synchronized acknowledge are both low. The
       status crossing works the same way.
     - ``test=fabric_reset``, ``test=core_reset``
     - planned
