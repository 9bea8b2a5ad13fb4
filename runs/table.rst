Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with scan flops, clock gates, 5% derates and the setup
uncertainty, on ideal clocks with placement parasitics. Hold is the worst hold
slack before any hold repair. Overflow is the global router's total after
detailed placement. Area is the standard-cell area with taps, and utilization is over
the core less the macros, as scripts/check_floorplan.tcl measures it. Figures
of xform-1 and xform-2 rest on a diagnostic placement, and figures of the top
rest on early abstracts of the partitions and on the typical-only SRAM
models, so all of them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 10 10 9 9 8 8 8 6 16 16

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - tile-1
     - bank_tile
     - placed
     - -223.8
     - -7,144
     - -7.8
     - not run
     - not run
     - outline 112 x 162 um, not measured
     - flow before 1aa0a27
   * - tile-2
     - bank_tile
     - placed
     - -1.6
     - -1.6
     - not kept
     - 0
     - not run
     - 4,659, 48.6%
     - flow before 1aa0a27
   * - tile-3
     - bank_tile
     - placed
     - +9.4
     - 0
     - not kept
     - 0
     - not run
     - 4,895, 53.1%
     - 1aa0a27
   * - tile-4
     - bank_tile
     - placed
     - +5.2
     - 0
     - -8.0
     - 0
     - not run
     - 4,895, 53.1%
     - b7ac7a4
   * - xform-1
     - range_xform
     - global placement, stopped
     - -7.2 (diagnostic)
     - -70 (diagnostic)
     - not kept
     - not run
     - not run
     - not measured
     - 1aa0a27
   * - xform-2
     - range_xform
     - global placement, stopped
     - -4.9 (diagnostic)
     - -27 (diagnostic)
     - -7.7
     - 0
     - not run
     - 8,756, 55.0%
     - b7ac7a4
   * - xform-3
     - range_xform
     - placed
     - -0.4
     - -0.4
     - -7.8
     - 0
     - not run
     - 8,852, 55.9%
     - a3449cf
   * - top-1
     - goldfinch
     - placed
     - -34.7
     - -86
     - -7.0
     - 0
     - not run
     - 3,010
     - b7ac7a4
   * - top-2
     - goldfinch
     - placed
     - +29.0, outputs of partitions not timed
     - 0
     - -7.0
     - 0
     - not run
     - 3,010
     - 55901b5
   * - top-3
     - goldfinch
     - placed
     - +15.0
     - 0
     - -7.0
     - 0
     - not run
     - 3,005, outline 342.9 x 326.7 um
     - 9369932
   * - top-4
     - goldfinch
     - placed
     - +15.4
     - 0
     - -7.0
     - 0
     - not run
     - 3,005, outline 342.9 x 326.7 um
     - a9d2574
   * - top-5
     - goldfinch
     - placed
     - +42.2
     - 0
     - -7.1
     - 0
     - not run
     - 3,012, outline 342.9 x 326.7 um
     - a3449cf
   * - tile-r1
     - bank_tile
     - routed, signed off
     - +0.8
     - 0
     - -48.9
     - 0
     - 11
     - 5,122, 75.3% with macros
     - c25dafe
   * - tile-r2
     - bank_tile
     - routed after ECO, signed off
     - -12.6
     - -29.8
     - -55.0
     - 0
     - 9
     - 5,133, 75.3% with macros
     - a0709eb
   * - tile-r3
     - bank_tile
     - routed, no ECO, signed off
     - -1.0
     - -1.7
     - -76.3
     - 0
     - 0
     - 5,109, 75.6% with macros
     - 650764d
   * - tile-r4
     - bank_tile
     - routed, no ECO, signed off
     - +27.3
     - 0
     - -64.2
     - 0
     - 0
     - 5,139, 75.6% with macros
     - 24b6c3a
   * - xform-r1
     - range_xform
     - routed, no ECO, signed off
     - +19.4
     - 0
     - -30.0
     - 0
     - 0
     - 9,071, 56.1% with macros
     - 650764d
   * - xform-r2
     - range_xform
     - routed, no ECO, signed off
     - +13.0 (flow)
     - 0
     - -14.3
     - 0
     - 0
     - not kept
     - 638ac87
   * - xform-r3
     - range_xform
     - routed, no ECO, signed off
     - +19.7
     - 0
     - -13.8
     - 0
     - 0
     - 9,086, 58.7% with macros
     - 24b6c3a
   * - tile-r5
     - bank_tile
     - routed, no ECO, signed off
     - +22.9
     - 0
     - -56.1
     - 0
     - 3
     - 5,160, 75.3% with macros
     - 668f099
   * - tile-r7
     - bank_tile
     - routed, no ECO, signed off
     - +29.7
     - 0
     - -36.7
     - 0
     - 28
     - 5,162, 75.3% with macros
     - d274980
   * - xform-r4
     - range_xform
     - routed, no ECO, signed off
     - +15.8
     - 0
     - -2.6
     - 0
     - 0
     - 8,939, 58.5% with macros
     - 167b6c0
   * - top-r1
     - goldfinch
     - globally routed
     - +11.6 (global route)
     - 0
     - not kept
     - 0
     - not run
     - not measured
     - c986b8d
   * - top-r2
     - goldfinch
     - routed, no ECO, signed off
     - +12.2
     - 0
     - -266.4
     - 0
     - 3
     - 3,336, 75.7% with macros
     - 668f099
   * - tile-r9
     - bank_tile
     - routed, no ECO
     - +14.2
     - 0
     - -48.0
     - 0
     - 24
     - not measured
     - fff440b
   * - tile-r10
     - bank_tile
     - routed, no ECO
     - +11.3
     - 0
     - -58.3
     - 0
     - 22
     - not measured
     - 20263fb
   * - xform-r7
     - range_xform
     - routed, no ECO
     - +20.1
     - 0
     - -20.3
     - 0
     - 564
     - not measured
     - 30d0387
   * - xform-r8
     - range_xform
     - detailed route stopped
     - 
     - 
     - 
     - 0
     - 483 at pass 17
     - not measured
     - 20263fb
   * - top-r3
     - goldfinch
     - global route stopped (DRT-0073)
     - 
     - 
     - 
     - 
     - 
     - 
     - 4e7eac4
   * - tile-r11
     - bank_tile
     - routed, ECO, signed off
     - -43.6
     - -43.6
     - -2.5
     - 0
     - 0
     - 5,182
     - 2106551
   * - xform-r9
     - range_xform
     - routed, ECO, signed off
     - +24.2
     - 0
     - +6.0
     - 0
     - 0
     - 8,723
     - 2106551
   * - tile-r12
     - bank_tile
     - routed, ECO in two rounds, signed off
     - +1.3
     - 0
     - +10.0
     - 0
     - 0
     - 5,251
     - 06d9c42
   * - xform-r10
     - range_xform
     - routed, ECO, signed off (PASS)
     - +21.0
     - 0
     - +9.9
     - 0
     - 0
     - 8,819
     - 06d9c42
   * - top-r4
     - goldfinch
     - routed, signed off
     - passes
     - 0
     - -28.5
     - 0
     - 0
     - not recorded
     - 2106551
   * - top-r5
     - goldfinch
     - routed, ECO stopped (DRT-1231), signed off
     - passes
     - 0
     - -34.4
     - 0
     - 0
     - 3,636 (floorplan check)
     - 62372ce
   * - tile-r13
     - bank_tile
     - routed, ECO, signed off (OPEN: 2 slew pins)
     - +28.6
     - 0
     - +8.5
     - 0
     - 0
     - 5,189
     - 9e0a64f
   * - xform-r10v
     - range_xform
     - xform-r10's database, views written again, signed off (PASS)
     - +21.0
     - 0
     - +9.9
     - 0
     - 0
     - 8,819
     - 13c33a2
   * - top-r6
     - goldfinch
     - routed, ECO stopped (DRT-1231), signed off
     - passes
     - 0
     - -14.5
     - 0
     - 0
     - 3,634
     - d111ae2
   * - clean-r1
     - bank_tile
     - make signoff from an empty build folder, signed off (OPEN: 2 slew pins)
     - +28.6
     - 0
     - +10.0
     - 0
     - 0
     - 5,190
     - 8bccc19
   * - clean-r1
     - range_xform
     - make signoff from an empty build folder, signed off (PASS)
     - +21.1
     - 0
     - +9.9
     - 0
     - 0
     - 8,819
     - 8bccc19
   * - clean-r1
     - goldfinch
     - make signoff from an empty build folder, no ECO, signed off (OPEN)
     - +36.5
     - 0
     - -1.3
     - 0
     - 0
     - 3,508
     - 8bccc19
   * - top-r7
     - goldfinch
     - routed on tile-r13 and xform-r10 with new views, no ECO, signed off (OPEN)
     - +13.6
     - 0
     - -9.0
     - 0
     - 0
     - 3,636
     - 4fc9554
   * - clean-r2
     - bank_tile
     - make signoff from an empty build folder, the release run, signed off (OPEN: 2 slew pins)
     - +28.6
     - 0
     - +10.0
     - 0
     - 0
     - 5,190
     - 2419917
   * - clean-r2
     - range_xform
     - make signoff from an empty build folder, the release run, signed off (PASS)
     - +21.1
     - 0
     - +9.9
     - 0
     - 0
     - 8,819
     - 2419917
   * - clean-r2
     - goldfinch
     - make signoff from an empty build folder, the release run, no ECO, signed off (OPEN on clocks and slew)
     - +33.2
     - 0
     - +0.5
     - 0
     - 0
     - 3,515
     - 2419917
   * - top-r8
     - goldfinch
     - port buffer per output port, ECO in repair mode, on tile-r13 and xform-r10, sign-off slack, clocks and electrical only
     - passes
     - 0
     - -3.8
     - 0
     - 0
     - not read
     - 6088e8b
   * - top-r9
     - goldfinch
     - ECO alone on top-r8's routed database, constraints read after extraction; stopped at the round's end (script edited during the run), ECO's own figures
     - +5.7
     - 0
     - +10.0
     - 0
     - 0
     - not read
     - dd4fa4e
   * - top-r8e1
     - goldfinch
     - ECO alone on top-r8's database: long-wire buffers, port registers moved to registers' and trunk nets (23 moved), two rounds, ECO's own figures
     - +18.3
     - 0
     - -3.5
     - 0
     - 0
     - not read
     - before 4af2c52
   * - top-r8e2
     - goldfinch
     - ECO alone on top-r8's database: 18 long-wire buffers, slew misses 2 to 1, stopped after round 1, ECO's own figures
     - +16.4
     - 0
     - -2.6
     - 0
     - 0
     - not read
     - before 4af2c52
   * - top-r8e3
     - goldfinch
     - ECO alone on top-r8's database, buffer halfway along the routed path: the ECO's route left 1 M6 spacing violation, stage failed
     - not read
     - not read
     - not read
     - 0
     - 1
     - not read
     - 7d6a204 (branch dev)
   * - tile-r13e
     - bank_tile
     - ECO alone on tile-r13's routed database: 4 long-wire buffers, slew misses 2 to 0, ECO's own figures
     - +28.9
     - 0
     - +7.9
     - 0
     - 0
     - not read
     - before f1cd1b0
   * - clean-r4
     - bank_tile
     - make signoff from an empty build folder, ECO with long-wire buffers; signed again without the stale pending row: SIGNOFF PASS
     - +28.9
     - 0
     - +7.9
     - 0
     - 0
     - 5,190
     - 4af2c52
   * - clean-r4
     - range_xform
     - make signoff from an empty build folder: SIGNOFF PASS
     - +21.1
     - 0
     - +9.9
     - 0
     - 0
     - 8,819
     - 4af2c52
   * - clean-r4
     - goldfinch
     - make signoff from an empty build folder, ECO in repair mode (165 hold and 21 long-wire buffers, 5 port registers moved); signed again without the stale clocks row: SIGNOFF OPEN on 1 slew pin
     - +25.4
     - 0
     - +8.0
     - 0
     - 0
     - 3,544
     - 4af2c52
   * - clean-r4e
     - goldfinch
     - ECO alone on clean-r4's routed database, buffer halfway along the routed path, up to 30 router passes: one round, no slew miss, ECO's own figures
     - +26.8
     - 0
     - +8.7
     - 0
     - 0
     - not read
     - df9df61
   * - clean-r5
     - bank_tile
     - make signoff from an empty build folder, long-wire buffers halfway along the route: SIGNOFF PASS
     - +28.5
     - 0
     - +7.8
     - 0
     - 0
     - 5,190
     - b2cb488
   * - clean-r5
     - range_xform
     - make signoff from an empty build folder: SIGNOFF PASS
     - +21.1
     - 0
     - +9.9
     - 0
     - 0
     - 8,819
     - b2cb488
   * - clean-r5
     - goldfinch
     - make signoff from an empty build folder, ECO in repair mode (381 hold and 23 long-wire buffers, 4 port registers moved, 793 nets routed clean): SIGNOFF PASS
     - +29.0
     - 0
     - +2.0
     - 0
     - 0
     - 3,614
     - b2cb488
   * - eco-r1
     - goldfinch_eco
     - counter clear ECO on clean-r5's routed top (87 cells added, 73 pins moved, 176 nets routed clean, no repair round): SIGNOFF PASS, frozen passes
     - +29.0
     - 0
     - +2.0
     - 0
     - 0
     - 3,623
     - 1cb84e4
   * - clean-r7
     - bank_tile
     - release 1.2 run, make signoff from an empty build folder: SIGNOFF PASS, every figure as in clean-r5
     - +28.5
     - 0
     - +7.8
     - 0
     - 0
     - 5,190
     - d84292d
   * - clean-r7
     - range_xform
     - release 1.2 run, make signoff from an empty build folder: SIGNOFF PASS, every figure as in clean-r5
     - +21.1
     - 0
     - +9.9
     - 0
     - 0
     - 8,819
     - d84292d
   * - clean-r7
     - goldfinch
     - release 1.2 run, make signoff from an empty build folder: the first sign-off run was stopped for memory, the second on the same build gave SIGNOFF PASS, every figure as in clean-r5
     - +29.0
     - 0
     - +2.0
     - 0
     - 0
     - 3,614
     - d84292d
   * - clean-r7
     - goldfinch_eco
     - release 1.2 run, counter clear ECO on clean-r7's routed top: SIGNOFF PASS, frozen passes, every figure as in eco-r1
     - +29.0
     - 0
     - +2.0
     - 0
     - 0
     - 3,623
     - d84292d
   * - tile-r14
     - bank_tile
     - the tile of release 1.2 rebuilt from an empty build folder on a new machine: SIGNOFF PASS, every figure as in clean-r7
     - +28.5
     - 0
     - +7.8
     - 0
     - 0
     - 5,190
     - f5ec222
   * - xform-r11
     - range_xform
     - in_ready reset with the logic behind it and the new sts_clear_taken (32da769): SIGNOFF PASS
     - +20.5
     - 0
     - +10.0
     - 0
     - 0
     - 8,807
     - 32da769
   * - top-r10
     - goldfinch
     - counter clear in the RTL, mended register file and clear request, grid for the partitions' current, sign-off with the partitions' GDS: SIGNOFF FAIL on IR (2.396% VSS), port skew (60.9 ps at FF) and an error in the mutant run's start
     - +29.7
     - 0
     - +7.8
     - 0
     - 0
     - 3,433
     - 423bdf9
   * - top-r10e1
     - goldfinch
     - ECO test on top-r10: the late counter register hung on its leaf buffer's input, two rounds (timing is the ECO's own); sign-off's clock check read 141 ps of clock slew at that register and port skew still over, change taken back
     - +31.9
     - 0
     - +10.0
     - 0
     - 0
     - not measured
     - 9cee5b9
   * - clean-r8
     - bank_tile
     - make signoff from an empty build folder: SIGNOFF PASS, every figure as in tile-r14
     - +28.5
     - 0
     - +7.8
     - 0
     - 0
     - 5,190
     - 73f6569
   * - clean-r8
     - range_xform
     - make signoff from an empty build folder: SIGNOFF PASS, every figure as in xform-r11
     - +20.5
     - 0
     - +10.0
     - 0
     - 0
     - 8,807
     - 73f6569
   * - clean-r8
     - goldfinch
     - make signoff from an empty build folder, databases as top-r10's: SIGNOFF FAIL on ir and clocks; summed IR, flat timing and clock groups fail
     - +29.7
     - 0
     - +7.8
     - 0
     - 0
     - 3,433
     - 73f6569
   * - top-r10e2
     - goldfinch
     - ECO test on top-r10 measured against the mean of the ECO's 88 port registers (timing is the ECO's own): 3 registers moved, sign-off's port skew still over (55.3 ps at SS, 4 of 216), change not taken
     - +31.9
     - 0
     - +4.0
     - 0
     - 0
     - not measured
     - 84b0c5a
   * - top-r10e3
     - goldfinch
     - ECO test on clean-r8's routed top: SLVT tap buffers and repeaters on the late tiles' clock taps (u_tile1 3 ps later), 75 registers moved at the sign-off port register set; second round stopped on a Tcl name clash
     - not measured
     - 
     - not measured
     - 
     - 
     - not measured
     - scratch, before d105117
   * - top-r10e4
     - goldfinch
     - ECO test: stages ahead of the tree roots and pads on early partitions; partitions' port registers 35.7 ps apart at SS after round 1 (timing is the ECO's own); second round stopped on the same name clash
     - +15.8
     - 0
     - -3.9
     - 
     - 227
     - not measured
     - scratch, before d105117
   * - top-r10e5
     - goldfinch
     - ECO test with the name clash mended: a stage on the roots' own net shifted one tree against the other, 179 port registers moved in round 2 (timing is the ECO's own)
     - +36.9
     - 0
     - -201.3
     - 
     - 0
     - not measured
     - d105117
   * - top-r10e6
     - goldfinch
     - ECO test with own clock buffers beside their taps: the same 179 moves in round 2, stopped
     - not measured
     - 
     - not measured
     - 
     - 
     - not measured
     - scratch, before 5eb34d6
   * - top-r10e7
     - goldfinch
     - ECO test with stages ahead of the roots' driver and at most 16 moves a round: sign-off clocks and slack pass (port skew 36.4 ps at FF), clock groups pass, flat timing fails (-4.5 ps hold on u_tile2 det_* at FF)
     - +19.3
     - 0
     - +8.7
     - 
     - 0
     - not measured
     - 5eb34d6
   * - top-r10e8
     - goldfinch
     - ECO test aligning partitions by hold at FF: sign-off clocks and slack pass, clock groups pass, flat timing passes
     - +26.0
     - 0
     - +8.7
     - 
     - 0
     - not measured
     - e84b85a
   * - clean-r9
     - bank_tile
     - make signoff from an empty build folder: SIGNOFF PASS, every figure as in clean-r8
     - +28.5
     - 0
     - +7.8
     - 0
     - 0
     - 5,190
     - 7184c2c
   * - clean-r9
     - range_xform
     - make signoff from an empty build folder: SIGNOFF PASS, every figure as in clean-r8
     - +20.5
     - 0
     - +10.0
     - 0
     - 0
     - 8,807
     - 7184c2c
   * - clean-r9
     - goldfinch
     - make signoff from an empty build folder, ECO of e84b85a, bump pads of d105117: SIGNOFF PASS; every own check passes
     - +26.0
     - 0
     - +8.7
     - 0
     - 0
     - 3,435
     - 7184c2c
   * - clean-r10
     - bank_tile
     - make signoff from an empty build folder: SIGNOFF PASS, every figure as in clean-r9
     - +28.5
     - 0
     - +7.8
     - 0
     - 0
     - 5,190
     - df28bdf
   * - clean-r10
     - range_xform
     - make signoff from an empty build folder: SIGNOFF PASS, databases as in clean-r9
     - +20.5
     - 0
     - +10.0
     - 0
     - 0
     - 8,807
     - df28bdf
   * - clean-r10
     - goldfinch
     - make signoff from an empty build folder with the register file's ERROR mend: SIGNOFF PASS; every own check passes
     - +24.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,608
     - df28bdf

The records are runs/bank_tile_place.rst, runs/range_xform_place.rst and
runs/goldfinch_place.rst, and the layout pictures runs/NAME_placed.png.

The routed rows (tile-r1 on, xform-r1 on, top-r1 on) differ from the others. Their timing is
sign-off's, from extracted parasitics with propagated clocks, and hold is the
worst over both modes at the SS, TT and FF corners after all hold repair.
Overflow is the global router's before detailed routing, DRC is the count of
detailed-router violations, and area is sign-off's cell area without fill and
taps, with its utilization of the core including the macros. Their records
are runs/NAME_route.rst, and the pictures runs/NAME_routed.png.

Rows tile-r9, tile-r10, xform-r7 and xform-r8 were not signed off. Their
timing is the flow's own, from extracted parasitics with propagated clocks,
setup at SS and the worst hold at SS or FF in either mode, and their DRC is
the detailed router's count.
