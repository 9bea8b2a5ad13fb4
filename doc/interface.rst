Goldfinch-RDP interface
=======================

Goldfinch-RDP receives beam-frames on a 64-bit valid/ready ingress link and
returns detections on a 64-bit valid/ready report link, both on ``core_clk``.
A 32-bit AHB-Lite subordinate on ``fabric_clk`` holds the configuration and
the counters. This document specifies what is seen at these ports, at the
registers and at the ports of the two hardened partitions, fully enough to
verify the design from it. The numerics are bit-exact, and the reference model
computes exactly what is written here. The design itself is described in the
Goldfinch-RDP specification.


Ports
-----

All signals are active high unless the name ends in ``_n``. Inputs are
sampled and outputs change at the rising edge of the clock given.

.. list-table:: Clocks, resets and scan (south edge)
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock, 941 ps
   * - ``fabric_clk``
     - in
     - 1
     - own
     - fabric clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - fabric domain reset
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in[95:0]``
     - in
     - 96
     - shift
     - scan chain inputs
   * - ``scan_out[95:0]``
     - out
     - 96
     - shift
     - scan chain outputs

Both clocks run at their rated periods, at any phase between them. The
figures that this document gives in cycles hold there.

.. list-table:: Ingress (west edge)
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - a sample is offered
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - the block accepts the offered sample, registered
   * - ``in_data[63:0]``
     - in
     - 64
     - ``core_clk``
     - sample and reciprocal, see Ingress
   * - ``in_sof``
     - in
     - 1
     - ``core_clk``
     - the sample is the first of a frame
   * - ``in_beam[5:0]``
     - in
     - 6
     - ``core_clk``
     - beam position of the frame, read with ``in_sof``

.. list-table:: Reports (east edge)
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``rpt_valid``
     - out
     - 1
     - ``core_clk``
     - a record is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the offered record
   * - ``rpt_data[63:0]``
     - out
     - 64
     - ``core_clk``
     - detection or frame-end record, see Reports

.. list-table:: AHB-Lite subordinate (north edge)
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - subordinate select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - ``fabric_clk``
     - byte address in the 4 KB window
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - ``fabric_clk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - write transfer
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - ``fabric_clk``
     - transfer size
   * - ``ahb_hburst[2:0]``
     - in
     - 3
     - ``fabric_clk``
     - burst type, ignored
   * - ``ahb_hprot[3:0]``
     - in
     - 4
     - ``fabric_clk``
     - protection, ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - ``fabric_clk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - the previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - this subordinate's transfer completes
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - ``fabric_clk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 0 OKAY, 1 ERROR

The scan ports are grouped by level, and no chain mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Scan ports
     - Level
     - Chains
   * - ``[95:92]`` and ``[15:0]``
     - ``u_xform``
     - 20
   * - ``[16t + 31 : 16t + 16]``
     - ``u_tile``\ t, t = 0 to 3
     - 16 each
   * - ``[90:80]``
     - top, ``core_clk`` flops
     - 11
   * - ``[91]``
     - top, ``fabric_clk`` flops
     - 1


Ingress
-------

A sample is transferred in a ``core_clk`` cycle in which ``in_valid`` and
``in_ready`` are both high. The modem may withdraw or change an offered sample
in any cycle in which it is not taken. The sample word holds four signed
16-bit values.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``[15:0]``
     - sample I
   * - ``[31:16]``
     - sample Q
   * - ``[47:32]``
     - reciprocal of the transmitted symbol, I
   * - ``[63:48]``
     - reciprocal of the transmitted symbol, Q

A frame is 4,096 accepted samples, 32 OFDM symbols of 128 subcarriers in
symbol order. Sample n of symbol s is the (128s + n)-th sample of the frame,
counting from 0. Frames are delimited by count and checked against ``in_sof``.

While no frame is open, an accepted sample with ``in_sof`` high opens a frame
and is its sample 0. ``in_beam`` is read with that sample only. An accepted
sample without ``in_sof`` while no frame is open is dropped and counted in
``IN_DROPS``. Inside a frame, an accepted sample with ``in_sof`` high is
counted in ``SOF_ERRORS`` and is otherwise used as data of the open frame. The
frame closes after its 4,096th accepted sample.

A missing ``in_sof`` therefore loses the whole frame, whose samples are
counted as drops. An extra ``in_sof`` costs nothing but a count. A frame that
the modem restarts early is repaired by the count. For example, if a new
``in_sof`` arrives after 100 samples, it is counted as an error, its first
3,996 samples complete the open frame, and its last 100 samples are dropped
because they arrive with no frame open. The next ``in_sof`` then starts a
correct frame.

