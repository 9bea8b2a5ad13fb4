Goldfinch-RDP integration notes
===============================

Goldfinch-RDP is a hard block of about 307 x 260 um that takes sensing
beam-frames from the modem on a 64-bit ingress link and returns detections on
a 64-bit report link, both on a 1.0625 GHz core clock. A 32-bit AHB-Lite
subordinate on a 500 MHz fabric clock holds its configuration and counters.
The SoC carries two instances, one for each 400 MHz carrier. The behaviour at
the ports and the register map are specified in the Goldfinch-RDP interface,
and the design, floorplan and power plan in the Goldfinch-RDP specification.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 42 30

   * - Group
     - Edge
     - Ports
     - Clock
   * - ingress
     - west
     - ``in_valid``, ``in_ready``, ``in_data[63:0]``, ``in_sof``,
       ``in_beam[5:0]``
     - ``core_clk``
   * - reports
     - east
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - ``core_clk``
   * - AHB-Lite
     - north
     - ``ahb_*``, 93 pins above the transform partition
     - ``fabric_clk``
   * - clocks, resets, scan
     - south
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``scan_in[95:0]``, ``scan_out[95:0]``
     - ``shift``, 10 ns

The block should be placed with its west edge towards the modem, its east edge
towards the consumer of the reports and its north edge towards the AHB
fabric. It routes on M1 to M7 and carries its supply mesh on M8 and M9, so
the abstract blocks every routing layer over the block and the SoC routes no
signal across it.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 941 ps
     - setup uncertainty 28.3 ps, hold uncertainty 8 ps
   * - ``fabric_clk``
     - 2.0 ns
     - asynchronous to ``core_clk``, setup uncertainty 60 ps
   * - both, in ``shift``
     - 10 ns
     - ``scan_en`` high, scan ports at 4 ns each way

The block divides no clock and forwards none. The two clocks may come from
unrelated sources, and all crossings between them are synchronized inside the
block.

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins. Each is synchronized inside to its own clock and acts synchronously.
Its clock must therefore run while it is asserted, and it must be held low
for at least four cycles of that clock. The two domains can be reset
independently and in any order, and the outcome of each reset alone is listed
in the Goldfinch-RDP interface, section Resets. Each instance should have its
own pair of reset pins so that one carrier's block can be reset without
stopping the other.


Port timing
-----------

The block's port budgets are the specification's limits below. Delays are
counted from the mean clock arrival at the block's registers, and each port
is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. Minimum delays
are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Group
     - Mode
     - Input delay
     - Output delay
     - Left inside the block
   * - ``in_*``
     - ``func``
     - 515 ps
     - 515 ps
     - 941 - 515 = 426 ps less uncertainty
   * - ``rpt_*``
     - ``func``
     - 425 ps
     - 425 ps
     - 941 - 425 = 516 ps less uncertainty
   * - ``ahb_*``
     - ``func``
     - 800 ps
     - 800 ps
     - 2,000 - 800 = 1,200 ps less uncertainty
   * - ``scan_*``
     - ``shift``
     - 4.0 ns
     - 4.0 ns
     - 10 - 4 = 6 ns less uncertainty

The ingress budget is large because the modem sits across the die. The SoC
must deliver ``in_valid``, ``in_data``, ``in_sof`` and ``in_beam`` at the
block's pins within 515 ps of the clock edge at the block's registers, and it
has 515 ps to take ``in_ready`` from the pin to the modem. The same holds for
the report link with 425 ps, and for the AHB signals with 800 ps of the 2 ns
fabric period. The scan ports of the partitions pass straight to the block's
scan pins with no register in the top.


Supply and IR drop
------------------

The block has one supply pair. It enters on M9 at the SoC's bump sites, one
per rail every 50 um in x and y, which is about 6 x 5 = 30 sites a rail over
the block. The block's static drop limit is 3% of the supply on each rail,
counted from the bump sites, so the drop in the package and bumps is outside
it. Inside the block the limit is shared as 2.0% in the top and 1.0% in each
partition, 12.6 mV and 6.3 mV at 0.63 V, because the drops of the two levels
add.

For IR analysis the 43 macros count 63 mW (40 x 1.5 mW plus 3 x 1.0 mW),
about 100 mA at 0.63 V. The cell power will come from the sustained workload
run and is not known yet.


Two instances
-------------

The two instances are the same hard block with the same views. Each has its
own modem stream, report stream, 4 KB AHB window, pair of resets and 96 scan
chains, and the SoC carries 192 scan inputs and 192 scan outputs for the two.
They can share one core clock source and one fabric clock source, each
balanced to its own instance. Nothing passes between the two instances.

A typical start of an instance is to release both resets, read ``ID``, write
the configuration, wait until ``STATUS[0]`` reads 1 and then let the modem
send frames.


Hand-off views
--------------

``make route-NAME`` writes each level's views into build/route/NAME/.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Levels
     - Status
   * - GDS
     - ``goldfinch``, ``bank_tile``, ``range_xform``
     - partitions built (runs tile-r4, xform-r3), top in progress
   * - LEF abstract
     - ``bank_tile``, ``range_xform``
     - built
   * - Liberty timing model
     - ``bank_tile``, ``range_xform``, at SS, FF and TT, one corner a session
     - built
   * - netlist
     - each level
     - partitions built
   * - SPEF
     - each level, one extraction written for SS and FF
     - partitions built
   * - SDC
     - each level, modes ``func`` and ``shift``
     - written (constraints/)

The Liberty models are written from the functional constraints without
``set_driving_cell``, since the timing model would count that cell's delay
into every arc. Each partition also writes the mean clock latency of its port
registers at each corner (NAME_CORNER.latency). The top hangs each
partition's clock pin on its tree that much ahead of its own registers, so
that both sides of a port path see the clock together.

The LEF abstract keeps the partition's wires as obstructions and leaves the
top's M6 tracks open. The flow removes from it the partition's own wiring
over its pins and the 0.3 um strip along each pin edge, in which the
partition routes only to its pins (scripts/flow/clear_pin_obs.py). With those
obstructions in place the top's router found no access point on some
transform inputs.

The pin plan and the partition port budgets are given in the specification,
sections Floorplan and Partition port budgets.


Not done yet
------------

The top's detailed route, GDS and sign-off, the flat timing run and the
combined IR check are not finished. The macro timing rests on typical-only
Liberty, and timing figures through an SRAM remain estimates.
