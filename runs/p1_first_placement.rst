P1: first placement of the port partition (provisional)
=======================================================

The selection unit (``rip_selection``) was not yet written when this run was
made, so ``rip_port`` did not elaborate. For this run its outputs came from
registers of a temporary model kept outside the repository, and every other
unit was the partition RTL as it stood. The run proved the flow from synthesis
to the abstract on the full floorplan, the eight SRAMs and the real scan and
port structure. Its cell counts and slacks are provisional and are replaced at
the first synthesis of the complete partition.

Commands
--------

::

    make synth place picture abstract check_floorplan ir_estimate
    make check_stage CHECK_STAGE=4_1_global
    make equivalence EQUIV_STAGE=4_1_global
    make equivalence EQUIV_STAGE=4_place

Synthesis
---------

18,130 cells: 18,122 standard cells and 8 SRAMs, 5,651 flops, 11 clock
gates, 4,857.6 um2 with the SRAMs. 98.0% of the cells are LVT, 2.0% SLVT and
the 11 clock gates RVT (``rip_clock_gate`` instantiates ``ICGx1_ASAP7_75t_R``).
The synthesis estimate missed the clock by 35 ps on the flop-to-pin path
``u_selection.req_valid`` to ``req_valid``, which has 176 ps inside the
partition (900 ps output budget).

Placement
---------

=================================  =========================
Figure                             Value
=================================  =========================
Worst setup slack                  +67.3 ps
Total negative slack               0
Worst hold slack                   +15.6 ps (ideal clock)
Standard cells                     20,017 (3,418.1 um2)
Utilization                        47.2% (taps and SRAMs in)
Global placement overflow          0.0985
SLVT share                         0.7%
=================================  =========================

The worst setup paths are the flop-to-pin paths of the tail strobe and the
allocator request::

    Startpoint: u_egress.tail_vc[2]$_DFF_P_
    Endpoint: tail_vc[2] (output port clocked by clk)
              67.26   slack (MET)

No register-to-register path was within 200 ps of the clock. The worst hold
path runs from ``scan_in[2]`` to the first flop of a chain (+15.6 ps); hold is
repaired after the clock tree.

Checks
------

- ``check_floorplan``: every check passed (outline, utilization, macro count,
  orientation, north edge, channels of 5.95 um, row centred within 0.09 um,
  keep-outs, pins on all three sides in bit order, clk at x = 95.05 um, layers,
  supply pins on M6, SLVT share, 5,651 scan flops on 4 chains of 1,413, 1,413,
  1,413 and 1,412).
- ``check_stage`` on 4_1_global and 4_place: no unconstrained endpoint, no
  constraint that names nothing, macros fixed, inside the core, on the grid and
  apart, every supply pin connected, both grids whole.
- ``make equivalence`` on 4_1_global and 4_place against the RTL (with the same model of
  the selection): equivalent, exit 0, with ``scan_en`` held at 0.
- ``signoff run signoff/rip_port.toml --early`` on the globally placed DEF:
  lock, placement (taps), exceptions and constrained passed; sdc failed only
  because the configuration had no ``[[timing.port]]`` entries yet.

Not run
-------

Clock tree, routing, DRC and the timing views with a built tree are outside
this run. The timing views written from the placement have an unbuffered clock
net, so their pulse-width and minimum-period figures mean nothing until the
tree is built. The SRAM views are typical only, so slacks through the SRAMs
are estimates.
