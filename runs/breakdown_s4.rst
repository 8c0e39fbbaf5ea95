Cost of each class of cells in run S4
=====================================

This record splits the cells, area, hold repair and power of release 1.1
(run S4) by class, and ranks what each class could give back. Every figure
names run S4 and was measured on its final databases and its sign-off
outputs, at both levels, frozen and after the late change (S4E). SRAM power
rests on the typical-only fakeregfile Liberty, so power figures are
estimates.

What was run
------------

``make breakdown`` runs ``scripts/breakdown.tcl`` twice in the router on a
level's ``final.odb`` with the flow's ``final.spef`` and the level's SDC
(scan_en free, as the flow repairs): once with the FF Liberty for the cells,
the hold chains and one expanded hold path of each cause, and once with the
SS Liberty and the workload activity for leakage. ``scripts/breakdown.py``
then makes the tables, with the sign-off's per-instance TT power::

    make breakdown LEVEL=rip_port ECO=0 CHECK_THREADS=1 BREAKDOWN_BUILD=<S4 build> \
      BREAKDOWN_SIGNOFF=<S4 build>/signoff/signoff_rip_port BREAKDOWN_OUT=<scratch>/rip_port
    make breakdown LEVEL=rip_port ECO=1 ... BREAKDOWN_SIGNOFF=<S4 build>/signoff/rip_port_eco
    make breakdown LEVEL=rip_quad ECO=0 ... BREAKDOWN_SIGNOFF=<S4 build>/signoff/signoff_rip_quad
    make breakdown LEVEL=rip_quad ECO=1 ... BREAKDOWN_SIGNOFF=<S4 build>/signoff/rip_quad_eco

All four ran to the end (exit 0). The router matched every activity name
(130,370 of 132,010 at the first try, every one after bus pins were
handled). The late change keeps the top's database, so ``rip_quad_eco``
counts exactly as ``rip_quad``; only the partitions that it counts differ.
The late change of the partition has no hold reports of its own, so its
hold causes have no before-repair figures. No TT run in the router was
made, and the sign-off command was not run again.

Cells and area by class
-----------------------

Placed cells count every class but fill, SRAMs and partitions.

=====================  =============  =============  =============  ============
class                  rip_port       rip_port ECO   rip_quad       rip_quad ECO
=====================  =============  =============  =============  ============
scan registers         6,779 / 2471   6,883 / 2509   4,769 / 1738   same
clock gates            19 / 5.0       19 / 5.0       14 / 3.7       same
logic                  17,954 / 1764  18,666 / 1836  22,824 / 2198  same
clock tree             298 / 66.2     298 / 66.2     395 / 57.8     same
hold and delay cells   3,825 / 245    4,465 / 283    6,258 / 481    same
setup and slew repair  1,050 / 83.3   1,407 / 116    8,224 / 1027   same
port buffers           1,006 / 75.2   1,006 / 75.2   2,399 / 173    same
scan enable buffers    136 / 24.5     136 / 24.5     50 / 9.3       same
tie cells              518 / 22.6     518 / 22.6     136 / 5.9      same
taps                   2,298 / 67.1   2,298 / 67.1   6,137 / 179    same
placed cells           33,883 / 4824  35,696 / 5004  51,206 / 5872  same
fill                   195,663        189,861        339,919        same
SRAMs                  8 / 2060       8 / 2060       2 / 562        same
partitions                                           4              same
=====================  =============  =============  =============  ============

Each cell gives count / area in um2. The clock tree counts the clkbuf,
sram_clock_buffer, partition_clock_buffer and tree_delay cells. Setup and
slew repair counts rebuffer cells in the partition, and rebuffer (6,906),
load_slew (846) and max_length (469) cells in the top. The ties are 512
TIEHIx1 (one per SRAM wmask_in bit, eight SRAMs of 64 bits) and 6 TIELOx1
in the partition. The hold cells of the partition are HB1xp67 2,840, HB2xp67
539, HB3xp67 328, HB4xp67 102, BUFx2 12 and BUFx4 4.

Hold cells by cause
-------------------

Each hold chain was followed to the start and end of the worst hold path
through its first cell. The needed delay is the flow's 6 ps margin less the
worst slack of that endpoint in the hold reports before each repair (fast
corner).

