Top placement against the partition's input budgets
===================================================

The partition closes its inputs against budgets that assume the top delivers
each control signal within 250 ps of the clock and the route entry within
350 ps. These runs measured what the placed top delivers at the partition
pins, with ideal clocks and placement estimates, the interim allocator and
counter models and the early partition abstract.

The early abstract asks little time at these pins, so the top's repair has no
reason to speed them up. A second run added ``set_max_delay`` to the pins at
the budget values, in a copy of the constraints kept outside the repository. Its
repair stopped early ("the target was taken to be out of reach"), because the
same bound also counts the abstract's own setup time at the configuration
pins, so its figures are an upper bound on what the top can reach.

============  ======  ==============  =======================  ==============
pins          budget  early abstract  early abstract, bounded  partition view
============  ======  ==============  =======================  ==============
lookup_turn   250     138 to 238      73 to 108                115 to 252
route_entry   350     296 to 685      316 to 417               317 to 390
grant_*       250     122 to 190      81 to 274                77 to 177
credit_level  250     278 to 342      222 to 400               240 to 332
vc_avail      250     97 to 274       81 to 257                85 to 280
cfg_*         250     460 to 615      148 to 222               241 to 287
rst_n         250     74 to 195       76 to 143                80 to 213
============  ======  ==============  =======================  ==============

The last column comes from the run with a timing view of the interim
partition (quad-18), whose own setup times press on these pins, and whose
slacks were all positive. Each range runs over ``u_port0`` to ``u_port3``;
the high ends belong to ``u_port0`` and ``u_port3``, which lie 73 um and more
from the centre band beyond another partition. The slow nets were strings of up to ten BUFx2 to
BUFx4 repeaters that the slew and wire-length repair had placed, about 40 ps
each.

The budgets stay as derived, since the partition closes against them. Two
risks remain open for the routed top with the partition's own views:
``credit_level`` to ``u_port0`` and ``u_port3`` and ``route_entry`` to the far
ports. If the routed top misses them, the level registers can be kept once
for each pair of ports, or these budgets raised to 300 and 420 ps at the
partition's expense.
