Cells and power of release 1.2
==============================

Release 1.1 (run S4) routed the partition in 31,585 cells and the top in
45,069, 171,409 over the quad, and took 293.1 mW on the workload at the
typical corner. The breakdown of S4 (*Cost of each class of cells in run
S4*) found the causes. Scan chain links took 3,098 of the partition's 3,825
hold cells, ring_clk links and paths took most of the top's 6,258, and one
tie cell stood at each SRAM write-mask pin (512 in each partition). The
timing-driven placer kept its own buffers from a rough placement (6,906
of them in the routed top). The SRAM clock pins took 38.7 of the
partition's 51.3 mW of cell power, since the macros take their clock pins'
energy on every edge, enabled or not. Each fix below went in at its cause,
largest gain first, and each was judged on a routed run of the flow (runs
K1 to K6 of the partition, KQ1 to KQ5 of the top). The figures are the
flow's own, at the slow corner for setup and the fast corner for hold, on
estimated wires before routing and extracted wires after it.

Fixes
-----

*Scan chains by clock arrival* (``flow/scan_order.tcl``, commit f105ef7).
The chains are stitched after the first global placement, by location, and
the clock tree then puts neighbours on different leaves. A link whose
capture clock came up to 35 ps after its launch clock missed hold by up to
25 ps, and the repair strung one or two delay cells on each of 2,149 links.
The chains are now stitched again behind the tree: each chain keeps its
flip-flops, which are grouped by their clock net and ordered latest first in
bands of 4 ps, the nearest group and flip-flop next inside a band. Before
repair at the clock tree stage, 16 scan inputs missed hold where about 860
had. In K1, which started from S4's placement, the partition's hold cells
fell from 3,825 to 1,065 and its routed cells from 31,585 to 28,828, with
setup at +29.0 ps and hold at +8.2 ps. In K2 the chains' first flip-flop
lay far from ``scan_in``, whose budget of 75% of the period then left 11.5
ps of setup, so K3 ends each chain on the ungated flip-flops nearest the
scan pins.

*One tie cell for each SRAM's write mask* (``flow/tie_cells.tcl``, commit
718aee3). Repair gives every tied pin its own tie cell. The placement stage
now joins each SRAM's write-mask pins on one tie cell at their middle and
keeps the net from repair. A tie cell has no load limit in the Liberty, and
the sign-off electrical check passed on K4 (13 of 13 items). This removed
504 cells from each partition and 126 from the top.

*Long delay cells first* (``repair_hold`` in ``flow/backend.tcl``, commits
e09ca35 and f38cfee). With every delay cell free, the repair took mostly
HB1xp67 (10 ps at FF), and a ring_clk scan link, which needs about 85 ps
behind the 100 ps hold uncertainty, took 4.3 cells on average. A first pass
now takes only HB4xp67 (30 ps at FF, 55 ps at SS), buffers barred, and a
second pass takes every delay cell for what is left. In KQ4 the first pass
put an HB4xp67 on the top's one-cycle allocator path and left it 12.7 ps of
setup, so the first pass keeps 40 ps of setup slack (margins below). The
top's ring_clk scan links take about 2.9 cells each.

*No repair kept from the timing-driven placer* (``flow/place.tcl``,
``flow/quad_place.tcl``, commit 6ae7c4e). The placer buffered and sized the
netlist at an overflow of 0.25 and kept it (+34% of area in the top), and
6,906 of those buffers were still in S4's routed top. With
``-keep_resize_below_overflow 0`` it only weights nets, and
``repair_design`` buffers the final wires. The top routed in 41,827 cells
in KQ2 where it took 42,486 in KQ1, with setup at +36.2 ps where it had
+29.7 ps.

*SRAM clock gates* (``rtl/common/rip_sram_*.sv``, ``flow/cts.tcl``,
``flow/quad_cts.tcl``, commit 7c1b135). Each SRAM port has a clock gate in
its wrapper, enabled by the port's registered enable. The escape bank is
idle in most cycles of the workload, and the route tables are written only
from the ring. The change is in the specification's section RTL freeze and
in the review table. The testbench passed its 12 runs on the new RTL with
its four figures unchanged (229.75 Gb/s, 8 cycles, 230.42 and 230.42 Gb/s).
Fed one by one from tree nets, as the buffers had been, the gates (about
95 ps with their buffers) needed nets of the tree's first levels, and five
gates on one of them took its slew to 100 ps. The feeds then moved, and the
SRAM clocks arrived from 18.9 to 127.2 ps ahead of the registers (run
K2a, stopped at detailed routing). The partition's gates now hang on one
trunk buffer below the macro row, and the pins arrive within 9 ps of each
other, 39 to 48 ps ahead of the registers (K3). The top's four gates are
fed from tree nets as before.

*Outline* (``flow/rip_port.tcl``, commit ac9bdaa). K3 routed at 51.57% in
the outline of release 1.1, under the 53% +- 0.5 of the specification. The
outline was derived again from K3's routed area (6,720.4 um2) at 53%:
191.970 by 67.5 um, 12,958 um2 where it was 13,315. K4 routes at 53.05% in
it, and K6 at 52.91%. The top follows by query, 202.014 by 350.19 um
(70,743 um2, 72,596 before).

