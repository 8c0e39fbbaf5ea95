quad-20 and quad-21: the top on its own RTL
===========================================

quad-20 is the first placement of ``rip_quad`` with the whole top RTL
(``rtl/quad``, allocator and credit counters included) and with the timing
view and layout view of the placed partition R4
(``runs/r4_three_adaptive_vcs.rst``). Every earlier top run used interim
models of the allocator and the counters. The RTL passed
``verilator --lint-only`` with the partition RTL and the SRAM models before
the run.

Floorplan
---------

The partition is now 201.312 by 67.5 um, so the bands were stacked again from
its abstract. The die width is no longer fixed: it is the partition's width
and a gap of 5 um on each side for the flit port buffers, rounded up to a
site (``side_gap`` in ``flow/rip_quad.tcl``).

=============  ==========  ==========  ===========================================
band           y from      y to        contents
=============  ==========  ==========  ===========================================
south margin   0           5.004       soft blockage
u_port3 (MX)   5.004       72.504      control pins on its north edge
channel 2-3    72.504      82.524      soft blockage, repeaters only
u_port2 (MX)   82.524      150.024     control pins on its north edge
centre band    150.024     190.032     route tables at x = 5.6 (MY) and 26.0 (R0)
u_port1 (R0)   190.032     257.532     control pins on its south edge
channel 0-1    257.532     267.552     soft blockage, repeaters only
u_port0 (R0)   267.552     335.052     control pins on its south edge
north strip    335.052     350.190     ring node and both ring FIFOs
=============  ==========  ==========  ===========================================

The die is 211.356 by 350.19 um. The partitions sit at x = 4.992 um, which
leaves 4.99 um on the west and 5.05 um on the east. The channels are 10.02 um
wide (at most 12 um allowed). The bumps stay on their 50 um grids: 28 VDD and
28 VSS bumps now fit (one more row of VSS bumps at y = 341.5 um), each a pin on
two M9 straps.

Commands
--------

::

    make LEVEL=rip_quad synth place picture ir
    make LEVEL=rip_quad check_stage CHECK_STAGE=4_1_global
    make LEVEL=rip_quad check_stage CHECK_STAGE=4_place
    make LEVEL=rip_quad early

Results
-------

==============================  ==========================================
Figure                          quad-20
==============================  ==========================================
Synthesized cells               25,789 standard cells, 4 partitions, 2 SRAMs
Flops / clock gates             4,769 / 14
Synthesis slack (estimate)      -64.6 ps
Placed standard cells           39,426 (taps aside)
Standard-cell area              5,246 um2
SLVT share                      12.5%
Worst setup slack               -23.6 ps
Total negative slack            -52.8 ps, 3 failing endpoints
Worst hold slack                -60.6 ps, before hold repair
Global placement overflow       0.0982
IR estimate (typical)           1.47% VDD, 1.40% VSS
==============================  ==========================================

The top's own logic is 25,789 cells after synthesis, against 17,000 planned
and the ceiling of 34,000. Placement adds 13,600 cells, nearly all of them
buffers: 2,389 port buffers, 122 in the scan enable tree, 1,668 from the
repair of slew and wire length, and 9,327 that timing-driven global placement
puts on the long nets between the partitions and the centre band. The IR
estimate counts each partition at 25 mW and each route table at 2.5 mW, fed
at the bumps; the top's share is 2.2%.

The goal at placement is a worst setup slack no worse than -55 ps, which
quad-20 meets. The top's own paths have 67.8 ps to spare (the allocator,
``u_vc_allocator.expected[25]`` to ``u_vc_allocator.pending[350]``), and the
paths from the request pins of ``u_port0`` to the allocator's flip-flops
have 60.9 ps. The three failing endpoints are partition pins and a scan
output:

::

    Startpoint: scan_in[11] (input port clocked by clk)
    Endpoint: u_port2 (rising edge-triggered flip-flop clocked by clk)
              -23.60   slack (VIOLATED)

    Startpoint: u_config.nonmin_bias[1]$_SDFFE_PP0P_
    Endpoint: u_port3 (rising edge-triggered flip-flop clocked by clk)
              -17.81   slack (VIOLATED)

    Startpoint: u_port1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[6] (output port clocked by clk)
              -11.41   slack (VIOLATED)

- ``scan_in[11]`` enters on the north edge at 30% of the period and runs
  about 200 um to ``u_port2``, through 16 buffers in 565 ps. The partition's
  budget allows 200 ps for that wire. The wire is the cause, not the
  partition, which needs the pin 201 ps before the edge.
- ``u_config.nonmin_bias[1]`` reaches ``u_port3`` at 321.5 ps, over its 300 ps
  budget, and the partition's own path from that pin
  (``cfg_nonmin_bias[0]`` to ``u_selection.req_port[3]``) already fails by
  15 ps in R4. Registering the input inside the partition mends both.
- ``u_port1`` drives ``scan_out[6]`` to the north edge over ``u_port0``.

Budgets at the partition pins
-----------------------------

The latest arrival at each group of partition inputs, against the budget
that the partition closes to (ps, ideal clocks, placement estimates):

