Goldfinch-RDP specification
===========================

Goldfinch-RDP turns one sensing beam-frame from the modem into a list of
detections. A frame is 32 OFDM symbols of 128 comb subcarriers with 16-bit I/Q
samples, and each sample arrives with the reciprocal of its transmitted symbol.
The transform partition multiplies each sample by its reciprocal and runs a
128-point range IFFT on each symbol. Range bin r is sent to bank tile r mod 4.
Each of the four tiles removes static clutter from its 32 range bins,
corner-turns them, runs a 32-point Doppler FFT on each and writes a 32 x 32
magnitude map. Each tile also holds one ordered-statistic CFAR lane, which
scans 8 of the 32 Doppler rows along range and reads all four maps through a
crossbar in the top. The top merges the four lanes' detections into one 64-bit
report stream and holds a 32-bit AHB-Lite register port on the fabric clock.
The block runs at 1.0625 GHz (941 ps) in ASAP7 and accepts one frame every
4,096 cycles, one sample a cycle. The SoC carries two of these blocks, one for
each 400 MHz carrier.

Everything seen at the ports and registers, including the bit-exact numerics,
is specified in the Goldfinch-RDP interface. The cell counts, areas and
outlines in this document are measured on the synthesized and placed levels,
and each figure names its run in the run records. The timing shares are
estimates from the plan.


Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 24 16 30

   * - Level
     - Module
     - Instances
     - Cells (first synthesis)
     - Contents
   * - top
     - ``goldfinch``
     - one
     - 16,434 of its own
     - crossbar, range distribution, frame sequencing, report merge and FIFO,
       AHB registers, reset synchronizers
   * - bank tile
     - ``bank_tile``
     - ``u_tile0`` to ``u_tile3``
     - 35,273
     - clutter filter, corner turn, Doppler FFT, magnitude, map, one CFAR lane
   * - transform
     - ``range_xform``
     - ``u_xform``
     - 65,848
     - ingress, reciprocal multiply, range IFFT

The unique cells are 16,434 + 35,273 + 65,848 = 117,555, and the placed cells
before buffering are 16,434 + 4 x 35,273 + 65,848 = 223,374. The counts come
from the synthesis with ``CFAR_WINDOW`` = 12 and the sliced, Booth-encoded
multipliers (see Sizing) and include the macros. Tile k holds the range bins with
r mod 4 = k and CFAR lane k. Tiles 0 and 1 form the south row (west, east) and
tiles 2 and 3 the north row. Each tile reads k from its two-bit ``tile_id``
input, which the top ties. All four instances are therefore one hardened
block.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 941 ps
     - the whole data path in both partitions, the crossbar, sequencing and
       report merge
   * - ``fabric_clk``
     - 2.0 ns, asynchronous to ``core_clk``
     - the AHB-Lite subordinate and its register file, in the top only

No clock is divided or generated inside the block. Setup uncertainty is 3% of
each period (28.3 ps on ``core_clk``, 60 ps on ``fabric_clk``) and hold
uncertainty is 8 ps. Timing is signed off at SS, 0.63 V and 100 C with on-chip
variation, and hold also at FF.

Two modes are signed off. In ``func`` the two clocks run at their own periods
and ``scan_en`` is held at 0 by case analysis. In ``shift`` both clocks run at
10 ns, ``scan_en`` is free and the scan ports are timed at 4 ns each way.

Each reset pin (``core_rst_n``, ``fabric_rst_n``, active low) is asynchronous
at the pin. It is sampled by a two-flop synchronizer in its own domain and then
used as a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The clocks must therefore run while a reset is asserted. The top
registers the synchronized core reset once more for each partition and drives
the partition's ``rst_n`` port from that register, and each partition registers
it once again inside. SRAM contents are never reset.

A reset of either domain leaves the other domain running. A core reset alone
stops the data path, drops any partial frame, empties the report FIFO, clears
the counters and marks all clutter backgrounds as not yet seen, while the
register file keeps its values. A fabric reset alone returns the register file
to its defaults, and the core keeps running with the configuration it last
received until the defaults have crossed. No port accepts a transfer while the
logic behind it is in reset. ``in_ready`` and ``rpt_valid`` are low in a core
reset, and ``ahb_hreadyout`` is low in a fabric reset. An AHB transfer
presented in a fabric reset waits until the register file is out of reset and
is then served on its reset state. The effect at each port is listed in
the Goldfinch-RDP interface, section Resets.

Configuration crosses from the fabric domain to the core as a word qualified by
a four-phase request and acknowledge. The crossing runs continuously and starts
a new transfer whenever it is idle. The fabric side loads a holding register,
which has no reset, only while its request and the synchronized acknowledge
are both low. A reset of either side therefore cannot change the word that a
transfer carries. The source's acknowledge synchronizer resets to 1 and the
sink's request synchronizer to 0, so a side leaving reset raises no request
until it has seen the other side idle. The source also starts a transfer only
after the acknowledge has been low for a quiet time longer than the round trip
(6 fabric cycles for configuration, 16 core cycles for status). A request that a
reset cut short, or a sink reset that dropped the acknowledge early, can
otherwise return a late acknowledge that closes the next handshake before the
sink has taken its word. After a core reset the core accepts a
frame only once a transfer that started after its reset has completed.
Status crosses back to the fabric domain in the same way, and all four
counters are copied in one core cycle.

The core latches the configuration when a frame's ``in_sof`` sample is
accepted, and that copy travels with the frame. The transform switches its
IFFT scaling as the frame's first sample passes each stage, the clutter step
size travels with the range samples, and the sequencer keeps one copy for each
later phase in flight. Every frame is therefore processed under exactly one
configuration.

Clock trees
~~~~~~~~~~~

