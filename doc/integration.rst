Goldfinch-RDP integration notes
===============================

Goldfinch-RDP is a hard block of 362.826 x 302.416 um that takes sensing
beam-frames from the modem on a 64-bit ingress link and returns detections on
a 64-bit report link, both on a 1.0625 GHz core clock (941 ps). A 32-bit
AHB-Lite subordinate on a 500 MHz fabric clock holds its configuration and
counters. Inside, the top (``goldfinch``) holds one transform partition
(``range_xform``, instance ``u_xform``) and four instances of one bank tile
partition (``bank_tile``, ``u_tile0`` to ``u_tile3``), each hardened on its
own and read by the top through its abstract and timing views. The behaviour
at the ports and the register map are specified in the Goldfinch-RDP
interface, and the design, floorplan and power plan in the Goldfinch-RDP
specification.

Figures below come from run clean-r5, a ``make -j2 signoff
FLOW_THREADS=6`` at commit b2cb488 from an empty build folder, in which the
three levels were routed and signed off together. Paths such as
build/route/NAME are those of that run's build folder. The pin tables are
read from the databases by scripts/pin_plan.py, which prints them. The
clock leads, port register skew and static drops under Clocks and Power
are those of clean-r10, a run of the same kind at df28bdf.


Pins of the block
-----------------

The block should be placed with its west edge towards the modem, its east
edge towards the consumer of the reports and its north edge towards the AHB
fabric. Signal pins are on M4 (west and east edges) and M5 (north and south
edges).

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 34 12

   * - Port group
     - Edge
     - Layer
     - Span along the edge (um)
     - Ports
   * - ``rpt_*``
     - east
     - M4
     - 148.092 to 154.332
     - 66
   * - ``ahb_*``
     - north
     - M5
     - 80.508 to 90.684
     - 93
   * - ``scan_in``
     - south
     - M5
     - 0.828 to 318.396
     - 96
   * - ``scan_out``
     - south
     - M5
     - 92.700 to 283.548
     - 96
   * - ``core_clk``
     - south
     - M5
     - 96.732
     - 1
   * - ``scan_en``
     - south
     - M5
     - 96.828
     - 1
   * - ``core_rst_n``
     - south
     - M5
     - 181.308
     - 1
   * - ``fabric_rst_n``
     - south
     - M5
     - 181.404
     - 1
   * - ``fabric_clk``
     - south
     - M5
     - 181.500
     - 1
   * - ``in_*``
     - west
     - M4
     - 144.348 to 158.172
     - 73

The table comes from the top's floorplan database of clean-r5
(build/route/goldfinch/floorplan.odb), in which the pins are placed, and
the routed database of the same run gives the same signal rows. The supply
pins are added by the grid stage. In clean-r5 they are the M9 straps over
the die and the ends of the M1, M2, M6 and M8 supply wires at the east and
west edges. The SoC connects the supplies on M9 at the bump sites listed
under Power.


Pins of the partitions
----------------------

A partition's pins are placed once by its floorplan stage. The tables
below come from the routed databases of clean-r5, those named under Clocks,
and the placed databases of the same run (build/bank_tile/placed.odb,
build/range_xform/placed.odb) give the same tables. Spans are pin centres
from the edge's west or south end. The supply pins are bands of 0.032 um M6 wires
across the full width on the partition's own tracks, one pin shape a wire.

``bank_tile`` (122.040 x 133.126 um), every signal port on the north edge,
which faces the spine in all four placements:

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 34 12

   * - Port group
     - Edge
     - Layer
     - Span along the edge (um)
     - Ports
   * - ``smp_*``
     - north
     - M5
     - 42.972 to 69.084
     - 54
   * - ``scan_out``
     - north
     - M5
     - 44.412 to 45.852
     - 16
   * - ``scan_en``
     - north
     - M5
     - 45.948
     - 1
   * - ``rst_n``
     - north
     - M5
     - 46.716
     - 1
   * - ``lrs_*``
     - north
     - M5
     - 46.812 to 80.988
     - 17
   * - ``lrq_*``
     - north
     - M5
     - 48.348 to 50.268
     - 13
   * - ``frm_*``
     - north
     - M5
     - 50.364 to 52.668
     - 17
   * - ``det_*``
     - north
     - M5
     - 52.764 to 58.524
     - 46
   * - ``brs_*``
     - north
     - M5
     - 58.620 to 61.020
     - 19
   * - ``brq_*``
     - north
     - M5
     - 61.116 to 62.076
     - 11
   * - ``sts_*``
     - north
     - M5
     - 68.508 to 68.796
     - 4
   * - ``tile_id``
     - north
     - M5
     - 68.892 to 68.988
     - 2
   * - ``scan_in``
     - north
     - M5
     - 79.452 to 80.892
     - 16
   * - ``core_clk``
     - north
     - M5
     - 81.084
     - 1
   * - ``VDD``
     - across
     - M6
     - y = 2.768 to 132.368, 100 wires
     - 1
   * - ``VSS``
     - across
     - M6
     - y = 2.832 to 132.432, 100 wires
     - 1

