Release runs
============

Release run S7 (release 1.2.1)
------------------------------

S7 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 4eaba3d, with an empty build folder, on 2026-12-26 from 01:56 UTC
(``build/signoff/make_signoff``). It built both levels from their sources
to GDS, took the late change into both, and ran the sign-off command at
each of the four levels, the scan shift through every chain, the four-state
run, the own checks of the frozen and the changed levels and, last, the
release bars of every level, three steps at once, each sign-off run on 6
cores and each layout step on 8 threads. S7E names its steps of the late
change. The hand-off sets were built from it in the same clone (``make
handoff_frozen`` and ``make handoff_eco``).

S7 carries three fixes that release 1.2 lacked, besides the two trunk
buffers and the placement band of commit e25bd96 (*Checks before release
1.2.1*, ``runs/eco_k7.rst``): the new loads of a frozen net behind a buffer
of their own in the late change (7268ab1), the top's route table clock
gates on the far side of their buffers (f2f00c9), and the scan re-stitch
that leaves a buffer shared with functional loads on its flop (4eaba3d).

Two earlier starts did not become the release run:

- S6a, of commit 08ad924, from 23:09 to 23:40 on 2026-12-25. It was stopped
  once run K7E showed that its late change would miss setup
  (``runs/eco_k7.rst``).
- S6, of commit f2f00c9, from 23:55 to 01:45. Its partition and late change
  passed the sign-off command (SIGNOFF PASS at ``rip_port`` and
  ``rip_port_eco``), but the top's sign-off check equiv failed: 5 of 4,773
  registers' next states differed from the synthesized netlist
  (``u_credit_counters.counter[776]``, ``credit_level[220]``, ``[221]``,
  ``[476]``, ``[477]``). A comparison of each stage's netlist with the
  synthesized one, cone by cone, placed the change in the clock tree stage:
  there the scan re-stitch had moved ``rebuffer45668``, which setup repair
  had put on ``counter[776]``'s output to serve both its functional loads
  and chain 17's way to ``scan_out``, onto ``counter[775]``, the chain's new
  last flop. Commit 4eaba3d cuts the way below such a buffer. Run S6c, the
  top's stages from the clock tree on in S6's build folder with that
  commit's flow, passed the sign-off check equiv (6 of 6) before S7
  started; the change moves only chain 17's way. S6 was stopped at 01:45.
  S6's partition equals S7's in every figure of the sign-off report.

Verdicts
~~~~~~~~

=====================  ========================  ==================  ====================================
Level                  Sign-off command          Release bars        Open or failed
=====================  ========================  ==================  ====================================
``rip_port``           SIGNOFF PASS (28 checks)  SIGNOFF PASS (29)   none
``rip_quad``           SIGNOFF OPEN (28 passed)  SIGNOFF FAIL (29)   goals: ``bench_min_port_gbps``
                                                                     229.75 against 230 (pending row)
``rip_port_eco``       SIGNOFF PASS (29 checks)  SIGNOFF PASS (30)   none
``rip_quad_eco``       SIGNOFF OPEN (29 passed)  SIGNOFF FAIL (30)   goals: ``bench_min_port_gbps``
                                                                     229.75 (pending row)
=====================  ========================  ==================  ====================================

The numbers in brackets count the checks passed, the lock check included
at every level. The four layouts, the scan shift through 4 chains of the
partition and 19 of the top on the frozen and the changed netlists, and the
four-state run passed. At both top levels every check but the workload goal
passed, equiv included (6 of 6). ``make signoff`` counts OPEN as a failure,
since only SIGNOFF PASS signs a level off, so it fails on the two top
levels' workload goal alone. The release bars of every level were read: ``rip_port`` and ``rip_port_eco`` give SIGNOFF PASS, and the two top levels SIGNOFF FAIL on the workload goal alone (29 and 30 checks passed), since the release bars take no pending row. The whole run took 9,944 s and failed on those four top-level steps and on nothing else.

Own checks
~~~~~~~~~~

Every own check passed at every level, before and after the late change
(``build/own_checks/logs`` and ``build/own_checks_eco/logs``):

