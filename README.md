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

The RTL was frozen at commit 941dbed, at which the utilization below was measured. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The measured utilization at freeze and the outlines that follow from it are derived in doc/plan.rst (Floorplan, RTL freeze):

| Level | Utilization placed (target) | Outline | Area |
|---|---|---|---|
| bank_tile | 53.3% (52%) | 112.050 x 144.736 um | 16,218 um2 |
| range_xform | 55.8% (55%) | 89.964 x 180.106 um | 16,203 um2 |
| goldfinch | set by the partitions and channels | 342.900 x 325.906 um | 111,753 um2 |

One RTL change followed the freeze, in 34fc4be, for the failing gate-level runs of xform-r3: the assertions are armed after four cycles of reset, and the transform's output rounding units are inlined before synthesis. It changes only simulation, but it moves the synthesized netlists, and the routed runs recorded here predate it.

## Status

Nothing is signed off. Both partitions have been taken to GDS and through a full `signoff run` in both modes at the slow and fast corners, and each verdict is SIGNOFF FAIL with its misses in signoff/pending. The top is placed and globally routed on the routed partitions' views. The records are in runs/ (runs/table.rst, runs/NAME_route.rst). No item is listed as a fault of the sign-off command.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, tile | 941 ps, setup and hold at SS and FF | setup +27.3 ps, hold -64.2 ps (scan-in hops into the clutter filter) | tile-r4, 24b6c3a, runs/bank_tile_route.rst |
| core clock, transform | 941 ps, setup and hold at SS and FF | setup +19.7 ps, hold -13.8 ps (shift, `scan_en`) | xform-r3, 24b6c3a, runs/range_xform_route.rst |
| core clock, top | 941 ps | global route +11.6 ps; detailed route not finished | top-r1, c986b8d |
| routing, DRC, LVS | clean | tile and transform pass | tile-r4, xform-r3 |
| slew | 320 ps | tile passes; transform 1,321 pins over (tied enable kept as a tie cell) | tile-r4, xform-r3 |
| port register skew | 47.05 ps | tile 57.0 ps on 2 of 214; transform passes | tile-r4, xform-r3 |
| IR drop per partition | 1% | tile 1.21% (VDD), transform 2.64% | tile-r4, xform-r3 |
| throughput | one frame per 4,096 cycles | `bench_frame_interval_cycles` = 4096 | `make bench`, 76391ea |
| bench | at most 12 runs, all BENCH PASS | 12 of 12 pass in about 20 s | `make bench`, 76391ea |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 17 of 20 | `make mutants`, 58d3214 |
| coverage | 90% lines and branches, in CI from freeze | top 99.0% / 98.0%, tile 99.7% / 99.0%, transform 97.3% / 96.0% | `make coverage`, e685e4a |
| map read latency | one value for all 16 lane-bank pairs, at most 8 cycles | 8 cycles for every pair | `make own-map-latency`, 85f4bf8 |
| four-state reset | no control output unknown after reset | none unknown | `make own-fourstate`, 017b8ce |
| `CFAR_WINDOW` | 12 to 24, nearest 113,000 placed cells | 12 | first synthesis, afd5bb0 |
| cells, tile | 20,000 planned (bar 60,000) | 35,100 | tile-r4 sign-off, 24b6c3a |
| cells, transform | 23,000 planned (bar 69,000) | 65,662 | xform-r3 sign-off, 24b6c3a |
| cells, top of its own | 10,000 planned (bar 30,000) | 16,434 | runs/synth_counts.rst, 19a59ff |
| utilization at freeze | tile 52%, transform 55% | tile 53.3%, transform 55.8% | floorplan check on the placed databases, 7990f8c |
| top outline | about 1.2:1 | 342.900 x 325.906 um (1.05:1) | top-r1 floorplan, open |
| SLVT share | at most 28% of cells | tile 0.5%, transform 1.7%, top 0.8% (flow's count after repair) | tile-r4, xform-r3, top-r1 |
| scan chains | at most 400 flops | tile 16 chains of 298 or 299, transform 20 of 338 or 339, top 12 of at most 375; shift runs pass through all 96 chains of the top | `make own-vt-scan-NAME`, `make own-scan-shift-NAME`, 5ca578d (placed) |
| flat timing | both levels, extracted parasitics | script written (`make own-flat-timing`), not yet run on the routed top | stand-in run only |
| combined IR | 3% per rail | script written (`make own-ir-combined`), needs the top's sign-off | not run |

Open items, each with its figure in signoff/pending:

- The top is placed, given its clock tree and globally routed on the routed partitions' views (run top-r1); its detailed routing, GDS, sign-off, the flat timing run and the combined IR check have not finished yet.
- The tile misses hold by 64 ps on scan-in hops into the clutter filter, whose registers are clocked about 95 ps late, and port register skew on two registers. The ECO that would repair hold on the routed database stops on a connectivity error, so every level goes to GDS from its first route.
- The transform's gate-level runs fail on an RTL assertion armed by a reset pulse from a random start, and its slew misses come from a tied enable kept as a tie cell. Both are fixed in 34fc4be, which has not been through the flow yet.
- IR drop is over the partitions' 1% in both partitions.
- The top outline is about 1.05:1, against about 1.2:1 in the requirements, because the measured partitions exceed the estimates.