``range_xform`` (89.964 x 180.106 um), ingress on the west edge and every
other port on the east edge, which faces the spine:

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 34 12

   * - Port group
     - Edge
     - Layer
     - Span along the edge (um)
     - Ports
   * - ``core_clk``
     - east
     - M4
     - 60.060
     - 1
   * - ``scan_en``
     - east
     - M4
     - 60.252
     - 1
   * - ``scan_in``
     - east
     - M4
     - 60.444 to 64.092
     - 20
   * - ``frm_*``
     - east
     - M4
     - 70.620 to 98.268
     - 38
   * - ``sts_*``
     - east
     - M4
     - 70.812 to 96.924
     - 5
   * - ``scan_out``
     - east
     - M4
     - 71.580 to 96.732
     - 20
   * - ``rng_*``
     - east
     - M4
     - 74.268 to 95.580
     - 81
   * - ``rst_n``
     - east
     - M4
     - 95.772
     - 1
   * - ``in_*``
     - west
     - M4
     - 83.100 to 96.924
     - 73
   * - ``VDD``
     - across
     - M6
     - y = 2.768 to 175.376, 132 wires
     - 1
   * - ``VSS``
     - across
     - M6
     - y = 2.832 to 175.440, 132 wires
     - 1

The tables are printed by::

    PIN_PLAN_DATABASES="build/route/goldfinch/floorplan.odb build/route/bank_tile/final.odb build/route/range_xform/final.odb" \
        openroad -python -exit scripts/pin_plan.py


Port timing
-----------

Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load, and
its delay counts from the mean clock arrival at the registers of the level
that is timed. Minimum delays are 0.

Block
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Group
     - Mode
     - Input delay
     - Output delay
     - Left inside the block
   * - ``in_*``
     - ``func``, ``shift``
     - 515 ps
     - 515 ps
     - 426 ps less uncertainty
   * - ``rpt_*``
     - ``func``, ``shift``
     - 425 ps
     - 425 ps
     - 516 ps less uncertainty
   * - ``ahb_*``
     - ``func``, ``shift``
     - 800 ps
     - 800 ps
     - 1,200 ps of the 2 ns fabric period less uncertainty
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 100 ps
     - 100 ps
     - nominal, no scan data moves
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``shift``
     - 4.0 ns
     - 4.0 ns
     - 6 ns of the 10 ns shift period less uncertainty
   * - ``core_rst_n``, ``fabric_rst_n``
     - both
     - bounded by one period of their clock, no hold check
     -
     - asynchronous at the pin

The SoC must deliver ``in_valid``, ``in_data``, ``in_sof`` and ``in_beam``
at the block's pins within 515 ps of the clock edge at the block's registers,
and it has 515 ps to take ``in_ready`` from the pin to the modem. The report
link and the AHB signals work in the same way with their own figures. The
scan ports of the partitions pass straight to the block's scan pins with no
register in the top.

Partitions
~~~~~~~~~~