=============  ======  =======  =======  =======  =======
pins           budget  u_port0  u_port1  u_port2  u_port3
=============  ======  =======  =======  =======  =======
lookup_turn    250     238.6    127.9    139.3    284.1
route_entry    420     476.1    320.3    284.0    445.8
grant_*        250     171.0    87.5     99.0     220.7
credit_level   300     341.5    244.9    261.4    356.8
vc_avail       300     388.2    125.0    163.3    415.4
cfg_*          300     299.6    175.7    181.6    321.5
rst_n          250     174.9    88.8     81.2     198.3
=============  ======  =======  =======  =======  =======

The outer partitions get ``route_entry``, ``credit_level`` and ``vc_avail``
40 to 115 ps late, and ``u_port3`` its ``lookup_turn`` 34 ps late. The top
still closes because the partition's view has slack at those pins, but a
partition that met its budgets exactly would fail in flat timing. The long
nets are strings of small repeaters (BUFx2 and BUFx3, about 25 to 40 ps each)
that the placement estimates time with the platform's wire resistance; the
wires over the partitions will route on M7. Whether the routed top keeps
these arrivals is open; if it does, ``vc_avail`` needs a copy for each pair
of ports, as the credit levels have, and the far ports need the route entry
registered once in the top or a larger budget.

quad-21: with the partition R5
------------------------------

quad-21 is quad-20 with the views of the partition R5
(``runs/r5_placement_repair.rst``), which registers its configuration inputs
and repairs setup at placement. The top RTL and floorplan are unchanged.

==============================  ==============  ==============
Figure                          quad-20         quad-21
==============================  ==============  ==============
Synthesized standard cells      25,789          25,508
Synthesis slack (estimate)      -64.6 ps        -72.9 ps
Placed standard cells           39,426          38,390
Standard-cell area              5,246 um2       5,233 um2
SLVT share                      12.5%           11.6%
Worst setup slack               -23.6 ps        -29.2 ps
Total negative slack            -52.8 ps        -44.6 ps
Failing endpoints               3               3
Worst hold slack (no repair)    -60.6 ps        -62.0 ps
Global placement overflow       0.0982          0.0992
IR estimate, VDD / VSS          1.47% / 1.40%   1.58% / 1.32%
==============================  ==============  ==============

The configuration path is gone. The three failing endpoints are now the scan
outputs of ``u_port3``, the partition farthest from the north edge:

::

    Startpoint: u_port3 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[15] (output port clocked by clk)
              -29.21   slack (VIOLATED)

The partition's view gives 288.6 ps from its clock to ``scan_out[3]``, and
the top's wire of about 280 um to the north edge takes 483 ps through 15
buffers, against 333 ps of output delay (30% of the period, which the limits
hold in functional mode). The partition's scan budget assumed 200 ps for that
wire. ``scan_out[14]`` (-12.0 ps) and ``scan_out[12]`` (-3.4 ps) fail the same
way. The top's own worst path is now ``u_ring_agent.stage_data[75]`` to
``u_config.stall_limit[2]`` (+7.7 ps), a configuration write that runs from
the ring agent through the write decode across the centre band, and the
request pins of ``u_port0`` reach the allocator with 79.2 ps to spare.

At the partition pins (ps, latest arrival):

=============  ======  =======  =======  =======  =======
pins           budget  u_port0  u_port1  u_port2  u_port3
=============  ======  =======  =======  =======  =======
lookup_turn    250     185.8    115.7    144.3    200.4
route_entry    420     479.1    321.9    288.0    481.6
grant_*        250     150.9    95.8     96.7     158.0
credit_level   300     284.5    206.1    166.0    332.4
vc_avail       300     310.4    161.7    161.1    354.8
cfg_*          300     270.1    240.1    246.0    323.2
rst_n          250     210.9    90.8     92.5     191.2
=============  ======  =======  =======  =======  =======

``route_entry`` to the outer partitions (60 ps over), ``vc_avail`` and
``credit_level`` to ``u_port3`` and ``cfg_*`` to ``u_port3`` still arrive
after their budgets. Placement adds 12,900 cells to the top, of which 9,008
buffers from timing-driven global placement, 2,403 port buffers and 1,223
from the repair of slew and wire length.

Unchecked and failed
--------------------

- ``make LEVEL=rip_quad early`` failed on quad-20's netlist on the sign-off
  configuration only: ``signoff/rip_quad.toml`` had no ``[[mode]]`` entries,
  so the shift clocks of the limits matched no mode. With the modes added it
  passes on quad-21's netlist (lock, exceptions, constrained, sdc).
- The bump sources in ``signoff/rip_quad.toml`` are those of the first die
  (332.9 um). They lack the new row of VSS bumps at y = 341.5 um;
  ``scripts/power_sources.py build/rip_quad/3_power.def`` prints the table
  for this die.
- No clock tree, hold repair or routing. Hold misses are the ring inputs and
  ring-domain scan paths with their 100 ps hold uncertainty, as before.
- The global router's overflow check that quad-04 to quad-14 used was not run.
- The partitions' 25 mW in the IR estimate is a plan figure; the partition's
  own estimate (R4) is 37 mW at the slow corner with every input at 0.1 a
  cycle.
