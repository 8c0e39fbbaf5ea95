Top placement: core logic in the north strip
============================================

These runs placed ``rip_quad`` at the slow corner with ideal clocks, before the
allocator and the credit counters had RTL. Both were interim models written
for these runs only and kept out of the repository (26,700 cells and 4,715
flip-flops after synthesis, about 1.6 times the planned 17,000 cells), and the
partition was an early abstract. All figures are therefore estimates of the
floorplan, not of the design.

Cause
-----

The first placement missed by 255 ps, with 144 ns of TNS. The worst paths ran
from a request pin of a partition through the allocator to a credit counter,
and spent 300 ps of buffered wire on the way::

    u_credit_counters.count[203]  ->  rebuffer chain 169 ps .. 500 ps
    _47719_ at (98.7, 322.1), rebuffer20322 at (190.7, 321.6)
    -> u_credit_counters.count[813]/D        slack -254.9

Half of the counter and allocator flip-flops sat in the north strip, 140 um
from the centre band. The control pins of ``u_port0`` face the channel
between ``u_port0`` and ``u_port1``, and the north strip lies as near to them
(63 um) as the centre band does (73 um). With the channel blocked, the placer
spread the cells drawn to those pins both ways. Raising the density to 0.72
made it worse (-640 ps), and turning off the placer's swelling of cells for
routing cut TNS to 40 ns but left the split.

Fix
---

The floorplan now makes the north strip an exclusive region for the ring
domain (``flow/quad_domains.tcl``). Its group holds the ring clock's
registers and clock gates, fixed cells in the strip, cells that drive only
north pins or north cells, and cells with at least half of their input nets
from the north. The last rule keeps the read multiplexer of the ring-to-core
FIFO in the north strip, so 76 data bits cross ``u_port0`` and ``u_port1``
instead of 608 storage bits. Counting input pins instead of nets missed the
multiplexer, whose select nets enter twice, and left 65,000 gcells of
global-route overflow over ``u_port0``.

======================================  =========  ==========  =========  ==========
run                                     WNS (ps)   TNS (ps)    hold (ps)  overflow
======================================  =========  ==========  =========  ==========
density 0.55, routability swelling      -254.9     -144,132    -64.1      not run
density 0.72                            -640.2     -443,193    -63.3      not run
density 0.60, no swelling               -256.9     -39,987     -63.7      not run
north strip group, inputs by pin        -45.3      -114.5      -50.6      65,402
north strip group, inputs by net        +52.5      0           -68.0      1,840
======================================  =========  ==========  =========  ==========

Overflow is the global router's total overflow on M2 to M7, from a check
after placement. Hold is before any hold repair.

Not checked: clock tree, routing, and the real allocator, whose structure
decides the worst path.