Every partition port is registered inside its partition, so a port path is
a register in the partition, wire in the top and at most one register of the
top. The split of the period between the two sides is derived in the
Goldfinch-RDP specification, section Partition port budgets. The partitions'
constraints (constraints/bank_tile.*.sdc, constraints/range_xform.*.sdc)
hold the outside share as the port delay. The inside share is what remains
of the period for the wire between pin and flop, the flop's setup or clock
to output and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - Ports
     - Mode
     - Outside (port delay)
     - Inside
     - Outside is
   * - tile: ``smp_*``, ``frm_*``, ``lrs_*``, ``brq_*``, ``rst_n``,
       ``tile_id``; transform: ``frm_*``, ``rst_n``
     - ``func``
     - 612 ps input
     - 329 ps (35%)
     - top register, crossbar logic, spine wire
   * - tile: ``lrq_*``, ``brs_*``, ``det_*``, ``sts_*``; transform:
       ``rng_*``, ``sts_*``
     - ``func``
     - 612 ps output
     - 329 ps (35%)
     - spine wire, crossbar logic, top register
   * - transform: ``in_valid``, ``in_data``, ``in_sof``, ``in_beam``,
       ``in_ready``
     - ``func``
     - 609 ps
     - 332 ps (35%)
     - 515 ps outside the die and 94 ps of top wire
   * - both: ``scan_in``, ``scan_out``
     - ``func``
     - 612 ps
     - 329 ps
     - nominal, timed for the chain ends only
   * - both: ``scan_en``, ``scan_in``, ``scan_out``
     - ``shift``
     - 5.0 ns
     - 5.0 ns
     - 4.0 ns outside the die and 1.0 ns of top wire
   * - both: every functional port
     - ``shift``
     - 6.0 ns
     - 4.0 ns
     - no functional data in shift

The ``tile_id`` inputs are tied by the top and carry no timing in use. One
set of tile constraints must hold in all four tile placements, so the
outside share covers the farthest of the four.