Each level builds its own tree, and the top hangs each partition's clock pin
on its tree at the point that lines the partition's port registers up with
its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - entry
     - tile: the ``core_clk`` pin in the middle third of the north edge, inside
       the port band; transform: its east edge; top: the south edge, below
       the transform, where the clock roots sit
   * - trunk and layers
     - partitions route clock nets on M5 and M6 only (the tile) or M4 to M6
       (the transform), the top on M4 to M7. Over the SRAMs, whose
       obstructions reach M4, M6 is the only horizontal layer. Clock wires are
       estimated on M5 (about 19 ohm/um, against the platform's default of
       51)
   * - width and spacing
     - default width and spacing. A non-default rule on the trunk stopped the
       resizer after the tree (ODB-0445), so none is applied
   * - buffers
     - ``BUFx12_ASAP7_75t_L`` at the root and in the tree, in LVT
   * - leaf clusters
     - at most 16 sinks and 16 um across, less than a macro column with its
       halos (18.72 um), so no leaf net crosses an SRAM. Gated and free
       branches are balanced by level. A leaf buffer with a register more
       than 25 um away is moved to the centre of its registers, since the
       builder leaves some of them in free space far from their cluster (at
       the top, in the east edge channel). One or two registers that the
       builder leaves on a branch net more than 20 um from its buffer get a
       leaf buffer of their own
   * - branch nets
     - in the tile, a branch net whose loads lie more than 500 um from its
       driver in all gets a repeater at each group of loads more than 40 um
       away. At the top such repeaters on the upper tree widened the spread
       of register clock arrivals from 21 to 34 ps (one sigma), so the top
       has none
   * - clock gates
     - the RTL's ``ICGx1`` is sized to ``ICGx4`` once the tree is built, and
       each gate is then fed from the ungated tree net whose arrival puts the
       mean of its registers on the mean of the ungated registers. Five passes
       are run, and each gate ends on the tap that gave it the least offset,
       because a new tap also changes the gate's input wire
   * - SRAM clock pins
     - taken off the tree before it is built and hung afterwards, each through
       its own buffer, on the ungated tree net whose arrival puts the pin
       80 ps ahead of the mean register arrival at SS, so that skew meets
       most of the SRAM inputs' 50 ps hold
   * - partition clock pins
     - at the top, hung in the same way, ahead of the mean register arrival
       by the mean clock latency of the partition's port registers, which the
       partition's view stage writes for each corner. Each pin has a BUFx24
       beside it, and a tap net longer than 100 um gets a BUFx24 repeater every
       130 um. The tap's distance counts as 0.45 ps/um of delay. The trunk
       from the clock pin reaches the spine about 170 ps in, and the east
       tiles' pins lie 150 um further, so the top's register tree gets two
       BUFx12 ahead of its roots, behind the trunk, and the tiles' taps on the
       trunk can lead the top's registers by their 281 ps. A pin that still
       leads by more than 10 ps over its latency, since no tap near it is late
       enough, gets BUFx12 stages beside its own buffer until it does not
       (in top-r7 five stages: the partitions' port registers 21.4 ps apart
       at SS, against 77.4 ps without them in clean-r1)

Skew and insertion delay are measured per group (port registers, SRAM clock
pins, partition clock pins, synchronizer stages, other registers) by the
project's own clock group check on each routed level.


Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 20 28

   * - Stage
     - Unit
     - Level
     - Rate
     - Width
   * - ingress
     - ``ingress_skid``
     - transform
     - 1 sample a cycle
     - 64-bit word, registered ``in_ready``
   * - reciprocal
     - ``recip_mult``
     - transform
     - 1 a cycle
     - 16 x 16 complex, 32-bit product
   * - range IFFT
     - ``range_fft`` with seven ``fft_stage``
     - transform
     - 1 a cycle
     - 23 bits a component, 16 at the output
   * - distribution
     - ``range_dist``
     - top
     - 1 a cycle, bursts of 32 a tile
     - 32-bit I/Q
   * - clutter
     - ``clutter_filter``
     - tile
     - 1 a cycle in bursts
     - 16 bits a component
   * - corner turn
     - ``corner_turn``
     - tile
     - write and read 1 a cycle
     - two 16-bit samples a word
   * - Doppler FFT
     - ``doppler_fft``
     - tile
     - 1 a cycle, 1,024 a frame
     - 17 to 21 bits a component
   * - magnitude
     - ``magnitude``
     - tile
     - 1 a cycle
     - 16-bit result
   * - map
     - ``map_buffer``
     - tile
     - write 1 a cycle, bank read 1 a cycle
     - four 16-bit cells a word
   * - CFAR lane
     - ``cfar_lane`` with ``os_window``
     - tile
     - 1 cell a cycle
     - ``CFAR_WINDOW`` + 5 sorted entries
   * - crossbar
     - ``map_xbar``
     - top
     - 4 requests and 4 returns a cycle
     - 8-bit address, 16-bit cell
   * - report merge
     - ``report_merge``
     - top
     - 1 record a cycle
     - 64-bit record
   * - registers
     - ``ahb_regs``, ``cfg_sync``
     - top
     - AHB-Lite
     - 32-bit
   * - sequencing
     - ``frame_seq``
     - top
     - per frame
     - phase starts and buffer selects

The IFFT is a radix-2\ :sup:`2` single-path delay feedback pipeline with
delays of 64, 32, 16, 8, 4, 2 and 1 words. Its first stage works on the 32-bit
product, and its 64-deep delay word is 64 bits wide. The first stage rounds to
23 bits a component, which makes the 32-deep delay word 46 bits wide, and the
later stages keep 23 bits with one programmable scaling bit each. The output
is rounded to 16 bits a component. The Doppler FFT uses the same stage with
delays of 16, 8, 4, 2 and 1 words in flops and grows by one bit a stage, from
16 to 21 bits. It is clock-gated while it has nothing in flight.