``in_ready`` is high except in these cases:

* while the core domain is in reset
* after a core reset, until the core has received a configuration transfer
  that started after the reset (see Configuration and status)
* during a drain
* at a frame boundary, from the cycle after a frame's last accepted sample,
  while any tile has not finished reading the corner-turn buffer that the next
  frame would fill

In steady state with ``in_valid`` held high, one sample is accepted every
cycle and frames start every 4,096 cycles.

The range transform releases the second half of a symbol only as the next
symbol enters. When a frame's last sample has been accepted and no sample with
``in_sof`` is offered in the next cycle, the transform drains. It holds
``in_ready`` low, pushes zeros through until the frame's last symbol has left,
and discards everything beyond it. A drain holds ``in_ready`` low for at most
175 cycles after the frame's last accepted sample. An ``in_sof`` offered
during a drain waits until it ends. When the next ``in_sof`` follows the last
sample at once, no drain is made, and the frame's last symbol leaves only as
the next frame's first symbol enters. A pause of the modem within that symbol
then holds back the earlier frame's reports for as long as the pause.


Reports
-------

A record is transferred in a ``core_clk`` cycle in which ``rpt_valid`` and
``rpt_ready`` are both high. Once raised, ``rpt_valid`` and ``rpt_data`` stay
unchanged until the record is taken, except in a core reset. A frame gives one
detection record for each admitted detection, in the order below, and then
one frame-end record.

.. list-table:: Detection record
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[63:62]``
     - type
     - ``2'b01``
   * - ``[61:56]``
     - beam
     - ``in_beam`` of the frame
   * - ``[55:51]``
     - doppler
     - Doppler bin d, 0 to 31
   * - ``[50:44]``
     - range
     - range bin of the cell under test, 0 to 127
   * - ``[43:32]``
     - frame
     - frame number
   * - ``[31:16]``
     - threshold
     - selected reference value T
   * - ``[15:0]``
     - magnitude
     - magnitude of the cell under test

.. list-table:: Frame-end record
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[63:62]``
     - type
     - ``2'b10``
   * - ``[61:56]``
     - beam
     - ``in_beam`` of the frame
   * - ``[55:44]``
     - detections
     - number of detection records of the frame
   * - ``[43:32]``
     - frame
     - frame number
   * - ``[31:16]``
     - dropped
     - detections of the frame beyond its limit
   * - ``[15:0]``
     - zero
     - always 0

The frame number counts the frames accepted since the last core reset,
starting from 0, modulo 4,096.

The detection limit of a frame is the ``DET_LIMIT`` value that the frame
latched at its ``in_sof``. It is at most 3,839. The first detections of the
frame, up to the limit, are admitted and give records, and the rest are
counted in the frame-end record's ``dropped`` field and in ``DET_DROPS``. A
limit of 0 leaves only the frame-end record.

The detections of a frame are admitted in a fixed order, which does not
depend on back-pressure. With W = ``CFAR_WINDOW`` (12 in the block), G = W/2 + 2 and
L = 130 + W/2, the detection of lane k at cut c in row d = 8k + i has the step
number n = iL + c + G + k. Detections are admitted in increasing n, and
detections with equal n in increasing k. This is the order in which they leave
the lanes.

The records leave in this order:

* Each lane's records leave in its own order, row by row from d = 8k to
  8k + 7 and by increasing range bin within a row.
* Records of different lanes are merged round robin, one a cycle. Their
  interleaving depends on timing and is free. A checker therefore compares the
  records of each lane (d / 8) separately.
* The frame-end record is the last record of its frame, and all records of a
  frame leave before any record of the next frame.


Registers
---------

The registers occupy a 4 KB window on ``fabric_clk``. All registers are 32
bits wide at word addresses. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4746_0102
     - block identifier, 0x4746_0100 in release 1.1
   * - 0x004
     - ``CTRL``
     - W
     - 0x0000_0000
     - [0] clutter clear, [1] counter clear, both read as 0
   * - 0x008
     - ``CFAR``
     - RW
     - 0x0000_300C
     - [4:0] rank, [15:8] scale
   * - 0x00C
     - ``CLUTTER``
     - RW
     - 0x0000_0003
     - [2:0] alpha, the background step size
   * - 0x010
     - ``IFFT``
     - RW
     - 0x0000_007F
     - [6:0] S, one scaling bit for each IFFT stage
   * - 0x014
     - ``DET_LIMIT``
     - RW
     - 0x0000_0EFF
     - [11:0] detection limit a frame, at most 3,839
   * - 0x018
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] the core holds the current configuration
   * - 0x020
     - ``FRAMES``
     - RO
     - 0x0000_0000
     - [15:0] frames accepted
   * - 0x024
     - ``IN_DROPS``
     - RO
     - 0x0000_0000
     - [15:0] samples dropped while no frame was open
   * - 0x028
     - ``SOF_ERRORS``
     - RO
     - 0x0000_0000
     - [15:0] ``in_sof`` inside a frame
   * - 0x02C
     - ``DET_DROPS``
     - RO
     - 0x0000_0000
     - [15:0] detections beyond the limit, all frames

