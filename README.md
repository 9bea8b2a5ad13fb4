# Goldfinch-RDP

Goldfinch-RDP is a range-Doppler echo processor in ASAP7 at 1.0625 GHz (941 ps). It takes one sensing beam-frame of 128 subcarriers by 32 OFDM symbols from the modem, multiplies each sample by the reciprocal of its transmitted symbol and runs a 128-point range IFFT in the transform partition (`range_xform`). Range bins go to four hardened bank tiles (`bank_tile`). Each tile removes static clutter, corner-turns its bins, runs a 32-point Doppler FFT, writes a magnitude map and runs one OS-CFAR lane that reads all four maps through the crossbar in the top (`goldfinch`). The top merges detections into a 64-bit report stream and holds a 32-bit AHB-Lite register port on the fabric clock.

![goldfinch routed (clean-r10), partitions as abstracts](runs/goldfinch_routed.png)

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
| eco/ | the counter clear ECO of release 1.2 on the release 1.1 top: RTL, bench and model patches, the netlist difference, the database edit, its make stages (eco/eco.mk) and sign-off configuration. Outside the build and CI since the counter clear is in the RTL; they ran at commit f5ec222 |

## Tools and tests

The project needs the installed `signoff` command, which is its sign-off, plus OpenROAD, Yosys (with its built-in slang front end), Verilator, Icarus Verilog and Python 3 with NumPy. The test command is:

    make test

It runs the unit tests and `signoff run signoff/NAME.toml --only lock,design,bench` on every level. CI calls `make ci` through .ci/run, which adds the mutant check on the top, coverage on every level, the four-state and map-latency simulations, the tile's flow through global placement with its floorplan check and fault cases, early sign-off of both partitions and the top's placement on the placed partitions' views. .ci/run gives make eight jobs: the top's placement chain is started first and the other steps run beside it at a lower priority (`BESIDE`, `nice -n 10`), each flow stage at `FLOW_THREADS` and each sign-off run at `SIGNOFF_CORES` cores (3, and `MUTANT_CORES`, 4, for the mutants). `make unit-NAME` runs one folder of tests/unit, or `unit-python` the model's tests. The flow runs per level with `make place-NAME` and `make route-NAME`; `make signoff` routes every level to GDS and runs `signoff run` with `--record` on each level, the partitions while the top's flow goes on and the top beside the project's own checks on the routed databases (scripts/signoff_all.sh). The top's sign-off reads the partitions' GDS and their sign-off reports from that run, so that each partition copy counts its own power in the top's IR drop. build/ holds every result and is never committed.

The project's own checks, each run from make: `own-scan-shift-NAME` (scan shift through every chain), `own-fourstate` (no control output unknown after reset), `own-map-latency` (all 16 lane-bank pairs), `own-vt-scan-NAME` (SLVT share and chain lengths), `route-check-NAME` (floorplan targets on the routed database), `own-flat-timing` (both levels flat, every partition instance with its own SPEF, both modes at SS and FF, each port group of each instance), `own-ir-combined` (the top's and the partitions' IR drops added per rail), `own-clock-groups-NAME` (skew and insertion delay per clock group), `own-top-routing` (top wires over the partitions) and `own-abstract-check` (each partition's abstract against its layout). `make handoff` writes the hand-off views of every routed level into build/handoff/NAME (GDS, LEF, Liberty at SS, TT and FF for each mode, `func` and `shift`, netlist, SPEF per corner and SDC per mode); doc/integration.rst gives the pin plan, budgets and integration notes.

## RTL freeze

The RTL was frozen at commit 941dbed, at which the utilization below was measured. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The partition outlines are fixed as numbers in their setup files and derived in doc/plan.rst (Floorplan, RTL freeze):

| Level | Utilization placed (target) | Outline | Area |
|---|---|---|---|
| bank_tile | 53.0% (52%) | 122.040 x 133.126 um | 16,247 um2 |
| range_xform | 55.3% (55%) | 89.964 x 180.106 um | 16,203 um2 |
| goldfinch | set by the partitions and channels | 362.826 x 302.416 um (1.200:1) | 109,724 um2 |

The utilization is the floorplan check's, on the placed databases of tile-r10 and xform-r8.

Two RTL changes followed the freeze. In 34fc4be, for the failing gate-level runs of xform-r3, the assertions are armed after four cycles of reset and the transform's output rounding units are inlined before synthesis. In 44eb8a1, for the transform's failing rtl check (its read of the RTL was killed for memory), the twiddle tables of `fft_twiddle` are built as constants at elaboration. An exhaustive simulation of both table depths and directions gives the same outputs as before, and the unit tests pass. Every run from tile-r10 and xform-r8 on includes both changes.

After release 1.2 the counter clear, which that release made as an ECO, was taken into the RTL, bench and model (f8588a5), and three faults at resets and at the clutter clear were mended (32da769, review rows 16, 31 and 32 in doc/design_review.rst). Their tests are in the top bench (`test=ahb`, `fabric_reset`, `core_reset`, `clear`) and in tests/unit. Runs tile-r14, xform-r11, top-r10, clean-r8 and clean-r9 include these changes. In df28bdf an ERROR response that a fabric reset meets after its first cycle has begun ends with its second cycle and is not served again after the reset (doc/interface.rst, Resets), tested by `test=ahb` with bad transfers sampled at the first and second `fabric_clk` edges after `fabric_rst_n` falls, which fails on the RTL before it. clean-r10 includes it.

