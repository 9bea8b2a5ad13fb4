Top: counter clear ECO
======================

The counter clear (doc/eco_counter_clear.rst) is made as an ECO on the
release 1.1 top. ``make route-goldfinch_eco`` patches copies of the RTL,
bench and model under build/eco/src, synthesizes the patched RTL with the
base script, lists the cells and nets that its netlist adds to the base's
(eco/netlist_diff.py), edits the base top's routed database
build/route/goldfinch/final.odb with eco/counter_clear.tcl, and then
extracts, times and streams the result in build/route/goldfinch_eco. The
partitions are not touched.

eco-r1 is that make target on the build folder of clean-r5 (the release 1.1
run, flow b2cb488), whose base flow stages the ECO's commit leaves unchanged,
so make rebuilt none of them. It ran at 8 threads, from 13:51 to 14:12 (21
minutes, 15 of them in the database edit and its route). Its sign-off is
``signoff run signoff/goldfinch_eco.toml --record`` with the project's own
checks on the ECO'd top (scripts/signoff_all.sh eco).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 top (clean-r5)
     - ECO'd top (eco-r1)
   * - cells (not fill)
     - 35,525
     - 35,612
   * - registers
     - 4,312
     - 4,316
   * - scan chains 90 and 91
     - 376 and 186 flops
     - 378 and 188 flops
   * - setup, func SS (timing stage)
     - +29.0 ps
     - +29.0 ps
   * - hold, func FF (timing stage)
     - +2.0 ps
     - +2.0 ps
   * - setup and hold, shift FF
     - +4089.5 ps, +2.0 ps
     - +4089.4 ps, +2.0 ps

The ECO's own lines::

    eco: 35525 cells at the start
    eco: 87 cells created, 4 of them registers
    eco: 73 base pins moved
    eco: u_ahb_regs.cfg_count_toggle_reg clocked from clknet_4_12_0_fabric_clk, 0.5 um away
    eco: u_cfg_sync.count_copy_reg clocked from clknet_leaf_1_core_clk_regs, 8.1 um away
    eco: u_ahb_regs.cfg_count_toggle_reg joins chain 91 after u_ahb_regs.cfg_limit\[2\]_reg, 187 flops
    eco: u_cfg_sync.u_config.dst_data\[37\]_reg joins chain 90 after u_cfg_sync.u_config.dst_data\[5\]_reg, 378 flops
    eco: 3 base cells left without a load: _14936_ _15991_ place1392
    eco_round1: SS max slack 31.5 ps
    eco_round1: FF min slack 2.0 ps
    eco: round 1, setup 31.5 ps, hold 2.0 ps, 0 slew violations
    eco: 87 cells added, 73 base pins moved, 176 nets routed, 3 base cells without a load
    eco: 899 s

The first extraction after the route met setup and hold at both corners, so
no repair round ran and no buffer was added. The detailed router started
the 176 nets with 423 violations and ended its passes with none.

What failed on the way
----------------------

The netlist difference first matched nets by simulation words alone. A
trial ECO built that way (30 cells, before the ``ID`` change) routed clean
and passed frozen, structure, placement, crossings and routing in a partial
sign-off, but equivalence failed::

    FAIL  equiv        5 of 6 items passed
        registers: 1 of 4316 registers' next states differ from the synthesised netlist: u_ahb_regs.cfg_count_toggle_reg

The toggle's input had been joined to a base net whose word matched the
``CTRL`` write decode, because a register address decode is 1 in too few
random words to tell it from another decode. The difference now proves
every end point with ABC on a miter of the edited base and the patched
netlist and rebuilds any end point that is not proved (doc/eco_counter_clear.rst,
Building the ECO). On the patch with the new ``ID`` the first proof found
that end point and ``u_ahb_regs.hrdata[1]_reg/D`` unequal, and the second
proved all 4,316 registers' and every output's next states::

    proof 1: 2 end points not proved equal, 0 of 0 net pairs proved u_ahb_regs.cfg_count_toggle_reg/D u_ahb_regs.hrdata[1]_reg/D
    proof 2: 0 end points not proved equal, 34 of 217 net pairs proved
    proof 3: 0 end points not proved equal, 0 of 0 net pairs proved

The database edit itself stopped four times before eco-r1: on bus names,
which the database escapes (``takes\[0\]_reg``); on base nets whose
synthesis driver the flow had taken out, now found by the net's name or one
of its loads; on a scan enable joined first at the tree's root and then at
a leaf, which marked ``scan_en`` for routing; and on a variable of the flow's
setup that the script reused.

Sign-off of eco-r1
------------------