Both FFTs produce their outputs in bit-reversed order. For the range IFFT,
output m of a symbol holds range bin bitrev7(m), so outputs 32t to 32t + 31
all fall in one tile. The bursts of a symbol reach tiles 0, 2, 1 and 3 in that
order, and tile 3 finishes a frame 96 cycles after tile 0.

The IFFT advances only on accepted samples, so samples n and n + 64 stay
paired across ``in_valid`` gaps. A single-path delay feedback pipeline
releases the second half of a symbol only while the next symbol enters. When a
frame has ended and the modem pauses, the transform therefore drains. It
advances on zero input with ``in_ready`` low until the frame's last symbol has
left and discards the outputs beyond it. A drain starts only when no next
frame is waiting and leaves the sustained rate unchanged.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 20 16 22

   * - Level
     - Count
     - Macro
     - Wrapper
     - Size (um)
     - Use
   * - tile
     - 4
     - ``fakeram_256x64``
     - ``sram_sp_256x64``
     - 16.72 x 42
     - corner turn, two buffers of two
   * - tile
     - 2
     - ``fakeram_256x64``
     - ``sram_sp_256x64``
     - 16.72 x 42
     - magnitude map, one a buffer
   * - tile
     - 4
     - ``fakeram_256x64``
     - ``sram_sp_256x64``
     - 16.72 x 42
     - clutter background
   * - transform
     - 1
     - ``fakeregfile_64x64``
     - ``sram_tp_64x64``
     - 8.36 x 28
     - 64-deep IFFT delay
   * - transform
     - 1
     - ``fakeregfile_32x46``
     - ``sram_tp_32x46``
     - 6.08 x 16.8
     - 32-deep IFFT delay
   * - top
     - 1
     - ``fakeregfile_64x64``
     - ``sram_tp_64x64``
     - 8.36 x 28
     - report FIFO

The block holds 4 x 10 + 2 + 1 = 43 macros. A ``fakeram_256x64`` is 702.2
um\ :sup:`2`, and a tile carries 7,022 um\ :sup:`2` of macros. The transform
carries 234.1 + 102.1 = 336 um\ :sup:`2` and the top 234 um\ :sup:`2`, for
28,660 um\ :sup:`2` in all.

The corner-turn buffer holds 32 bins x 32 symbols = 1,024 samples, which is
two SRAMs of 256 words with two samples a word. The map buffer holds 32 bins x
32 Doppler cells in one SRAM with four cells a word. The clutter background
holds 64 beam positions x 32 bins = 2,048 samples, two a word, in four banks.

Each macro is used through a wrapper in the common RTL, and the wrappers are
the only place that names a macro.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Wrapper
     - Behaviour
   * - ``sram_sp_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``. A read with ``ce`` high and ``we`` low at edge t gives
       ``rdata`` after that edge, to be registered at edge t + 1. A write
       replaces the whole word. After a cycle with ``ce`` low or ``we`` high
       ``rdata`` is unknown.
   * - ``sram_tp_64x64``, ``sram_tp_32x46``
     - ``clk``, ``wen``, ``waddr``, ``wdata``, ``ren``, ``raddr``, ``rdata``.
       Read and write are independent in each cycle. A read of the address
       written in the same cycle returns the old word. After a cycle with
       ``ren`` low ``rdata`` is unknown.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk`` on
       ``ICGx1_ASAP7_75t_L``, with ``test_enable`` on ``scan_en``
   * - ``sync_2ff``
     - two plain flops with a synchronous reset to ``RESET_VALUE``
   * - ``reset_sync``
     - two plain flops sampling the reset pin, top only

The kit's simulation model of ``fakeram_256x64`` ORs the new data into the
stored word. A second write of a clutter background word would then return
the OR of both values. The fakeregfiles ship no usable model. The project
therefore keeps its own model for all three macros, with a plain write and an
unknown output when the macro is not read, and uses it in all simulations and
as the macros' model in sign-off. The models keep the port names of the kit's
LEF. The two-port wrappers drive both macro clocks from ``clk`` and tie the
write mask to all ones.

The kit's Liberty for these macros is typical only. Their paths carry a 10%
derate, and figures that rest on them are estimates. Each
``fakeram_256x64`` input needs 50 ps of hold. The SRAM clock pins are driven
from an earlier point of the clock tree than the registers that feed them, so
most of that hold is met by skew rather than by delay cells. The paths into
the SRAMs (address, write data and enables) pay for it in setup, and the read
path gains it. Because the macro view keeps its 50 ps hold at every corner
while a flop's clock to output falls from about 63 ps at SS to 33 ps at FF,
the lead is set at the slow corner large enough to leave the fast corner's
hold met as the tree's delays shrink.


Map read path
-------------

Lane k reads cell (d, r) from the map of tile r mod 4. The word address is
(r >> 2) x 8 + (d mod 8), and the cell is field d / 8 of the 64-bit word. Lane
k scans rows 8k to 8k + 7 and only ever reads field k. The lane number
that travels with a request selects the field.

Because every read goes through the crossbar, the own bank's included, the
latency is the same for all 16 lane and bank pairs. It is 8 cycles, with one
register at each edge below and no spare stage.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - 0
     - lane read address with lane number (``lrq_``)
     - tile k, output port
   * - 1
     - request crossbar
     - top, spine centre
   * - 2
     - bank address, drives the SRAM pins (``brq_``)
     - tile b, input port
   * - 3
     - SRAM address latch
     - map SRAM of tile b
   * - 4
     - map read data, beside the SRAM
     - tile b
   * - 5
     - bank read data, field selected (``brs_``)
     - tile b, output port
   * - 6
     - return crossbar
     - top, spine centre
   * - 7
     - lane read data (``lrs_``)
     - tile k, input port
   * - 8
     - window input
     - tile k

