bank_tile placement
===================

The tile was taken through floorplan, power grid, global placement with scan
stitching and detailed placement at 941 ps, with its ten ``fakeram_256x64``
in two rows of five columns, the port band and all 218 ports on the north
edge, and every third M6 track left to the top. Four runs decided the present
floorplan and grid. The last one, tile-4, is shown in runs/bank_tile_placed.png.

Logic depth
-----------

tile-1 ran the first netlist at ``CFAR_WINDOW`` = 12 on an outline of
112 x 162 um. Repair left 371 endpoints failing, all in the Doppler twiddle
multiplier::

    place: wns -223.8 ps, tns -7144.1 ps
    u_doppler.u_stage2.g_twiddle.u_cmul.data_sum[2]_reg/QN ->
        u_doppler.u_stage2.g_twiddle.u_cmul.shared_high[26]_reg/D   27 levels

The product was formed in one cycle, so the flow could not recover it. The
multiplier was split into coefficient slices with a pair-sum stage (one more
cycle) in the RTL, and tile-2 onwards place with positive slack in the same
multiplier, now at 18 logic levels.

Outline and scan check
----------------------

tile-2 showed the floorplan check failing twice on an outline of
112 x 148.5 um::

    utilization 48.6% (cells 4659 um2, core 16609 um2, macros 7022 um2), target 52%
    FAIL: chain 0 ends on the synchronizer stage u_doppler.u_stage1.g_flops.line_re\[1\]\[39\]_reg

The chain test matched any name containing ``stage1``, which includes the
first Doppler FFT stage. Chain stitching and the check now match only a
register named ``stage1_reg``, the first stage of the synchronizer wrappers.
The outline height is now computed at the floorplan from the netlist's cell
area, with scan flops in place of plain ones, a 3% allowance for repair and
the 52% target, which gave 112.05 x 145.276 um and 53.1% at placement.

Supply pins on M6
-----------------

The first abstract of tile-3 had its supply pins on the M1 and M2 rail ends
and no M6 wire at all. pdngen had dropped every M6 wire::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (0.2400, 2.9440) - (0.3600, 2.9760) on VSS
    [DEBUG PDN-Via] Violates minimum enclosure rules: M5 (0.0190 0.0110) width 0.1200 - M6 (0.0110 0.0000) width 0.0320

pdngen wants the M5 enclosure of VIA56 inside the crossing, which a 0.032 um
M6 wire cannot give. The grid script now draws the M6 supply pins itself as
bands of eight single-width wires on the tile's own tracks every 5.376 um,
with a VIA56 at each crossing of an M5 strap of the same rail. The abstract
then carries 108 M6 pins a rail, and check_power_grid finds both rails
connected. The top lands its M7 straps on these pins with VIA67 cuts drawn the
same way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Overflow
     - Check
   * - tile-1
     - 112.05 x 162.016
     - -223.8
     - -7,144
     - not measured
     - not run
     - not run
   * - tile-2
     - 112.05 x 148.516
     - -1.6
     - -1.6
     - 48.6%
     - 0
     - failed
   * - tile-3
     - 112.05 x 145.276
     - +9.4
     - 0
     - 53.1%
     - 0
     - passed
   * - tile-4
     - 112.05 x 145.276
     - +5.2
     - 0
     - 53.1%
     - 0
     - passed

In tile-4 5 of 33,931 cells are SLVT. The worst hold slack is -8.0 ps with
ideal clocks and no hold repair, which the clock tree stage must take up.
The early sign-off run on tile-4 passes lock, placement, exceptions,
constrained and sdc with a configuration that names the ``func`` and
``shift`` modes and the tile's port limits. Without them both SDCs were read
as one mode, the clock came out at 10 ns, and sdc failed. Clock tree, routing, IR drop and the M6 pin spacing against the
kit's deck have not been run.
