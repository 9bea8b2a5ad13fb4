Top: timing exceptions
======================

The top (``goldfinch``) is timed in two modes. In ``func`` the asynchronous
clocks ``core_clk`` (941 ps) and ``fabric_clk`` (2.0 ns) run at their own
periods and ``scan_en`` is held at 0, and in ``shift`` both clocks run at
10 ns with ``scan_en`` free. The exceptions in constraints/goldfinch.func.sdc
and constraints/goldfinch.shift.sdc are of three kinds: a bound of one period
with no hold check between the two clocks, the same pair on each reset pin,
and the case analysis on ``scan_en`` in ``func``.

Sign-off of clean-r5, the release run made at b2cb488, counted 17
exceptions covering 9,220 endpoints, as it had for top-r2. Its exceptions
check passed 3 of 3 items in 575 s with ``timed_endpoints=23512
exceptions=17 excepted_endpoints=9220 max_delays_ns=12.941``
(build/signoff-full/goldfinch/report.json).

Measurement
-----------

The endpoints are counted by scripts/exception_endpoints.py, which runs
scripts/exception_endpoints.tcl in OpenROAD 26Q2. Each mode is timed at SS
with the flow's own setup (flow/common.tcl), the routed database, its SPEF
and the mode's SDC as committed, once as written and once with every
exception command left out as the SDC is read. For every path exception the
timing paths that it names (``find_timing_paths`` from and to its clocks or
from its port, on the checks that it sets, one path an endpoint) are
collected in the session without the exceptions. A case analysis is given
the endpoints that lose their last setup or hold check when the exceptions
are applied and that no false path names. The timed endpoints are those with
a setup path in the session with the exceptions. The four sessions run side
by side at one thread each.

The count for clean-r5 was run from this checkout on clean-r5's build
folder, with the partitions' views that its sign-off read (their SHA-256
equal those in the report's inputs), and took 50 s::

    python3 scripts/exception_endpoints.py build/route/goldfinch/final.odb \
        build/route/goldfinch/goldfinch_SS.spef build/exceptions \
        --signoff build/signoff-full/goldfinch/report.json

The script needs ``FLOW_HOME`` and takes the cell views from the Makefile.
The partitions' views are read from the folder above the database's unless
``--views`` names another, so an ECO'd top in build/route/NAME reads the
same views. It writes summary.txt and one endpoint list an exception into the
output folder. With ``--signoff`` it exits with 1 when the exceptions, the
summed endpoints or the timed endpoints differ from that report's figures.
The SPEF is the flow's own extraction (goldfinch_SS.spef), not sign-off's,
and the endpoints do not depend on it.

