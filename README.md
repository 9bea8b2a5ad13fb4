# Goldfinch-RDP

Goldfinch-RDP is a range-Doppler echo processor in ASAP7 at 1.0625 GHz (941 ps). It takes one sensing beam-frame of 128 subcarriers by 32 OFDM symbols from the modem, multiplies each sample by the reciprocal of its transmitted symbol and runs a 128-point range IFFT in the transform partition (`range_xform`). Range bins go to four hardened bank tiles (`bank_tile`). Each tile removes static clutter, corner-turns its bins, runs a 32-point Doppler FFT, writes a magnitude map and runs one OS-CFAR lane that reads all four maps through the crossbar in the top (`goldfinch`). The top merges detections into a 64-bit report stream and holds a 32-bit AHB-Lite register port on the fabric clock.

![goldfinch routed (clean-r5), partitions as abstracts](runs/goldfinch_routed.png)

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
| eco/ | the counter clear ECO on the release 1.1 top: RTL, bench and model patches, the netlist difference, the database edit and its make stages (eco/eco.mk) |

## Tools and tests

The project needs the installed `signoff` command, which is its sign-off, plus OpenROAD, Yosys (with its built-in slang front end), Verilator, Icarus Verilog and Python 3 with NumPy. The test command is:

    make test

It runs the unit tests and `signoff run signoff/NAME.toml --only lock,design,bench` on every level, and the counter clear ECO's unit test and bench on the patched copies (`make eco-test`). CI calls `make ci` through .ci/run, which adds the mutant check on the top, coverage on every level, the four-state and map-latency simulations, the tile's flow through global placement with its floorplan check and fault cases, early sign-off of both partitions and the top's placement on the placed partitions' views. .ci/run gives make eight jobs: the top's placement chain is started first and the other steps run beside it at a lower priority (`BESIDE`, `nice -n 10`), each flow stage at `FLOW_THREADS` and each sign-off run at `SIGNOFF_CORES` cores (3, and `MUTANT_CORES`, 4, for the mutants). `make unit-NAME` runs one folder of tests/unit, or `unit-python` the model's tests. The flow runs per level with `make place-NAME` and `make route-NAME`; `make signoff` routes every level to GDS, builds the ECO'd top from the routed top (`make route-goldfinch_eco`) and runs `signoff run` with `--record` on each level and on the ECO'd top, the partitions while the top's flow goes on, and the top and the ECO'd top each beside the project's own checks on their routed databases (scripts/signoff_all.sh). build/ holds every result and is never committed.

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