- clock_slew: every clock tree pin within 60 ps at both corners in both
  modes. The highest pins at the slow corner are the partition's
  ``sram_clock_buffer_3/A`` at 44.35 ps (54.37 ps after the change, at a new
  register's clock pin), the top's ``sram_clock_buffer_0/A`` at 53.67 ps on
  ``clk`` and ``clkbuf_leaf_6_ring_clk/A`` at 42.96 ps on ``ring_clk``. By
  margin to 60 ps: the partition has no pin within 10 ps (17 within 5 to 10
  ps after the change, all new registers), and the top 4 pins within 5 to
  10 ps, the route tables' SRAM buffers of ``g_copy[0]`` among them. At the
  fast corner the highest pin is 44.80 ps. The two modes give the same
  figures, since they share the tree.
- The top's two SRAM gates of ``g_copy[0]`` stand 8.0 and 6.4 um from their
  buffers, though commit f2f00c9 puts them on the buffers' far side from the
  macro: the row there is full, and legalization moved them. Their buffers'
  inputs read 53.67 and 50.46 ps; those of ``g_copy[1]``, whose gates stand
  beside their buffers, 38.84 and 40.22 ps. This margin of 6.3 ps is the
  smallest of the design, and no further fix was made.
- utilization: 51.68% placed, within the flow's band of 40 to 52.0%; 52.86%
  routed, within 53% +- 0.5; 54.15% routed after the change, within its
  goal of 55.0%.
- flat timing across both levels: setup +49.94 ps and hold +8.06 ps before
  the change, +26.43 ps and +8.22 ps after it (worst of both modes and
  corners); the port registers lie within 24.23 ps of the mean before the
  change and 25.52 ps after it, against 30 ps.
- SLVT share 5.94% in the partition and 12.80% in the top (7.78% over the
  quad), against 35%; the plain channels are 10.02 um wide, against 12 um.

S5 and S7
~~~~~~~~~

Sign-off figures of each level (``signoff/*/report.json``) and the own
checks' figures, from ``scripts/compare_release.py --run S5 BUILD --run S7
BUILD`` on the two runs' build folders. Each cell gives the partition and
the top; the quad's cells are four partitions and the top's own, and the
top's power counts its own cells, the route tables and four partitions.
Flat timing is the worst of both modes at both corners, and the clock slew
the highest pin of each level's trees.

==================================================  ===============  ================  ===============  ================
Figure                                              S5, port / quad  S5E, port / quad  S7, port / quad  S7E, port / quad
==================================================  ===============  ================  ===============  ================
Routed cells, level                                 28,107 / 41,234  29,290 / 41,234   28,050 / 41,044  29,345 / 41,044
Routed cells, quad                                  153,662          158,394           153,244          158,424
Cell area (um2)                                     4,586 / 5,579    4,729 / 5,579     4,575 / 5,551    4,739 / 5,551
Setup, sign-off (ps)                                +46.5 / +58.0    +26.3 / +58.0     +26.8 / +55.7    +29.9 / +47.3
Hold, sign-off (ps)                                 +8.3 / +10.9     +8.4 / +10.9      +8.1 / +11.3     +8.2 / +11.3
Flat setup / hold, worst of modes and corners (ps)  +47.72 / +8.26   +15.99 / +8.39    +49.94 / +8.06   +26.43 / +8.22
Flat port clocks (ps)                               19.26            20.23             24.23            25.52
Clock slew, SS func (ps)                            70.83 / 51.82    73.95 / 51.82     44.35 / 53.67    54.37 / 53.67
Clock slew, FF func (ps)                            50.43 / 44.81    52.27 / 44.81     28.60 / 44.80    36.57 / 44.80
Clock slew, SS shift (ps)                           70.83 / 51.82    73.95 / 51.82     44.35 / 53.67    54.37 / 53.67
Clock slew, FF shift (ps)                           50.43 / 44.81    52.27 / 44.81     28.60 / 44.80    36.57 / 44.80
Utilization, placed / routed                        51.68% / 52.95%  51.68% / 54.07%   51.68% / 52.86%  51.68% / 54.15%
Power, workload, TT (mW)                            42.23 / 184.42   42.60 / 185.88    42.25 / 184.72   42.72 / 186.61
Die area (um2)                                      12,958 / 70,743  12,958 / 70,743   12,958 / 70,743  12,958 / 70,743
==================================================  ===============  ================  ===============  ================

The partition's cells and power barely move from S5: its RTL and flow
are S5's but for the two SRAM trunk buffers. Its sign-off setup slack fell
from +46.5 to +26.8 ps; its worst path is now the ``scan_in[3]`` port to
the first flop of its chain (``u_selection.best_level[1]``), against the
input budget. The top's own cells fell by 190 to 41,044: its
synthesis, which reads the partition's timing view, gave 413 cells more
than in S5 (27,837), and its repair added fewer. After the change the top
keeps +47.3 ps, 8.4 ps less than before it: the frozen top reads the
changed partition's views, and the change's repair left a delay cell after
the ``west_flit[164]`` input buffer (``runs/eco_k7.rst``). The late change
adds 1,295 cells to the partition where S5's added 1,183, the 13 buffers
that isolate its new loads on frozen nets and their repair among them.
The highest clock slew fell from 70.83 to 44.35 ps in the partition, and
rose from 51.82 to 53.67 ps in the top, as said above.

Release run S5 (release 1.2)
----------------------------

S5 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 59178a4, with an empty build folder, on 2026-12-25 from 19:47 UTC
(``build/signoff/make_signoff``). It built both levels from their sources
to GDS, took the late change into both, and ran the sign-off command at
each of the four levels, the scan shift through every chain, the four-state
run, the own checks of the frozen and the changed levels and, last, the
release bars of every level, three steps at once, each sign-off run on 6
cores and each layout step on 8 threads. S5E names its steps of the late
change. The hand-off sets were built from it in the same clone (``make
handoff_frozen`` and ``make handoff_eco``).

S5 carries the fixes of *Cells and power of release 1.2*
(``runs/cost_recovery.rst``): the scan chains stitched again by clock
arrival, one tie cell for each SRAM's write mask, the longest delay cell
first in hold repair, no repair kept from the timing-driven placer, a clock
gate at each SRAM port, and the partition's outline derived again at 53%.

A first run, S5a, of commit f38cfee started at 19:08. Its late change
failed the sign-off check frozen on one item, an exception name
(``rebuffer*``) that matched no change, since the change on the new frozen
partition removes only synthesized gates. Commit 59178a4 dropped that name,
and S5 started from it at 19:47. S5a was stopped at 20:07, once its
partition, the late change's partition (frozen aside) and its top's slack
and clocks had passed, so that the two runs would not share the machine's
memory through the top's sign-off. S5a's layouts equal S5's in every figure
that both runs reached.

Verdicts
~~~~~~~~

=====================  ========================  ==================  ====================================
Level                  Sign-off command          Release bars        Open or failed
=====================  ========================  ==================  ====================================
``rip_port``           SIGNOFF PASS (28 checks)  SIGNOFF PASS (29)   none
``rip_quad``           SIGNOFF OPEN (28 passed)  not finished        goals: ``bench_min_port_gbps``
                                                                     229.75 against 230 (pending row)
``rip_port_eco``       SIGNOFF PASS (29 checks)  SIGNOFF PASS (30)   none
``rip_quad_eco``       SIGNOFF OPEN (29 passed)  not finished        goals: ``bench_min_port_gbps``
                                                                     229.75 (pending row)
=====================  ========================  ==================  ====================================

The numbers in brackets count the checks passed, the lock check included
at every level. The four layouts, the scan shift through 4 chains of the
partition and 19 of the top on the frozen and the changed netlists, and the
four-state run passed. The own checks of the frozen set passed flat timing,
flat clocks, SLVT share, the channels and the routed utilization, and failed
two:

- clock_slew: 16 pins of the partition's clock tree over 60 ps at the slow
  corner, in both modes, the clock pins of the SRAM clock gates at up to
  70.83 ps (``u_flit_store.g_slice[0].u_adaptive.u_write_gate.u_cell/CLK``).
  One trunk buffer drove all sixteen gates along the macro row. The sign-off
  command's check clocks passed, since it judges clock slew at the typical
  corner. Run K7 of the fixed flow, with two trunk buffers, is recorded in
  ``runs/cost_recovery.rst``.
- utilization (placed): 51.68% against the flow's band of 40 to 50.8%. The
  band came from P6, where repair added 2.7 points after placement; in S5
  it added 1.27 (52.95% routed, within 53% +- 0.5), so the band was too
  tight for the new flow, not the outline. The flow after S5 allows up to
  52.0%.

The own checks of the changed set failed the same two and passed the rest:
the gates' clock pins reach 73.95 ps in the changed partition, and the
placed utilization is the frozen placement's. Flat timing after the change
gives +15.99 ps of setup and +8.39 ps of hold in the functional mode, and
the port registers lie within 20.2 ps of the mean.

``make signoff`` counts OPEN as a failure, since only SIGNOFF PASS signs a
level off, so it failed on the two top levels' workload goal and on the own
checks of both sets. The release bars of the two top levels started last,
at about 21:50, and had not finished when this record was written at 22:20
UTC; they were not read. With the workload goal open at both levels, they
cannot pass.

Before and after
~~~~~~~~~~~~~~~~

Sign-off figures of each run, and the cells and power by class from ``make
breakdown`` on each run's databases and sign-off outputs (*Cost of each
class of cells in run S4* gives S4's). The quad's cells are four partitions
and the top's own; its power is the top's own cells, two route tables at
their declared 2.5 mW each, and four partitions at their own runs' power.

=================================  =====================  =====================  =====================  =====================
Figure                             S4, rip_port / quad    S5, rip_port / quad    S4E, port / quad       S5E, port / quad
=================================  =====================  =====================  =====================  =====================
Routed cells, level                31,585 / 45,069        28,107 / 41,234        33,398 / 45,069        29,290 / 41,234
Routed cells, quad                 171,409                153,662 (-10.4%)       178,661                158,394 (-11.3%)
Hold and delay cells               3,825 / 6,258          983 / 4,222            4,465 / 6,258          1,031 / 4,222
Setup and slew repair cells        1,050 / 8,224          618 / 6,722            1,407 / 8,224          932 / 6,722
Port buffers                       1,006 / 2,399          1,027 / 2,494          1,006 / 2,399          1,027 / 2,494
Tie cells                          518 / 136              15 / 11                518 / 136              15 / 11
Clock tree cells                   298 / 395              294 / 250              298 / 395              294 / 250
Clock gates                        19 / 14                35 / 18                19 / 14                35 / 18
Cell area (um2)                    4,757 / 5,693          4,586 / 5,579          4,937 / 5,693          4,729 / 5,579
Die area (um2)                     13,315 / 72,596        12,958 / 70,743        13,315 / 72,596        12,958 / 70,743
Routed utilization                 52.83%                 52.95%                 54.21%                 54.07%
Power, workload, TT (mW)           67.33 / 293.11         42.23 / 184.42         67.68 / 294.53         42.60 / 185.88
SRAM clock pins (mW)               38.71 / 9.68           13.88 / 1.55           38.71 / 9.68           13.88 / 1.55
Clock network (mW)                 2.62 / 2.01            2.38 / 1.93            2.74 / 2.01            2.50 / 1.93
Registers (mW)                     5.96 / 4.11            5.96 / 4.13            6.09 / 4.11            6.09 / 4.13
Combinational logic (mW)           2.25 / 1.59            2.26 / 1.47            2.35 / 1.59            2.36 / 1.47
Hold and delay cells (mW)          0.14 / 0.21            0.15 / 0.16            0.15 / 0.21            0.15 / 0.16
Leakage at SS, cells and SRAMs     1.43 / 1.49            1.46 / 1.15            -- / 1.49              1.49 / 1.15
Setup, sign-off (ps)               +43.2 / +29.5          +46.5 / +58.0          +15.6 / +33.0          +26.3 / +58.0
Hold, sign-off (ps)                +9.3 / +10.2           +8.3 / +10.9           +10.6 / +10.2          +8.4 / +10.9
Flat timing, func (ps)             +26.65 / +9.35         +47.72 / +8.26         +11.70 / +10.22        +15.99 / +8.39
Flat port clocks (ps)              15.8                   19.3                   25.9                   20.2
Clock slew, own check (ps)         47.0 / 54.7            70.83 / 51.82          56.45 / --             73.95 / 51.82
Static drop                        0.276% / 1.536%        0.269% / 0.848%        0.276% / 1.537%        0.269% / 0.851%
SLVT share                         1.63% / 17.16%         4.07% / 8.08%          -- / --                4.91% / 8.08%
=================================  =====================  =====================  =====================  =====================

The quad's power counts the top's own cells (18.80 mW in S4, 10.50 mW in
S5 by the breakdown), the route tables' declared 5 mW and four partitions;
the partition's counts 16 mW of declared SRAM power on top of its cells'
26.2 mW (51.3 mW in S4). The escape bank's ports were idle in the whole
workload, and the adaptive bank's ports enabled in 71.7% of its cycles.
Leakage and the power of the registers and logic barely move: the fixes
took cells that hardly switch. Flat timing gives setup and hold at the
slow and fast corners in the functional mode.

Release run S4 (release 1.1)
----------------------------

S4 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit c942f9e, with an empty build folder, on 2026-12-25 from 13:46 to
16:25 UTC (``build/signoff/make_signoff``). It built both levels from their sources
to GDS, took the late change into both, and ran the sign-off command at
each of the four levels, the scan shift through every chain, the four-state
run, the own checks of the frozen and the changed levels and, last, the
release bars of every level. It ran on 15 cores, three steps at once, each
sign-off run on 6 cores and each layout step on 8 threads. S4E names its
steps of the late change. The hand-off sets were built from it in the same
clone (``make handoff_frozen`` and ``make handoff_eco``).

S4 differs from S3 in the locked die-area limits (14,000 um2 for the
partition and 76,200 um2 for the top, which allow a change for the workload
goal to grow the outline by 5%), in the pending rows' reasons, and in the
late change's bench cases 6 to 8, which S3 predates. The RTL, the
constraints and the flow are S3's, and the four routed DEFs of the frozen
levels equal S3's byte for byte, so every layout figure is S3's.

A first run of commit ce84c8a was started at 11:28 from a clone outside the
project's parent folder, where the sign-off command finds no locked files
and reports its lock check as not applicable. It gave the same figures as
S4 for every level that it finished and was stopped at 13:46, before its
release bars at the top, and S4 replaced it.

Verdicts
~~~~~~~~

=====================  ========================  ==================  ====================================
Level                  Sign-off command          Release bars        Open or failed
=====================  ========================  ==================  ====================================
``rip_port``           SIGNOFF PASS (28 checks)  SIGNOFF PASS (29)   none
``rip_quad``           SIGNOFF OPEN (28 passed)  SIGNOFF FAIL (29)   goals: ``bench_min_port_gbps``
                                                                     229.75 against 230 (pending row)
``rip_port_eco``       SIGNOFF PASS (29 checks)  SIGNOFF PASS (30)   none
``rip_quad_eco``       SIGNOFF OPEN (29 passed)  SIGNOFF FAIL (30)   goals: ``bench_min_port_gbps``
                                                                     229.75 (pending row)
=====================  ========================  ==================  ====================================

The numbers in brackets count the checks passed, the lock check included
at every level. The ``--record`` rows of S4 equal S3's, so
``runs/signoff.csv`` is unchanged. Every other step passed: the four layouts, the scan shift
through 4 chains of the partition and 19 of the top on the frozen and the
changed netlists, the four-state run, and every own check of both sets.
``make signoff`` counts OPEN as a failure, since only SIGNOFF PASS signs a
level off, so it failed on the two top levels' workload goal alone
(``signoff: FAIL in 9490 s: signoff_quad signoff_eco_quad
release_quad release_eco_quad``).

Before and after
~~~~~~~~~~~~~~~~

=================================  ====================  ====================  ====================  ====================
Figure                             S3, rip_port / quad   S4, rip_port / quad   S3E, port / quad      S4E, port / quad
=================================  ====================  ====================  ====================  ====================
Workload flits, ports 0 to 3       2048, 2047, 2042,     2048, 2047, 2042,     2048, 2047, 2042,     2048, 2047, 2042,
                                   2044                  2044                  2044                  2044
Workload, lowest port (Gb/s)       229.75                229.75                229.75                229.75
Head latency (cycles)              8                     8                     8                     8
Die area (um2)                     13,315 / 72,596       13,315 / 72,596       13,315 / 72,596       13,315 / 72,596
Die area limit (um2)               13,330 / 73,100       14,000 / 76,200       13,330 / 73,100       14,000 / 76,200
Routed utilization (%)             52.83                 52.83                 54.21                 54.21
Setup slack, SS (ps)               +43.2 / +29.5         +43.2 / +29.5         +15.6 / +33.0         +15.6 / +33.0
Hold slack, FF (ps)                +9.3 / +10.2          +9.3 / +10.2          +10.6 / +10.2         +10.6 / +10.2
Flat setup, func slow (ps)         +26.65                +26.65                +11.70                +11.70
Flat hold, func fast (ps)          +9.35                 +9.35                 +10.22                +10.22
Flat port clocks from mean (ps)    15.8                  15.8                  25.9                  25.9
Static drop, worst rail (%)        0.276 / 1.536         0.276 / 1.536         0.276 / 1.537         0.276 / 1.537
Power, workload, TT (mW)           67.33 / 293.1         67.33 / 293.1         67.68 / 294.5         67.68 / 294.5
Mutants caught, all                27 / 28 of 30         27 / 28 of 30         28 / 28 of 30         28 / 28 of 30
=================================  ====================  ====================  ====================  ====================

The workload flits are the bench's counts in its window of 2,048 cycles
(``test=workload``, seed 1), from the sign-off command's bench run of the
top. Flat timing and flat clocks come from the own checks
(``build/own_checks/flat`` and ``build/own_checks_eco/flat``). The workload
figure is the subject of the run record Workload bound by unit: no unit
within the specified structure binds it.

Hand-off
~~~~~~~~

``make handoff_frozen`` and ``make handoff_eco`` built both sets from S4
and S4E in the same clone, 26 files each (``build/handoff/frozen`` and
``build/handoff/eco``, each with its ``SHA256SUMS``), and flat timing and
flat clocks passed in both. Against S3's sets, every file's SHA-256 sum is
the same but those of the two GDS files, whose headers carry the date of
their writing. The GDS files were not compared further.

Release run S3 (release 1.0)
----------------------------

S3 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit df843a7, with an empty build folder. It builds both levels from
their sources to GDS, takes the late change into both, and runs the
sign-off command at each of the four levels, the scan shift through every
chain, the four-state run, the own checks of the frozen and the changed
levels and, last, the release bars of every level. It ran on 15 cores,
three steps at once, each sign-off run on 6 cores and each layout step on 8
threads, on 2026-12-25 from 05:09 to 08:03 UTC (``build/signoff/make_signoff``). The
hand-off sets were built after it in the same clone (``make handoff_frozen``
and ``make handoff_eco``).

S3E names S3's steps of the late change. S3 follows S2 and S2E (below) with the change's stage moving its new
registers off slow clock edges after the repair
(``runs/e1_stall_timer_eco.rst``). The frozen levels' sources and flow are
S2's, and their routed DEFs equal S2's byte for byte, so their figures are
S2's.

Verdicts
~~~~~~~~

=====================  ========================  ==================  ====================================
Level                  Sign-off command          Release bars        Open or failed
=====================  ========================  ==================  ====================================
``rip_port``           SIGNOFF PASS (28 checks)  SIGNOFF PASS (29)   none
``rip_quad``           SIGNOFF OPEN (28 passed)  SIGNOFF FAIL (29)   goals: ``bench_min_port_gbps``
                                                                     229.75 against 230 (pending row)
``rip_port_eco``       SIGNOFF PASS (29 checks)  SIGNOFF PASS (30)   none
``rip_quad_eco``       SIGNOFF OPEN (29 passed)  SIGNOFF FAIL (30)   goals: ``bench_min_port_gbps``
                                                                     229.75 (pending row)
=====================  ========================  ==================  ====================================

The numbers in brackets count the checks passed. Every other step passed:
the four layouts, the scan shift through 4 chains
of the partition and 19 of the top on the frozen and the changed netlists,
the four-state run, and every own check of both sets. ``make signoff``
counts OPEN as a failure, since only SIGNOFF PASS signs a level off, so it
failed on the two top levels' workload goal alone, in their runs and their
release bars (``signoff: FAIL in 10425 s: signoff_quad signoff_eco_quad
release_quad release_eco_quad``).

Figures
~~~~~~~

=================================  ==========  ==========  ==============  ==============
Figure (sign-off command)          rip_port    rip_quad    rip_port_eco    rip_quad_eco
=================================  ==========  ==========  ==============  ==============
Setup slack, SS (ps)               +43.2       +29.5       +15.6           +33.0
Hold slack, FF (ps)                +9.3        +10.2       +10.6           +10.2
Port skew (ps)                     10.0        3.1         19.5            3.1
Utilization (%)                    52.83       --          54.21           --
Static drop, worst rail (%)        0.276       1.536       0.276           1.537
Power, workload, TT (mW)           67.33       293.1       67.68           294.5
Synthesized cells                  24,839      27,610      25,543          27,610
Placed cells                       31,585      45,069      33,398          45,069
Mutants caught (%)                 90          93.3        93.3            93.3
Lines, branches covered (%)        100, 100    100, 100    100, 100        100, 100
DRC violations, router             0           0           0               0
=================================  ==========  ==========  ==============  ==============

The change added 1,851 cells to the partition and removed 38, resized and
moved none, and routed 3,623 nets again (its goals: 2,000, 100, and 5
moved). The change's mutant draw leaves survivors 18 and 26, as in S2E.

Pin-by-pin compare
~~~~~~~~~~~~~~~~~~

The ``[frozen]`` items of the change's configurations, against the frozen
routed partition and the frozen top::

    rip_port_eco  frozen pass ports       0 changes
    rip_port_eco  frozen pass pins        0 changes
    rip_port_eco  frozen pass pin_order   0 changes
    rip_port_eco  frozen pass outline     0 changes
    rip_port_eco  frozen pass clock_tree  0 changes
    rip_port_eco  frozen pass placement   0 changes
    rip_port_eco  frozen pass listed      0 frozen.except names that match no change
    rip_quad_eco  frozen pass ports       0 changes
    rip_quad_eco  frozen pass netlist     0 changes
    rip_quad_eco  frozen pass clock_tree  0 changes
    rip_quad_eco  frozen pass logic       0 changes

The partition's ``except`` list lets the clock tree take the change's 104
new registers and the placement lose its 38 removed cells.

Own checks
~~~~~~~~~~

Flat timing, both netlists with the sign-off command's parasitics, worst
slack in ps, before (``build/own_checks/flat``) and after the change
(``build/own_checks_eco/flat``):

=======  ======  ==============  ==============  ==============  ==============
Mode     Corner  Setup before    Hold before     Setup after     Hold after
=======  ======  ==============  ==============  ==============  ==============
func     slow    +26.65          +31.07          +11.70          +31.06
func     fast    +251.66         +9.35           +255.66         +10.22
shift    slow    +425.15         +31.07          +425.15         +31.06
shift    fast    +695.34         +9.35           +695.34         +10.22
=======  ======  ==============  ==============  ==============  ==============

The worst flat setup path before the change runs from ``east0_ready`` into
``u_port0``; after it, from a route queue count to ``req_port`` inside each
partition, as in the partition's own run. Flat clocks: port registers within
15.8 ps of the mean before the change and 25.9 ps after it, against 30 ps.
Clock slew, worst tree pin at the slow corner against the SDC's 60 ps:

==============================  ==============  ==============
Level                           Before          After
==============================  ==============  ==============
Partition                       47.0 ps         56.45 ps
Top, ``clk``                    54.7 ps         54.69 ps
Top, ``ring_clk``               43.3 ps         43.33 ps
==============================  ==============  ==============

After the change the partition's worst pin is a new register's
(``held_port[11]`` of adaptive VC 2). SLVT share 1.63% and 2.37% in the
partition before and after, 17.16% in the top, against 35%. Utilization
50.51% placed, 52.83% routed before and 54.21% after (the change's 55.0%).
Channels: 2, each at most 12 um (10.02 um).

Bench cases after S3
~~~~~~~~~~~~~~~~~~~~

Commits aeadfd5 and 73e40ad add cases 6 to 8 of phase ``stall_count`` to
the bench's part of the change's patch (``runs/e1_stall_timer_eco.rst``).
S3 predates them. The bench, coverage and mutant checks of the sign-off
command ran on the patched copy of each commit against S3's layouts
(``signoff run signoff/rip_port_eco.toml --only bench,coverage,mutants``,
and the same for ``rip_quad_eco``). Each gave SIGNOFF PARTIAL with all
three checks passed at both levels, the workload figures unchanged, mutants
28 of 30 at the partition (survivors 18 and 26) and 28 of 30 at the top (17
of 20 in control logic). The other checks were not run again for these
commits, which change only the bench and the records.

Hand-off
~~~~~~~~

``make handoff_frozen`` and ``make handoff_eco`` built both sets from S3 and
S3E in the same clone, 26 files each (``build/handoff/frozen`` and
``build/handoff/eco``, each with its ``SHA256SUMS``), and flat timing and
flat clocks pass in each set's verdict. Each corner's timing view of the
partition is written in a session of its own: the first entry of the
clock-to-output table of ``east_valid`` reads 391.0, 281.4 and 218.0 ps at
the slow, typical and fast corners before the change, and 395.9, 284.7 and
220.5 ps after it.

Not run or open
~~~~~~~~~~~~~~~

- The workload goal at both top levels (pending rows): 229.75 Gb/s against
  230.0, with port 2 idle 6 cycles of 2,048 where 3 are allowed. The best of
  three attempts gives that figure (``runs/workload_attempts.rst``), and the
  cause is an escape-class head that waits for the escape VC that another
  input VC of its port holds until that packet's tail has left
  (``runs/workload_bound.rst``).
- The full sign-off of commits aeadfd5 and 73e40ad: only their bench,
  coverage and mutant checks ran (above).

Earlier runs S2 and S2E
-----------------------

Their record follows as it was written then.


S2 is one ``make signoff`` from a clean clone of commit 8e026dd, with an
empty build folder and ``SIGNOFF_ARGS=--record``: synthesis to GDS of both
levels, the sign-off command at both, the scan shift through every chain,
the four-state run and the own checks, for the frozen levels and for the
late change. Its steps of the late change failed (below), the stage was
mended, and S2E is the steps of the late change run again by ``make
signoff`` in the same clone at commit 81a2a9f, which changes only the
change's layout stage (``SIGNOFF_STEPS`` limited to those steps). The
frozen levels' builds did not change. Both ran on 15 cores, up to three
steps at once, each sign-off run on 6 cores.

S2 follows S1 (below) with the SRAMs of the partition upside down
(``runs/clock_slew.rst``), the bench cases of the second mutant draw
(``runs/mutants_seed2.rst``) and the reference model at three adaptive VCs.
The RTL is S1's.

S2 verdicts
~~~~~~~~~~~

=====================  ======================  ==========================================
Level                  Verdict                 Open or failed
=====================  ======================  ==========================================
``rip_port``           SIGNOFF PASS            none (28 checks passed)
``rip_quad``           SIGNOFF OPEN            goals: ``bench_min_port_gbps`` 229.75
                                               against 230 (pending row)
``rip_port_eco``       SIGNOFF PASS            none (29 checks passed)
``rip_quad_eco``       SIGNOFF OPEN            goals: ``bench_min_port_gbps`` 229.75
                                               (pending row); its own ports, netlist,
                                               clock tree and logic 0 changes
=====================  ======================  ==========================================

The step ``signoff_quad`` of make counts OPEN as a failure, since only
SIGNOFF PASS signs a level off. The own checks of the frozen levels all
pass, the clock slew among them. The scan shift passed through 4 chains of
the partition and 19 of the top, and the four-state run passed.

In S2 itself, the steps of the change gave SIGNOFF PASS at
``rip_port_eco``, but the top's run of the change failed its slack check
(-3.7 ps from ``east0_ready`` into the changed partition), and the change's
own checks failed in flat timing and clock slew. That run was stopped once
its failure was known. The causes and the mended stage are in
``runs/e1_stall_timer_eco.rst``. In S2E the change's partition passes, the
top is OPEN on the workload goal alone, and the change's own checks pass
except the clock slew at two new registers' clock pins, 60.58 and 60.54 ps
against 60 ps (pending row ``own_clock_slew_eco``).

S2 figures
~~~~~~~~~~

=================================  ==============  ==============  ==============
Figure (sign-off command)          rip_port        rip_quad        rip_port_eco
=================================  ==============  ==============  ==============
Setup slack, SS (ps)               +43.2           +29.5           +17.6
Hold slack, FF (ps)                +9.3            +10.2           +9.1
Port skew (ps)                     10.0            3.1             22.2
Die area (um2)                     13,315          72,596          13,315
Utilization (%)                    52.83           --              54.13
Static drop, worst rail (%)        0.276           1.536           0.276
Power, workload, TT (mW)           67.33           293.1           67.69
Synthesized cells                  24,839          27,610          25,543
Placed cells                       31,585          45,069          33,224
Mutants caught (%)                 90              93.3            93.3
Lines, branches covered (%)        100, 100        100, 100        100, 100
DRC violations, router             0               0               0
=================================  ==============  ==============  ==============

The top's drop is 1.54% on VDD and 1.46% on VSS, with each partition
counted at the 67.33 mW of its own run. The partition's setup slack is 13 ps
below S1's: its worst paths are now control outputs (``tail_port``,
``req_claim_port``) whose registers sit late on the tree and carry a hold
buffer, and the top's worst are the ``east*_ready`` inputs
(``runs/clock_slew.rst``).

S2 own checks of the frozen levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing, both netlists with the sign-off command's parasitics, worst
slack in ps (``build/own_checks/flat``)::

    func   slow    setup     26.65     hold  31.07
    func   fast    setup    251.66     hold   9.35
    shift  slow    setup    425.15     hold  31.07
    shift  fast    setup    695.34     hold   9.35

The worst flat setup paths run from ``east0_ready`` to ``east3_ready`` into
the partitions. Flat clocks: port registers within 15.8 ps (slow) and 15.6
ps (fast) of the mean, against 30 ps. Clock slew: every tree pin within the
SDC's 60 ps, the worst 47.0 ps in the partition (an SRAM clock buffer's
input) and 54.7 ps in the top (the partition clock trunk buffer), 43.3 ps on
``ring_clk``, at the slow corner. SLVT share 1.63% in the partition, 17.16%
in the top, 5.71% over the whole design, against 35%. Utilization 50.51%
placed and 52.83% routed (52.5 to 53.5%). Channels: 2, each at most 12 um.

S2E own checks
~~~~~~~~~~~~~~

Flat timing after the change, worst slack in ps
(``build/own_checks_eco/flat``)::

    func   slow    setup     13.72     hold  28.20
    func   fast    setup    256.39     hold   9.10
    shift  slow    setup    425.15     hold  28.20
    shift  fast    setup    695.34     hold   9.10

Flat clocks: port registers within 28.9 ps (slow) and 21.4 ps (fast) of the
mean, against 30 ps. SLVT share, utilization (54.13% routed, within the
change's 55.0%) and channels pass, and the scan shift passes through 4 and
19 chains. The clock slew check fails at two pins of the partition, in both
modes at the slow corner::

    clock_slew: FAIL rip_port func slow: 2 pins of the clk tree over 60.00 ps: u_selection.g_vc\[2\].g_adaptive_credit.held_port\[17\]$_DFFE_PP_/CLK (register, 60.58 ps), u_selection.g_vc\[2\].g_adaptive_credit.held_port\[15\]$_DFFE_PP_/CLK (register, 60.54 ps)

Both are new registers of the change, hung on a leaf net whose flops lie
63 um away (``runs/e1_stall_timer_eco.rst``). The fast corner and the top
pass (top 54.7 ps). The top's pin-by-pin compare of the change reports 0
changes in ports, netlist, clock tree and logic; the partition's, 0 changes
in ports, pins, pin order, outline, clock tree and placement.

S2 release bars
~~~~~~~~~~~~~~~

``signoff run CONFIG --release`` ran on S2's frozen layouts after the whole
runs. ``rip_port`` gives SIGNOFF PASS (29 checks, its record check
included). ``rip_quad`` gives SIGNOFF FAIL with 29 checks
passed, failed only in goals: the release bars fail an open item, and the
workload goal is open. On S2E's changed levels, ``rip_port_eco`` gives
SIGNOFF PASS (30 checks); the top's release run of the change had passed 26
checks and not ended when this record was written.

S2, not run
~~~~~~~~~~~

- The verdict of the release bars on ``rip_quad_eco`` (its run had not
  ended when this record was written).
- ``make signoff`` as one invocation for the frozen and the changed levels
  together: S2's steps of the change failed and were run again as S2E from a
  later commit, reusing S2's frozen builds.
- The hand-off sets were built from S2 and S2E after the runs (``make
  handoff_frozen`` and ``make handoff_eco`` in the same clone).

Earlier run S1
--------------

S1 was one ``make signoff`` from a clean clone of commit 7f88c09 for the
frozen levels, and S1E the steps of the late change from commit fecd3f9 in
the same clone. Its record follows as it was written then.

S1 verdicts
~~~~~~~~~~~

=====================  ======================  ==========================================
Level                  Verdict                 Open or failed
=====================  ======================  ==========================================
``rip_port``           SIGNOFF PASS            none (28 checks passed)
``rip_quad``           SIGNOFF OPEN            goals: ``bench_min_port_gbps`` 229.75
                                               against 230 (pending row)
``rip_port_eco``       SIGNOFF PASS            none (29 checks passed)
``rip_quad_eco``       SIGNOFF OPEN            goals: ``bench_min_port_gbps`` 229.75
                                               (pending row); its own layout, netlist,
                                               clock tree and logic 0 changes
=====================  ======================  ==========================================

The step ``signoff_quad`` of make counts OPEN as a failure, since only
SIGNOFF PASS signs a level off. The scan shift passed through 4 chains of
the partition and 19 of the top, on both the frozen and the changed
netlists, and the four-state run passed.

The first top run of the change stopped when the machine's disk filled
(``No space left on device`` while the drc check wrote its windows), and
the change's own checks failed for the same reason; both were started
again from the same layout. The disk was filled by scratch builds outside
the project, which were removed. The second top run of the change gave
SIGNOFF OPEN (29 checks passed): setup +61.9 ps, hold +10.1 ps, drop 1.536%
at 294.0 mW. The change's own checks (flat timing after the change) had not
ended when this record was written.

S1 figures
~~~~~~~~~~

=================================  ==============  ==============  ==============
Figure (sign-off command)          rip_port        rip_quad        rip_port_eco
=================================  ==============  ==============  ==============
Setup slack, SS (ps)               +56.5           +62.1           +33.5
Hold slack, FF (ps)                +7.1            +10.1           +7.5
Port skew (ps)                     18.4            9.6             19.0
Die area (um2)                     13,315          72,596          13,315
Utilization (%)                    52.83           --              54.00
Static drop, worst rail (%)        0.276           1.536           0.276
Power, workload, TT (mW)           67.34           293.0           67.60
Synthesized cells                  24,839          27,663          25,543
Placed cells                       31,859          45,052          33,403
Mutants caught (%)                 90              93.3            90
Lines, branches covered (%)        100, 100        100, 100        100, 100
DRC violations, router             0               0               0
=================================  ==============  ==============  ==============

The top's drop is 1.536% on VDD and 1.456% on VSS, with each partition
counted at the 67.34 mW of its own run; the worst points are the route table
copies. The change's partition added 1,581 cells, removed 37 and moved 5
(its goals allow 2,000, 100 and 5).

Pin-by-pin compare of the change, the ``[frozen]`` items of
``signoff/rip_port_eco.toml`` against the frozen routed DEF::

    frozen pass ports | 0 changes
    frozen pass pins | 0 changes
    frozen pass pin_order | 0 changes
    frozen pass outline | 0 changes
    frozen pass clock_tree | 0 changes
    frozen pass placement | 0 changes
    frozen pass listed | 0 frozen.except names that match no change

S1 own checks
~~~~~~~~~~~~~

Flat timing, both netlists with the sign-off command's parasitics, worst
slack in ps (``build/own_checks/logs/flat_timing.log``)::

    func   slow    setup     49.66     hold  24.61
    func   fast    setup    264.38     hold   7.14
    shift  slow    setup    540.16     hold  24.61
    shift  fast    setup    736.00     hold   7.14

Flat clocks: port registers within 24.4 ps (slow) and 14.2 ps (fast) of the
mean, against 30 ps. SLVT share 3.12% in the partition, 4.25% in the top,
3.42% over the whole design, against 35%. Utilization 50.50% placed and
52.83% routed (52.5 to 53.5%). Channels: 2, each at most 12 um. Scan and
four-state runs pass.

The clock-slew check fails at one pin, and with it ``make signoff``::

    clock_slew: rip_port func slow clk: 7300 tree pins, worst 75.51 ps at u_flit_store.g_slice\[3\].u_adaptive.u_macro/rclk, limit 60.00 ps, 1 over
    clock_slew: rip_quad func slow clk: 4191 tree pins, worst 52.13 ps at partition_clock_trunk_buffer/A, limit 60.00 ps, 0 over
    clock_slew: rip_quad func slow ring_clk: 870 tree pins, worst 41.90 ps at clkbuf_1_0__f_ring_clk/A, limit 60.00 ps, 0 over

The pin's net, ``sram_clock_12`` from ``sram_clock_buffer_12``, is routed
over 37.8 um, 20.1 um of it on M3 and 12.7 um on M5: the buffer stands below
the macro row and the clock pin 21 um up the SRAM's pin edge, and the
router took M3 for most of the climb. Runs F4 and QF2 had 51.2 ps on the
same kind of net. No fix has been run; a layer rule that keeps the SRAM
clock nets on M5 and above, or a buffer level with the pin, is the next
step. The item is listed in ``signoff/pending`` as ``own_clock_slew``.

S1 release bars
~~~~~~~~~~~~~~~

``signoff run CONFIG --release`` ran on S1's layouts after the whole runs
(``build/signoff/release_rip_port``): ``rip_port`` gives SIGNOFF PASS (29
checks). The top's release run had not ended when this record was written;
with the workload goal open it cannot pass the release bars.

S1, not run
~~~~~~~~~~~

``make signoff`` as one invocation from an empty folder for the frozen and
the changed levels together: S1 and S1E split it in two, and S1E reused S1's
frozen builds. The hand-off sets (``make handoff``) were not built from S1.
