Top IR drop: rail asymmetry
===========================

The sign-off command's ir check on run Q3's routed top gave 1.79% on VDD
and 3.15% on VSS against the top's 2.2% (``build/signoff/q_ir``, see *Static
drop of the top at sign-off*). VSS dropped about 1.75 times as much as VDD at
every partition and route table. The runs below rebuilt the top from commit
ec02a3b with the routed partition P6 and its views, on Q3's floorplan, in
``build/ir``, and ran ``signoff run CONFIG --only ir`` (which reruns power)
with the configuration's files pointing at each build.

Cause
-----

The command's current files of Q3 (``ir/VDD.current.csv`` and
``VSS.current.csv``) show where a partition's current enters the top's grid.
Each partition draws its 96.6 mA through its 25 M6 pins of each rail, and
the analysis feeds it in at three nodes of each pin only: the pin's middle
(x = 105.648 um) and its two ends. The M6 segments next to those nodes carry
exactly 96.6 mA per partition and rail, split by conductance::

    Q3   VDD u_port3  middle 46.2 mA  west 40.6 mA  east  9.8 mA
    Q3   VSS u_port3  middle 53.1 mA  west 20.1 mA  east 23.4 mA

Against those three lines the grid and the bumps favoured VDD:

- The M7 stacks alternated between the rails every 5.4 um. The nearest VDD
  stack stood 1.5 um from the middle and 1.9 um from the west end, the
  nearest VSS stacks 3.9 and 6.9 um from the middle and 7.3 um from the west
  end. The pins are 0.288 um wide M6, 1.3 ohm/um.
- The bump grids were offset by 25 um in x as well as in y. The VDD columns
  (12.5 and 112.5 um) stood 7 um from the west end and the middle, the
  nearest VSS columns (37.5, 87.5 um) 32 and 18 um. The VDD bumps of those
  two columns carried up to 27 mA each, those of the other two 6 to 9 mA.

The via counts by rail are close (per partition 475 VDD and 450 VSS vias
from M6 to M7 and 108 to 133 from M7 to M8, and 735 vias from M8 to M9 on
each rail over the die), and
the M8 and M9 mesh is the same for both, so neither explains the
difference.

Fix
---

