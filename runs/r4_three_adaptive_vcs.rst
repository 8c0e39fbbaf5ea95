R4: the partition at three adaptive VCs
=======================================

``ADAPTIVE_VCS`` was set to 3 in ``rtl/rip_pkg.sv`` after the cell counts of
``runs/adaptive_vcs.rst``. R4 is the partition flow on that RTL, first in the
outline of R3 (207.47 by 69.66 um, sized for four adaptive VCs) and then in
the outline derived from it (201.312 by 67.5 um, ``runs/outline.rst``).

The RTL of R4 is ``rtl/port`` as last changed at 00:14 UTC. A first pass at
00:08 ran on the RTL of 23:57; its synthesized netlist was the same to the
byte as the later one, so its figures stand.

Commands
--------

::

    make LEVEL=rip_port place picture abstract check_floorplan power ir_estimate
    make LEVEL=rip_port check_stage CHECK_STAGE=4_1_global
    make LEVEL=rip_port check_stage CHECK_STAGE=4_place
    make LEVEL=rip_port equivalence EQUIV_STAGE=4_1_global
    make LEVEL=rip_port equivalence EQUIV_STAGE=4_place
    make LEVEL=rip_port early
    make LEVEL=rip_port adaptive_vcs

The run in the old outline used a copy of ``flow/rip_port.tcl`` with the old
die, in a scratch build folder (``BUILD_ROOT`` and ``LEVEL_TCL`` on the
command line).

Results
-------

=============================  ==============  ==============  ==============
Figure                         R3, 4 VCs,      R4, 3 VCs,      R4, 3 VCs,
                               207 x 70 um     207 x 70 um     201 x 67.5 um
=============================  ==============  ==============  ==============
Synthesized cells              27,428          24,454          24,454
Flops / clock gates            7,281 / 23      6,741 / 19      6,741 / 19
Synthesis slack (estimate)     -27 ps          -46 ps          -46 ps
Placed standard cells          30,166          26,943          26,956
Standard-cell area             4,871 um2       4,390 um2       4,391 um2
Utilization                    49.5%           46.1%           49.0%
Worst setup slack              -30.2 ps        -3.5 ps         -15.0 ps
Total negative slack           -124.3 ps       -4.4 ps         -26.6 ps
Failing endpoints              not counted     2               5
Worst hold slack               +13.6 ps        +18.8 ps        +14.5 ps
Overflow                       0.0984          0.0989          0.0986
SLVT share                     not counted     3.2%            3.2%
=============================  ==============  ==============  ==============

All slacks are at placement, at SS, with ideal clocks, estimated wires, scan
flops, clock gates, 5% OCV (10% on the SRAMs, whose views are typical only)
and 35 ps setup uncertainty. The goal at this stage is a worst setup slack no
worse than -55 ps, which R4 meets in both outlines. The floorplan and scan
checks pass in the new outline (4 chains of 1,686, 1,686, 1,686 and 1,683
flops), the stage checks pass on both stages, and both netlists are proved
equal to the RTL.

What is long
------------

Every failing endpoint is a request flip-flop ``u_selection.req_port[*]``,
and both kinds of path are RTL paths:

::

    Startpoint: cfg_nonmin_bias[0] (input port clocked by clk)
    Endpoint: u_selection.req_port[3]$_DFF_P_
              -14.97   slack (VIOLATED)

    Startpoint: u_lookup.g_vc[2].u_route_queue.count[1]$_DFFE_PP_
    Endpoint: u_selection.req_port[0]$_DFF_P_
               -6.31   slack (VIOLATED)

The first path leaves the pin at its 300 ps input budget and passes 26 cells:
the two full adders of the score (``rip_selection.sv``, the level plus
``cfg_nonmin_bias`` for a minimal candidate), the search for the highest score
over the four candidates, which is written as a chain, and the choice among
the VCs into ``req_port``. The second path passes 34 cells: the route queue's
bypass (``rip_route_queue.sv``, ``route`` takes ``write_data`` while ``count``
equals ``issued``) selects the route entry, whose candidate ports pick the
best levels, and the same scoring follows. In the old outline the same
endpoints failed from ``u_route_queue.issued[1]``.

These are left to the RTL: the configuration input can be registered inside
the partition, the route entry that the selection reads can come from a
register rather than from the bypass, and the highest score can be found by a
tree of comparisons.

Unchecked and failed
--------------------

- ``make LEVEL=rip_port early`` fails on the sign-off configuration only:
  ``signoff/rip_port.toml`` has no ``[[mode]]`` and no ``[[timing.port]]``
  entries yet. Lock, placement (taps), exceptions and constrained pass.
- The IR estimate (``make ir_estimate``, slow corner, every input at 0.1 a
  cycle, 37 mW) reads 0.66% on VDD and 0.63% on VSS, against the partition's
  share of 0.3%. The estimate is an upper bound, but it is twice the share, so
  the grid must be judged again on the routed partition.
- No clock tree, hold repair or routing yet, so hold is before repair and the
  utilization at 53% is a plan.
