# Goldfinch-RDP

Goldfinch-RDP is a range-Doppler echo processor in ASAP7 at 1.0625 GHz (941 ps). It takes one sensing beam-frame of 128 subcarriers by 32 OFDM symbols from the modem, multiplies each sample by the reciprocal of its transmitted symbol and runs a 128-point range IFFT in the transform partition (`range_xform`). Range bins go to four hardened bank tiles (`bank_tile`). Each tile removes static clutter, corner-turns its bins, runs a 32-point Doppler FFT, writes a magnitude map and runs one OS-CFAR lane that reads all four maps through the crossbar in the top (`goldfinch`). The top merges detections into a 64-bit report stream and holds a 32-bit AHB-Lite register port on the fabric clock.

![goldfinch routed (clean-r1), partitions as abstracts](runs/goldfinch_routed.png)

The specification is in doc/ (reStructuredText): doc/plan.rst (architecture, floorplan, sizing), doc/interface.rst (ports, registers, frame and report formats), doc/integration.rst and doc/design_review.rst (review findings and the test or run that covers each). The bit-accurate reference model is in model/ and writes the bench's cases into tests/cases/ (`python3 model/make_cases.py`).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog by level: common/ (wrappers, FFT arithmetic), tile/, xform/, top/ |
| sim/ | simulation models of the three SRAM macros and of the clock-gate cell (unit tests only) |
| tb/ | the self-checking top-level testbench, twelve runs |
| tests/ | unit tests (tests/unit, `make unit`) and generated cases (tests/cases) |
| model/ | Python reference model and case generator |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | Tcl flow per level driven by make (flow/flow.mk) |
| scripts/ | the project's own checks and report generators |
| signoff/ | sign-off configuration per level, locked limits and the list of open items (signoff/pending) |
| designs/ | design.json per level |
| runs/ | run records, report excerpts and layout pictures |

## Tools and tests

The project needs the installed `signoff` command, which is its sign-off, plus OpenROAD, Yosys (with its built-in slang front end), Verilator, Icarus Verilog and Python 3 with NumPy. The test command is:

    make test

It runs the unit tests and `signoff run signoff/NAME.toml --only lock,design,bench` on every level. CI calls `make ci` through .ci/run, which adds the mutant check on the top, coverage on every level, the four-state and map-latency simulations, the tile's flow through global placement with its floorplan check and fault cases, early sign-off of both partitions and the top's placement on the placed partitions' views. The flow runs per level with `make place-NAME` and `make route-NAME`; `make signoff` routes every level to GDS and runs `signoff run` with `--record` on each level, the partitions while the top's flow goes on and the top beside the project's own checks on the routed databases (scripts/signoff_all.sh). build/ holds every result and is never committed.

The project's own checks, each run from make: `own-scan-shift-NAME` (scan shift through every chain), `own-fourstate` (no control output unknown after reset), `own-map-latency` (all 16 lane-bank pairs), `own-vt-scan-NAME` (SLVT share and chain lengths), `route-check-NAME` (floorplan targets on the routed database), `own-flat-timing` (both levels flat, every partition instance with its own SPEF, both modes at SS and FF, each port group of each instance), `own-ir-combined` (the top's and the partitions' IR drops added per rail), `own-clock-groups-NAME` (skew and insertion delay per clock group), `own-top-routing` (top wires over the partitions) and `own-abstract-check` (each partition's abstract against its layout). `make handoff` writes the hand-off views of every routed level into build/handoff/NAME (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode); doc/integration.rst gives the pin plan, budgets and integration notes.

## RTL freeze

The RTL was frozen at commit 941dbed, at which the utilization below was measured. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The partition outlines are fixed as numbers in their setup files and derived in doc/plan.rst (Floorplan, RTL freeze):

| Level | Utilization placed (target) | Outline | Area |
|---|---|---|---|
| bank_tile | 53.0% (52%) | 122.040 x 133.126 um | 16,247 um2 |
| range_xform | 55.3% (55%) | 89.964 x 180.106 um | 16,203 um2 |
| goldfinch | set by the partitions and channels | 362.826 x 302.416 um (1.200:1) | 109,724 um2 |