``signoff run signoff/goldfinch_eco.toml --record`` from the main checkout at
1cb84e4, beside the locked limits, 14:13 to 15:24 (71 minutes)::

    PASS  frozen       5 of 5 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  rtl          6 of 6 items passed, 1730 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS goldfinch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures against the released top's final.odb, with the
ECO's targets:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Figure
     - eco-r1
     - Target
   * - ``cells_added``
     - 87
     - at most 206
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - 192
     - at most 416

Ports, pins, pin order, outline and placement are unchanged. The sign-off
counts 192 rerouted nets where the ECO routed 176: the other 16 are nets
whose wires the detailed router ripped up and routed again to clear its
violations. Setup is +29.0 ps at SS and hold +2.0 ps at FF in both modes,
on the same scan hop as in the released top (write_ptr[2] to write_ptr[3]
of the report merge's order queue). No pin misses slew, capacitance or
fanout, the core port registers lie within 32.1 ps of their mean at FF,
IR drop is 1.437% VDD and 1.473% VSS, and DRC and LVS pass. The top has 17
timing exceptions over 9,232 excepted endpoints, 12 more than the released
top's 9,220 (runs/goldfinch_exceptions.rst counts them by exception). Mutants: 30 of 30 and 18 of 20 in control logic, the two
survivors being range_dist's, which no input at the top can tell apart
(runs/mutants.rst). Coverage 99.1% of lines and 98.3% of branches.

The own checks on the ECO'd top (scripts/signoff_all.sh eco), each on
eco-r1's databases::

    eco_fourstate                pass   FOURSTATE PASS
    eco_floorplan                pass   check_floorplan: goldfinch passed
    eco_scan_shift               pass   SCAN SHIFT PASS
    eco_vt_scan                  pass   VT SCAN PASS
    eco_clock_groups             pass   CLOCK GROUPS PASS
    eco_top_routing              pass   TOP ROUTING PASS
    eco_flat_timing              pass   FLAT TIMING PASS
    eco_ir_combined              pass   IR COMBINED PASS

The summed IR check reads the ECO's sign-off with the partitions' sign-off
of clean-r5. scripts/handoff.sh goldfinch_eco wrote nine views into
build/handoff/goldfinch_eco (HANDOFF PASS). runs/goldfinch_eco_cells.png
shows the ECO's combinational cells highlighted in the spine beside the
register file (``make eco-image``).

Release run clean-r7
--------------------

clean-r7 is ``make -j2 signoff FLOW_THREADS=6`` on a clean clone at d84292d
with an empty build folder, from 17:37 to 22:32. It rebuilt the three levels
with the flow of release 1.1 and then made the ECO on its own routed top. The
top's stages before the ECO gave the same databases as clean-r5 (equal
placed, tree and repaired databases), and the ECO's lines and figures equal
eco-r1's: 87 cells created (4 registers), 73 base pins moved, 176 nets
routed with no violation left, no repair round, SS max slack 31.5 ps and FF
min slack 2.0 ps in the ECO's own timing.

``signoff run signoff/goldfinch_eco.toml --record`` in clean-r7 gave::

    SIGNOFF PASS goldfinch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with frozen passing (ports, pins, pin order, outline and placement with 0
changes; cells_added 87, cells_moved 0, cells_removed 0, cells_resized 0,
nets_rerouted 192), setup +29.0 ps and hold +2.0 ps, IR drop 1.437% VDD and
1.473% VSS, 30 of 30 mutants and 18 of 20 in control logic, and coverage of
99.1% of lines and 98.3% of branches. Its record in runs/signoff.csv is the
same, figure for figure, as eco-r1's. Every own check on the ECO'd top
passes in clean-r7 (the eco_* lines of build/signoff-full/summary.txt, as
listed above for eco-r1). scripts/exception_endpoints.py on clean-r7's
ECO'd top counted 17 exceptions over 9,232 endpoints and 23,532 timed
endpoints, equal to that sign-off's figures.

The release run, ``signoff run signoff/goldfinch_eco.toml --release`` from a
checkout at f040835 whose build folder is clean-r7's and whose
runs/signoff.csv equals clean-r7's record, from 22:32 to 00:08, gave::

    SIGNOFF PASS goldfinch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock and record checks passing.

Not run or open
---------------

- eco-r1 ran on clean-r5's build folder, not from an empty one. clean-r7
  repeats it from an empty build folder with the base.
- The ECO's sign-off ran from the main checkout beside the locked limits, so
  its lock check ran and passed.
- The base levels were not signed off again in eco-r1. Their figures are
  clean-r5's.
