# Goldfinch-RDP

Goldfinch-RDP is a range-Doppler echo processor in ASAP7 at 1.0625 GHz (941 ps). It takes one sensing beam-frame of 128 subcarriers by 32 OFDM symbols from the modem, multiplies each sample by the reciprocal of its transmitted symbol and runs a 128-point range IFFT in the transform partition (`range_xform`). Range bins go to four hardened bank tiles (`bank_tile`). Each tile removes static clutter, corner-turns its bins, runs a 32-point Doppler FFT, writes a magnitude map and runs one OS-CFAR lane that reads all four maps through the crossbar in the top (`goldfinch`). The top merges detections into a 64-bit report stream and holds a 32-bit AHB-Lite register port on the fabric clock.

![goldfinch after detailed placement, partitions as abstracts](runs/goldfinch_placed.png)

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

It runs the unit tests and `signoff run signoff/NAME.toml --only lock,design,bench` on every level. CI calls `make ci` through .ci/run, which adds the mutant check on the top, coverage on every level, the four-state and map-latency simulations, the tile's flow through global placement with its floorplan check and fault cases, early sign-off of both partitions and the top's placement on the placed partitions' views. The flow runs per level with `make place-NAME` and `make route-NAME`; `make signoff` routes every level to GDS and then runs `signoff run` with `--record` on each level and the project's own checks on the routed databases (scripts/signoff_all.sh). build/ holds every result and is never committed.

The project's own checks, each run from make: `own-scan-shift-NAME` (scan shift through every chain), `own-fourstate` (no control output unknown after reset), `own-map-latency` (all 16 lane-bank pairs), `own-vt-scan-NAME` (SLVT share and chain lengths), `route-check-NAME` (floorplan targets on the routed database), `own-flat-timing` (both levels flat, every partition instance with its own SPEF, both modes at SS and FF) and `own-ir-combined` (the top's and the partitions' IR drops added per rail).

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

