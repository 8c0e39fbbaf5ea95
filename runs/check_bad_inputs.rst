Checks on bad inputs
====================

Each check of the flow was run once on an input spoiled on purpose, to show
that it fails. The good inputs are those of R2 (``runs/r1_first_full_placement.rst``),
on which every check passes. The spoiled copies lie in the build folder only.

Floorplan check
---------------

The placed DEF was copied with the slice-0 adaptive SRAM turned from R180 (S
in DEF) to R0, so that its pins face west, away from the channel, and its
clock pins north. This was run again on run F5 (``runs/clock_slew.rst``),
where the macros first stood upside down::

    sed 's/\(g_slice\\\[0\\\].u_adaptive.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) S /\1 N /' \
      build/rip_port/4_place.def > build/rip_port/bad/flipped_macro.def
    make check_floorplan FLOORPLAN_DEF=build/rip_port/bad/flipped_macro.def

::

    check macro_orientation FAIL adaptive R180 (pins east), escape MX (pins west), clock pins south u_flit_store.g_slice\[0\].u_adaptive.u_macro:R0
    FLOORPLAN FAIL 1 checks failed

The other 19 checks passed, and make stopped with an error.

Stage check (the CI gate)
-------------------------

``make check_stage`` reads a stage's database with a constraint file and
fails on a constraint that names nothing, an unconstrained endpoint, a macro
that is not fixed, lies outside the core or off the grid or overlaps another,
and an unconnected supply pin or grid.

A line naming a port that does not exist, added to a copy of the SDC
(``make check_stage CHECK_SDC=build/rip_port/bad/unmatched.sdc``)::

    check_stage: FAIL constraint names nothing: [WARNING STA-0366] port 'east_flits*' not found.
    check_stage: FAIL constraint does nothing: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.

The output delays of the east link taken out of a copy of the SDC
(``CHECK_SDC=build/rip_port/bad/no_east_outputs.sdc``)::

    check_stage: FAIL output without delay: Warning: There are 270 output ports missing set_output_delay.
    check_stage: FAIL unconstrained endpoints: Warning: There are 270 unconstrained endpoints.

A copy of the globally placed database in which one SRAM was moved 5 um west
and left unfixed, and one cell's VDD pin was disconnected, both by odb in a
router session (``CHECK_STAGE=bad/macro_and_supply``)::

    check_stage: FAIL stage check: CHECK FAIL macro u_flit_store.g_slice\[1\].u_adaptive.u_macro is PLACED, not fixed
    check_stage: FAIL stage check: CHECK FAIL macros u_flit_store.g_slice\[0\].u_escape.u_macro and u_flit_store.g_slice\[1\].u_adaptive.u_macro overlap
    check_stage: FAIL stage check: CHECK FAIL supply pin _27607_/VDD is not on a POWER net
    check_stage: FAIL stage check: CHECK FAIL 1 supply pins unconnected

Own checks of the sign-off run
------------------------------

``make own_checks`` runs the checks that ``make signoff`` adds beside the
sign-off command, on the outputs that exist. They were tried before the top
was routed, on the routed partition of run B5 (``build/b5``) and the placed
top of run quad-21, with these overrides::

    DEV="OWN_PORT_PLACED_DEF=build/rip_port/4_place.def OWN_PORT_DEF=build/b5/final.def \
      OWN_PORT_NETLIST=build/b5/final.v \
      OWN_QUAD_DEF=build/rip_quad/4_place.def OWN_QUAD_NETLIST=build/rip_quad/4_place.v \
      FLAT_PORT_NETLIST=build/b5/final.v FLAT_QUAD_NETLIST=build/rip_quad/4_place.v \
      FLAT_PORT_SPEF_slow=build/b5/final.spef FLAT_PORT_SPEF_fast=build/b5/final.spef \
      FLAT_QUAD_SPEF_slow= FLAT_QUAD_SPEF_fast="
    make own_checks $DEV OWN_DIR=build/own_checks/dev_run