All lanes issue in lockstep under one issue enable from the top, and lane k
lags lane 0 by k cells. In a cycle where lane 0 enters cell r, lane k enters
cell r - k, which lies in bank (r - k) mod 4, so the four lanes always address
four different banks and no arbitration is needed. A stall holds all four
lanes for whole cycles and never changes their offsets. Requests in flight
always complete. The return path has no flow control, and the lane keeps
eight slots for cells in flight.

The longest hops are edges 0 to 1 and 1 to 2. A tile's ports lie in the
middle third of its spine edge, from 37.3 to 74.7 um along it, so the farthest
port is about 80 um from the spine centre in x and 14 um in y in all
placements. Inside a tile, edges 2 to 3 and 4 to 5 cross up to a tile width
between the port band and the farthest map SRAM on M6, where a third of the
tracks belong to the top.


CFAR
----

With W = ``CFAR_WINDOW``, the window spans G = W/2 + 2 cells on each side of
the cell under test. The W reference cells are those from c - G to c - 3 and
from c + 3 to c + G, and the two cells on each side of the cell under test are
guard cells. A row is scanned from r = 0 to r = 129 + W/2, and the cell under
test is c = r - G. Each cell from 0 to 127 is tested once with its full
window. Cells outside 0 to 127 enter the window as 0xFFFF and issue no read.

At a cell with p padded references the rank used is min(k, W - p), where k is
the programmed rank clamped to 1 to W. An edge cell is then tested against its
largest real reference instead of against the padding value, which no 16-bit
magnitude could exceed. Since p is at most W/2, the rank used is at least 1.

The sorted window holds the reference cells, the guard cells and the cell
under test, W + 5 entries (21 at W = 16), each with its age. In each cycle it
takes one insertion and one removal in a single-cycle loop. The rank selection
skips guard and test entries by age and is pipelined after the loop. A
detection is declared when 16 x magnitude exceeds scale x the selected
reference value.

A lane scans 8 rows of 130 + W/2 steps each, and a frame's CFAR work is
8 x (130 + W/2) cycles plus the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - W
     - Steps a row
     - Cycles a frame before the pipeline
   * - 12
     - 136
     - 1,088
   * - 16
     - 138
     - 1,104
   * - 24
     - 142
     - 1,136

The pipeline adds the 8-cycle read, the three-cycle lag of lane 3, the window
and the rank selection, about 16 cycles, and the CFAR takes about 1,120 cycles
a frame at W = 16.


Frame sequencing and throughput
-------------------------------

Three frames are in flight. Frame N is in ingress, transform, clutter and
corner-turn write, frame N - 1 is in corner-turn read, Doppler FFT and map
write, and frame N - 2 is in CFAR and reports. The frame start and beam
position travel with the range stream, and each tile swaps its corner-turn
write buffer and selects its background position on its own first sample of a
frame. A tile therefore does not wait for a round trip through the sequencer at
a frame boundary. The sequencer follows the ingress boundary and the four
corner-turn boundaries separately, and it starts the phases by these rules:

* The Doppler phase of frame F in tile t starts when tile t has written frame
  F into the corner turn and the CFAR of frame F - 2 is done, because the map
  buffer that frame F writes is the one that frame F - 2 was read from.
* The CFAR of frame F starts when all four maps of frame F are written and the
  CFAR of frame F - 1 is done.
* A new frame is accepted only when every tile has finished reading the
  corner-turn buffer that the new frame will fill, which holds frame N - 2
  when frame N would start. Until then ``in_ready`` stays low at the frame
  boundary.

The frame period is set by ingress at 32 x 128 = 4,096 cycles. The Doppler
phase of a tile reads 32 bins x 32 symbols = 1,024 words and pushes 32 flush
cycles, and with the FFT and magnitude pipeline it takes 1,083 cycles. For a
frame of up to 18 records the CFAR takes 1,396 to 1,405 cycles up to the last
tile's ``det_eof``, because the top holds ``frm_issue`` low for about 300 of
them while the report merge keeps room for the cells in flight: ``frm_issue``
is high in at most 15 of any 19 cycles, and where the CFAR starts in that
pattern moves its end by up to 4 cycles. Both phases are far below 4,096. In
steady state no phase waits, and ``in_ready`` stays high.

From a frame's last sample to its frame-end record takes at most 2,685 cycles
for a frame of up to 18 records, and at most 5,210 cycles for 3,839 records,
when ``rpt_ready`` stays high and the modem does not pause within the next
frame's first symbol. The report merge holds ``frm_issue`` longer as a frame
reports more records. With up to 18 records the time is at most
180 + 5 + 1,083 + 5 + 1,405 + 7 = 2,685 cycles. The last tile writes its last
corner-turn word 180 cycles after the frame's last sample, each tile starts
its Doppler phase 5 cycles after its own last write, the CFAR starts 5 cycles
after the last map write, and the frame-end record leaves 7 cycles after the
last ``det_eof``. Runs of the top bench at commit df28bdf with ``rpt_ready``
held high gave 2,678 to 2,685 cycles for frames of up to 18 records
(workload, single and edge_rank), 2,728 cycles for 100 records and 5,209
cycles for 3,839 records (storm). Runs of a copy of the bench at ed67a89, with
cycle prints and a start delay added, gave 2,676 to 2,680 cycles for frames of
noise with ``CFAR`` scale 0 and ``DET_LIMIT`` 0, which report no detection.

A frame's CFAR may run until the Doppler phase two frames later wants its map
buffer. A CFAR that is held back longer by report back-pressure delays that
Doppler phase, which delays the reading of its corner-turn buffer, and the
hold rule above then stops ingress at the next frame boundary. No sample or
record is lost on the way.

