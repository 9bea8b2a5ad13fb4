# Goldfinch-RDP

Goldfinch-RDP is a range-Doppler echo processor in ASAP7 at 1.0625 GHz (941 ps). It takes one sensing beam-frame of 128 subcarriers by 32 OFDM symbols from the modem, multiplies each sample by the reciprocal of its transmitted symbol and runs a 128-point range IFFT in the transform partition (`range_xform`). Range bins go to four hardened bank tiles (`bank_tile`). Each tile removes static clutter, corner-turns its bins, runs a 32-point Doppler FFT, writes a magnitude map and runs one OS-CFAR lane that reads all four maps through the crossbar in the top (`goldfinch`). The top merges detections into a 64-bit report stream and holds a 32-bit AHB-Lite register port on the fabric clock.

![goldfinch routed (top-r4), partitions as abstracts](runs/goldfinch_routed.png)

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

Nothing is signed off. This pass redrew the floorplan at 1.2:1 and took every level to GDS and through a full `signoff run` with `--record` in both modes at SS, TT and FF on it: the tile (tile-r11), the transform (xform-r9) and the top (top-r4, routed on the views of tile-r11 and xform-r9) are SIGNOFF FAIL, every miss with its figure in signoff/pending. Part of each FAIL verdict comes from pending rows under which nothing failed any more (routing, DRC, LVS and IR at the top, hold in the transform), which are now removed. Both partitions now go through the scripted ECO stage on the routed database. Flat timing ran on the same databases and fails. The records are in runs/ (runs/table.rst, runs/NAME_route.rst). No item is listed as a fault of the sign-off command: the transform's rtl check, which was, now runs and fails on register names.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, tile | 941 ps, setup and hold at SS, TT and FF | setup -43.6 ps on 1 endpoint (scan_in[3] to a Doppler SI behind ECO hold buffers), hold -2.5 ps (FF, 4 endpoints) | tile-r11, 2106551 |
| core clock, transform | 941 ps | setup +24.2 ps, hold +6.0 ps (FF): passes | xform-r9, 2106551 |
| core clock, top | 941 ps | setup passes (+20.0 ps in the flow's report); hold -28.5 ps at SS on 111 endpoints in the report merge | top-r4, 2106551 |
| routing | no router marker | none on any level | tile-r11, xform-r9, top-r4 |
| DRC, LVS | clean | pass on all three levels | tile-r11, xform-r9, top-r4 |
| slew | 320 ps | tile 2 pins; transform passes; top 14 pins at SS (port buffers, SRAM clock buffers) | tile-r11, xform-r9, top-r4 |
| clock slew | 60 ps | tile 78.3 ps on 1 pin at TT; top 95.9 ps on 343 report merge clock pins at TT | tile-r11, top-r4 |
| port register skew | 47.05 ps (fabric 100 ps) | tile 94.4 ps on 1 of 215 (behind the Doppler clock gate); transform passes; top 54.8 ps on 2 of 214 (core), fabric 2.6 ps by the own check | tile-r11, xform-r9, top-r4 |
| IR drop | 1% per partition, 2% at the top, 3% summed per rail | tile passes; transform 1.48% (VDD); top 1.27% VDD and 1.56% VSS, fed at the bump sites; summed 2.744% VDD and 2.758% VSS: IR COMBINED PASS | tile-r11, xform-r9, top-r4, `make own-ir-combined` |
| flat timing | both levels, extracted parasitics, both modes, SS and FF | setup -120.6 ps at func SS (scan_in to SI paths, and in_sof to in_ready -30.5 ps), hold -28.5 ps; map read ports of all four tiles meet setup by 101.9 ps or more and hold by 21.7 ps or more | `make own-flat-timing` on top-r4 |
| reserved M6 tracks over the partitions | top signals on reserved M6 tracks or M7 only | none elsewhere, and no grid shape over a partition | `make own-top-routing` on top-r4 |
| clock groups | port registers, SRAM leads, partition pins, synchronizers | tile and transform pass; top fails on 1 of 77 core port registers (51.7 ps); synchronizer pairs within 3.9 ps | `make own-clock-groups-NAME`, tile-r11, xform-r9, top-r4 |
| throughput | one frame per 4,096 cycles | `bench_frame_interval_cycles` = 4096 | sign-off bench of all three levels, this pass |
| bench | at most 12 runs, all BENCH PASS | 12 of 12 pass | top sign-off bench, top-r4 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 17 of 20 | `make mutants`, 58d3214 |
| coverage | 90% lines and branches, in CI from freeze | top 99.0% / 98.0%, tile 99.7% / 99.0%, transform 97.3% / 96.0% | `make coverage`, e685e4a |
| map read latency | one value for all 16 lane-bank pairs, at most 8 cycles | 8 cycles for every pair | `make own-map-latency`, 85f4bf8 |
| four-state reset | no control output unknown after reset | none unknown | `make own-fourstate`, 017b8ce |
| `CFAR_WINDOW` | 12 to 24, nearest 113,000 placed cells | 12 | first synthesis, afd5bb0 |
| cells, tile | 20,000 planned (bar 60,000) | 34,887 | tile-r11 sign-off |
| cells, transform | 23,000 planned (bar 69,000) | 62,352 | xform-r9 sign-off |
| utilization at freeze | tile 52%, transform 55% | tile 53.0%, transform 55.3% on the fixed outlines | floorplan check on the placed databases |
| top outline | about 1.2:1, at most 110,000 um2 | 362.826 x 302.416 um (1.200:1), 109,724 um2 | top-r4 floorplan check |
| channels, pin edges, M6 reservation | plain channels at most 12 um, ports on their edges | pass on the routed databases of all three levels | `make route-check-NAME` |
| SLVT share | at most 28% of cells | tile 0.6%, transform 2.3%, top 0.8% (flow's count at global route) | tile-r5, xform-r4, top-r2 |
| scan chains | at most 400 flops | tile 16 chains of 298 or 299, transform 20 of 338 or 339, top 12 of at most 375 | floorplan check on the routed databases |

Open items, each with its figure in signoff/pending:

- The tile: one scan-input setup path behind hold buffers that the ECO added, and the registers behind the Doppler FFT's clock gate, clocked up to 114 ps after the mean, which give the port skew and the last hold misses.
- The transform: IR drop at the 32-deep delay memory, and the rtl check's register matching in IFFT stages 3 and 4.
- The top: hold in the report merge (the top's ECO stage has not been run), clock slew at the report merge queue's registers, slew at port buffers and SRAM clock buffers, and port skew on two registers.
- Flat timing: scan input paths into SI pins, timed in func mode, and two ingress paths of the transform.
- The project's clock group check takes as port registers only those reached through D or Q, so it passes the tile where the sign-off counts a scan-input register over the skew limit.