B5 kept no placed DEF, so the placed utilization was read from the placement
of the next partition run. The spoiled copies lie in ``build/own_checks/bad``. Each check below failed
on them, and make stopped with an error after listing the failed checks.

Flat timing
~~~~~~~~~~~

The placed top has no SPEF and no clock tree, so the development run itself
is a bad input. A copy of the top's limits with the functional period of
``clk`` set to 1.000 ns showed that the session reads its clocks from the
limits file (``FLAT_LIMITS_FILE=build/own_checks/bad/rip_quad_faster.limits.toml
FLAT_MODES=func FLAT_CORNERS=slow``)::

    flat_timing: FAIL func slow: no SPEF for top, its wires are not annotated
    flat_timing: FAIL func slow: 33705 drivers of a load without parasitics, 1023 partly annotated (36925 without, ties and drivers of no load included) ...
    flat_timing: FAIL func slow: clock clk period 1111.0 ps, limit 1000.0 ps
    flat_timing: FAIL func slow: setup WNS -3218.37 ps, TNS -18068445.18 ps, 12998 endpoints failing, 8435 of them across a partition edge
    flat_timing: FAIL func slow: hold WNS -2315.40 ps, TNS -20715589.16 ps, 14714 endpoints failing, 8522 of them across a partition edge

A partition SPEF that does not exist (``FLAT_PORT_SPEF_slow=build/b5/final_missing.spef``)
stops the session, and the checks that read its reports do not run::

    Error: flat_timing.tcl, 21 flat timing: missing input build/b5/final_missing.spef
    own_checks: flat_timing NOT RUN, it needs flat_sessions
    own_checks: flat_clocks NOT RUN, it needs flat_sessions

The reports of the development run were copied, the func slow report cut
after its hold figures, as if the session had stopped, and one line of the
shift fast report renamed (``python3 scripts/check_flat_timing.py timing
--reports build/own_checks/bad/reports --limits signoff/rip_quad.limits.toml``)::

    flat_timing: FAIL func_slow.rpt: no end line, the session did not finish
    flat_timing: FAIL shift_fast.rpt:13: unparsed line: annotations	36925	1023	33705
    flat_timing: FAIL shift_fast.rpt: no annotation section

Clock arrival and port skew across both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The development run fails, since the placed top's clock has no tree::

    flat_clocks: FAIL func slow: clk port register 1005.31 ps from the mean, limit 30.0 ps: u_config.nonmin_bias[0]$_SDFFE_PP1P_/CLK (-1005.31 ps), ...

With the partitions' arrival lines taken out of a copy of the func fast report
(``python3 scripts/check_flat_timing.py clocks --reports build/own_checks/bad/reports
--modes func --corners fast``)::

    flat_clocks: FAIL func fast: clk reaches no register in u_port0

and the same for ``u_port1`` to ``u_port3``.

Clock slew
~~~~~~~~~~

The old clock slew step printed that it was not run, and passed, while no SDC
limited the slew on clock paths. Both SDCs now set 60 ps, and the step
(``make own_clock_slew``, ``scripts/clock_slew.tcl`` and
``scripts/check_clock_slew.py``) measures every clock tree pin of each
level's final layout in both modes at both corners. An SDC without the limit
now fails the step.

Its first real input failed it: run F2 of the partition, with the flow's
extracted wires (``CLOCK_SLEW_LEVELS=rip_port
CLOCK_SLEW_SPEF_rip_port_slow=build/flow/rip_port/final.spef``, and the same
for fast)::

    clock_slew: FAIL rip_port func slow: 10 pins of the clk tree over 60.00 ps: sram_clock_buffer_7/A (buffer, 81.41 ps), sram_clock_buffer_2/A (buffer, 80.87 ps), sram_clock_buffer_3/A (buffer, 80.86 ps)

