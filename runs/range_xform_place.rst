range_xform placement
=====================

The transform is sized at the floorplan from its netlist at 55% and 1:2,
with the two delay memories stacked in the south-west corner, pins facing
east, the ``in_`` ports in the middle third of the west edge and all other
ports in the middle third of the east edge. The flow stopped at global
placement on the first two netlists, because the chains did not fit, and
placed the third, run xform-3, shown in runs/range_xform_placed.png.

Scan chains
-----------

::

    FLOW FAIL: chain 0 would hold 418 flops      (xform-1, 6,692 flops)
    FLOW FAIL: chain 0 would hold 423 flops      (xform-2, 6,777 flops)

The RTL gave the transform 16 scan ports, and 16 chains of at most 400 hold
6,400 flops. The flops grew past that when the reciprocal and twiddle
multipliers took their pair-sum stage. The flow cannot add scan ports, so the
RTL now gives the transform 20, and xform-3 stitches 6,778 flops into 20
chains of 338 or 339.

Diagnostic placement
--------------------

To judge the floorplan and timing meanwhile, global and detailed placement
were run once more on each netlist from a scratch copy of the stage scripts
that allows chains of up to 440 flops. These databases are not flow results,
and the floorplan check fails on them for the chains alone::

    utilization 55.0% (cells 8756 um2, core 16255 um2, macros 336 um2), target 55%
    FAIL: chain 0 holds 401 flops, the limit is 400

xform-2 placed at -4.9 ps WNS and -27 ps TNS, with no routing overflow. The
worst paths were in the twiddle multipliers, inside the 5% target::

    -4.9  u_fft.g_stage[4].u_stage.g_twiddle.u_cmul.imag_pair[0][9]_reg
    -7.2  u_fft.u_stage2.g_twiddle.u_cmul.imag_slice[0][5]_reg/QN ->
          u_fft.u_stage2.g_twiddle.u_cmul.imag_pair[0][30]_reg/D   21 levels (xform-1)

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Outline (um)
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - xform-1
     - 64,205
     - 89.1 x 178.5
     - -7.2 (diagnostic)
     - -70 (diagnostic)
     - not measured
   * - xform-2
     - 66,114
     - 90.1 x 180.6
     - -4.9 (diagnostic)
     - -27 (diagnostic)
     - 55.0%
   * - xform-3
     - 65,664
     - 90.0 x 180.1
     - -0.4
     - -0.4
     - 55.9%

Placement
---------

xform-3 ran the whole flow on the netlist with 20 chains::

    utilization 55.9% (cells 8852 um2, core 16177 um2, macros 336 um2), target 55%
    scan: 20 chains hold 6778 of 6778 scan flops
    place: wns -0.4 ps, tns -0.4 ps, slvt 0.3%
    -0.4  21 levels  u_fft.g_stage[4].u_stage.g_twiddle.u_cmul.real_pair[0][8]_reg/QN ->
                     u_fft.g_stage[4].u_stage.g_twiddle.u_cmul.real_part[40]_reg/D

The floorplan check passes, global routing has no overflow and 216 of 65,509
cells are SLVT. The worst hold slack is -7.8 ps before hold repair. The early
sign-off run on xform-3 passes lock, placement, exceptions, constrained and
sdc with a configuration that names both modes and the transform's port
limits (609 ps for ``in_``, 612 ps for the rest, 5 ns for scan in shift),
which signoff/range_xform.toml does not have yet. Clock tree, routing and IR
drop have not been run.
