R1 and R2: first placements of the whole partition
==================================================

R1 was the first run of ``rip_port`` with every unit written. It showed that
the partition did not fit its outline and that the selection missed the clock
by far. The outline was corrected (``runs/outline.rst``) and the selection was
reworked; R2 is the same flow on the reworked RTL in the corrected outline.

Commands
--------

::

    make synth place picture abstract check_floorplan ir_estimate
    make check_stage CHECK_STAGE=4_1_global
    make check_stage CHECK_STAGE=4_place
    make equivalence EQUIV_STAGE=4_1_global
    make equivalence EQUIV_STAGE=4_place
    make adaptive_vcs

Results
-------

=============================  ==============  ==============  ==============
Figure                         R1, 190 x 63    R1, 207 x 70    R2, 207 x 70
=============================  ==============  ==============  ==============
Synthesized cells              26,849          26,789          27,266
Flops / clock gates            7,249 / 23      7,249 / 23      7,274 / 23
Synthesis slack (estimate)     -549 ps         -549 ps         -35 ps
Placed standard cells          29,601          29,679          30,000
Standard-cell area             4,801 um2       4,810 um2       4,865 um2
Utilization                    59.0%           49.1%           49.4%
Worst setup slack              -489.1 ps       -485.7 ps       -52.7 ps
Total negative slack           -9,009 ps       -6,794 ps       -234.4 ps
Failing endpoints              124             not counted     5
Worst hold slack               +16.0 ps        +13.3 ps        +13.1 ps
Overflow                       0.0993          0.0993          0.0996
SLVT share                     5.6%            6.0%            4.4%
=============================  ==============  ==============  ==============

All slacks are at placement, at SS, with ideal clocks, estimated wires, 5% OCV
(10% on the SRAMs) and 35 ps setup uncertainty. The goal at this stage is a
worst setup slack no worse than -55 ps, which R2 meets.

R1: what was long
-----------------

The failing endpoints of R1 fell into four groups:

- ``u_selection.body_ready[*]`` (-489 ps), from the ``credit_level`` and
  ``vc_avail`` pins, whose 300 ps input budget leaves 776 ps inside. About 60
  gates scored the candidates by credit level and chose among the VCs in one
  cycle::

      Startpoint: credit_level[19] (input port clocked by clk)
      Endpoint: u_selection.body_ready[4]$_DFF_P_
                -489.1   slack (VIOLATED)

- ``u_selection.req_port[*]``, ``next_seq[*]``, ``request_mask[*]`` (-257 ps),
  from the route queue state ``u_lookup.g_vc[*].u_route_queue.issued[*]``,
  through the same scoring and the VC choice.
- ``u_head_stage.adaptive_read_address[*]``, ``request_slot[*]`` and the route
  queue pointers (-78 to -119 ps): the issue decision drove the SRAM read
  address in the same cycle.
- The ``req_*`` and ``tail_*`` pins (-40 ps): 176 ps from the flop to the pin
  (900 ps output budget) with the flops placed by their logic.

The synthesis slack also grew with the VC count (-68 ps at 3 adaptive VCs,
-549 at 4, -1,820 at 5, -3,071 at 6), which pointed at logic that was serial
across the VCs. The selection was reworked after these paths were read.

R2: what is left
----------------

Five endpoints fail, all ``u_selection.req_port[*]`` from the route queue's
request pointer::

    Startpoint: u_lookup.g_vc[1].u_route_queue.request_pointer[1]$_DFFE_PP_
    Endpoint: u_selection.req_port[1]$_DFF_P_
             -52.74   slack (VIOLATED)

The ``req_*`` and ``tail_*`` pins now pass. The scan chains hold 1,819, 1,819,
1,819 and 1,817 flops; the equivalence check proves both the globally placed and the placed
netlist equal to the RTL (exit 0, ``scan_en`` held at 0); every floorplan and
stage check passes. ``signoff run signoff/rip_port.toml --early`` on R2's
globally placed DEF passed lock, placement (taps, 27,495 cells on rows),
exceptions and constrained; sdc failed only because the configuration had no
``[[timing.port]]`` entries and no shift mode yet.

Static IR estimate
------------------

``make ir_estimate`` on R2 reads 0.69% on VDD and 0.62% on VSS at SS, with
every input toggling at 0.1 and the SRAMs at the specification's powers (42.7
mW in all). The worst points are a small cluster at x = 169 um, y = 26 um in
the selection's logic; M6 straps at 2.7 um instead of 5.4 um lowered the
estimate only to 0.56% and 0.64%, and were not kept. The partition's share of
the limit is 0.3%; signoff's ``ir`` check at the typical corner with the
workload's activity decides, on the routed partition.

R3
--

The RTL changed again a few minutes after R2. The same commands gave 27,428
synthesized cells (7,281 flops), a placed worst setup slack of -30.2 ps, TNS
-124.3 ps, hold +13.6 ps, 30,166 placed cells (4,871 um2), 49.5% utilization,
overflow 0.0984 and an IR estimate of 0.55% (VDD) and 0.56% (VSS). The worst
path now starts at a configuration pin::

    Startpoint: cfg_nonmin_bias[1] (input port clocked by clk)
    Endpoint: u_selection.req_port[0]$_DFF_P_
             -30.19   slack (VIOLATED)

Every check passed again (floorplan, stage checks on 4_1_global and 4_place,
equivalence of both netlists), and ``runs/adaptive_vcs.rst`` was written from
this RTL. At 49.5% the placement sits at the top of its band.

Not run
-------

No clock tree, routing or DRC. The timing views written from this placement
have an unbuffered clock net. Slacks through the SRAMs are estimates, since
their views are typical only.