The defaults are rank 12, scale 0x30 (3.0), alpha 3, S = 0x7F and a limit of
3,839. A write to ``DET_LIMIT`` above 3,839 stores 3,839. The value written
is the 12-bit field after the written byte lanes have been merged into it. A
write of 1 to ``CTRL[0]`` requests a clutter clear, and a write of 1 to
``CTRL[1]`` requests a counter clear. A write of 0 to either bit has no
effect, and a write of 0x3 requests both.

``CTRL[1]`` exists in the top with the counter clear ECO (release 1.2), whose
``ID`` reads 0x4746_0102. The release 1.1 top reads 0x4746_0100 and ignores a
write to ``CTRL[1]``, as to any bit not listed. There the write still takes
``STATUS[0]`` to 0 until the next transfer, as any write to ``CTRL`` does, but
the counters keep counting.

The four counters are 16 bits wide, saturate at 0xFFFF and are cleared by a
core reset and by a counter clear. They count in the core domain and are read
from a snapshot (see Configuration and status).

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. Byte and halfword writes change only their own byte lanes, and
reads return the whole word on ``ahb_hrdata``. Good transfers complete with
no wait state and an OKAY response. IDLE and BUSY transfers get OKAY and have
no effect. These transfers get a two-cycle ERROR response and change nothing:

* a size larger than a word
* an address that is not aligned to the size
* an address with no register
* a write to a read-only register

A read after a completed write to the same register returns the value stored
by the write.


Configuration and status
------------------------

Every frame is processed under exactly one configuration. The core latches
rank, scale, alpha, S, the detection limit and the clutter clear request when
it accepts the frame's ``in_sof``, and that copy stays with the frame through
all stages. A later write does not affect frames in flight.

The register file sends its whole content to the core by transfers that
follow one another continuously. A write reaches the first frame whose
``in_sof`` is accepted after a transfer that started after the write has
completed. ``STATUS[0]`` tells software when this is the case. It reads 0
after each completed write to ``CTRL``, ``CFAR``, ``CLUTTER``, ``IFFT`` or
``DET_LIMIT`` and after a fabric reset, and reads 1 once a transfer that
started after the last of these has completed. A frame whose ``in_sof`` is
accepted after ``STATUS[0]`` has read 1 uses the new values. A frame accepted
before the write completes uses the old ones, and a frame accepted in between
uses the values of one transfer or the other. ``STATUS[0]`` reads 1 within 100
``fabric_clk`` cycles of a write.

Writes to several registers are not applied together, and a frame may see a
part of them. To have a frame use a whole set, software writes the set, waits
until ``STATUS[0]`` reads 1 and only then lets the modem send the frame.

A clutter clear travels as a toggle bit in the configuration word. The core
takes a change of the bit as a clear request and attaches it to the next
frame whose ``in_sof`` it accepts. That frame clears all seen marks at its
start, before use, and all beam positions are learned again (see Numerics).
The frame in progress when ``CTRL`` is written is not affected. Two clears
written without ``STATUS[0]`` reading 1 between them can cancel each other.
Software therefore waits for ``STATUS[0]`` to read 1 after a clear before it
writes the next one.

A counter clear travels as a second toggle bit, beside the clutter clear
toggle in the configuration word, through the same held-word crossing. It is
not tied to a frame. The core's copy of the word changes at one ``core_clk``
edge, and if the counter toggle has changed, all four counters read 0 from
the next edge. An event that reaches its counter in the core cycle between
these two edges, the clear cycle, is not counted. Events reach the counters
some cycles after the ports: an accepted ``in_sof`` 2 core cycles later, a
dropped sample or an ``in_sof`` inside a frame 3 cycles later while the
ingress queue is empty and later while it holds samples. A sample that waits
in the ingress queue is counted when the queue moves on, after a drain or at
the end of a hold at a frame boundary. At the ports the
clear therefore divides the events at an edge that software cannot see, and
an event near the clear may fall on either side. Counting then starts again
from 0, so a frame
accepted before the clear can still add detections beyond its limit to
``DET_DROPS`` although ``FRAMES`` does not count it. When ``STATUS[0]`` reads
1 after the write, the counters have been cleared, because the core clears
them before its acknowledge of the transfer can reach the fabric domain. Two
counter clears written without ``STATUS[0]`` reading 1 between them can
cancel each other, as two clutter clears can.