Release 1.2 (tag v1.2) is the three levels of release 1.1 and the top with the counter clear ECO (`goldfinch_eco`, see Counter clear ECO below). Its run is clean-r7: `make -j2 signoff FLOW_THREADS=6` on a clean clone at d84292d with an empty build folder, every level from synthesis to GDS, the ECO on the routed top, then `signoff run --record` on each level and on the ECO'd top with the own checks (scripts/signoff_all.sh), 4 h 55 min on this machine. No RTL, constraint or flow script of the three levels changed after clean-r5, and every sign-off figure of the three levels and of the ECO'd top in clean-r7 equals that of clean-r5 and eco-r1 (runs/signoff.csv is unchanged by clean-r7's records).

| Configuration | Verdict in clean-r7 | Release 1.2 | Setup (SS), hold (FF) |
|---|---|---|---|
| range_xform | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks | +21.1 ps, +9.9 ps |
| bank_tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 29 checks | +28.5 ps, +7.8 ps |
| goldfinch | SIGNOFF PASS, 27 checks (second run, see below) | SIGNOFF PASS, 29 checks | +29.0 ps, +2.0 ps |
| goldfinch_eco | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | +29.0 ps, +2.0 ps |

The release column is `signoff run signoff/NAME.toml --release` from a checkout at f040835 with clean-r7's build folder. That checkout's runs/signoff.csv is byte for byte clean-r7's record, which is the one committed. In clean-r7's own runs the lock and record checks were not applicable, because the clean clone had no locked limits beside it and `--record` writes the record that a later run compares.

In clean-r7 the top's first sign-off run was stopped by the kernel's out-of-memory killer after 1,504 s, with every check that had ended passing. At that time a `--release` run of the same top, started beside make by hand, and the ECO'd top's sign-off shared the machine's 47 GB with it. The summed IR check, which reads that run's folder, then failed, so make's summary of clean-r7 (build/signoff-full/summary.txt) ends with 2 failed lines and make exited with status 2. The same command, `signoff run signoff/goldfinch.toml --record --out build/signoff-full/goldfinch`, and `bash scripts/own/ir_combined.sh build/signoff-full` were then run again on clean-r7's unchanged build folder, while the ECO'd top's sign-off and release runs went on beside them. They gave SIGNOFF PASS with 27 checks, every figure as in clean-r5, and IR COMBINED PASS (runs/goldfinch_route.rst). Every other line of the summary passes: all own checks on the three levels and on the ECO'd top, and the sign-off of both partitions and of the ECO'd top. A sign-off run of either top takes about 15 GB, so at most two should run at once on this machine.

Release 1.1 (tag v1.1) was made from clean-r5's databases: `--release` from a checkout at 8762bd9 with clean-r5's build folder gave SIGNOFF PASS on all three levels, 29 checks each. clean-r5 was `make -j2 signoff FLOW_THREADS=6` on a clean clone at b2cb488, 4 h 27 min. The figures of the three levels below are clean-r5's, and clean-r7 repeats them.

Every own check passes on the clean-r5 databases, and signoff/pending is empty. On the same build folder scripts/handoff.sh (the command of `make handoff`) gave HANDOFF PASS and scripts/own/abstract_check.sh (`make own-abstract-check`) gave ABSTRACT CHECK PASS. The records are in runs/ (runs/table.rst, runs/NAME_route.rst), the pictures are clean-r5's, and doc/integration.rst gives clean-r5's figures. No item is listed as a fault of the sign-off command. CI (.ci/run on a clean clone, CI=true, empty HOME) passed at b2cb488 in 32 minutes and at 79a4151, the commit of clean-r5's records, in 37 minutes. With its steps side by side it passed at 4d33ecb in 22.8 minutes, while other jobs kept the machine's load average between 6 and 27 (16 on average). Its own processes used 4.4 cores on average and never more than 8 over 15 s. The chain of flow stages that ends in the top's placement took about 21 minutes when its stages were run one by one at a load of 3 to 16, so it sets CI's time. At 3762603, with the counter clear ECO's unit test and bench added, it passed in 25.5 minutes while the clean run clean-r6 (which never ended, since the machine's session stopped it) kept the machine's load average between about 10 and 16. At f040835 it passed in 24.6 minutes beside clean-r7. It has not been timed on a machine without other jobs.

The flow changed in seven steps after release 1.0 (tag v1.0, flow of 2419917, figures of run clean-r2, with the transform signed off and the tile and the top open). All seven are in clean-r5:

- each output port that shares its net gets a buffer of its own (8971a29), and the top's ECO runs in repair mode (6088e8b);
- the ECO reads the constraints after extracting the routed wires, as the timing stage does (dd4fa4e). Read before, the port budgets counted from another reference register, and the ECO of top-r8 read hold as met on nine rpt_ready paths that the timing stage read at -3.8 ps at FF;
- the ECO puts a buffer on each wire over 100 um whose load is over 250 ps of slew (f1cd1b0). It also moves each port register more than 30 ps from its clock's mean arrival to a nearby register's clock net nearer the mean (4af2c52);
- that buffer goes halfway along the routed path from the driver to the load, and macro edges no longer keep it 2 um off (7d6a204). In clean-r4 the top's buffer on a 232 um wire sat at the wire's south end and its input read 397.5 ps of slew; in clean-r5 the buffers on the two such wires sit in the channel beside the tile and no pin misses the slew limit;
- the ECO's detailed route may take up to 30 passes (df9df61). With 10, test top-r8e3 left one M6 spacing violation; in clean-r5 the top's ECO route of 793 nets ended clean after four passes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, tile | 941 ps, setup and hold at SS, TT and FF | setup +28.5 ps, hold +7.8 ps (FF): passes | clean-r5, b2cb488 |
| core clock, transform | 941 ps | setup +21.1 ps, hold +9.9 ps (FF): passes | clean-r5, b2cb488 |
| core clock, top | 941 ps | setup +29.0 ps, hold +2.0 ps (FF): passes in both modes at every corner | clean-r5, b2cb488 |
| fabric clock and scan shift | 2.0 ns; 10 ns in `shift` | pass on all three levels (sign-off slack in both modes) | clean-r5, b2cb488 |
| routing | no router marker | none on any level, no global route overflow | clean-r5, b2cb488 |
| DRC, LVS | clean | pass on all three levels | clean-r5, b2cb488 |
| slew | 320 ps | passes on all three levels | clean-r5, b2cb488 |
| clock slew | 60 ps | passes on all three levels | clean-r5, b2cb488 |
| port register skew | 47.05 ps (fabric 100 ps) | passes on all three levels; top core port registers within 23.4 ps of the mean at SS and 32.0 ps at FF | clean-r5, b2cb488 |
| port budgets | one budget for all four tiles and the transform | every port group of every instance meets setup and hold in both modes at SS and FF | own flat timing in clean-r5 |
| IR drop | 1% per partition, 2% at the top, 3% summed per rail | transform 0.739% VDD and 0.716% VSS, top 1.437% VDD and 1.473% VSS; summed 2.176% VDD and 2.189% VSS: IR COMBINED PASS | clean-r5, b2cb488 |
| rtl check | RTL and netlist registers equivalent | passes on all three levels | clean-r5, b2cb488 |
| flat timing | both levels, extracted parasitics, both modes, SS and FF, every port group of every partition instance | FLAT TIMING PASS, setup +21.1 ps at func SS, hold +2.0 ps at FF | own flat timing in clean-r5 |
| reserved M6 tracks over the partitions | top signals on reserved M6 tracks or M7 only | TOP ROUTING PASS | own top routing in clean-r5 |
| abstracts | every shape that the top can touch | ABSTRACT CHECK PASS on both partitions | scripts/own/abstract_check.sh on clean-r5 |
| clock groups | port registers, SRAM leads, partition pins, synchronizers | pass on all three levels; top core port registers at most 23.7 ps from the mean (SS) and 32.0 ps (FF), partition port registers 41.1 ps apart (SS) and 42.8 ps (FF) | own clock groups in clean-r5 |
| throughput | one frame per 4,096 cycles | `bench_frame_interval_cycles` = 4096 | sign-off bench of all three levels, clean-r5 |
| bench | at most 12 runs, all BENCH PASS | passes | top sign-off bench, clean-r5 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 17 of 20, tile 29 of 30 and 19 of 20, transform 28 of 30 and 17 of 20; with the bench of 963a0e6, 30 of 30 on every level and 18, 19 and 17 of 20, the survivors named in runs/mutants.rst | sign-off mutants, clean-r5; `--only mutants` at 963a0e6 |
| coverage | 90% lines and branches, in CI from freeze | tile 100% / 99.7%, transform 97.6% / 96.8%, top 99.1% / 98.3% | sign-off coverage, clean-r5 |
| map read latency | one value for all 16 lane-bank pairs, at most 8 cycles | 8 cycles for every pair | own map latency in clean-r5 |
| four-state reset | no control output unknown after reset | none unknown | own four-state in clean-r5 |
| scan shift | every chain flushed | passes on all three routed levels | own scan shift in clean-r5 |
| `CFAR_WINDOW` | 12 to 24, nearest 113,000 placed cells | 12 | first synthesis, afd5bb0 |
| cells, tile | 20,000 planned (bar 60,000) | 35,177 | clean-r5 sign-off |
| cells, transform | 23,000 planned (bar 69,000) | 63,888 | clean-r5 sign-off |
| macros | 43 | the sign-off's macros check passes on every level | clean-r5, b2cb488 |
| utilization at freeze | tile 52%, transform 55% | tile 53.0%, transform 55.3% on the fixed outlines | floorplan check on the placed databases of tile-r10 and xform-r8 |
| top outline | about 1.2:1, at most 110,000 um2 | 362.826 x 302.416 um (1.200:1), 109,724 um2 | floorplan check in clean-r5 |
| channels, pin edges, M6 reservation | plain channels at most 12 um, ports on their edges | pass on the routed databases of all three levels | floorplan check in clean-r5 |
| SLVT share | at most 28% of cells | tile 0.5%, transform 1.6%, top 0.6% | own SLVT check in clean-r5 |
| scan chains | at most 400 flops | pass on all three levels | own chain check in clean-r5 |

Margins that are thin in clean-r5, though every limit is met:

- The top's hold slack is +2.0 ps at FF, in the sign-off and in flat timing, on the scan hop from u_report_merge.u_order.write_ptr[2] to write_ptr[3]. The ECO moved write_ptr[3], which was 54.7 ps early at SS, to a later clock net, and its hold repair aims at 10 ps of margin but reads wire load models on the edited nets until they are extracted again.
- The partitions' port registers, seen through the clock pin leads that the top's tree gave them, lie 42.8 ps apart at FF against the 47.05 ps limit (41.1 ps at SS).
- The top's counter registers sit behind a repeater chain that the tree step's wire repair adds after balancing. In clean-r5 the ECO moved u_core_counters.sof_errors[6] to a nearer clock net, and it is the farthest core port register at TT and FF, 32.0 ps late at FF.