Each detection gives one record and each frame one frame-end record. The
report port moves one record a cycle, so a frame of 4,096 cycles can carry at
most 4,096 records. The detection limit is at most 3,839. A frame then gives
at most 3,839 + 1 = 3,840 records, 15/16 of a record a cycle, and leaves
4,096 - 3,840 = 256 cycles a frame to recover a backlog after ``rpt_ready``
has been low. Detections beyond the limit are counted in the frame-end record.
The merge can discard up to four of them a cycle, so they never hold the lanes
back.


Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Size
     - Basis
   * - tile
     - 122.040 x 133.126 um
     - two macro rows of five columns under a 48 um port band, three 12 um
       channels, 52% at RTL freeze
   * - transform
     - 89.964 x 180.106 um
     - 55% at RTL freeze, drawn at 1:2
   * - spine
     - 28 um high
     - the report FIFO height and the crossbar registers
   * - channels
     - 10 um between partitions, 4 um at the die edges
     - at most 12 um
   * - die
     - 362.826 x 302.416 um
     - aspect 1.200, 109,724 um\ :sup:`2`

Tile
~~~~

The tile is drawn with its ports on the north edge, which faces the spine.
Its data flow runs from the ports down into the memories and back: range
samples enter the clutter filter, which reads and writes its background and
passes the samples to the corner-turn write side, and the corner-turn read
side feeds the Doppler FFT, the magnitude unit and the map write port. The
bank read service reads the map under requests from the ports. The logic
therefore lies in a band along the port edge, the two map SRAMs sit in the
macro row next to that band under the ports, and the corner-turn and clutter
SRAMs sit behind them.

The ten ``fakeram_256x64`` macros (16.72 x 42.0 um, all 139 signal pins on
the long west edge on M4) stand in two rows of five columns from y = 0.288 um,
on a row pitch of 42.288 um that keeps the upper row's pins on the M4 tracks.
Columns face each other in pairs, pin edge to pin edge, and are placed R0 or
MY only.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Column
     - x (um)
     - Orientation
     - North row, south row
   * - 0
     - 0
     - MY, pins east
     - corner turn, corner turn
   * - 1
     - 28.72
     - R0, pins west
     - corner turn, corner turn
   * - 2
     - 45.44
     - MY, pins east
     - map, clutter
   * - 3
     - 74.16
     - R0, pins west
     - map, clutter
   * - 4
     - 93.32
     - MY, pins east
     - clutter, clutter

Columns 0 and 1 face the west channel, columns 2 and 3 the centre channel
(x = 62.16 to 74.16 um) and column 4 the east channel at the core edge, each
12 um wide. Columns 1 and 2 stand back to back, and columns 3 and 4 back to
back with the 2.44 um that the width leaves between them. The width is
5 x 16.72 + 3 x 12 + 2.44 = 122.04 um. The centre channel lies inside the
ports' middle third (x = 40.68 to 81.36 um), so the map SRAMs' address,
write and read-data pins face the bank read service directly under the
ports. The west and centre channels each face the pins of four macros and
the east channel two, about 139 signal pins a macro. A channel's rows hold
the SRAM interface registers and the hold buffers that skew does not remove,
and the placer spreads the rest of the logic from the port band into them.

The port band runs from y = 84.288 um to the north edge, 48.8 um, and holds
the port registers, the CFAR lane, the Doppler FFT and the clock entry.
The tile has 218 ports on the north edge's middle third (40.68 um). At one
M5 pin every second track (0.096 um), and with the edge's M5 strap pairs kept
clear, they take about 26 um of it.

Transform
~~~~~~~~~

The transform's two delay memories sit stacked in its south-west corner,
flush with the west and south core edges, pins facing east into the first
two IFFT stages. Logic fills the rest. The ``in_`` ports (73) lie on the west
edge and every other port (167) on the east edge, each within the middle
third (60.0 um). Pins stand four M4 tracks (0.192 um) apart, so the east
edge's 167 pins take 32 um. Blockages on M3 and M5 beside each pin, which
keep the top's access to the pins clear, need that room (see the runs
record, xform-r5 to xform-r7).

Top
~~~

The transform sits on the west edge, centred on the spine. The AHB
subordinate and the register file sit in the top's area above it, under the
AHB pins, and the reset synchronizers and clock roots in the area below it.
The four tiles form a 2 x 2 east of the transform around the spine. Tiles 0
and 1 form the south row and are placed R0, and tiles 2 and 3 the north row,
placed MX, so that every tile's ports face the spine and one pin plan serves
all four. The spine runs from the transform's east edge to the east die
edge. It is logic, not a plain channel, and holds the range distribution at
its west end, the crossbar registers at its centre and the report merge at
its east end. The report FIFO (8.36 x 28 um, pins facing west) sits at the
spine's east end, clear of the east tiles' port third.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Place
     - x, y (um)
     - Rule
   * - transform
     - 4.320, 61.248
     - first multiple of 0.432 um after the 4 um edge channel, centred on
       the spine on the 0.192 um grid
   * - tiles 0 and 2
     - 104.544
     - first multiple of 0.432 um 10 um after the transform
   * - tiles 1 and 3
     - 236.736
     - first multiple of 0.432 um 10 um after the west tiles
   * - tiles 0 and 1 (R0)
     - y = 4.032
     - first multiple of 0.192 um after the edge channel
   * - tiles 2 and 3 (MX)
     - y = 165.274
     - top edge 0.032 um above a multiple of 0.192 um, 28.116 um of spine
   * - die
     - 362.826 x 302.416
     - 4 um after the east tiles, 4 um above the north tiles, on whole rows

The partitions start on multiples of 0.432 um, which is on both the M5 track
pitch and the site width, so their pins land on the top's tracks. The die is
362.826 / 302.416 = 1.200 in aspect and 109,724 um\ :sup:`2`, within the
outline goal of 110,000 um\ :sup:`2` that the freeze outlines give.