Measured slack of the port groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables give the worst slack of the paths through each port group at
each instance in the flat timing run of clean-r5 (make own-flat-timing,
which make signoff runs beside the top's sign-off). It reads both levels
with each partition instance's own SPEF. Each cell holds the worst setup slack and
then the worst hold slack over the SS and FF corners, in ps. A constant
group has no constrained path because every pin of it is held, ``tile_id``
by the top's tie cells and ``scan_en`` by the case analysis of ``func``.
The run prints the same figures per corner in
build/own/flat_timing/summary.txt.

In ``func``:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Group
     - ``u_tile0``
     - ``u_tile1``
     - ``u_tile2``
     - ``u_tile3``
     - ``u_xform``
   * - ``smp_*``
     - +435.9 / +46.8
     - +328.1 / +5.5
     - +429.9 / +44.3
     - +301.3 / +9.9
     - no such ports
   * - ``frm_*``
     - +387.7 / +40.2
     - +474.6 / +6.2
     - +400.2 / +38.2
     - +455.2 / +3.6
     - +444.2 / +62.2
   * - ``lrs_*``
     - +624.3 / +43.9
     - +567.1 / +2.4
     - +613.9 / +40.0
     - +574.2 / +14.1
     - no such ports
   * - ``brq_*``
     - +589.6 / +56.4
     - +648.4 / +3.0
     - +602.6 / +36.2
     - +567.4 / +26.2
     - no such ports
   * - ``lrq_*``
     - +395.7 / +85.7
     - +311.0 / +128.1
     - +413.0 / +71.3
     - +325.1 / +110.5
     - no such ports
   * - ``brs_*``
     - +377.8 / +66.4
     - +166.0 / +134.4
     - +384.5 / +73.8
     - +220.8 / +121.4
     - no such ports
   * - ``det_*``
     - +576.8 / +41.6
     - +503.8 / +53.5
     - +574.3 / +41.4
     - +558.8 / +10.4
     - no such ports
   * - ``sts_*``
     - +606.7 / +47.7
     - +455.1 / +57.1
     - +621.8 / +48.8
     - +480.2 / +28.1
     - +274.3 / +64.8
   * - ``rng_*``
     - no such ports
     - no such ports
     - no such ports
     - no such ports
     - +241.3 / +52.0
   * - ``in_*``
     - no such ports
     - no such ports
     - no such ports
     - no such ports
     - +50.9 / +9.7
   * - ``rst_n``
     - +508.2 / +125.8
     - +431.4 / +130.8
     - +565.8 / +103.8
     - +412.5 / +142.7
     - +595.1 / +78.5
   * - ``tile_id``
     - constant, not timed
     - constant, not timed
     - constant, not timed
     - constant, not timed
     - no such ports
   * - ``scan_en``
     - constant, not timed
     - constant, not timed
     - constant, not timed
     - constant, not timed
     - constant, not timed
   * - ``scan_in``
     - +369.1 / +119.5
     - +359.0 / +72.4
     - +329.5 / +123.0
     - +315.5 / +76.2
     - +446.6 / +48.5
   * - ``scan_out``
     - +392.4 / +151.2
     - +295.4 / +209.0
     - +358.0 / +154.6
     - +347.8 / +181.0
     - +432.2 / +108.5

In ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Group
     - ``u_tile0``
     - ``u_tile1``
     - ``u_tile2``
     - ``u_tile3``
     - ``u_xform``
   * - ``smp_*``
     - +9223.2 / +46.8
     - +9115.4 / +5.5
     - +9217.2 / +44.3
     - +9088.6 / +9.9
     - no such ports
   * - ``frm_*``
     - +9175.0 / +40.2
     - +9261.9 / +6.2
     - +9187.5 / +38.2
     - +9242.5 / +3.6
     - +9231.5 / +62.2
   * - ``lrs_*``
     - +9411.6 / +43.9
     - +9354.4 / +2.4
     - +9401.2 / +40.0
     - +9361.5 / +14.1
     - no such ports
   * - ``brq_*``
     - +9377.0 / +56.4
     - +9435.7 / +3.0
     - +9389.9 / +36.2
     - +9354.7 / +26.2
     - no such ports
   * - ``lrq_*``
     - +9183.0 / +85.7
     - +9098.3 / +128.1
     - +9200.2 / +71.3
     - +9112.4 / +110.5
     - no such ports
   * - ``brs_*``
     - +9165.1 / +66.4
     - +8953.3 / +134.4
     - +9171.8 / +73.8
     - +9008.1 / +121.4
     - no such ports
   * - ``det_*``
     - +9364.2 / +41.6
     - +9291.1 / +53.5
     - +9361.6 / +41.4
     - +9346.1 / +10.4
     - no such ports
   * - ``sts_*``
     - +9394.0 / +47.7
     - +9242.4 / +57.1
     - +9409.1 / +48.8
     - +9267.5 / +28.1
     - +9061.6 / +64.8
   * - ``rng_*``
     - no such ports
     - no such ports
     - no such ports
     - no such ports
     - +9028.6 / +52.0
   * - ``in_*``
     - no such ports
     - no such ports
     - no such ports
     - no such ports
     - +8838.2 / +9.7
   * - ``rst_n``
     - +9295.5 / +125.8
     - +9218.7 / +130.8
     - +9353.1 / +103.8
     - +9199.8 / +142.7
     - +9382.4 / +78.5
   * - ``tile_id``
     - constant, not timed
     - constant, not timed
     - constant, not timed
     - constant, not timed
     - no such ports
   * - ``scan_en``
     - +3579.9 / +286.1
     - +2226.1 / +914.2
     - +3374.5 / +387.8
     - +2258.4 / +906.3
     - +3982.7 / +100.6
   * - ``scan_in``
     - +5256.4 / +119.5
     - +5246.3 / +72.4
     - +5216.8 / +123.0
     - +5202.8 / +76.2
     - +5333.9 / +48.5
   * - ``scan_out``
     - +5279.7 / +151.2
     - +5182.6 / +209.0
     - +5245.3 / +154.6
     - +5235.1 / +181.0
     - +5319.5 / +108.5

Every port group meets setup and hold at every instance in clean-r5. The
least setup slack is +50.9 ps at SS, on the ingress path from ``in_valid``
to ``u_xform/u_ingress.port_count[7]_reg``, on which the top's buffers
between the two pins take 40.8 ps of the 94 ps of top wire in the budget.
The least hold slack is +2.4 ps at FF, from the crossbar register
``u_map_xbar.lrs_data[25]_reg`` to ``u_tile1/u_lane.lrs_data_q[9]_reg``.
Over every path of the flat design the worst setup slack is +21.1 ps at SS
and the worst hold slack +2.0 ps at FF, and neither path passes a partition
port.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Clock
     - Period
     - Pins
     - Notes
   * - ``core_clk``
     - 941 ps
     - block south edge; tile north edge, transform east edge
     - setup uncertainty 28.3 ps, hold 8 ps
   * - ``fabric_clk``
     - 2.0 ns
     - block south edge only
     - asynchronous to ``core_clk``, setup uncertainty 60 ps, hold 8 ps
   * - both in ``shift``
     - 10 ns
     - as above
     - setup uncertainty 300 ps, hold 8 ps

The two clocks may come from unrelated sources. Every crossing between them
is synchronized inside the block and bounded by one period of the receiving
side's clock with no hold check, and no scan chain mixes them. The block
divides no clock and forwards none, and the partitions see ``core_clk``
only.

Each level builds its own clock tree. The top hangs each partition's
``core_clk`` pin on its own tree ahead of the mean arrival at its registers
by the partition's mean clock latency of the port registers, which the
partition's views stage writes for each corner (NAME_CORNER.latency in
build/route/NAME). Both ends of a port path then see the clock together.
The tree step chooses these taps on estimated wires. Once routed, the
register tree comes out faster than estimated and the long taps to the east
tiles do not, so the routed top's ECO aligns the partitions again on
extracted wires. It adds BUFx12 stages ahead of the buffer that drives the
two tree roots, which clock every top register and the report FIFO later
and no partition, while a partition's port registers are more than 35 ps
late at FF, and then BUFx12 pads ahead of the clock buffer of any partition
more than 5 ps early at FF. In clean-r10 it added neither. The leads below
are those of the routed partitions of clean-r10
(build/route/bank_tile/final.odb with sha256 ab97a706...,
build/route/range_xform/final.odb with sha256 656dfd02...).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Partition clock pin lead
     - SS
     - TT
     - FF
   * - ``bank_tile``
     - 285.5 ps
     - 216.6 ps
     - 177.3 ps
   * - ``range_xform``
     - 221.7 ps
     - 168.6 ps
     - 137.9 ps