=============================  ======  =====  ========  ===========  ================
cause (rip_port)               chains  cells  area um2  ps a chain   needed ps, mean
=============================  ======  =====  ========  ===========  ================
scan links (clk)               2,149   3,098  186.3     17.7         3.0 (max 25.0)
input port to register (clk)   412     647    53.9      36.6         20.3 (max 43.5)
SRAM inputs                    49      50     3.1       32.9         -8.8
register D (clk)               17      20     1.2       13.9         -8.3
scan input ports               4       6      0.5       34.8         18.0
output ports                   4       4      0.3       10.6         no report
=============================  ======  =====  ========  ===========  ================

=============================  ======  =====  ========  ===========  ================
cause (rip_quad)               chains  cells  area um2  ps a chain   needed ps, mean
=============================  ======  =====  ========  ===========  ================
scan links (ring_clk)          791     3,334  281.3     96.4         87.0 (max 96.9)
output ports (east flits and   584     834    55.0      18.9         no report
ring_out_data)
ring_clk functional            287     788    63.6      57.0         53.9 (max 103.9)
scan links (clk)               626     704    41.3      13.9         -2.5 (max 15.4)
input port to register (clk)   80      211    15.5      43.9         24.0
register D (clk)               76      142    8.5       21.1         -3.9
partition pins                 115     119    7.6       19.9         -11.2
SRAM inputs                    78      86     5.2       13.3         -11.6
partition to register (clk)    20      35     2.3       24.0         -21.1
scan input ports (ring_clk)    1       5      0.4       120.5        109.6
=============================  ======  =====  ========  ===========  ================

A negative mean need means that most of those endpoints met hold in both
reports and took their cells for the slow corner or from a neighbour on the
same net. After the late change the partition holds 4,465 hold cells, 3,671
of them on scan links. In the top, 636 chains start in ``u_request_fifo``,
398 in ``u_ring_node`` and 270 in ``u_response_fifo``. The earlier figure
of about 2,718 cells on request FIFO scan links was not reproduced, because
this count sorts the cells by the clock and kind of their endpoint.

Mean delay of one cell at the fast corner, measured in place: HB1xp67 11.7,
HB2xp67 16.3, HB3xp67 23.4, HB4xp67 30.7 ps (top), and 11.8, 17.6, 24.9,
36.4 ps (partition).

Typical path of each cause
--------------------------

The path of median chain length of each cause, after repair, from
``report_checks -path_delay min -format full_clock_expanded`` at the fast
corner with extracted wires (ps):

=============================  ======  =====  ====  =====  =======  ====  ======  =====
cause                          launch  clock  data  hold   capture  hold  uncer-  slack
                               clock   to Q         cells  clock    time  tainty
=============================  ======  =====  ====  =====  =======  ====  ======  =====
port: scan links (clk)         134.9   31.7   0.0   13.2   154.7    7.0   10.0    20.8
port: input port to register   134.0   0.7    17.0  57.4   155.2    6.5   10.0    37.4
port: SRAM inputs              135.0   33.1   24.2  37.2   135.1    50.0  10.0    41.0
quad: scan links (ring_clk)    108.5   30.8   0.0   87.3   125.4    -2.5  100.0   20.6
quad: ring_clk functional      108.7   0.8    31.2  111.9  127.1    -4.8  100.0   30.4
quad: scan links (clk)         200.4   30.7   0.0   13.1   227.8    6.6   10.0    19.8
quad: input port to register   197.0   0.7    25.4  55.8   223.1    6.5   10.0    39.3
=============================  ======  =====  ====  =====  =======  ====  ======  =====

Scan links need delay because the capture flop's clock arrives 20 to 27 ps
after the launch flop's (clk) and ring_clk carries 100 ps of hold
uncertainty, while a scan link has no logic at all. Input ports launch at
the mean register arrival (the budgets count from it), and the capturing
register sits about 20 ps later in the tree.

Power by group
--------------

TT on the workload, from the sign-off's per-instance power (mW). The SRAM
clock pins carry 1.345 pJ per edge at each of rclk and wclk, whatever the
enables do. The last column is leakage with the SS Liberty and the same
activity, from the router.

====================  ========  =========  =======  ======  =====  ==========
rip_port (S4)         internal  switching  leakage  total   %      SS leakage
====================  ========  =========  =======  ======  =====  ==========
clock network         0.879     1.742      0.0013   2.621   5.1    0.0142
registers             5.759     0.178      0.0193   5.957   11.6   0.1652
combinational logic   0.459     1.771      0.0210   2.251   4.4    0.1972
hold and delay cells  0.081     0.059      0.0014   0.142   0.3    0.0126
ports                 0.106     0.378      0.0018   0.486   0.9    0.0141
SRAM clock pins       38.705    0.000      0.0000   38.705  75.4   0
SRAM other            0.000     0.132      1.0312   1.163   2.3    1.0312
sum                   45.990    4.260      1.0759   51.326  100.0  1.4344
====================  ========  =========  =======  ======  =====  ==========