Pins of the top lie by edge, with ingress on the west, reports on the east,
AHB on the north, and clocks, resets and scan on the south.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Edge
     - Group
     - Pins
     - Span
   * - west
     - ingress
     - 73
     - middle third of 302 um, facing the transform
   * - east
     - reports
     - 66
     - middle third of 302 um
   * - north
     - AHB-Lite
     - 93
     - west quarter, 91 um above the transform
   * - south
     - clocks, resets, scan
     - 197
     - 363 um

Utilization is the standard-cell area, taps included, over the core area less
the macro area, as measured by the project's floorplan check. The floorplan
check holds every level to its planned outline and aspect: each partition to
its outline exactly and to an aspect of 0.90 to 1.10 (tile) or 0.45 to 0.55
(transform), and the top to 1.15 to 1.25.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that the README names. A later RTL change
must name, in its commit, the report, review finding or failing test that
calls for it.

Each partition's outline was derived once from its synthesized netlist at
freeze and is fixed as numbers in the partition's setup. The cell area is
taken with scan flops in place of plain ones, raised by the repair allowance
seen in the first placements (3% in the tile, 5% in the transform), divided
by the utilization target and added to the macro area.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 12 16 14 14

   * - Level
     - Cells at synthesis (um\ :sup:`2`)
     - Core needed (um\ :sup:`2`)
     - Target
     - Outline (um)
     - Outline (um\ :sup:`2`)
     - Utilization placed
   * - tile
     - 4,626
     - 4,626 x 1.03 / 0.52 + 7,022 = 16,185
     - 52%
     - 122.040 x 133.126
     - 16,247
     - 53.3% on the freeze outline
   * - transform
     - 8,296
     - 8,296 x 1.05 / 0.55 + 336 = 16,174
     - 55%
     - 89.964 x 180.106
     - 16,203
     - 55.8%

The tile's width is 122.04 um, which gives the top an aspect of 1.2 with
tiles of about 1:1 (0.917). Its core height is the needed area over the
width, rounded up to whole 0.27 um rows (492 rows, 132.84 um), and the die
adds one row below the core and 0.016 um above it. The transform is drawn at
1:2 and keeps its freeze outline. Its netlist changed once after freeze (the
output rounding units inlined), which moved the outline that the netlist
alone would give to 89.046 x 178.486 um. The fixed outline keeps the top's
floorplan and pin positions from following such changes. The placed
utilization is measured by the floorplan check on the placed databases, with
4,881 um\ :sup:`2` of cells in the tile and 8,836 um\ :sup:`2` in the
transform at the freeze commit after taps and placement repair.


Layers and power
----------------

Partitions route on M1 to M6 and leave every third M6 track to the top. The
top routes signals on M1 to M7 and runs the crossbar, range and report buses
over the tiles on M7 and the reserved M6 tracks rather than widen the
channels. M8 and M9 carry power only.

M6 is horizontal with a 0.064 um pitch, and the kit's track plan starts it
0.016 um above the origin. The top owns every third track, those at
y = 0.016 um plus a multiple of 0.192 um, and each partition keeps the
tracks at 0.080 and 0.144 um in each 0.192 um. A partition placed R0 has its
origin at a multiple of 0.192 um on the top's grid, so its reserved tracks
land on the top's. A tile placed MX maps its y to T - y, where T is its top
edge in the top, and T is set 0.032 um above a multiple of 0.192 um, so a
reserved track at 0.016 + 0.192 k lands at a multiple of 0.192 um plus 0.016
again. Neither rule depends on the partition's height.

M6 allows widths of 0.032, 0.16, 0.288 um and more, and any wire wider than
0.032 um needs 0.072 um of spacing. A 0.16 um strap with its spacing covers
0.16 + 2 x 0.072 = 0.304 um, about five tracks. No strap wider than the
minimum fits between two reserved tracks 0.192 um apart. The partitions' M6
supply wires are therefore drawn at 0.032 um on their own tracks only, two
wires between each pair of reserved tracks. A band of twelve tracks
(0.768 um) carries 8 x 0.032 = 0.256 um of metal, about 90% of one 0.288 um
strap, and blocks none of its four reserved tracks. Partition grids use M1
and M2 rails, M5 straps and these M6 wires, which carry the supply pins. The
top adds M7 straps that land on the partition pins about every 10 um, and an
M8 and M9 mesh. Supply enters on M9 at the bump sites, one per rail every
50 um in x and y, each on a pad 16 um square over the M9 straps of its
rail, and the IR analysis feeds only those pads.

The static drop limit is 3% of the supply on each rail. The drops of the two
levels add along any path from a bump to a partition cell, so the limit is
shared as 2.0% in the top and 1.0% in each partition, 12.6 mV and 6.3 mV at
0.63 V. For IR analysis each ``fakeram_256x64`` counts 1.5 mW and each
fakeregfile 1.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Macros
     - Macro power
     - At 0.63 V
   * - tile
     - 10 x 1.5 mW
     - 15.0 mW
     - 23.8 mA
   * - transform
     - 2 x 1.0 mW
     - 2.0 mW
     - 3.2 mA
   * - top
     - 1 x 1.0 mW
     - 1.0 mW
     - 1.6 mA
   * - block
     - 43 macros
     - 63.0 mW
     - 100 mA

A tile covers about 122 x 133 / (50 x 50) = 6.5 bump sites a rail, and its macros
draw about 3.7 mA a site. The cell power comes from the sustained workload's
activity and is not known until that run.


Test structures
---------------

