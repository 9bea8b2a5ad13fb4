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

It runs the unit tests and `signoff run signoff/NAME.toml --only lock,design,bench` on every level. CI calls `make ci` through .ci/run, which adds the mutant check on the top. The flow runs per level with `make place-bank_tile`, `make place-range_xform` and `make place-goldfinch`; build/ holds every result and is never committed.

## Status

The RTL of all three levels is complete and passes its testbench, the unit tests and the mutant check. All three levels are synthesized at 941 ps and placed on their floorplans, with placed timing at the slow corner inside 5% of the period. The tile has been taken through clock tree synthesis, routing and GDS once, and its full sign-off run fails (see below). The transform and the top are not routed, so nothing is signed off. Open items stand in signoff/pending and in the table below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 941 ps | placed WNS at SS: tile +5.2 ps, transform -0.4 ps, top +42.2 ps | runs tile-4 (b7ac7a4), xform-3 and top-5 (a3449cf), runs/table.rst |
| throughput | one frame per 4,096 cycles | `bench_frame_interval_cycles` = 4096 | `make bench`, 76391ea |
| bench | at most 12 runs, all BENCH PASS | 12 of 12 pass in about 20 s | `make bench`, 76391ea |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 17 of 20 | `make mutants`, 58d3214 |
| coverage (not yet required) | 90% lines and branches | top 99.0% / 98.0%, tile 99.7% / 99.0%, transform 97.3% / 96.0% | `signoff --only coverage`, bfd5a7f |
| map read latency | one value for all 16 lane-bank pairs, at most 8 cycles | 8 cycles for every pair | `make own-map-latency`, 85f4bf8 |
| four-state reset | no control output unknown after reset | none unknown | `make own-fourstate`, 017b8ce |
| `CFAR_WINDOW` | 12 to 24, nearest 113,000 placed cells | 12 | first synthesis, afd5bb0 |
| cells, tile | 20,000 planned (bar 60,000) | 35,273 | runs/synth_counts.rst, 19a59ff |
| cells, transform | 23,000 planned (bar 69,000) | 65,848 | runs/synth_counts.rst, 19a59ff |
| cells, top of its own | 10,000 planned (bar 30,000) | 16,434 | runs/synth_counts.rst, 19a59ff |
| placed utilization | tile 52%, transform 55% at freeze | tile 53.1%, transform 55.9% | tile-4, xform-3 |
| routed tile | SIGNOFF PASS | SIGNOFF FAIL: setup -12.6 ps, hold -55.0 ps, 181 slew misses, port skew 51.5 ps, 10 router markers, one LVS short, 4 DRC markers | run tile-r2, a0709eb, runs/bank_tile_route.rst |
| top outline | about 1.2:1, planned 307 x 260 um | 342.9 x 326.7 um (1.05:1) | top-5, open |
| SLVT share | at most 28% of cells | tile 0.1%, transform 0.3%, top 0% (placed) | `make own-vt-scan-NAME`, 5ca578d |
| scan chains | at most 400 flops | tile 16 chains of 298 or 299, transform 20 of 338 or 339, top 12 of at most 375; shift runs pass through all 96 chains of the top | `make own-vt-scan-NAME`, `make own-scan-shift-NAME`, 5ca578d |

Open items:

- The planned cell counts were exceeded at every level. `CFAR_WINDOW` is at the low end of its range, and the specification's sizes are corrected to the measured counts (doc/plan.rst, Sizing).
- The top outline follows from the measured partition areas and is about 1.05:1, against about 1.2:1 in the requirements.
- The routed tile fails its sign-off on the items listed in signoff/pending. The floorplan faults behind its routing, LVS and DRC markers are fixed in d72660b but the tile has not been rerouted.
- The transform and the top have no clock tree, routing or GDS yet, and the flat timing and combined IR scripts are not written.