## Status

This is the layout after release 1.2 with the counter clear in the RTL, the three mended faults and the register file's ERROR mend (see RTL freeze). Every level passes sign-off, and every own check passes, in the clean run clean-r10. Nothing is pending, so there is no signoff/pending.

The clean run is clean-r10, in a clean clone with an empty build folder. `make -j2 route-bank_tile route-range_xform FLOW_THREADS=6` ran at e78a5cf from 21:40 to 22:38, and `make -j2 signoff FLOW_THREADS=6` then ran in the same folder at df28bdf, which changes no input of the partitions' stages, so make reused them and built the top from synthesis on. make ended at 00:33 with exit 0 and every check and own check passing (runs/goldfinch_route.rst). `make handoff FLOW_THREADS=6` then ran in the same folder, built only the partitions' shift views beside the routed levels, and wrote the views of every level: HANDOFF PASS, with 16, 16 and 12 files in build/handoff/NAME.

| Configuration | Verdict | Setup (SS), hold (FF) |
|---|---|---|
| bank_tile | SIGNOFF PASS, 27 checks | +28.5 ps, +7.8 ps |
| range_xform | SIGNOFF PASS, 27 checks | +20.5 ps, +10.0 ps |
| goldfinch | SIGNOFF PASS, 28 checks (levels included) | +24.5 ps, +10.0 ps |

What is signed off: all three levels, and so the block. The top's IR drop, with the four tiles' and the transform's 264.4 mW, is 1.504% on VDD and 1.646% on VSS against its 2%, and 2.243% and 2.361% with the transform's own drop added, against the 3% of the specification. The analysis feeds each bump site at points 2 um apart on the three M9 straps of its rail under a 16 um pad; doc/integration.rst (Power) states this as a requirement on the SoC's bumps. With one feed point a site the grid read 2.396% on VSS in clean-r8. The top's port registers lie within 28.7, 31.1 and 33.9 ps of the mean at SS, TT and FF against 47.05 ps, and the partitions' port registers 16.3 ps apart at SS and 27.2 ps at FF. The top's ECO counts port registers as sign-off does and moved or gave a clock buffer of their own to nine of them in clean-r10. It adds stages ahead of the tree roots and pads on partition clock pins only where the partitions come out late or early once routed, and added none in clean-r10 (two stages and five pads in clean-r9; runs/goldfinch_route.rst, tests top-r10e3 to top-r10e8).

The release 1.2 review's findings are met as follows:

| Finding | Done | Shown by |
|---|---|---|
| AHB transfers presented in a fabric reset were lost or read 0 | the register file samples address phases in reset and serves them after it on the reset state (32da769) | `test=ahb` and `test=fabric_reset`, failing on f8588a5's RTL; review row 16 corrected |
| a clutter clear next to an accepted `in_sof` was lost | the request is retired only by an `in_sof` that carried it, reported on `sts_clear_taken` (32da769) | `test=clear` and tests/unit/top `tb_clear_take`, failing on f8588a5's RTL; review row 31 |
| `in_ready` was high for a cycle with the transform in reset | `in_ready` is reset from the edge at which the transform enters reset (32da769) | `test=core_reset`, failing on f8588a5's RTL; review row 32 |
| the top's IR drop left out the partitions' current | the top's sign-off reads the partitions' GDS and reports, and summed IR fails when the top's power lacks the partitions' (423bdf9) | clean-r10: levels passes, top power 276.0 mW; top 1.504% VDD and 1.646% VSS against 2%, summed with the transform 2.243% and 2.361% against 3%, with each bump fed over its 16 um pad (d105117) |
| the hand-off views had no check on `scan_en` | shift-mode views of every level beside the functional ones (e44339a) | `make handoff` on clean-r10's build folder: HANDOFF PASS with 16, 16 and 12 files, every shift view passing scripts/flow/scan_arcs.py; at SS `scan_en` has setup 1,098.7 ps and hold 163.0 ps in bank_tile's shift view and 2,616.2 ps and 228.9 ps to `core_clk` in the top's |

One weakness of the register file stands beside these. Its registers that keep a transfer through a fabric reset have no reset, so `ahb_hready` must be high at an edge of the power-up reset (doc/interface.rst, Resets): with `ahb_hready` wired from `ahb_hreadyout` alone, 2 of 3,000 random starts of the bench served a transfer that was never presented.

One weakness of the top bench stands as well. Built with Verilator 5.046, its shadows of the configuration registers (tb/goldfinch_tb.sv, `shadow_cfar` to `shadow_limit`) read 0 when the first frame is programmed, not the reset values they are declared with, so a case whose first frame sets a field to 0 gets no write and the register keeps its reset value. At ed67a89 a case of noise frames with `DET_LIMIT` 0 (a case written for the purpose and not committed) failed on detections that the limit should have dropped; in a copy of the bench with a print in the register write task the shadows read 0 there, and with a print of the shadows at the start of the run they read their reset values and the case passed. Every committed case passes, and none sets a field of its first frame to 0. Not mended.