On the routed run F4, with sign-off's extracted wires, the step passes at
51.16 ps (slow) and 44.24 ps (fast). With the limit set below that by a
variable, the design and its SDC unchanged (``make own_clock_slew
BUILD_ROOT=build/flow CLOCK_SLEW_LEVELS=rip_port
SIGNOFF_PORT_OUT=build/signoff/flow/rip_port CLOCK_SLEW_LIMIT_PS=45``), it
fails at the slow corner in both modes and passes at the fast one::

    clock_slew: rip_port func slow clk: 7095 tree pins, worst 51.16 ps at u_flit_store.g_slice\[2\].u_adaptive.u_macro/rclk, limit 45.00 ps, 17 over
    clock_slew: FAIL rip_port func slow: 17 pins of the clk tree over 45.00 ps: u_flit_store.g_slice\[2\].u_adaptive.u_macro/rclk (macro, 51.16 ps), u_flit_store.g_slice\[0\].u_adaptive.u_macro/rclk (macro, 50.13 ps), u_flit_store.g_slice\[3\].u_adaptive.u_macro/rclk (macro, 50.01 ps)
    clock_slew: FAIL, 2 faults

A copy of the partition's SDC without the limit
(``CLOCK_SLEW_SDC_rip_port=build/flow/own_checks/bad/rip_port_no_limit.sdc``)
leaves the sessions without a limit, and the step fails rather than passing
unrun::

    Error: clock_slew.tcl, 21 clock slew: no limit given
    clock_slew: FAIL rip_port func slow: missing report build/flow/own_checks/bad_nolimit/clock_slew/rip_port_func_slow.rpt, the session did not run

SLVT share
~~~~~~~~~~