The design is full scan with ASAP7 scan flops and clock gating. Chains hold at
most 400 flops, and no chain mixes clock domains. Chains are stitched by
placement at each level, with the ports declared in the RTL. A tile has 16
chains, the transform 20 and the top 12 of its own. The partitions' chains
pass straight to top-level scan ports, which gives the top 4 x 16 + 20 + 12 =
96 scan inputs and 96 scan outputs. The transform's chains 16 to 19 use the
top's ports 92 to 95, so the other ports keep their places. Eleven of the
top's chains take its core flops and one its fabric flops.

A chain of 400 gives 6,400 flops to 16 chains, 8,000 to 20 and 4,800 to the
top's twelve. To keep 10% margin a tile must stay below 5,760 flops, the
transform below 7,200 and the top's core flops below 3,960. The first
synthesis gave 4,498 flops in a tile, 5,676 in the transform and 4,304 in the
top, of which the four lane queues of the report merge hold 2,688. The top
was planned with eight chains, which cannot hold that count, so it has
twelve. The sliced multipliers (see Sizing) then brought the transform to
6,777 flops, more than 16 chains of 400, so it has 20. Clock gates are ICG
cells behind the ``clock_gate`` wrapper with their test enable on ``scan_en``. Synchronizers
are behind a wrapper, and no chain ends at a synchronizer's first stage.


Threshold voltages
------------------

Flops and clock buffers use LVT. SLVT is used on critical paths up to 28% of
the cells at each level, and RVT wherever the slack allows.


Sizing
------

``CFAR_WINDOW`` is a parameter of ``bank_tile``, planned at 16 and accepted
from 12 to 24 in even steps. It moves the size of the design more than any
other choice, through the sorted window of W + 5 entries. Across that range the
CFAR takes at most 1,136 cycles plus the pipeline, far below the 4,096-cycle
frame, and throughput is unchanged. After the first synthesis W is set within
the range to bring the design nearest 113,000 placed cells. Logic is never
added to reach a size.

The planned sizes were 20,000 cells for a tile, 23,000 for the transform and
10,000 for the top, 113,000 placed. The first synthesis at W = 16 gave 34,414,
56,297 and 22,648, about 216,000 placed. Every level was over its estimate,
so W is set to 12, the end of the range nearest the plan, which brings the tile
to 33,017. The top's lane queues were then given clock-gated entries in place
of a hold multiplexer on every bit, which brought the top from 22,648 to
16,479. The planned sizes under Levels and names are corrected to the counts
after the multiplier changes below.
The multipliers dominate the rest: the two twiddle multipliers and the
reciprocal multiplier hold 26,500 of the transform's cells and the Doppler
twiddle multiplier 7,500 of a tile's. They also set the critical paths. At the
first synthesis their partial products missed the period at the slow corner by
up to 396 ps, so each product is formed from four coefficient slices with a
pair-sum stage, one more cycle in each multiplier, and the synthesis maps these
two units to Booth-encoded multipliers with a carry-save tree. That costs 1,400
cells in a tile and 4,700 in the transform and leaves the transform's products
about 29 ps short before placement.
The counts per unit are kept with the run records.

The specification's limits set the sign-off size check at 40,000 cells for a
tile, 46,000 for the transform and 20,000 for the top, and a synthesized level
may have at most 1.5 times these, 60,000, 69,000 and 30,000. Every level is
within its bar, the transform by 3,152 cells.


Partition port budgets
----------------------

Every partition port is registered inside the partition. An input port goes
straight into a flop and an output port comes straight from a flop. A port
path is therefore a register in one partition, a wire in the top, and at most
one register in the top, with the crossbar's selection logic on the map read
paths. The budgets below give each side a share of the 941 ps period, counted
from the mean clock arrival at the registers. The tiles are one hardened
block, so one set of constraints must hold in all four tile placements.

.. list-table::
   :header-rows: 1
   :widths: 32 20 24 24

   * - Path
     - Partition share
     - Top share
     - Partition constraint
   * - top register to partition input (``smp_``, ``frm_``, ``brq_``,
       ``lrs_``, ``rst_n``)
     - 35% (329 ps)
     - 65% (612 ps)
     - input delay 612 ps
   * - partition output to top register (``rng_``, ``lrq_``, ``brs_``,
       ``det_``, ``sts_``)
     - 35% (329 ps)
     - 65% (612 ps)
     - output delay 612 ps
   * - west pins to transform ``in_`` inputs
     - 35% (332 ps)
     - 515 ps outside and 94 ps of top wire
     - input delay 609 ps
   * - transform ``in_ready`` to the west pin
     - 35% (332 ps)
     - 94 ps of top wire and 515 ps outside
     - output delay 609 ps
   * - scan ports in ``shift`` (10 ns)
     - 5.0 ns
     - 4.0 ns outside and 1.0 ns of top wire
     - input and output delay 5.0 ns

The partition's share covers the wire between pin and flop, setup or clock to
output, and the uncertainty. The top's share covers its register's clock to
output or setup, the crossbar logic where there is any, and the spine wire
with its buffers. Minimum delays are zero, and each level meets hold on its
own side. The ``tile_id`` inputs are constants and are not timed. The clock
arrival at each port register is held within the port register skew limit of
47.05 ps of the mean, so both ends of a port path see the same clock.

The tile ports sit on the tile's north edge, between 40.68 um and 81.36 um
from its west edge. Tiles 0 and 1 are placed R0 with that edge on the spine's
south side (y = 137.158 um), and tiles 2 and 3 are placed MX with it on the
spine's north side (y = 165.274 um). Every tile port is therefore 14.1 um in y
from the spine's centre line, and its x offset depends only on the tile's
column. The transform's ports other than ``in_`` lie in the middle third of
its east edge, at most 30.1 um in y from that line.