Margins
-------

The repairs may spend slack, but not what flat timing and the late change
need. Both margins come from S4:

- Hold: flat timing read hold inside the partition 4 to 6 ps worse than the
  partition alone, so hold repair keeps 6 ps at both levels, as before.
- Setup: the late change cost the partition 27.6 ps of setup (sign-off
  slack +43.2 ps frozen, +15.6 ps after the change), and flat timing cost
  the top 2.9 ps (+29.5 ps alone, +26.65 ps flat). The long-cell hold pass
  keeps 40 ps of setup, which covers both with the flow's 10 ps setup
  margin. The second pass keeps none, as in release 1.1.

Runs
----

===  ===========================================  ======  ==========  =========  ==========  ============  ====
Run  Change                                       Cells   Setup (ps)  Hold (ps)  Hold cells  Repair cells  Ties
===  ===========================================  ======  ==========  =========  ==========  ============  ====
S4   release 1.1 (partition)                      31,585  +24.8       +9.9       3,825       1,050         518
K1   scan order, from S4's placement              28,828  +29.0       +8.2       1,065       --            --
K2   and ties, long cells, SRAM gates on a trunk  28,339  +11.5       +8.1       871         --            --
K3   and chain ends at the scan pins              28,346  +10.3       +8.5       885         1,078         14
K4   and the outline of 191.970 um                28,247  +45.2       +8.3       878         986           14
K5   and no repair kept from the placer           28,073  +31.8       +8.3       --          --            --
K6   and 40 ps of setup in the long-cell pass     28,107  +31.2       +8.6       983         618           15
K7   after S5, two SRAM clock trunks, new band    28,050  +31.8       +8.3       --          --            --
S4   release 1.1 (top)                            45,069  +26.1       +10.8      6,258       8,224         136
KQ1  scan order, ties, long cells, SRAM gates     42,486  +29.7       +10.6      4,586       7,702         10
KQ2  and no repair kept from the placer           41,827  +36.2       +10.7      4,939       6,526         11
KQ4  on K5's views, die 202.014 um wide           41,104  +12.7       +11.4      4,587       6,164         11
KQ5  on K6, 40 ps of setup in the long-cell pass  41,234  +50.5       +11.3      4,222       6,722         11
===  ===========================================  ======  ==========  =========  ==========  ============  ====

Cells are the flow's routed standard cells without taps and fill, as the
release records count them. Repair cells are the rebuffer, load_slew,
max_length and split cells. K2 and K5 were overwritten by the next run
before their classes were counted. KQ1 to KQ3 read the partition's views of
S4 by mistake, since the top's flow does not rebuild the partition's views
itself (``make signoff`` does, in its step port_views), so their die is
still 207.306 um wide. KQ3, the top on K5's database with those stale views,
gave KQ2's figures exactly and is left out. From KQ4 on, the views are
rebuilt first.

With K6 and KQ5 the quad routes in 4 x 28,107 + 41,234 = 153,662 cells,
10.35% fewer than S4's 171,409. Release run S5 (``runs/release.rst``) gives
the figures of the release, the same as K6 and KQ5.

After S5
--------

S5's own checks failed on the partition twice. The clock pins of the sixteen
SRAM clock gates reached 70.83 ps of slew at the slow corner (73.95 ps after
the late change) against the SDC's 60 ps: one BUFx12 trunk drove all
sixteen gates along the 77 um row. The placed utilization, 51.68%, lay over
the flow's own band of 40 to 50.8%, which was derived when repair added 2.7
points after placement; in S5 it added 1.27, and the partition routed at
52.95%. The flow now hangs the gates on two trunk buffers, each below the
middle of its half of the row and both fed from one tree net, and allows up
to 52.0% at placement (53.5% less S5's 1.27 points, with 0.2 in hand).

Run K7 is the flow after these changes, on the same sources. It routes in
28,050 cells at 52.86% (51.68% placed), with setup at +31.8 ps and hold at
+8.3 ps, and its SRAM clock pins arrive 43.1 to 50.3 ps ahead of the
registers. The own clock-slew check, run on K7's database with the flow's
own extraction in place of the sign-off command's, reads at most 45.09 ps
at the slow corner (``sram_clock_buffer_3/A``), where S5's database reads
68.40 ps with the flow's extraction and 70.83 ps with the sign-off command's.
No release run has read this flow yet, nor has the sign-off command read
K7, so both items stay in ``signoff/pending``.

Not done
--------

- No recovery stage of threshold voltage or size after routing. At the
  typical corner the standard cells leak 0.05 mW of the partition's 51.3 mW
  (S4), and 0.4 mW at the slow corner, so such a stage could give at most
  about 0.1% of the workload power. The flow keeps RVT cells out, but for
  the clock gates, so a higher threshold voltage would also need a new
  dont-use list and sign-off of its cells.
- The clock trees were not sized again. The clock network takes 2.6 mW of
  the partition's power (S4), and the SRAM clock gates were the larger gain.
- Further gates on registers that are clocked every cycle (up to about 4 mW
  of a partition, by the breakdown) would change the RTL of units that no
  report asks to change.
