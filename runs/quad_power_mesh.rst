Top power grid: M8 and M9 pitch
===============================

``flow/quad_ir.tcl`` estimates the static drop of the placed top at the
typical corner, fed at the bumps as 16 um sources (28 VDD, 24 VSS, each rail
on a 50 um grid). M8 and M9 take the extraction rules' resistance, since the
platform gives them none. Each partition counts as 25 mW, about its share of
2.1 W/mm2, and each route table as 2.5 mW; activity is the tool's default.
The figures are estimates until the partition's own power is known.

With 1.6 um straps on M8 and M9 at a pitch of 12.5 um, VSS dropped 2.16%,
within 0.04 points of the top's share of 2.2%. The worst VSS points lay in
the centre band, where the top's own cells draw most. At a pitch of 10 um,
which leaves two straps of each rail under every pad, both rails have margin.

=======================  ==========  ==========
M8 and M9 pitch          VDD drop    VSS drop
=======================  ==========  ==========
12.5 um                  1.74%       2.16%
10 um                    1.49%       1.66%
10 um, final floorplan   1.38%       1.78%
=======================  ==========  ==========

The power stage also makes every bump a supply pin on M9, the pieces of its
rail's straps under the pad, so the grid check and the top's LEF see the
bumps; the figures above did not change.

Not checked: the drop inside the partitions (0.3% share), activity from the
workload, and the router's and sign-off's view of the grid.