A copy of B5's netlist with every LVT cell turned into its SLVT twin
(``sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /'``), one cut short in the middle, and
one with a line that is no Verilog::

    slvt_share: rip_port: 31720 SLVT of 31739 cells, 99.94% (LVT 0, RVT 19; not counted: 205196 taps and fill, 8 SRAMs and partitions) in build/own_checks/bad/all_slvt.v
    slvt_share: FAIL rip_port: 99.94% SLVT, limit 35.0%
    slvt_share: FAIL build/own_checks/bad/cut.v: module rip_port has no endmodule, the file is cut short
    slvt_share: FAIL build/own_checks/bad/garbled.v: unparsed statement: this is not verilog

Partition utilization
~~~~~~~~~~~~~~~~~~~~~

A copy of B5's DEF without the rows from y = 61.56 um up, so that the same
cells stand on a core 5.4 um shorter, a copy cut short at 20 MB, and the
escape SRAM's LEF left out::

    utilization (routed): 6949.5 um2 over the core, 56.88%, limit 53.0%
    utilization (routed): FAIL 56.88% over 53.0%
    utilization (routed): FAIL build/own_checks/bad/cut.def: no END DESIGN, the file is cut short
    utilization (routed): FAIL no LEF size for fakeregfile_64x64 (u_flit_store.g_slice\[0\].u_escape.u_macro)

The check now also fails an outline that is larger than the cells need: it
holds the routed partition to 53% within half a point. On the routed run P6,
in the outline of 201.312 by 67.5 um that the new one replaced
(``build/rip_port/final.def``)::

    utilization (routed): 6906.2 um2 over the core, 51.93%, allowed 52.5 to 53.5%
    utilization (routed): FAIL 51.93% under 52.5%, the outline is larger than the cells need

The placed stage is held to the band of ``flow/rip_port.tcl`` (40 to 50.8%)
and fails without it (``--stage placed`` with no ``--settings``).

The changed partition of the late change is held to its own goal instead
(``--goals signoff/rip_port_eco.toml --start`` with the frozen routed DEF),
at most 55.0% and no less than the frozen partition. The bad input is a copy
of a trial layout of the change, in which 6,000 fill cells were turned into
tap cells of the same size, as if the change had added 175 um2 more
(``make own_utilization OWN_PORT_DEF=build/eco/bad/filled_taps.def
OWN_UTILIZATION_GOALS=signoff/rip_port_eco.toml
OWN_UTILIZATION_START=build/eco-dry/rip_port/final.def``)::

    utilization (routed, change): frozen start build/eco-dry/rip_port/final.def: 6955.4 um2, 53.38%; the change adds 327.4 um2, 2.51 points
    utilization (routed, change): 7282.8 um2 over the core, 55.89%, allowed 53.38 to 55.00%
    utilization (routed, change): FAIL 55.89% over 55.00%, the core is too small for its cells

The trial layout itself passes at 54.55%, and make stopped with an error on
the copy. The frozen level keeps its window of 52.5 to 53.5%.

Plain channels
~~~~~~~~~~~~~~

A copy of quad-21's DEF with ``u_port1`` moved 3 um south, and the run
without the partition's LEF::

    channels: u_port0 to u_port1: plain channel 13.020 um wide, limit 12.0 um (box 4.992 254.532 206.304 267.552; 8 cells other than repeaters)
    channels: FAIL u_port0 to u_port1: plain channel 13.020 um wide, limit 12.0 um
    channels: FAIL no LEF size for rip_port (u_port0)

Sign-off run
~~~~~~~~~~~~

``make signoff`` was not run whole while the partition's flow was in use. Its
step runner was tried with a step list in which one step needs a step that
does not exist (``make signoff SIGNOFF_LOG_DIR=build/own_checks/signoff_steps_test
VERIF_DIR=build/own_checks/verif SIGNOFF_STEPS="xprop: port_views:never_run own_checks:port_views"``)::

    signoff: xprop PASS in 5 s
    signoff: port_views NOT RUN, it needs never_run
    signoff: own_checks NOT RUN, it needs port_views
    signoff: FAIL in 5 s: port_views own_checks

Drop estimate of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This step is retired: the sign-off command's ir check now runs at the top
(its VSS figure is listed in ``signoff/pending``), so an own estimate may no
longer stand in for it. While it stood in, ``own_top_ir``
(``scripts/check_ir_estimate.py``) judged the router's drop estimate of the
routed top (``make LEVEL=rip_quad ir IR_STAGE=final``)
against the top's locked drop limit. On run Q3 it passed (VDD 2.08%, VSS
1.35%, limit 2.20%). It failed on a copy of the limits with 2.0%, on a log
without the VSS figure, and on a log whose VDD percentage was garbled::

    ir_estimate: FAIL VDD drops 2.08%, limit 2.00%
    ir_estimate: FAIL build/own_checks/bad/ir_final_no_vss.log: no drop for VSS
    ir_estimate: FAIL build/own_checks/bad/ir_final_garbled.log:35: unparsed line: Percentage drop  : 2.08 V

Workload idle monitor
~~~~~~~~~~~~~~~~~~~~~

``tests/workload/idle_causes.py`` and ``tests/workload/traffic_bound.py``
read the monitor's lines of a workload run (``runs/workload_bound.rst``).
Both were run on copy (c)'s log with the monitor's lines taken out, and on
a copy that lost port 2's lines and every line of a cycle ending in 007 of
the other ports. Each stopped with exit 1::

    FAIL: no workload window or no monitor lines in bad/no_monitor.log
    FAIL: the monitor's transfers do not match the bench's counts

``run_monitor.sh`` also fails when the workload run does not end with BENCH
PASS.

Cell breakdown
--------------

``make breakdown`` was run on a copy of the run S4 build root in which the
partition's ``final.spef`` was left out (the database and hold reports were
linked in)::

    make breakdown LEVEL=rip_port BREAKDOWN_BUILD=<copy> \
      BREAKDOWN_SIGNOFF=<S4 sign-off>/signoff_rip_port BREAKDOWN_OUT=<copy>/out

::

    breakdown: FAIL, missing input <copy>/rip_port/final.spef

No router run started, and make stopped with an error. The tables step also
stops on a line of a hold report, a typical path or a table that it cannot
parse, and on activity that matches fewer than 95% of its names.