## Counter clear ECO

The first change after release 1.1 is a counter clear in `CTRL[1]`, made as an ECO on the release 1.1 top (doc/eco_counter_clear.rst; the interface in doc/interface.rst). A write of 1 to `CTRL[1]` clears `FRAMES`, `IN_DROPS`, `SOF_ERRORS` and `DET_DROPS` without a core reset, and `ID` reads 0x4746_0102. The base RTL and scripts are unchanged: `make route-goldfinch_eco` applies eco/rtl.patch, eco/tb.patch and eco/model.patch to copies under build/eco/src, synthesizes the patched RTL with the base script, lists the cells and nets that its netlist adds to the base's (proved end point by end point with ABC) and edits the base top's routed database with eco/counter_clear.tcl. The partitions are not touched.

Run eco-r1 made the ECO on clean-r5's routed top with the flow of 1cb84e4, and `signoff run signoff/goldfinch_eco.toml --record` (the released top's limits file, [frozen] from its final.odb keeping ports, pins, pin order, outline and placement) gave SIGNOFF PASS, 29 checks, lock included. Every own check passes on the ECO'd top (runs/goldfinch_eco.rst).

| ECO target | Target | eco-r1 (1cb84e4) | clean-r7 (d84292d) |
|---|---|---|---|
| frozen: ports, pins, pin order, outline, placement | unchanged | unchanged: passes | unchanged: passes |
| cells added | at most 206, twice the planned 103 | 87 (83 logic cells, 4 scan flops) | 87 |
| start cells moved, removed, resized | 0 | 0, 0, 0 | 0, 0, 0 |
| nets rerouted | at most 416, twice the planned 208 | 192 (176 routed by the ECO) | 192 (176) |
| equivalence with the patched synthesis, RTL check with the patched RTL | pass | pass | pass |
| setup (SS), hold (FF) | at least 0 in both modes | +29.0 ps, +2.0 ps, as in the released top | +29.0 ps, +2.0 ps |
| scan chains | at most 400 flops | chains 90 and 91 grow to 378 and 188 | the same |
| IR drop, top and summed | 2% and 3% per rail | top 1.437% VDD, 1.473% VSS; summed IR COMBINED PASS | the same, IR COMBINED PASS |
| bench, mutants, coverage on the patched design | 12 runs; 85% and 70%; 90% | all pass; 30 of 30 and 18 of 20; 99.1% lines, 98.3% branches | the same |

The three findings of the release 1.1 review are cleared as follows:

| Finding | What was done | Shown by |
|---|---|---|
| survivors of clean-r5's mutants were not named | runs/mutants.rst names all ten. The bench kills four of them (tile 1, transform 8 and 21, top 102), and the other six are shown to be invisible at the top's ports | `--only mutants` at 963a0e6: 30 of 30 on every level, 19, 17 and 18 of 20 in control logic; the ECO'd top's sign-off in clean-r7: 30 of 30 and 18 of 20 |
| CI took 25 to 37 minutes | the steps of `make ci` run side by side at pinned core counts, the side steps at nice 10 | CI passed in 22.8 minutes at 4d33ecb, 25.5 at 3762603 and 24.6 at f040835, each with other jobs on the machine |
| exception endpoints were counted on top-r2 | scripts/exception_endpoints.py counts them on any routed top | clean-r7: 17 exceptions over 9,220 endpoints on the base top and 9,232 on the ECO'd top, equal to sign-off's (runs/goldfinch_exceptions.rst) |

In clean-r7, `make signoff` built the ECO again on its own routed top from an empty build folder, with the same result in every figure. Its sign-off gave SIGNOFF PASS with 28 checks, and every own check passes on the ECO'd top (build/signoff-full/summary.txt of clean-r7, lines eco_*).

What is signed off: release 1.2 (tag v1.2) on bank_tile, range_xform, goldfinch and goldfinch_eco, from clean-r7's databases. The partitions and the base top are release 1.1's design, and the ECO'd top is the base top with the counter clear. signoff/pending is empty. Three base cells lose their last load in the ECO (_14936_, _15991_ and place1392) and stay, since no start cell may be removed. On clean-r7's build folder scripts/handoff.sh (the command of `make handoff`) wrote the views of all three levels and of the ECO'd top into build/handoff and gave HANDOFF PASS.