- The M7 stacks stand in VSS and VDD pairs, 0.768 um apart, one pair
  centred on the partitions' middle and one just inside each end, at a pitch
  of at most 10.8 um (9.984 um on P6's outline). ``flow/quad_power.tcl``
  finds the partition's outline by query.
- The VSS bumps stand in the VDD columns, 5 um east so that each pad still
  covers two straps of its rail, and the rails swap rows, so that the VSS
  rows run through the route tables and the south partition
  (``bump_origin`` in ``flow/rip_quad.tcl``: VDD 12.5, 41.5 and VSS 17.5,
  16.5). The rows stay 25 um apart, so the nearest bump of the other rail is
  25.5 um away instead of 35.
- The M8 and M9 straps are 2.0 um wide, the kit's widest, instead of 1.6.
- Each bump is modelled pad-sized: ``scripts/power_sources.py`` writes points
  1.6 um apart over each strap piece under the pad (``make LEVEL=rip_quad
  power_sources``), in place of three points 6 um apart.

Figures
-------

All figures are the command's, at 294.1 mW (each partition at the 67.64 mW
of its own run). Folders are under ``build/signoff/`` (``ir/`` is this
work's). The rows marked as redrawn took Q3's routed database, removed its
grid and drew the new one with the signal wires left as they were, so they
only screened the grid.

=================================================  ==============  ==============  ===================
Layout and bump model                              VDD             VSS             folder
=================================================  ==============  ==============  ===================
Q3, three points per strap                         1.79% (12.5)    3.15% (22.0)    ``q_ir``
Q3, pad-sized sources                              1.74% (12.2)    3.10% (21.7)    ``ir/src_old``
Q3, pad-sized, bumps mirrored about the middle     3.21% (22.5)    2.77% (19.4)    ``ir/src_mirror``
Q3 redrawn with stack pairs, old bumps             1.80% (12.6)    2.82% (19.8)    ``ir/pairfit_old``
Q3 redrawn with stack pairs, mirrored bumps        3.23% (22.6)    2.44% (17.1)    ``ir/pairfit_mirror``
IR-C2: pairs over the ends, 2.0 um, old bumps      1.47% (10.3)    2.44% (17.1)    ``ir/c2``
IR-C3: pairs, 1.6 um mesh, VSS in VDD columns      1.73% (12.1)    2.198% (15.4)   ``ir/c3``
IR-C4: as IR-C3, 2.0 um mesh                       1.44% (10.1)    1.66% (11.6)    ``ir/c4``
IR-C5: as IR-C3, rows swapped                      1.70% (11.9)    1.67% (11.7)    ``ir/c5``
IR-C6: as IR-C4, rows swapped                      1.53% (10.7)    1.55% (10.9)    ``ir/c6``
=================================================  ==============  ==============  ===================

Drops are in mV in parentheses. Mirrored bumps put each rail's columns 12.5
um from the partitions' middle, which moved the VDD bumps 33 um away from
route table A at the west end of the centre band. With the old bumps the
VSS worst point moved from ``u_port3`` to route table A once the stacks were
paired: the nearest VSS bump stood 35 um from it. With the VSS bumps in the
VDD columns but 5 um further east, VSS still dropped more (IR-C3, IR-C4)
until the rails swapped rows (IR-C5, IR-C6). IR-C6 is the flow as it now
stands.
Its worst points are the route tables, and its partitions drop 5.9 to 7.6 mV
on VDD and 8.5 to 9.3 mV on VSS::

    PASS  ir           2 of 2 items passed, 943 s
          drop/VDD: 1.533 % (at most 2.2), 10.7 mV at u_route_tables.g_copy[1].u_table.u_macro (30.1, 170.16)
          drop/VSS: 1.5533 % (at most 2.2), 10.9 mV at u_route_tables.g_copy[0].u_table.u_macro (9.796, 169.776)

IR-C3 to IR-C6 route with no router violation. IR-C5 and IR-C6 differ from
IR-C3 and IR-C4 only in the bump pins: their placement, wires and grid are
the same. IR-C4 and IR-C6 end with setup slack of +57.5 ps (SS) and hold
slack of +33.0 ps (SS) and +10.5 ps (FF), and 3 tracks of global-route
overflow. IR-C3's global route overflowed by 254 tracks. A first run with
the end pairs centred on the partitions' edges, where one stack of each pair
stood in the side gap (IR-C1, 1.6 um mesh, not checked for drop), overflowed
by 2,167 tracks, and detailed routing needed 30 minutes to clear up to 1,433
violations around the west side gap, and it ended 9.6 ps short of setup. The
end pairs now stand 0.1 um inside the partitions.

DRC
---

``signoff run CONFIG --only drc`` passes on IR-C3 (``ir/c3_drc``, 42
minutes) and on IR-C4 (``ir/c4_drc``, 35 minutes), and so covers the grids of
IR-C5 and IR-C6::

    PASS  drc          3 of 3 items passed, 2120 s
          note: the deck ran on 159 of the die's 792 windows; --seed draws others
          note: 161052 markers lie in 15 rules that stock blocks break too, and are not judged

The unjudged markers fall in the same 15 rules as in the whole run of Q3, and
grow with the via count (V7.M8.AUX.2: 43,085 in Q3, 60,916 in IR-C4).

Not checked
-----------

The runs use P6's outline and Q3's floorplan, not the new outline of runs
QF1 and QF2; the grid script follows the partition's outline by query, but
the figures are not repeated there. No run covers the rest of the top's
sign-off (timing, routing, LVS and the others) on the new grid, and the
drc check samples 159 of the die's 792 windows. A nearest bump of the other
rail at 25.5 um instead of 35 um is for the package to accept. The whole
sign-off run of the top on the new grid, and ``make signoff``, are still to
run.