The utilization is the floorplan check's, on the placed databases of tile-r10 and xform-r8.

Two RTL changes followed the freeze. In 34fc4be, for the failing gate-level runs of xform-r3, the assertions are armed after four cycles of reset and the transform's output rounding units are inlined before synthesis. In 44eb8a1, for the transform's failing rtl check (its read of the RTL was killed for memory), the twiddle tables of `fft_twiddle` are built as constants at elaboration. An exhaustive simulation of both table depths and directions gives the same outputs as before, and the unit tests pass. Every run from tile-r10 and xform-r8 on includes both changes.

## Status

Nothing is signed off at the top. This pass ran `make signoff` from an empty build folder for the first time (run clean-r1, on a clean clone at 8bccc19, `make -j2 signoff FLOW_THREADS=6`): every level from synthesis to GDS, then `signoff run --record` on each level and the own checks (scripts/signoff_all.sh). The figures below come from that run unless a row names another. The transform gives SIGNOFF PASS. The tile gives SIGNOFF OPEN: everything passes except slew on 2 repair buffer inputs, the same two as in tile-r13. The top gives SIGNOFF OPEN: hold misses by 1.3 ps at FF on one endpoint, port register skew is 53.5 ps on 3 of 214 core port registers, and 69 pins are over the slew limit, mostly its own scan and AHB output ports. Its DRC and LVS are clean. A later run, top-r7 (flow at 4fc9554, on the tile-r13 and xform-r10 databases with their views written again), tested three fixes to the top: partition clock pins padded to their latency, port buffers beside the chip-facing pins, and one more M6 track closed in the abstracts. It brought the partition port registers from 77.4 to 21.4 ps apart and the slew misses from 69 to 15 pins, but left hold at -9.0 ps at FF and one net on a partition M6 track. It is not a clean run, and its figures are named as top-r7. CI (.ci/run on a clean clone, CI=true, empty HOME) passed at 4fc9554 in 33 minutes; the later commit holds records and docs. The records are in runs/ (runs/table.rst, runs/NAME_route.rst). No item is listed as a fault of the sign-off command. Release 1.0 is not marked yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, tile | 941 ps, setup and hold at SS, TT and FF | setup +28.6 ps, hold +10.0 ps (FF): passes | clean-r1, 8bccc19 |
| core clock, transform | 941 ps | setup +21.1 ps, hold +9.9 ps (FF): passes | clean-r1, 8bccc19 |
| core clock, top | 941 ps | setup +36.5 ps; hold passes at SS, -0.4 ps at TT and -1.3 ps at FF on 1 endpoint (a report merge queue scan input); top-r7: -9.0 ps at FF on 7 (rpt_ready into the report FIFO) | clean-r1, 8bccc19; top-r7, 4fc9554 |
| routing | no router marker | none on any level, no global route overflow | clean-r1, 8bccc19 |
| DRC, LVS | clean | pass on all three levels | clean-r1, 8bccc19 |
| slew | 320 ps | tile 2 pins (repair buffer inputs on two detoured nets, 402 and 342 ps); transform passes; top 69 pins at SS, the scan_out and ahb_hrdata output ports up to 912 ps; top-r7, with port buffers at the pins: 15 pins, up to 574 ps | clean-r1, 8bccc19; top-r7, 4fc9554 |
| clock slew | 60 ps | passes on all three levels | clean-r1, 8bccc19 |
| port register skew | 47.05 ps (fabric 100 ps) | tile and transform pass; top 53.5 ps on 3 of 214 core port registers at SS; top-r7 54.4 ps on 1 | clean-r1, 8bccc19; top-r7, 4fc9554 |
| IR drop | 1% per partition, 2% at the top, 3% summed per rail | tile 0.419%, transform 0.739%, top 1.006% VDD and 1.369% VSS; summed with the transform 1.744% VDD and 2.085% VSS: IR COMBINED PASS | clean-r1, 8bccc19 |
| rtl check | RTL and netlist registers equivalent | passes on all three levels | clean-r1, 8bccc19 |
| flat timing | both levels, extracted parasitics, both modes, SS and FF, every port group of every partition instance | setup +21.1 ps at func SS; hold fails at FF on u_tile1's frm, lrs and brq inputs (-8.1 ps the worst), whose clock pin led by 8.8 ps less than its latency at the tree stage; hold inside each partition meets its own figure; top-r7: every port group of every instance meets setup and hold, and only hold inside the top fails (-9.0 ps at FF, the report FIFO), setup +19.4 ps | own flat timing in clean-r1; top-r7 |
| reserved M6 tracks over the partitions | top signals on reserved M6 tracks or M7 only | two top nets (41 um over u_tile0, 9 um over u_tile1) on the partition M6 track that crosses the pin strip's inner edge; top-r7, with that track closed in the abstract, one net (43 um) | own top routing in clean-r1; top-r7 |
| abstracts | every shape that the top can touch | passes on both partitions (0 findings) | `make own-abstract-check` on tile-r13 and xform-r10 |
| clock groups | port registers, SRAM leads, partition pins, synchronizers | tile and transform pass; top fails on core port registers (49.7 ps from the mean) and partition port registers (77.4 ps apart); top-r7: partition port registers 21.4 ps apart (pass), one core port register 54.4 ps from the mean | own clock groups in clean-r1; top-r7 |
| throughput | one frame per 4,096 cycles | `bench_frame_interval_cycles` = 4096 | sign-off bench of all three levels, this pass |
| bench | at most 12 runs, all BENCH PASS | 12 of 12 pass | top sign-off bench, top-r6 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 17 of 20 | `make mutants`, 58d3214 |
| coverage | 90% lines and branches, in CI from freeze | tile 100% / 99.7%, transform 97.6% / 96.8%, top passes | sign-off coverage, tile-r12, xform-r10, top-r5 |
| map read latency | one value for all 16 lane-bank pairs, at most 8 cycles | 8 cycles for every pair | `make own-map-latency`, this pass |
| four-state reset | no control output unknown after reset | none unknown | `make own-fourstate`, this pass |
| scan shift | every chain flushed | passes on all three routed levels | own scan shift in clean-r1 |
| `CFAR_WINDOW` | 12 to 24, nearest 113,000 placed cells | 12 | first synthesis, afd5bb0 |
| cells, tile | 20,000 planned (bar 60,000) | 35,177 | clean-r1 sign-off |
| cells, transform | 23,000 planned (bar 69,000) | 63,888 | clean-r1 sign-off |
| utilization at freeze | tile 52%, transform 55% | tile 53.0%, transform 55.3% on the fixed outlines | floorplan check on the placed databases of tile-r10 and xform-r8 |
| top outline | about 1.2:1, at most 110,000 um2 | 362.826 x 302.416 um (1.200:1), 109,724 um2 | floorplan check in clean-r1 |
| channels, pin edges, M6 reservation | plain channels at most 12 um, ports on their edges | pass on the routed databases of all three levels | `make route-check-NAME`, this pass |
| SLVT share | at most 28% of cells | tile 0.5%, transform 1.6%, top 0.5% | `make own-vt-scan-NAME` on the routed databases |
| scan chains | at most 400 flops | tile 16 chains of 298 or 299, transform 20 of 338 or 339, top 12 of at most 376 | `make own-vt-scan-NAME` and the floorplan check on the routed databases |

Open items, each with its figure in signoff/pending:

- The tile: slew on 2 repair buffer inputs whose nets the router took round the SRAMs. Repair on the extracted wires does not see them, and sizing the drivers clears one of the two.
- The top: hold at FF (-1.3 ps in clean-r1, -9.0 ps in top-r7, into report FIFO slot registers whose leaf buffers are fed over long wires) and port register skew on one to three core port registers. Its ECO stops on a pin without an access point at a report merge queue flop, a net that it did not touch, so the top goes to GDS from its first route.
- The top's output ports: the scan and AHB read-data outputs reach their pins with up to 912 ps in clean-r1; with the port buffers beside the pins (top-r7) 15 pins remain, up to 574 ps.
- The partition clock leads: 77.4 ps between the partitions' port registers in clean-r1; the pads of top-r7 bring them to 21.4 ps.
- Top nets on a partition M6 track that crosses the pin strip's inner edge: two in clean-r1, one in top-r7, where the abstract closes the track and the top's router still ran through it.