The counters cross to the fabric domain as a snapshot of all four, taken in
one core cycle. A read returns the latest snapshot, which lags the counters by
the crossing time. After the last change of a counter the snapshot shows the
final value within 100 ``fabric_clk`` cycles. After a counter clear, a
status transfer that was under way at the clear still carries the old
counts. A snapshot taken after the clear arrives within 100 ``fabric_clk``
cycles of ``STATUS[0]`` turning to 1, and every later read returns counts
from after the clear.


Resets
------

Each reset pin is asynchronous and must be held low for at least four cycles
of its own clock, with that clock running. Inside, each reset is synchronized
to its own clock and acts synchronously. Each reset's synchronizer asserts it
at the second rising edge of its clock after the pin falls and releases it at
the second rising edge after the pin rises. The partitions follow two
``core_clk`` edges later. The two domains can be reset together or alone, in
any order. SRAM contents are never reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - Fabric reset alone
   * - ``in_ready``
     - low in reset, then low until a configuration transfer that started
       after the reset has completed
     - unchanged
   * - open frame
     - dropped, and the block waits for a new ``in_sof``, so the rest of an
       interrupted frame is counted in ``IN_DROPS``
     - unchanged
   * - frames in flight and their records
     - discarded, report FIFO emptied
     - unchanged
   * - ``rpt_valid``
     - low in reset, and a record on offer is withdrawn
     - unchanged
   * - frame number
     - restarts at 0
     - unchanged
   * - counters
     - cleared
     - counted on, snapshots read 0 until the next status transfer
   * - counter clear in flight
     - no effect beyond the reset's own clear of the counters
     - acts at most once
   * - clutter backgrounds
     - all beam positions unseen
     - unchanged
   * - core configuration
     - replaced by the next transfer before any frame is accepted
     - kept until a transfer carries the defaults, which then apply from the
       next accepted ``in_sof``
   * - register file
     - kept
     - defaults
   * - ``STATUS[0]``
     - 0 from at most 5 ``fabric_clk`` cycles after ``core_rst_n`` falls
       until a transfer that started after the reset has completed
     - 0 until a transfer that started after the reset has completed
   * - AHB transfers
     - served as usual
     - held with ``ahb_hreadyout`` low while the internal reset is asserted
       and for one cycle after it, then completed on the reset values,
       except an ERROR response already under way

After a core reset ``in_ready`` waits for a transfer. When both domains are
reset, it therefore rises only after both have left reset.

The first configuration word that the core takes after a core reset only
sets its references for both toggles, because the reset has already marked
every beam position unseen and cleared the counters. A counter clear in
flight at a core reset is therefore ignored, or acts while the counts are
still 0, since no counter counts before ``in_ready`` rises.

A fabric reset returns both toggles to 0 and marks the first configuration
word after it as a resync word. The core takes a toggle of a resync word as
a request only if it is 1, that is, if the clear was written after the
reset, and otherwise only as its new reference. A clear written before the
reset is lost if no transfer had started after the write. If one had, the
core can still take that word, and the clear then acts once. A clear in
flight at a fabric reset thus acts at most once, and software writes it again
after the reset if it is still needed.

The register file samples an address phase in reset too. A transfer whose
address phase is sampled while the fabric reset is asserted, or whose data
phase the reset holds, is taken again as an address phase in the first cycle
after the reset and completes one cycle later on the reset state. A read
returns the reset value and a write is stored. A bad transfer held in this
way gets the ERROR response and changes nothing. A write to ``CTRL`` held by
the reset therefore makes its clear requests after the reset.

An ERROR response whose first cycle has begun when the internal reset is
asserted ends normally, so the manager sees ERROR with ``ahb_hreadyout`` low
and then ERROR with ``ahb_hreadyout`` high, the second cycle in reset, and the
transfer is not served again after the reset. An address phase sampled at the
end of that second cycle is held like any other sampled in reset.