No endpoint of an exception lies inside a partition on clean-r5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 28 32

   * - Mode
     - Command
     - Endpoints
     - Reason as written
   * - func
     - ``set_max_delay -ignore_clock_latency 941 -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 39: ``u_cfg_sync.u_config.dst_data[*]_reg/D`` (37),
       ``u_cfg_sync.u_config.u_req_sync.stage1_reg/D``,
       ``u_cfg_sync.u_status.u_ack_sync.stage1_reg/D``
     - the two clocks are asynchronous: configuration and status cross as
       held words behind a four-phase handshake with two-flop synchronizers,
       so each crossing path is bounded by one core period and has no hold
       check
   * - func
     - ``set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 68: ``u_cfg_sync.u_status.dst_data[*]_reg/D`` (65),
       ``u_cfg_sync.u_status.u_req_sync.stage1_reg/D``,
       ``u_cfg_sync.u_config.u_ack_sync.stage1_reg/D``,
       ``u_cfg_sync.u_core_reset_sync.stage1_reg/D``
     - as above
   * - func
     - ``set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 39, the same as its bound
     - as above
   * - func
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 68, the same as its bound
     - as above
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - none: with every exception taken out the same 9,560 setup endpoints
       are timed, and the hold endpoints differ only by the two reset first
       stages below
     - scan_en is 0 in functional operation. It has no input delay in this
       mode, so the constant takes no endpoint out of timing, and the paths
       along the chains (flop to SI) stay timed at the functional periods.
   * - func
     - ``set_max_delay -ignore_clock_latency 941 -from [get_ports core_rst_n]``
     - 1: ``u_core_reset.stage1_reg/D``
     - core_rst_n is asynchronous at the pin and meets only the first stage
       of its reset synchronizer, so it is bounded by one core period without
       a hold check
   * - func
     - ``set_false_path -hold -from [get_ports core_rst_n]``
     - 1: ``u_core_reset.stage1_reg/D``
     - as above
   * - func
     - ``set_max_delay -ignore_clock_latency 2000 -from [get_ports fabric_rst_n]``
     - 1: ``u_fabric_reset.stage1_reg/D``
     - fabric_rst_n is asynchronous at the pin and meets only the first stage
       of its reset synchronizer, so it is bounded by one fabric period
       without a hold check
   * - func
     - ``set_false_path -hold -from [get_ports fabric_rst_n]``
     - 1: ``u_fabric_reset.stage1_reg/D``
     - as above
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000 -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 4,245: the 39 D pins of ``func``, and 4,206 SE pins (4,126 core
       flops, 80 clock gates ``u_report_merge.*.u_clock_gate.u_icg/SE``)
     - no chain mixes the clocks, and the functional crossings keep their
       handshake, so the clocks stay asynchronous with each crossing bounded
       by one period and without a hold check. scan_en has an arrival on
       each clock, so these also take its arrival from the other clock at
       every SE pin. Each SE pin keeps its setup and hold checks from its own
       clock's arrival.
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 254: the 68 D pins of ``func``, and 186 SE pins of fabric flops
       (68 in ``u_ahb_regs``, 116 in ``u_cfg_sync`` and both stages of
       ``u_fabric_reset``)
     - as above
   * - shift
     - ``set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]``
     - 4,245, the same as its bound
     - as above
   * - shift
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]``
     - 254, the same as its bound
     - as above
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]``
     - 1: ``u_core_reset.stage1_reg/D``
     - core_rst_n is asynchronous at the pin and meets only the first stage
       of its reset synchronizer, so it is bounded by one period without a
       hold check
   * - shift
     - ``set_false_path -hold -from [get_ports core_rst_n]``
     - 1: ``u_core_reset.stage1_reg/D``
     - as above
   * - shift
     - ``set_max_delay -ignore_clock_latency 10000 -from [get_ports fabric_rst_n]``
     - 1: ``u_fabric_reset.stage1_reg/D``
     - fabric_rst_n is asynchronous at the pin and meets only the first stage
       of its reset synchronizer, so it is bounded by one period without a
       hold check
   * - shift
     - ``set_false_path -hold -from [get_ports fabric_rst_n]``
     - 1: ``u_fabric_reset.stage1_reg/D``
     - as above

Every endpoint of a crossing exception keeps a setup and a hold check from
paths of its own clock, which for the SE pins start at ``scan_en``'s arrival
on that clock. Only the two first stages of the reset synchronizers lose
their last hold check, in both modes (9,560 hold endpoints without the
exceptions and 9,558 with them in ``func``, 13,952 and 13,950 in ``shift``).

Every count above is the same on top-r2. There the endpoints were counted
the same way by hand, with xform-r4's transform view and a tile view written
after top-r2, and they agreed with top-r2's sign-off.

Counts against sign-off
-----------------------

Sign-off counts the case analysis as an exception with no endpoints, and
counts the endpoints of each exception on their own, so an endpoint under a
bound and its hold false path is counted twice.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exceptions
     - Endpoints, summed
     - Distinct endpoints
     - Timed endpoints
   * - func
     - 9
     - 218
     - 109
     - 9,560
   * - shift
     - 8
     - 9,002
     - 4,501
     - 13,952
   * - both, measured on clean-r5
     - 17
     - 9,220
     -
     - 23,512
   * - both, sign-off of clean-r5
     - 17
     - 9,220
     -
     - 23,512
   * - both, sign-off of top-r2
     - 17
     - 9,220
     -
     - 23,512

The counts agree. Sign-off's own list of what each exception covers (the
``covers`` rows of timing/func/SS/audit.tsv and timing/shift/SS/audit.tsv in
clean-r5's sign-off folder) gives the same figure for every line. The shift mode's crossings cover about 41
times as many endpoints as the functional mode's only because of
``scan_en``'s second arrival. Their D pins are the same 107 in both modes.

Exceptions inside one clock
---------------------------

No false path or multicycle path joins two registers of one clock. The reset
pins are the only case. Each has an arrival at 0 on its own clock, so that its
bound has a start, and the path from the pin to its synchronizer's first
stage is therefore a ``core_clk`` or ``fabric_clk`` path. In ``func`` the
hold false paths on ``core_rst_n`` and ``fabric_rst_n`` take that path's
only hold check away, and the bound replaces its setup check. In clean-r5's
final timing at SS (build/route/goldfinch/timing_func_SS.txt) the pin reaches
its first stage through a port buffer and two wire buffers::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_core_reset.stage1_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay
                63.9   18.4  164.9 ^ u_core_reset.stage1_reg/D (SDFHx1_ASAP7_75t_L)
                      941.0  941.0   max_delay
                             744.3   slack (MET)