The top must hold every port register, its own and the partitions' port
registers seen through these leads, within 47.05 ps of the mean arrival on
``core_clk`` (5% of the period) and within 100 ps on ``fabric_clk``. The
mean is that of all the level's registers on the clock, and a port register
is any register on a path from an input or to an output, through logic as
well as buffers. In the sign-off of clean-r10 the 216 core port registers
lie within 28.7 ps of the mean at SS, 31.1 ps at TT and 33.9 ps at FF. The
farthest is a lane queue's ``entry[76]`` in the report merge at SS and the
counters' ``frames[11]`` at TT and FF, both late. The project's clock group
check puts the partitions' port registers, seen through the leads, 16.3 ps
apart at SS and 27.2 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Partition clock pin in clean-r10
     - Arrival at SS
     - Arrival at FF
     - Port registers at SS, FF
   * - ``u_tile0``
     - 239.3 ps
     - 158.6 ps
     - 524.8 ps, 335.9 ps
   * - ``u_tile1``
     - 244.1 ps
     - 175.3 ps
     - 529.6 ps, 352.6 ps
   * - ``u_tile2``
     - 234.7 ps
     - 153.8 ps
     - 520.2 ps, 331.1 ps
   * - ``u_tile3``
     - 251.0 ps
     - 181.0 ps
     - 536.5 ps, 358.3 ps
   * - ``u_xform``
     - 311.3 ps
     - 208.3 ps
     - 533.0 ps, 346.2 ps

These are the clock group check's arrivals, midway between early and late
at each corner, against mean register arrivals of 501.3 ps at SS and
320.1 ps at FF. On ``fabric_clk`` the port registers lie within 1.8 ps of
the mean.


Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins. Each is synchronized inside to its own clock by a two-flop
synchronizer and then acts synchronously, because no ASAP7 scan flop has an
asynchronous reset. The clock must therefore run while its reset is
asserted, and the reset must be held low for at least four cycles of that
clock. The top registers the synchronized core reset once more for each
partition and drives the partition's ``rst_n`` port from that register.

The two domains can be reset together or alone, in any order. A reset of
one domain alone does this at the ports:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Core reset alone
     - Fabric reset alone
   * - ``in_ready``
     - low from the fourth ``core_clk`` edge after the pin falls, then low
       until a configuration transfer that started after the reset has
       completed
     - unchanged
   * - ``rpt_valid``, ``rpt_data``
     - ``rpt_valid`` low from the third ``core_clk`` edge after the pin
       falls, a record on offer is withdrawn, the frames in flight are lost
     - unchanged
   * - ``ahb_hreadyout``
     - unchanged, transfers are served
     - low while the internal reset is asserted and for one cycle after it,
       except the second cycle of an ERROR response already under way, and
       a transfer presented in the reset then completes on the reset values.
       ``ahb_hready`` must be high at one or more edges of the power-up
       reset
   * - ``ahb_hrdata``
     - counters read 0 once the next status transfer has completed,
       ``STATUS[0]`` reads 0 until a configuration transfer that started
       after the reset has completed
     - registers read their defaults, counters 0 until the next status
       transfer, ``STATUS[0]`` 0 until a configuration transfer that started
       after the reset has completed

Each instance should have its own pair of reset pins, so that one carrier's
block can be reset without stopping the other. The full effect of each reset
is listed in the Goldfinch-RDP interface, section Resets.