The registers that keep a transfer through the reset have no reset of their
own. After power-up, ``ahb_hready`` must therefore be high at one or more
``fabric_clk`` edges while the fabric reset is asserted, as an AHB-Lite
interconnect holds HREADY high in its own reset. If ``ahb_hready`` follows
``ahb_hreadyout`` alone from power-up, a transfer that was never presented
can be served after the first fabric reset.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` is low from the fourth rising ``core_clk`` edge after
``core_rst_n`` falls, and ``rpt_valid`` from the third. The first access after
a reset ends is served normally. An AHB transfer in the first cycle after the
fabric reset ends completes with no wait state unless a held transfer is
served in that cycle, and a sample offered in the first cycle after the core
reset ends waits for ``in_ready``.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write to a configuration register while frames run
     - The frames keep the configuration they latched at their ``in_sof``.
       The write reaches the first frame whose ``in_sof`` is accepted after a
       transfer that started after it has completed, as told by
       ``STATUS[0]``.
   * - several writes to one register between two transfers
     - Only the value held when a transfer starts reaches the core. An
       intermediate value may not be used by any frame.
   * - AHB read of a counter while it counts
     - All four counters are read from one core cycle. The snapshot lags by
       the crossing time.
   * - clutter clear while a frame runs
     - The running frame is not affected. The next frame accepted after the
       toggle has crossed clears all seen marks at its start. Two clears
       without ``STATUS[0]`` reading 1 between them can cancel.
   * - counter clear and an ``in_sof`` that opens a frame, reaching
       ``FRAMES`` in the clear cycle
     - The clear wins, and the frame is not counted in ``FRAMES``. The
       frame itself is processed as usual.
   * - counter clear and a sample dropped with no frame open, reaching
       ``IN_DROPS`` in the clear cycle
     - The clear wins, and the sample is not counted in ``IN_DROPS``.
   * - counter clear and an ``in_sof`` inside a frame, reaching
       ``SOF_ERRORS`` in the clear cycle
     - The clear wins, and the ``in_sof`` is not counted in ``SOF_ERRORS``.
   * - counter clear and detections beyond the limit, reaching
       ``DET_DROPS`` in the clear cycle
     - The clear wins, and the detections are not counted in
       ``DET_DROPS``. The frame-end record's ``dropped`` field still counts
       them.
   * - counter clear and clutter clear in one write (0x3 to ``CTRL``)
     - Both travel in one word. The counters clear when the core takes the
       word, and the clutter clear goes with the next frame whose ``in_sof``
       is accepted.
   * - two counter clears in a row
     - A clear written after ``STATUS[0]`` has read 1 for the first one
       clears the counters again. Two clears without ``STATUS[0]`` reading 1
       between them can cancel, and then neither acts.
   * - counter clear and a core reset
     - The reset clears the counters. The clear in flight is ignored or acts
       on counts that are still 0 (see Resets).
   * - counter clear and a fabric reset
     - The clear acts at most once (see Resets).
   * - two lanes and one map bank
     - Never in one cycle, because lane k lags lane 0 by k cells. There is
       no arbitration.
   * - lane reads and the Doppler write of a map
     - Never the same buffer, because a frame's Doppler phase starts only
       after the CFAR two frames earlier is done.
   * - clutter background read and write in one single-port bank
     - The read takes the bank. The write waits in a one-entry holding
       register and is written in the next cycle in which the bank is not
       read. Results are unchanged.
   * - report FIFO full
     - With ``rpt_ready`` low the FIFO fills, then the lane queues fill, then
       the issue enable stops all four lanes together. The CFAR then delays
       the next Doppler phases, and ``in_ready`` drops at the next frame
       boundary under the corner-turn hold rule. No sample or record is lost.
   * - new frame and an unread corner-turn buffer
     - ``in_ready`` is held low at the frame boundary until all four tiles
       have read out the buffer that the new frame will fill.
   * - ``in_sof`` during a drain
     - Waits with ``in_ready`` low until the drain ends.
   * - frame-end record and the next frame's detections
     - The frame-end record leaves first.
   * - detections beyond the limit in one cycle
     - Admitted in the order of the step number n, then lane k (see
       Reports).
   * - AHB transfer during a fabric reset
     - Held with wait states and completed after the reset ends.
   * - reset of one side during a configuration or status transfer
     - The word is never torn. The receiving side gets either the whole old
       word or the whole new one, and transfers resume once both sides are out
       of reset.


Numerics
--------

Integers are two's complement, and ``>>`` is an arithmetic shift, which
rounds towards minus infinity. A complex value has components I (real) and Q
(imaginary), and each operation below applies to each component unless it
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Definition
   * - round_shift(v, k)
     - (v + 2^(k-1)) >> k for k > 0, and v for k = 0
   * - sat_w(v)
     - v clamped to the range -2^(w-1) to 2^(w-1) - 1
   * - bitrev_n(m)
     - the n-bit value m with its bits in reverse order

**Reciprocal multiply.** For a sample (si, sq) and its reciprocal (ri, rq),
the product is pr = sat_32(si x ri - sq x rq) and
pi = sat_32(si x rq + sq x ri).

**FFT.** Both FFTs are decimation-in-frequency radix-2\ :sup:`2` transforms of
N = 2^n points with natural input order. The vector x passes stages s = 1 to
n. Stage s has span h = N / 2^s, width w_s and shift sh_s, and does four steps
in this order:

1. Butterfly. In each block of 2h elements, for each position j from 0 to
   h - 1 of the block, with a at position j and b at position j + h, position
   j becomes a + b and position j + h becomes a - b.
2. Trivial rotation, only when s is odd and s < n. Every element (xr, xi) at
   position p of its block of 2h with p >= h and p - h >= h/2 is rotated by a
   quarter turn. It becomes (xi, -xr) in the forward transform and (-xi, xr)
   in the inverse transform.
3. Scaling. Each element becomes sat_w(round_shift(v, sh_s)).
4. Twiddle, only when s is even. For an element at position p of its block of
   M = 4h, with q = p div h and j0 = p mod h, the exponent is
   e = j0 x [0, 2, 1, 3][q]. If e is not 0, the element (xr, xi) is
   multiplied by the coefficient c + sn sqrt(-1), where
   c = floor(cos(2 pi e / M) x 16384 + 0.5) and
   sn = -floor(sin(2 pi e / M) x 16384 + 0.5) in the forward transform or
   +floor(sin(2 pi e / M) x 16384 + 0.5) in the inverse transform. The
   products are kept at full precision, and the element becomes
   (sat_w(round_shift(xr c - xi sn, 14)),
   sat_w(round_shift(xr sn + xi c, 14))).

The coefficients use floor(x + 0.5), not round-half-to-even. When n is odd,
the last stage has span 1 and does only the butterfly and the scaling. Output
position m holds bin bitrev_n(m).

**Range IFFT.** n = 7, inverse, applied to the 128 products of one symbol.
All stages have w_s = 23. The shifts are sh_1 = 10 + S[0] and sh_s = S[s - 1]
for s = 2 to 7, where S is the frame's ``IFFT`` value. Each output becomes
sat_16(round_shift(v, 7)). Output position m holds range bin bitrev_7(m).

**Clutter filter.** For beam position p and range bin r, with background B and
input x from the range IFFT, the output is y = sat_16(x - B), and B becomes
B + ((x - B) >> alpha), with x - B computed exactly. Each tile keeps a seen
mark for each of the 64 beam positions. In a frame whose position is unseen,
symbol 0 first sets B = x, which makes its output 0, and the position is
marked seen at the tile's end of that frame. A frame that carries a clear
request clears all marks at its start, before use. A core reset leaves all
positions unseen.

**Doppler FFT.** n = 5, forward, applied to the 32 clutter outputs of one
range bin, symbol 0 first. Stage s has w_s = 16 + s and sh_s = 0, and the
output has 21 bits a component.

**Magnitude.** For a Doppler output (I, Q),
mag = min(65535, (max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 2)) >> 4).
The map holds mag[d][r] for Doppler bin d from 0 to 31 and range bin r from 0
to 127.

**CFAR.** W = ``CFAR_WINDOW`` and G = W/2 + 2. Lane k tests rows
d = 8k to 8k + 7 in order, and each cut c from 0 to 127 in a row. The
references of cut c are the cells from c - G to c - 3 and from c + 3 to c + G,
W cells in all. A reference outside 0 to 127 takes the value 0xFFFF and counts
as padded, and p is the number of padded references. The rank used is
k_eff = min(clamp(rank, 1, W), W - p), and T is the k_eff-th smallest
reference, counting from 1. The cut is a detection when
mag[c] x 16 > scale x T, all unsigned, which makes scale a 4.4 fixed-point
factor.
The record carries T as the threshold and mag[c] as the magnitude.


Partition ports
---------------

All partition ports are on ``core_clk``, except the scan ports, and each one
is registered inside its partition. An input goes straight into a flop and an
output comes straight from a flop. The one exception is ``in_ready`` of
``range_xform``, whose flop also sees ``in_valid`` and ``in_sof`` through two
gates. It needs them to count accepted samples at the port, so that it is low
for the first sample of a held frame and in the cycle after an idle one that
follows a frame's last sample. The ``in_`` input budget covers these gates. ``rst_n`` is the synchronized core reset,
active low, driven by a register in the top. In RTL the partitions tie their
``scan_out`` ports to 0, and the chains are stitched by the flow.

.. list-table:: range_xform, ``in_`` on the west edge, others on the east edge
   :header-rows: 1
   :widths: 24 8 8 60

   * - Name
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan chain outputs
   * - ``in_valid``, ``in_ready``, ``in_data[63:0]``, ``in_sof``,
       ``in_beam[5:0]``
     - as top
     - as top
     - the top's ingress ports, connected straight through
   * - ``frm_cfg_ready``
     - in
     - 1
     - the core has received a configuration transfer that started after its
       reset
   * - ``frm_hold``
     - in
     - 1
     - accept no new frame, the corner-turn hold rule
   * - ``frm_ifft_scale[6:0]``
     - in
     - 7
     - current S
   * - ``frm_alpha[2:0]``
     - in
     - 3
     - current alpha
   * - ``frm_clear``
     - in
     - 1
     - a clear request is pending
   * - ``frm_rank[4:0]``
     - in
     - 5
     - current rank
   * - ``frm_scale[7:0]``
     - in
     - 8
     - current scale
   * - ``frm_limit[11:0]``
     - in
     - 12
     - current detection limit
   * - ``rng_valid``
     - out
     - 1
     - a range sample is valid
   * - ``rng_data[31:0]``
     - out
     - 32
     - range sample, Q in [31:16] and I in [15:0]
   * - ``rng_bin[6:0]``
     - out
     - 7
     - range bin r
   * - ``rng_sym[4:0]``
     - out
     - 5
     - symbol
   * - ``rng_sof``
     - out
     - 1
     - first output of a frame
   * - ``rng_beam[5:0]``, ``rng_alpha[2:0]``, ``rng_clear``,
       ``rng_rank[4:0]``, ``rng_scale[7:0]``, ``rng_limit[11:0]``
     - out
     - 6, 3, 1, 5, 8, 12
     - the frame's beam and configuration as latched at its ``in_sof``, valid
       with ``rng_sof``
   * - ``sts_sof_taken``
     - out
     - 1
     - pulse, an ``in_sof`` opened a frame
   * - ``sts_clear_taken``
     - out
     - 1
     - pulse, an ``in_sof`` that opens a frame was accepted with
       ``frm_clear`` high
   * - ``sts_frame_end``
     - out
     - 1
     - pulse, a frame's last sample was accepted
   * - ``sts_drop``
     - out
     - 1
     - pulse, a sample was dropped with no frame open
   * - ``sts_sof_err``
     - out
     - 1
     - pulse, an ``in_sof`` arrived inside a frame
   * - ``sts_busy``
     - out
     - 1
     - a frame is open or the transform is draining

The ``frm_`` configuration inputs carry the core's current configuration. The
transform latches them when it accepts an ``in_sof`` and returns them on the
``rng_`` outputs with the frame's first range sample. An accepted sample
carries the ``frm_`` values of the cycle in which it is transferred. The top
holds ``frm_clear`` high from a clear request until ``sts_clear_taken``
reports an ``in_sof`` that was transferred while it was high, so the request
reaches exactly one frame. A request made after that transfer stays pending
for the next frame.
The range samples of a symbol
leave in bit-reversed order, so outputs 32t to 32t + 31 all have
r mod 4 = bitrev_2(t).

``bank_tile`` has one parameter, ``CFAR_WINDOW``, which is even, from 12 to 24,
and 12 by default, the value that the top uses.

.. list-table:: bank_tile, all on the north edge
   :header-rows: 1
   :widths: 24 8 8 60

   * - Name
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan chain outputs
   * - ``tile_id[1:0]``
     - in
     - 2
     - tile number k, tied by the top
   * - ``smp_valid``
     - in
     - 1
     - a range sample for this tile is valid
   * - ``smp_data[31:0]``
     - in
     - 32
     - range sample, Q in [31:16] and I in [15:0]
   * - ``smp_bin[4:0]``
     - in
     - 5
     - local range bin, r >> 2
   * - ``smp_sym[4:0]``
     - in
     - 5
     - symbol
   * - ``smp_sof``
     - in
     - 1
     - the tile's first sample of a frame
   * - ``smp_beam[5:0]``
     - in
     - 6
     - beam position of the frame
   * - ``smp_alpha[2:0]``
     - in
     - 3
     - alpha of the frame
   * - ``smp_clear``
     - in
     - 1
     - the frame carries a clear request
   * - ``frm_dop_start``
     - in
     - 1
     - pulse, start the Doppler phase, which toggles the corner-turn read
       buffer and the map write buffer
   * - ``frm_cfar_start``
     - in
     - 1
     - pulse, start the CFAR lane
   * - ``frm_map_sel``
     - in
     - 1
     - map buffer served to the lanes
   * - ``frm_issue``
     - in
     - 1
     - issue enable, common to all lanes
   * - ``frm_rank[4:0]``
     - in
     - 5
     - rank of the frame in CFAR, held during its CFAR
   * - ``frm_scale[7:0]``
     - in
     - 8
     - scale of the frame in CFAR, held during its CFAR
   * - ``lrq_valid``
     - out
     - 1
     - lane read request
   * - ``lrq_addr[7:0]``
     - out
     - 8
     - map word address
   * - ``lrq_bank[1:0]``
     - out
     - 2
     - bank, the tile that holds the cell
   * - ``lrq_lane[1:0]``
     - out
     - 2
     - requesting lane, k
   * - ``lrs_valid``
     - in
     - 1
     - returned cell is valid
   * - ``lrs_data[15:0]``
     - in
     - 16
     - returned cell
   * - ``brq_valid``
     - in
     - 1
     - bank read request
   * - ``brq_addr[7:0]``
     - in
     - 8
     - map word address
   * - ``brq_lane[1:0]``
     - in
     - 2
     - requesting lane, which selects the field
   * - ``brs_valid``
     - out
     - 1
     - bank read data is valid
   * - ``brs_data[15:0]``
     - out
     - 16
     - the selected field
   * - ``brs_lane[1:0]``
     - out
     - 2
     - lane to return the field to
   * - ``det_valid``
     - out
     - 1
     - a detection, one cycle each
   * - ``det_data[43:0]``
     - out
     - 44
     - [43:37] range, [36:32] doppler, [31:16] threshold, [15:0] magnitude
   * - ``det_eof``
     - out
     - 1
     - pulse after the lane's last detection of a frame
   * - ``sts_ct_done``
     - out
     - 1
     - pulse, the tile's last sample of a frame is written to the corner turn
   * - ``sts_ctrd_done``
     - out
     - 1
     - pulse, the Doppler phase has read its corner-turn buffer
   * - ``sts_map_done``
     - out
     - 1
     - pulse, the map buffer of a frame is written
   * - ``sts_cfar_done``
     - out
     - 1
     - pulse, the lane has issued and retired all cells, in the cycle of
       ``det_eof``

The top forwards each range sample to tile r mod 4 one cycle after
``rng_``, with the local bin r >> 2. Each tile sees its own first sample of a
frame with ``smp_sof``, and ``smp_beam``, ``smp_alpha`` and ``smp_clear`` are
valid with it and held for the frame. The phase selects toggled by
``frm_dop_start`` and the corner-turn write buffer, which toggles on
``smp_sof``, start at 0 after reset. Each toggles before the frame that it
serves, so the first frame after reset uses buffer 1.

Lane k scans its rows from the cycle after ``frm_cfar_start``. It takes one
step in each cycle in which ``frm_issue`` is high, and it starts k steps after
lane 0. A step's request is on ``lrq_`` two cycles after its ``frm_issue``
cycle. At
step r of a row the entering cell is r. For r up to 127 the lane requests cell
(d, r) with ``lrq_addr`` = (r >> 2) x 8 + (d mod 8), ``lrq_bank`` = r mod 4
and ``lrq_lane`` = k. Cells from 128 on are padding and make no request, and
the window starts each row filled with padding for the cells before 0. The
top lowers ``frm_issue`` when any lane queue lacks room for all cells in
flight, so the lanes need no credit port. A lane's detections leave on
``det_`` in cell order.

A bank returns field ``brq_lane`` of word ``brq_addr``, bits
[16 x lane + 15 : 16 x lane], of the map buffer selected by ``frm_map_sel``.
The read timing is fixed, and the table gives the cycle in which each port
holds a request that lane k issues in cycle 0. Cycle n runs from edge n to
edge n + 1 of the map read path in the Goldfinch-RDP specification.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Cycle
     - Driven by
   * - ``lrq_`` of tile k
     - 0
     - lane register in tile k (edge 0)
   * - ``brq_`` of tile b
     - 1
     - request crossbar register in the top (edge 1)
   * - ``brs_`` of tile b
     - 5
     - bank read data register in tile b (edge 5)
   * - ``lrs_`` of tile k
     - 6
     - return crossbar register in the top (edge 6)

Tile k registers ``lrs_`` at edge 7, and the cell enters the window at edge 8,
so each read takes 8 cycles for all 16 lane and bank pairs.