CI (.ci/run on a clean clone at 4f7c288, CI=true, empty HOME) passed in 17 minutes (989 s) while clean-r10 ran beside it. Mutants on the top in clean-r10's sign-off: 30 of 30, and 18 of 20 in control logic, the survivors in `range_dist` as in release 1.2 (runs/mutants.rst). Coverage on the top: 99.1% of lines and 98.4% of branches.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, tile | 941 ps, setup and hold at SS, TT and FF | setup +28.5 ps, hold +7.8 ps (FF): passes | clean-r10 |
| core clock, transform | 941 ps | setup +20.5 ps, hold +10.0 ps (FF): passes | clean-r10 |
| core clock, top | 941 ps | setup +24.5 ps, hold +10.0 ps (FF): passes in both modes at every corner | clean-r10 |
| fabric clock and scan shift | 2.0 ns; 10 ns in `shift` | pass on all three levels | clean-r10 |
| routing, DRC, LVS | clean | pass on all three levels | clean-r10 |
| port register skew | 47.05 ps (fabric 100 ps) | top 28.7, 31.1 and 33.9 ps at SS, TT and FF; partitions within 21.9 ps (tile) and 10.2 ps (transform): passes | clean-r10 |
| IR drop | 1% per partition, 2% at the top, 3% summed per rail | tile 0.419% VDD, 0.393% VSS; transform 0.738% and 0.715%; top with the partitions' current 1.504% VDD and 1.646% VSS; summed 2.243% and 2.361%: passes | clean-r10 |
| flat timing | both levels, extracted parasitics, both modes, SS and FF | setup +15.1 ps at func SS, hold +7.8 ps at FF (inside the tiles): passes | own flat timing in clean-r10 |
| clock groups | port registers, partition pins, synchronizers | top port registers within 33.9 ps of the mean, partitions' port registers 16.3 ps apart at SS and 27.2 ps at FF: passes on all three levels | own clock groups in clean-r10 |
| reserved M6 tracks over the partitions | top signals on reserved M6 tracks or M7 only | TOP ROUTING PASS | clean-r10 |
| throughput | one frame per 4,096 cycles | `bench_frame_interval_cycles` = 4096 | sign-off bench |
| frame latency | not specified | from last sample to frame-end record, at most 2,685 cycles for a frame of up to 18 records and at most 5,210 cycles for 3,839 records, with `rpt_ready` high and no pause in the next frame's first symbol; the report merge holds `frm_issue` longer as a frame reports more records (doc/plan.rst) | bench runs at df28bdf: 2,678 to 2,685 cycles up to 18 records, 5,209 for 3,839; at ed67a89, 2,676 to 2,680 for noise frames with no record |
| bench | at most 12 runs, all BENCH PASS | passes, 16 of 16 items | top sign-off bench in clean-r10 |
| coverage | 90% lines and branches | top 99.1% of lines and 98.4% of branches | sign-off coverage in clean-r10 |
| map read latency | one value for all 16 lane-bank pairs, at most 8 cycles | 8 cycles for every pair | own map latency in clean-r10 |
| four-state reset | no control output unknown after reset | none unknown | own four-state in clean-r10 |
| scan shift | every chain flushed | passes on all three routed levels | clean-r10 |
| SLVT share | at most 28% of cells | passes on all three levels (top 0.5%) | clean-r10 |
| top outline | about 1.2:1, at most 110,000 um2 | 362.826 x 302.416 um (1.200:1), 109,724 um2 | floorplan check in clean-r10 |
| channels, pin edges, M6 reservation | plain channels at most 12 um, ports on their edges | pass on the routed databases of all three levels | clean-r10 |

Two runs at the same commit and thread count can differ from a global route on: the tile's routed databases of clean-r8, clean-r9 and clean-r10 differ, and so did the top's of clean-r8 and clean-r9, while their placements, the transform's routed databases and the tile's views are byte for byte the same. The top's ECO on clean-r9's routed database gave the same sign-off slack, port skew, clock groups and flat timing figures as test top-r10e8 on clean-r8's.

## Earlier releases

Release 1.2 (tag v1.2, f5ec222) is the three levels of release 1.1 and the top with the counter clear made as an ECO on its routed database (`goldfinch_eco`, doc/eco_counter_clear.rst). Its clean run clean-r7 (`make -j2 signoff` at d84292d) and `--release` runs gave SIGNOFF PASS on all four configurations. Its top's IR drop of 1.473% counted only the top's own 11.8 mW, so that figure does not hold with the partitions' current. The ECO's scripts, patches and sign-off configuration stay in eco/, outside the build and CI, and run at f5ec222.

Release 1.1 (tag v1.1) was made from clean-r5's databases (`make -j2 signoff` at b2cb488, 4 h 27 min) and release 1.0 (tag v1.0) from clean-r2's. runs/table.rst and runs/NAME_route.rst record every run.