Scan
----

The block is full scan with ASAP7 scan flops. Chains are stitched by
placement at each level, hold at most 400 flops and never mix clock domains.
The partitions' chains pass straight to top-level ports, which gives the
block 96 scan inputs and 96 scan outputs.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Scan ports
     - Level
     - Chains
     - Flops a chain (routed run)
   * - ``[15:0]`` and ``[95:92]``
     - ``u_xform``
     - 20
     - 338 or 339 (clean-r5)
   * - ``[16t + 31 : 16t + 16]``
     - ``u_tile``\ t, t = 0 to 3
     - 16 each
     - 298 or 299 (clean-r5)
   * - ``[90:80]``
     - top, ``core_clk``
     - 11
     - 375 or 376 (clean-r5)
   * - ``[91]``
     - top, ``fabric_clk``
     - 1
     - 186 (clean-r5)

``scan_en`` is held at 0 in ``func``, and the clock gates take their test
enable from it. In ``shift`` both clocks run at 10 ns, ``scan_en`` arrives
4.0 ns after either clock, and the scan ports are timed at 4.0 ns each way,
which leaves 1.0 ns of top wire to the partitions' scan ports (5.0 ns). The
two clocks stay asynchronous in ``shift``. The functional timing views carry
no arc on ``scan_en``, and the shift views described under Hand-off views
carry its setup and hold checks and those of the scan ports.


Power
-----

Each level has one supply pair, VDD and VSS, at 0.63 V at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level
     - Supply pins
     - Static drop limit
     - Fed from
   * - ``bank_tile``
     - M6, 100 wires a rail
     - 1% (6.3 mV)
     - the top's M7 strap pairs, every 10.8 um, one pair on the
       partition's centre line
   * - ``range_xform``
     - M6, 132 wires a rail
     - 1% (6.3 mV)
     - the top's M7 strap pairs, every 10.8 um, one pair on the
       partition's centre line
   * - ``goldfinch``
     - M9 mesh, straps of 1.778 um every 5.556 um
     - 2% (12.6 mV)
     - the SoC's bumps

The drops of the two levels add along any path from a bump to a partition
cell, so the 3% limit on each rail is shared as 2% in the top and 1% in a
partition, counted from the bump sites. The drop in the package and bumps is
outside it. The top's analysis counts every partition copy's current at
the power of that partition's own sign-off run, 54.4 mW a tile and
46.9 mW for the transform, which sign-off hangs on the middle of each of the
partition's M6 supply wires. The project's own check
(``make own-ir-combined``) adds the top's worst drop to each partition's.
All of them meet their limits in clean-r10.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Static drop in clean-r10
     - VDD
     - VSS
     - Limit
   * - ``bank_tile``
     - 0.419% (2.64 mV)
     - 0.393% (2.48 mV)
     - 1%
   * - ``range_xform``
     - 0.738% (4.65 mV)
     - 0.715% (4.51 mV)
     - 1%
   * - ``goldfinch``, with the partitions' current
     - 1.504% (9.48 mV)
     - 1.646% (10.4 mV)
     - 2%
   * - top and ``range_xform``
     - 2.243%
     - 2.361%
     - 3%