====================  ========  =========  =======  ======  =====  ==========
rip_quad, own cells   internal  switching  leakage  total   %      SS leakage
====================  ========  =========  =======  ======  =====  ==========
clock network         0.726     1.280      0.0010   2.007   10.7   0.0104
registers             4.076     0.024      0.0125   4.113   21.9   0.1133
combinational logic   0.504     0.930      0.1531   1.587   8.4    1.0733
hold and delay cells  0.103     0.108      0.0022   0.213   1.1    0.0203
ports                 0.360     0.562      0.0018   0.923   4.9    0.0176
SRAM clock pins       9.676     0.000      0.0000   9.676   51.5   0
SRAM other            0.010     0.017      0.2578   0.285   1.5    0.2578
sum                   15.455    2.921      0.4283   18.804  100.0  1.4927
====================  ========  =========  =======  ======  =====  ==========

The partition after the late change sums to 51.681 mW (clock network
2.739, registers 6.087, logic 2.350, hold cells 0.150).

The per-instance sum is 16.000 mW below the sign-off's 67.33 mW for the
partition, exactly the SRAM power that the partition's limits declare for IR
(4 x 2.5 mW for the 128x64 and 4 x 1.5 mW for the 64x64 macros), which the
sign-off adds to its macro group on top of the Liberty power of the same
SRAMs. A report_power on the sign-off's own layout, libraries, SPEF and
activity gives the same 51.3 mW (macro 39.9 mW). The gap therefore counts the
SRAMs twice and is no missing cell. The top's 293.1 mW is its own 18.80 mW,
plus 2 x 2.5 mW declared for the route tables, plus 4 x 67.33 mW for the
partitions (left over: -0.02 mW, the rounding of 67.33).

Clock gating
------------

In the partition, 2,307 of 6,779 register clock pins (34.0%) sit behind one
of 19 gates; in the top, 1,066 of 4,769 (22.4%) behind 14. The enables are
on for 1.2% (egress entries, 269 registers each), 23 to 28% (head registers
of VCs 0 to 2, 261 each), 1.2% (VC 3) and 2.7 to 3.0% (route queue entries,
47 each) of the workload, 9.6% weighted by registers in the partition and
1.6% in the top. The other 4,472 partition registers (about 4.0 of the 5.96
mW of registers) are clocked every cycle.

What each class could give
--------------------------

============================  ==========================================  ==================
class                         at best                                     basis
============================  ==========================================  ==================
SRAM clock pins               24.8 mW a partition (99 mW a quad), 8.1 mW  rclk and wclk gated
                              in the top                                  by ren_in, wen_in
                                                                          duty
scan link hold cells (clk)    3,098 cells, 186 um2, 0.12 mW a partition   chains ordered so
                                                                          that each link's
                                                                          launch clock comes
                                                                          no earlier than its
                                                                          capture clock
ring_clk scan links           3,334 cells now, 2,667 HB4xp67 needed       needed delay over
                              (20% fewer cells)                           30.7 ps a cell
ring_clk functional           788 cells now, 658 HB4xp67 needed           same
ungated registers             part of 4.0 mW a partition                  wider clock gating
tie cells                     518 to 8 in the partition, 22.3 um2         one tie a SRAM
============================  ==========================================  ==================

With HB4xp67 at about 55 ps at SS against 30 at FF, chains of HB4 cells cost
setup at the slow corner only on the ring clock's 4 ns period and the 10 ns
shift period, where it is free. Scan links with no hold cells need chains
stitched in clock-arrival order, or a lockup element, since the scan path
has no logic.

Order of fixes
--------------

1. Gate the SRAM clocks with the read and write enables: about 25 mW of a
   partition's 51 mW modelled power (half of the quad's modelled power).
2. Gate more of the ungated registers: up to about 4 mW a partition.
3. Reorder the scan chains by clock arrival in both levels: about 3,800
   cells and 230 um2 of hold repair across the partition and the top's clk
   chains, little power.
4. Use HB4xp67 only on ring_clk links: about 800 fewer cells in the top.
5. Share one tie cell a SRAM: 510 cells and 22 um2 a partition.

Not checked
-----------

Power groups rest on the sign-off's TT per-instance figures and were not
rerun in the router at TT. The SRAM power is Liberty's typical-only model.
The gains are estimates from the measured figures and were not tried in a
layout.
