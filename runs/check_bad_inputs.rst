Checks on bad inputs
====================

Each check of the flow was run once on an input spoiled on purpose, to show
that it fails. The good inputs are those of R2 (``runs/r1_first_full_placement.rst``),
on which every check passes. The spoiled copies lie in the build folder only.

Floorplan check
---------------

The placed DEF was copied with the slice-0 adaptive SRAM turned from MY (FN in
DEF) to R0, so that its pins face west, away from the channel::

    sed 's/\(g_slice\\\[0\\\].u_adaptive.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' \
      build/rip_port/4_place.def > build/rip_port/bad/flipped_macro.def
    make check_floorplan FLOORPLAN_DEF=build/rip_port/bad/flipped_macro.def

::

    check macro_orientation FAIL adaptive MY (pins east), escape R0 (pins west) u_flit_store.g_slice\[0\].u_adaptive.u_macro:R0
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
