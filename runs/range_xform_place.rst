range_xform placement
=====================

The transform is sized at the floorplan from its netlist at 55% and 1:2,
with the two delay memories stacked in the south-west corner, pins facing
east, the ``in_`` ports in the middle third of the west edge and all other
ports in the middle third of the east edge. The flow stops at global
placement on both netlists run so far, because the chains do not fit.

Scan chains
-----------

::

    FLOW FAIL: chain 0 would hold 418 flops      (xform-1, 6,692 flops)
    FLOW FAIL: chain 0 would hold 423 flops      (xform-2, 6,777 flops)

The RTL gives the transform 16 scan ports, and 16 chains of at most 400 hold
6,400 flops. The flops grew past that when the reciprocal and twiddle
multipliers took their pair-sum stage. The flow cannot add scan ports, so the
transform needs at least 17 of them (19 with the specification's 10% margin)
or fewer flops. This stays open.

Diagnostic placement
--------------------

To judge the floorplan and timing meanwhile, global and detailed placement
were run once more on each netlist from a scratch copy of the stage scripts
that allows chains of up to 440 flops. These databases are not flow results,
and the floorplan check fails on them for the chains alone::

    utilization 55.0% (cells 8756 um2, core 16255 um2, macros 336 um2), target 55%
    FAIL: chain 0 holds 401 flops, the limit is 400

xform-2 placed at -4.9 ps WNS and -27 ps TNS, with no routing overflow. The
worst paths are in the second twiddle multiplier, inside the 5% target::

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

The picture runs/range_xform_placed.png and the abstract that the top reads
come from the xform-2 diagnostic placement. The early sign-off run on it
passes with a configuration that names both modes and the transform's port
limits, which signoff/range_xform.toml does not have yet.
