R5: setup repair at placement
=============================

R5 is the partition flow on the RTL that registers ``cfg_stall_limit`` and
``cfg_nonmin_bias`` inside the partition (``rtl/port/rip_port.sv``, 10 more
flip-flops), which removed the worst path of R4 from the configuration pin.
Synthesis now estimated -10 ps where it had estimated -46 ps, but the placement
came out far worse than R4's, beyond the goal of -55 ps:

::

    Startpoint: u_lookup.g_vc[1].u_route_queue.request_pointer[0]$_DFFE_PP_
    Endpoint: u_selection.req_port[0]$_DFF_P_
              -82.07   slack (VIOLATED)

Cause
-----

The path is the same selection path as in R4 (34 cells from the route
queue's pointer through the route bypass, the candidate levels, the score and
the VC choice), but two of its cells were sized for synthesis's estimate, not
for the placed load: the pointer flip-flop took 109 ps to drive its fan-out,
and the last gate, an OR5x1, took 92 ps. The partition's placement stage ran
``repair_design`` only, which mends slew, capacitance and fan-out and leaves
setup alone, so the slack moved with each netlist by the luck of the sizes.
The top's placement stage already repaired setup.

Fix
---

``flow/place.tcl`` now legalizes, runs ``repair_timing -setup`` and legalizes
again, as ``flow/quad_place.tcl`` does. The repair resized 4,268 cells (1,261
up, 1,248 down, 1,759 to another Vt), removed 146 buffers and added 173, and
left the area 0.1% smaller.

=============================  ======================  ======================
Figure                         R5, repair_design only  R5, with repair_timing
=============================  ======================  ======================
Synthesized cells              24,365                  24,365
Flops / clock gates            6,751 / 19              6,751 / 19
Placed standard cells          26,794                  26,821
Standard-cell area             4,390 um2               4,383 um2
Utilization                    49.0%                   49.0%
Worst setup slack              -82.1 ps                +63.6 ps
Total negative slack           -437.3 ps               0
Failing endpoints              7                       0
Worst hold slack               +19.2 ps                +13.1 ps
Overflow                       0.0996                  0.0996
SLVT share                     not counted             1.6%
=============================  ======================  ======================

Both in 201.312 by 67.5 um, at SS with ideal clocks, estimated wires, scan
flops, clock gates, 5% OCV and 35 ps setup uncertainty. The outline stands:
the placed area gives the same core (``runs/outline.rst``). The floorplan,
scan, stage and equivalence checks pass on both stages of the repaired run,
with 4 chains of 1,688, 1,688, 1,688 and 1,687 flops.

The worst paths after the repair are the request pin ``req_tail`` (+63.6 ps)
and the same selection paths, now from
``u_lookup.g_vc[2].u_route_queue.count[0]`` to ``u_selection.req_port[*]``
(+73 ps). The repair hides how long they are: 34 cells in one cycle, which
the clock tree and hold buffers will press on. Those paths stay listed for
the RTL.

Unchecked and failed
--------------------

- The IR estimate now reads 0.75% on VDD and 0.66% on VSS (upper bound, slow
  corner, every input at 0.1 a cycle), against the share of 0.3%.
- ``make LEVEL=rip_port early`` on the global placement of R5 passes lock,
  placement (taps), exceptions, constrained and sdc, now that
  ``signoff/rip_port.toml`` has its modes and port budgets.
- No clock tree, hold repair or routing yet.