The SoC must feed each rail on M9 at one bump site every 50 um in x and y,
at the sites below. Each bump must land on a pad at least 16 um square that
joins every M9 strap of its rail under it, three straps at the 5.556 um
pitch. Sign-off feeds each pad at points 2 um apart along those straps
(signoff/goldfinch.toml, written by scripts/flow/bump_sources.py). On the
same layout a single feed point on one strap at each site gives about 0.75
points more drop (2.396% on VSS in clean-r8), because the current crowds
into the thin M9 round the point.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Rail
     - Sites (um from the block's origin)
     - Count
   * - VSS
     - (25 + 50i, 25 + 50j), i = 0 to 6, j = 0 to 5
     - 42
   * - VDD
     - (50 + 50i, 50 + 50j), i = 0 to 6, j = 0 to 5
     - 42

The M8 and M9 straps of each rail pass through its sites. For IR analysis the 43 macros
count 63 mW (40 x 1.5 mW plus 3 x 1.0 mW), about 100 mA at 0.63 V, and the
cell power comes from the sign-off's workload run.


Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signal layers
     - Supply
   * - ``bank_tile``, ``range_xform``
     - M1 to M6, every third M6 track left to the top
     - M1 and M2 rails, M5 strap pairs, M6 pin wires
   * - ``goldfinch``
     - M1 to M7
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh

M6 is horizontal with a 0.064 um pitch. In a partition's own coordinates the
top owns the tracks at y = 0.016 um plus a multiple of 0.192 um, and the
partition keeps those at 0.080 and 0.144 um. The top runs the crossbar,
range and report buses over the tiles on M7 and on these reserved tracks.
The block uses every layer up to M9 over its whole outline, so the SoC must
route no signal across it.


Two instances
-------------

The SoC carries two instances, one for each 400 MHz carrier. They are the
same hard block with the same views, and nothing passes between them. Each
instance needs its own:

* modem stream on ``in_*`` and report consumer on ``rpt_*``
* 4 KB AHB window on ``ahb_*``
* pair of resets, ``core_rst_n`` and ``fabric_rst_n``
* 96 scan inputs and 96 scan outputs, 192 of each for the two
* set of 42 VDD and 42 VSS bump sites

The two can share one core clock source and one fabric clock source, each
balanced to its own instance. A typical start of an instance is to release
both resets, read ``ID``, write the configuration, wait until ``STATUS[0]``
reads 1 and then let the modem send frames.


Hand-off views
--------------

``make handoff`` routes every level as ``make signoff`` does, writes the
partitions' shift views (``make shift-views-NAME``) and then runs
scripts/handoff.sh, which collects each level's views from build/route/NAME
into build/handoff/NAME. The script stops with ``HANDOFF FAIL`` and a list
of the missing files when any input is missing, before it changes any
folder. It can also be run alone on the levels given, for example
``bash scripts/handoff.sh bank_tile range_xform``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Partitions
     - Top
   * - GDS
     - NAME.gds
     - goldfinch.gds, the partitions' GDS streamed in
   * - LEF
     - NAME.lef, the abstract that the top reads
     - none, the flow writes no abstract of the top
   * - Liberty, ``func``
     - NAME_SS.lib, NAME_TT.lib, NAME_FF.lib from the views stage
     - goldfinch_SS.lib, goldfinch_TT.lib, goldfinch_FF.lib, written by the
       script
   * - Liberty, ``shift``
     - NAME_shift_SS.lib, NAME_shift_TT.lib, NAME_shift_FF.lib from the
       shift_views stage
     - goldfinch_shift_SS.lib, goldfinch_shift_TT.lib,
       goldfinch_shift_FF.lib, written by the script
   * - clock pin lead
     - NAME_SS.latency, NAME_TT.latency, NAME_FF.latency
     - none
   * - netlist
     - NAME.v
     - goldfinch.v
   * - SPEF
     - NAME_SS.spef, NAME_FF.spef
     - goldfinch_SS.spef, goldfinch_FF.spef
   * - SDC
     - NAME.func.sdc, NAME.shift.sdc
     - goldfinch.func.sdc, goldfinch.shift.sdc
   * - manifest
     - manifest.txt
     - manifest.txt

Each Liberty view times one mode:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Views
     - Constraints
     - Arcs
   * - ``func``
     - NAME.func.sdc
     - every functional port at its functional budget, ``scan_in`` and
       ``scan_out`` at the nominal budget, none on ``scan_en``
   * - ``shift``
     - NAME.shift.sdc
     - setup and hold on ``scan_en`` and on every ``scan_in``, clock to
       output on every ``scan_out``, each at the shift budget, and the
       functional ports at the shift budgets of Port timing

The functional constraints hold ``scan_en`` at 0 by case analysis, so the
functional views leave its pin without a timing arc. The shift constraints
set no case analysis and give ``scan_en`` its input delay, so its arcs reach
the scan flops' scan enables and the clock gates' test enables. The top's
shift constraints time ``scan_en`` on both clocks and the ports of chain 91
on ``fabric_clk``. Both modes' views hold one cell under the level's name,
so a timing session reads the views of one mode only. The top's layout flow
reads the partitions' functional views, and the shift views are written by a
stage of their own that nothing in the flow reads.

Every Liberty view is written in its own session with one corner loaded,
from its mode's constraints without ``set_driving_cell``, which the timing
model would otherwise count into every arc. The top's views read its final
netlist, the partitions' LEF and Liberty of the same corner and mode and its
SPEF, with the parasitics read before the constraints so that the port
delays count from the propagated mean clock arrival. The kit has one set of
extraction rules, so both SPEF files hold the same extraction and the
typical views read the slow corner's file. The shift_views stage and
scripts/handoff.sh read every shift view back with scripts/flow/scan_arcs.py
and fail when ``scan_en`` or a ``scan_in`` pin lacks a setup or a hold arc,
or a ``scan_out`` pin lacks a clock to output arc. The manifest names the
routed database that the views come from with its sha256, and lists every
file with its size and sha256. The script fails if that database changes while
the views are collected, and a level's folder is replaced only when all its
views are written.

In clean-r5 scripts/handoff.sh wrote the folders of all three levels. The
partitions' manifests name the databases given under Clocks and list 13
files each, and the top's manifest names build/route/goldfinch/final.odb
(sha256 3ab7c73e...) and lists 9 files, among them the three Liberty views
that the script wrote. Those hand-offs had no shift views. With them a
partition's manifest lists 16 files and the top's 12.


Abstracts
---------

A partition's abstract (build/route/NAME/NAME.lef) is written from its
routed database by the views stage. It keeps the partition's M6 wires as
obstructions, closes the partition's own M6 tracks with strips and leaves
the top's tracks open. On M1 to M5 it merges the obstructions into one
rectangle a layer, except in a 0.3 um strip along each pin edge on the pin
layers and their neighbours, where every shape of the layout is kept
(scripts/flow/clear_pin_obs.py, scripts/flow/coarse_obs.py):

* each pin's own wire inside the strip is added to the pin as extra
  rectangles, so that the top's router can connect to it and never routes
  another net over it
* supply strap ends, macro shapes, other wires and the routing blockages
  between edge pins on the pin layer stay obstructions
* the routing blockages beside each pin on the layers next to its own,
  which only steer the partition's router, are taken out before the
  abstract is written, because written as obstructions they would cover the
  pins from above and below

``make own-abstract-check`` compares each partition's abstract with its
routed database (scripts/own/abstract_check.sh). It requires that every
pin rectangle of the abstract is a shape of the same pin, or lies wholly on
that pin's own net in the layout; that every pin shape of the layout is in
the abstract; that every layout shape on M3 to M6 within 2 um of the
outline, wires, vias, supply wires, pins and macro and cell geometry
included, is covered by the abstract's pin and obstruction shapes; and that
no partition shape and no abstract obstruction lies on a reserved M6 track.
An unreadable line of the abstract or a missing file fails the check.
tests/own/abstract_check/fault.sh moves a pin shape, adds a pin rectangle
on another pin's shape and one outside the outline, removes an obstruction,
adds an obstruction on a reserved track, adds a line that the check cannot
read and names a missing file, and each of these must fail it.

The abstracts of top-r5's partitions (tile-r12, xform-r10) left the pin
wires and strap ends in the strip out, and the top's sign-off found a short
of VSS to smp_data[3] and two M5 markers at the south tiles' spine edge,
where top wires ran over a tile's strap end and beside a pin wire that the
abstract did not show. In clean-r5 the check passed on both abstracts
with no finding, as build/own/abstract_check/NAME.log records.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Partition
     - Pin shapes
     - Obstructions
     - Layout shapes checked
     - Findings
   * - ``bank_tile``
     - 636
     - 5,313
     - 39,166
     - 0
   * - ``range_xform``
     - 744
     - 7,638
     - 46,965
     - 0

An abstract leaves out:

* the partition's wiring below M6 shape by shape, which the top may not use
  over a partition in any case
* the timing inside the partition: the top is timed through the Liberty
  model, which holds the port arcs only, and paths inside a partition are
  seen only in the flat timing run
* the partition's clock tree, which reaches the top as one lead a corner
* the supply drop inside the partition, which only the combined IR check
  adds to the top's
* coupling between the top's wires on M7 and the reserved M6 tracks and the
  partition's wires below them, which neither level's extraction sees


Estimates
---------

The kit's Liberty for the three SRAM macros (``fakeram_256x64``,
``fakeregfile_64x64``, ``fakeregfile_32x46``) is typical only, and their
paths carry a 10% derate at every corner. Every timing figure on a path
into or out of an SRAM is therefore an estimate: the tiles' corner-turn,
clutter and map paths, the map read path through ``brq_*`` and ``brs_*``
(edges 2 to 5 of the read), the transform's IFFT delay lines, the top's
report FIFO, the SRAM hold margins and the clock lead that meets them. The
partitions' timing views and the top's timing with them inherit these
estimates. The IR figures rest on the assumed macro power of 1.5 mW and
1.0 mW and are estimates too.