Nothing is signed off. Every level has been taken to GDS and through a full `signoff run` with `--record` in both modes at SS, TT and FF: the tile (tile-r7) is SIGNOFF OPEN, with every miss under its row in signoff/pending; the transform (xform-r4) and the top (top-r2) are SIGNOFF FAIL. top-r2 was routed on the views of tile-r5 and xform-r4, so its GDS holds those partitions, not tile-r7. Flat timing and the combined IR check have each run once, on top-r2 with tile-r5 and xform-r4, and fail. The records are in runs/ (runs/table.rst, runs/NAME_route.rst). One item is listed as a fault of the sign-off command (a row starting with `tool:`): the transform's rtl check, whose read of the RTL is killed by the kernel for memory on this machine; the transform's RTL unit tests against the model (`make unit`) and the sign-off's own gate-level runs stand in for it, and neither is an equivalence proof.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, tile | 941 ps, setup and hold at SS, TT and FF | setup +29.7 ps, hold -23.1 ps (SS), -36.7 ps (FF) | tile-r7, d274980, runs/bank_tile_route.rst |
| core clock, transform | 941 ps, setup and hold at SS, TT and FF | setup +15.8 ps, hold -2.6 ps (shift SS, `scan_en`) | xform-r4, 167b6c0, runs/range_xform_route.rst |
| core clock, top | 941 ps | setup +12.2 ps, hold -266.4 ps (shift SS, `scan_en` into the fabric reset synchronizer) | top-r2, 668f099, runs/goldfinch_route.rst |
| routing | no router marker | tile 28 at the north edge; transform none; top 3 (AHB pins on a VSS strap) | tile-r7, xform-r4, top-r2 |
| DRC, LVS | clean | tile and transform pass; top 3 M5.AUX.3 markers and 4 LVS shorts | tile-r7, xform-r4, top-r2 |
| slew | 320 ps | tile and transform pass; top 23 pins at SS | tile-r7, xform-r4, top-r2 |
| port register skew | 47.05 ps (fabric 100 ps) | tile 62.2 ps on 8 of 215; transform passes; top 236.2 ps (fabric) and 61.1 ps (core), at the reset synchronizers' first stages | tile-r7, xform-r4, top-r2 |
| IR drop | 1% per partition, 2% at the top, 3% summed per rail | tile 0.46%; transform 1.40%; top 4.29%; summed 5.69% (VSS) | tile-r7, xform-r4, top-r2, `make own-ir-combined` |
| flat timing | both levels, extracted parasitics, both modes, SS and FF | setup -17.2 ps (func SS), hold -266.4 ps (shift SS); map read ports of all four tiles: setup at least +250 ps, hold -2.5 ps (u_tile3 at FF) | `make own-flat-timing` on top-r2 |
| throughput | one frame per 4,096 cycles | `bench_frame_interval_cycles` = 4096 | sign-off bench of all three levels, this pass |
| bench | at most 12 runs, all BENCH PASS | 12 of 12 pass in about 20 s | `make bench`, 76391ea |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 17 of 20 | `make mutants`, 58d3214 |
| coverage | 90% lines and branches, in CI from freeze | top 99.0% / 98.0%, tile 99.7% / 99.0%, transform 97.3% / 96.0% | `make coverage`, e685e4a |
| map read latency | one value for all 16 lane-bank pairs, at most 8 cycles | 8 cycles for every pair | `make own-map-latency`, 85f4bf8 |
| four-state reset | no control output unknown after reset | none unknown | `make own-fourstate`, 017b8ce |
| `CFAR_WINDOW` | 12 to 24, nearest 113,000 placed cells | 12 | first synthesis, afd5bb0 |
| cells, tile | 20,000 planned (bar 60,000) | 34,988 | tile-r7 sign-off |
| cells, transform | 23,000 planned (bar 69,000) | 63,879 | xform-r4 sign-off |
| cells, top of its own | 10,000 planned (bar 30,000) | 15,971 | top-r2 sign-off |
| utilization at freeze | tile 52%, transform 55% | tile 53.3%, transform 55.8% | floorplan check on the placed databases, 7990f8c |
| top outline | about 1.2:1 | 342.036 x 325.906 um (1.05:1) | top-r2 floorplan, open |
| SLVT share | at most 28% of cells | tile 0.6%, transform 2.3%, top 0.8% (flow's count at global route) | tile-r5, xform-r4, top-r2 |
| scan chains | at most 400 flops | tile 16 chains of 298 or 299, transform 20 of 338 or 339, top 12 of at most 375; shift runs pass through all 96 chains of the top | `make own-vt-scan-NAME`, `make own-scan-shift-NAME`, 5ca578d (placed) |

Open items, each with its figure in signoff/pending:

- The top: hold at the reset synchronizers, whose first stages sat at their pins 150 and 322 um from their second stages, and `scan_en`, which the flow did not time for hold (both fixed in the flow, 306f853 and b1f8a58, not yet run on the top); LVS shorts at the transform's pins, where the abstract had dropped a partition wire over them (blocking the neighbouring layers at the pins made the transform's global route overflow by one M4 track in three cells at its west edge, in both forms tried, xform-r5 and xform-r6, so the blockages are out of the flow again and the shorts stay open); two other LVS shorts and a short to VDD not located; the AHB pins on a VSS strap (fixed in b1f8a58); IR drop at the report FIFO's memory (denser straps in d274980, not yet run).
- The tile's hold and port skew come from tree nets that run 40 um or more from the channels to leaf buffers east of the SRAMs. No ECO runs on the routed database: its router stops on connectivity errors of nets it did not touch, in the flow's ECO and in an incremental one tried this pass.
- The transform's IR drop (1.40%) and its `scan_en` hold (-2.6 ps); both have fixes in the flow (d274980, b1f8a58) that have not yet been through global route, since xform-r5 and xform-r6 stopped there on the pin blockages, which are out of the flow again. The flow at the last commit has not been run through on any level: the last complete routed runs are tile-r7 (d274980), xform-r4 (167b6c0) and top-r2 (668f099).
- The top outline is about 1.05:1, against about 1.2:1 in the requirements, because the measured partitions exceed the estimates.
- The transform's outline follows from its netlist: after 34fc4be it is 89.046 x 178.486 um, against 89.964 x 180.106 um at freeze.