The top's share was measured on the last routed top (top-r2) at SS, with its
extracted parasitics and the partitions' timing views, on the worst path
through each port. The share needed in the new floorplan is the share used
there, with the clock offset of the top's register replaced by the skew limit,
plus the added distance at the group's rate of buffered wire. The rate is the
register's clock to output, buffers and wire over the Manhattan distance at
the group's farthest port in top-r2, and is taken as at least 1.1 ps/um.
Register to pin paths without logic in top-r2 give 0.65 ps/um on a linear fit
from 50 um, and 1.09 ps/um from 100 um, where the nets to all four tiles
dominate. The top-r2 column is the worst distance in that run, to the spine
centre for the crossbar groups. The partition's share used is 329 ps less the
group's worst slack in the partition's own last routed run (tile-r7,
xform-r4), at SS.

.. list-table::
   :header-rows: 1
   :widths: 9 17 17 8 8 8 8 9 16

   * - Group
     - Top register
     - Distance, tiles 0 to 3 (um)
     - top-r2 (um)
     - Rate (ps/um)
     - Top used (ps)
     - Top needed (ps)
     - Partition used (ps)
     - Constraint
   * - ``smp_``
     - range distribution, spine west end
     - 105.7, 237.9, 105.7, 237.9
     - 204.3
     - 1.33
     - 422
     - 463
     - 260
     - input delay 612 ps
   * - ``frm_``
     - frame sequencer, spine west end
     - 105.7, 237.9, 105.7, 237.9
     - 179.3
     - 1.55
     - 475
     - 556
     - 250
     - input delay 612 ps
   * - ``lrq_``
     - crossbar, spine centre
     - 97.4, 103.6, 97.4, 103.6
     - 94.7
     - 1.10
     - 427
     - 494
     - 176
     - output delay 612 ps
   * - ``lrs_``
     - crossbar, spine centre
     - 97.4, 103.6, 97.4, 103.6
     - 94.7
     - 1.65
     - 231
     - 284
     - 238
     - input delay 612 ps
   * - ``brq_``
     - crossbar, spine centre
     - 97.4, 103.6, 97.4, 103.6
     - 94.7
     - 1.49
     - 243
     - 308
     - 225
     - input delay 612 ps
   * - ``brs_``
     - crossbar, spine centre
     - 97.4, 103.6, 97.4, 103.6
     - 94.7
     - 1.10
     - 333
     - 447
     - 284
     - output delay 612 ps
   * - ``det_``
     - report merge, spine east end
     - 231.7, 99.5, 231.7, 99.5
     - 90.8
     - 1.10
     - 236
     - 466
     - 173
     - output delay 612 ps
   * - ``sts_``
     - frame sequencer, spine west end
     - 105.7, 237.9, 105.7, 237.9
     - 147.9
     - 1.10
     - 183
     - 357
     - 174
     - output delay 612 ps
   * - ``rst_n``
     - reset register, spine west end
     - 105.7, 237.9, 105.7, 237.9
     - 227.4
     - 1.22
     - 327
     - 337
     - 252
     - input delay 612 ps
   * - transform ``frm_``
     - configuration, above the transform
     - 182.3
     - 139.6
     - 1.62
     - 330
     - 372
     - 204
     - input delay 612 ps
   * - transform ``rng_``
     - range distribution, by the east tiles
     - 268.0
     - 200.6
     - 1.19
     - 424
     - 562
     - 209
     - output delay 612 ps
   * - transform ``sts_``
     - counters, above the transform
     - 200.0
     - 184.0
     - 1.10
     - 395
     - 549
     - 193
     - output delay 612 ps
   * - transform ``rst_n``
     - reset register, spine west end
     - 32.0
     - 20.8
     - 1.10
     - 238
     - 247
     - 201
     - input delay 612 ps

The largest top share needed is 562 ps (transform ``rng_``) and the largest
partition share used is 284 ps (``brs_``). The split of 612 ps and 329 ps is
therefore kept for the new outline, with at least 50 ps left on the top's side
and 45 ps on the partition's side in every placement.

Each top register is taken at its place in the floorplan: the crossbar at the
spine centre, the range distribution and the frame sequencer at the spine's
west end, the report merge at its east end, and the configuration and counter
registers above the transform, at their x in top-r2 and the die's north edge.
In top-r2 the per-tile registers of the range distribution and the report
merge sat by their tiles instead. The ``smp_`` and ``det_`` rows take them at
the spine's ends, and the transform ``rng_`` row by the east tiles, so each
row has the longer of the two arrangements. Synthesis merges the reset
registers of all five partitions into one flop, which the ``rst_n`` rows take
at the spine's west end. The top share of the crossbar rows holds the
selection logic measured in top-r2 (up to 269 ps on ``lrq_`` and 209 ps on
``brs_``), and that of the transform ``sts_`` row the counters' increment (231
ps).

The ingress ports are 4.3 um from the die's west pins, as before, so their
budget of 609 ps is unchanged. These paths kept 12.2 ps of slack in top-r2.
The scan ports are at most about 231 um of top wire from the die's south pins,
because the tiles lie between them. The longest scan path in top-r2 (234 um)
took 0.50 ns of top wire and buffers, inside the shift mode's 1.0 ns.


Sign-off
--------

Each level has its own sign-off configuration, which includes the locked
limits. The partitions are hardened and signed off first, then the top, and
flat timing across both levels with extracted parasitics is run by the
project's own script. The top's testbench is written from the
Goldfinch-RDP interface. Its sustained workload run prints
``frame_interval_cycles``, the longest gap between accepted frame starts in
steady state, which must be at most 4,096, and gives the activity for power.
The project's own scripts cover the scan shift simulation through all chains,
the four-state reset simulation, the map read latency of all 16 lane and bank
pairs, utilization, channel widths, pin edges, macro orientation, the M6
reservation, chain lengths, the SLVT share and the sum of the two levels' IR
drops. None of these has been run yet.