The project holds the structure of both synchronizers through the two
``reset`` entries under [[crossing]] in the top's sign-off configuration.
``signoff run signoff/goldfinch.toml --only crossings`` passed 8 of 8 items on
top-r2's database with the configuration at 1972b5f, and so did the crossings
check of clean-r5's sign-off. It notes that it judges structure only, with
pulse widths left to the bench. In every run the
testbench asserts that each pin is low for at least four rising edges of its
own clock (``core_low_width`` and ``fabric_low_width``, after the
Goldfinch-RDP interface, section Resets), and ``test=fabric_reset`` and
``test=core_reset`` each release their pin once on a rising edge of its clock.
There an AHB access waiting at the port must be taken two or three fabric
edges after the release, and ``in_ready`` and ``rpt_valid`` must stay low for
eight core cycles, because the core's own exit cycle cannot be seen at its
ports. The case analysis on ``scan_en`` is no false path and takes no endpoint
out of ``func``.

The ECO'd top
-------------

The same count on the top with the counter clear ECO (run eco-r1,
build/route/goldfinch_eco), against its own sign-off report, took 37 s at
4 threads::

    python3 scripts/exception_endpoints.py --threads 4 \
        --signoff build/signoff-full/goldfinch_eco/report.json \
        build/route/goldfinch_eco/final.odb build/route/goldfinch_eco/goldfinch_SS.spef \
        build/own/eco/exceptions

    both modes: exceptions=17 excepted_endpoints=9232 timed_endpoints=23532
    sign-off:   exceptions=17 excepted_endpoints=9232 timed_endpoints=23532
    the counts agree with sign-off's

The constraints are the released top's, and the 12 more endpoints are the
ECO's four registers:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Exceptions
     - clean-r5
     - eco-r1
     - Added endpoints
   * - ``func``, fabric_clk to core_clk, bound and hold
     - 39 each
     - 40 each
     - ``u_cfg_sync.u_config.dst_data[37]_reg/D``
   * - ``func``, core_clk to fabric_clk, bound and hold
     - 68 each
     - 68 each
     - none
   * - ``shift``, fabric_clk to core_clk, bound and hold
     - 4,245 each
     - 4,248 each
     - that D pin and the SE pins of ``dst_data[37]`` and ``count_copy``
   * - ``shift``, core_clk to fabric_clk, bound and hold
     - 254 each
     - 256 each
     - the SE pins of ``hold[37]`` and ``cfg_count_toggle``
   * - reset pins, both modes
     - 1 each
     - 1 each
     - none

No endpoint of an exception lies inside a partition on the ECO'd top either.


Comment changes
---------------

The comments above the reset exceptions now stand right above the bound, with
the arrival's purpose above ``set_input_delay``, in both files. The comment on
the case analysis said that it kept the shift paths out of functional timing,
which the count above does not bear out, and now says what it does. The shift
mode's comment on the crossings names ``scan_en``'s second arrival. The two
files differ from 1972b5f only in comment lines (the lines that are not
comments compare equal). ``signoff run signoff/goldfinch.toml --only
exceptions`` on the edited files passed in 366 s::

    PASS  exceptions   3 of 3 items passed, 366 s
    figures: exceptions=17 excepted_endpoints=9220 max_delays_ns=12.941

Not checked
-----------

The endpoints were counted at SS only. Sign-off's figure is one number for
all corners, and the exceptions name clocks and ports, not delays.

The release 1.2 run
-------------------

On clean-r7 (``make signoff`` at d84292d from an empty build folder) the
count was run again on the ECO'd top against that run's sign-off report,
from a checkout whose build folder is clean-r7's, in 82 s::

    python3 scripts/exception_endpoints.py build/route/goldfinch_eco/final.odb \
        build/route/goldfinch_eco/goldfinch_SS.spef build/exceptions_eco \
        --signoff build/signoff-full/goldfinch_eco/report.json

    both modes: exceptions=17 excepted_endpoints=9232 timed_endpoints=23532
    sign-off:   exceptions=17 excepted_endpoints=9232 timed_endpoints=23532
    the counts agree with sign-off's

On the base top of clean-r7, against the report of its second sign-off run
(the first was stopped for memory), in 83 s::

    python3 scripts/exception_endpoints.py build/route/goldfinch/final.odb \
        build/route/goldfinch/goldfinch_SS.spef build/exceptions \
        --signoff build/signoff-full/goldfinch/report.json

    both modes: exceptions=17 excepted_endpoints=9220 timed_endpoints=23512
    sign-off:   exceptions=17 excepted_endpoints=9220 timed_endpoints=23512
    the counts agree with sign-off's

Both equal the counts of clean-r5 and eco-r1 above.
