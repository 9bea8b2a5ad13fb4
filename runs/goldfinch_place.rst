goldfinch placement
===================

The top was placed around early abstracts of the partitions: a LEF and an SS,
FF and TT Liberty view of each, written one corner a session from its placed
database and from its SDC without set_driving_cell, so every figure here is an
estimate. The tile's views come from run tile-4. Up to top-4 the transform's
came from the diagnostic run xform-2 and the runs were started stage by stage
with openroad, since make could not build the transform's views while its
chains did not fit. top-5 was built by make on the views of xform-3 and is
shown in runs/goldfinch_placed.png.

Outline
-------

The outline follows from the views: the transform at the west edge, centred
on the spine, and the four tiles in two rows around a 28 um spine, with 4 um
at the die edges and 10 um between partitions. South tiles are placed R0 on a
multiple of 0.192 um and north tiles MX with their top edge 0.032 um above
one, so each tile's free M6 tracks are the top's tracks 0, 3, 6 and so on;
the floorplan check holds every partition to that rule::

    outline 342.900 x 326.716 um, spine 28.008 um, tiles at x 104.544 and 226.800, y 4.032 and 177.316

At 112.05 x 145.3 um a tile and 90.1 x 180.6 um the transform are larger than
the specification's first estimates, so the die is 342.9 x 326.7 um against
the planned 307 x 260 um. The channels stay at 10.1 um and 4.0 to 4.3 um.

Scan ports in functional mode
-----------------------------

top-1 missed by 34.7 ps, only on scan ports::

    -34.7   scan_in[33] -> u_tile1/scan_in[1]
    -34.6   scan_in[17] -> u_tile0/scan_in[1]
     -7.5   u_cfg_sync.u_config.ack_reg/QN -> scan_out[90]

The functional SDC gave the scan ports 565 ps outside, although scan data
moves only in shift mode, which its own SDC times at 10 ns. They now take a
nominal 100 ps in functional mode, and top-2 placed at +29.0 ps.

Clock tree path in the views
----------------------------

In top-2 every path out of a partition arrived about 6 ns early::

    0.0  u_tile1/core_clk (bank_tile)
    -6059.6  u_tile1/lrq_valid (bank_tile)

write_timing_model had put the delay of the tile's unbuffered clock net
(6,197 ps) into a clock tree path of the view, and the top, on ideal clocks,
took it off every output arc. abstract.tcl now drops the clock tree path, so
the arcs count from an ideal clock as the top's registers do. top-3 timed
those paths for the first time and placed at +15.0 ps. Its worst paths are the
top's own detection counters, 12 levels from the report merge.

Port budgets
------------

With the partitions' own share in their views, the top's worst path into and
out of each partition in top-3 is as follows (top-4 is within 2 ps of it):

.. list-table::
   :header-rows: 1

   * - Partition
     - Placement
     - Into (ps)
     - Out of (ps)
   * - ``u_tile0``
     - R0, south-west
     - +430.3
     - +362.8
   * - ``u_tile1``
     - R0, south-east
     - +391.5
     - +302.8
   * - ``u_tile2``
     - MX, north-west
     - +477.2
     - +392.5
   * - ``u_tile3``
     - MX, north-east
     - +371.0
     - +328.0
   * - ``u_xform``
     - R0, west
     - +117.8
     - +187.1

The 612 ps budget holds in all four tile placements with at least 303 ps to
spare at placement, and the transform's 609 ps ingress budget with 118 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - top-1
     - -34.7
     - -86
     - -7.0
     - 0
   * - top-2
     - +29.0, outputs of partitions not timed
     - 0
     - -7.0
     - 0
   * - top-3
     - +15.0
     - 0
     - -7.0
     - 0
   * - top-4
     - +15.4
     - 0
     - -7.0
     - 0
   * - top-5
     - +42.2
     - 0
     - -7.1
     - 0

The early sign-off run passes once the configuration names both modes, the
partitions' views and port limits for the scan ports in functional mode and
for the functional ports in shift mode. signoff/goldfinch.toml has none of
these yet.

top-4 reads views whose M6 obstruction is split into strips over each
partition's own track pairs, leaving every third track free. Timing and
overflow are unchanged, and so is the global router's count of M6 resources
(482,042), which it gave with the whole-layer obstruction too. Whether the
router takes the reserved tracks over the partitions is therefore not shown
yet.

top-5 placed at +42.2 ps with no overflow on the transform's views from
xform-3 and 96 scan ports. Paths into the tiles keep at least 365 ps and
paths out of them at least 302 ps, and the transform's ingress and
``in_ready`` keep 160 ps. Clock trees, routing and IR drop have not been run
at this level.
