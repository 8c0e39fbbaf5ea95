Partition outline
=================

The outline of ``rip_port`` is sized from the routed area at 53% utilization,
with utilization counted as signoff counts it: standard cells, taps and macros
over the core. The first estimate was 190 by 63 um. The first placement of the
whole partition at four adaptive VCs (R1, ``runs/r1_first_full_placement.rst``)
filled it to 59%, so the outline grew to 207.47 by 69.66 um. With
``ADAPTIVE_VCS`` set to 3 the partition lost about 3,000 cells, and the outline
was derived again from the placement R4 (``runs/r4_three_adaptive_vcs.rst``).
It is now 201.312 by 67.5 um.

Growth from synthesis to routing
--------------------------------

================================================  ==========  ===========
Step                                              Cells       Area (um2)
================================================  ==========  ===========
Synthesis at 3 adaptive VCs, SRAMs excluded       24,446      3,631
Placement: scan flops, port buffers, scan         26,943      4,390
enable tree, repair_design (R4 in 207 x 70 um)
================================================  ==========  ===========

Placement adds 21%: the scan swap (6,741 flops, SDFHx1 0.3645 um2 against
DFFHQNx1 0.2916 um2, 491 um2), 982 port buffers and the repair. The clock
tree, the hold buffers (every SRAM input needs 50 ps of hold) and timing
repair add another 8 to 15% of the placed cell area on this kit; 12% is taken
here, as before. Fixed items:

=========================================  ===========
Item                                       Area (um2)
=========================================  ===========
Four fakeregfile_128x64 (8.36 x 33.6 um)   1,123.6
Four fakeregfile_64x64 (8.36 x 28.0 um)    936.3
Taps and end caps (2,477 x 0.029)          72
=========================================  ===========

Core
----

::

    core = (1.12 x 4,390 + 2,060 + 72) / 0.53 = 13,300 um2

At 3:1 that is a core of 200 by 66.6 um. The rows are 0.27 um and the sites
0.054 um. The core's top edge must lie on the 0.048 um grid of the M4 tracks,
so that the pins of the SRAMs that are flush with it land on tracks. With a
margin of two rows at each edge that holds for 6 + 8k core rows (230, 238,
246, 254 and so on). Of these, 246 rows give the ratio nearest 3:1:

=============  =========  ===========  ============  =======  ===================
Core rows      Height     Core sites   Core width    Ratio    Placed utilization
=============  =========  ===========  ============  =======  ===================
238            64.26 um   3,833        206.98 um     3.18     49.0%
246            66.42 um   3,708        200.23 um     2.98     49.0%
254            68.58 um   3,591        193.91 um     2.80     49.0%
=============  =========  ===========  ============  =======  ===================

The core is 3,708 sites by 246 rows (200.232 by 66.42 um, 13,299 um2), and
the die, with the margin of 0.54 um on every side, is

    201.312 by 67.5 um (3,728 sites by 250 rows), ratio 2.98

In it R4 placed at 49.0%, against 46.1% in the old outline. The tree, hold
buffers and repair then bring it to about 53% routed. The placed utilization
must stay at or below 49.5% for a routed 53%; ``scripts/check_floorplan.tcl``
holds the placement to that band (``utilization_band`` in
``flow/rip_port.tcl``).

Consequences
------------

- Pins keep their order and their shares of each edge, so ``clk`` now lies
  at x = 100.67 um. The macro row stays centred (52.2 to 149.0 um) and flush
  with the north edge, and the M6 supply straps run the full width.
- The smaller core cost 11.5 ps of worst setup slack at placement (-3.5 to
  -15.0 ps), on the same RTL paths (``runs/r4_three_adaptive_vcs.rst``).
- R5 (``runs/r5_placement_repair.rst``), with the configuration registered
  and setup repair at placement, placed 4,383 um2 of cells at 49.0%, which
  gives the same core.
- The quad die follows the partition: its width is the partition's width
  and a gap of 5 um on each side for the flit port buffers, and its bands are
  stacked from the partition's height (``runs/quad_real_rtl.rst``).
- The outline is derived again at the first routed run, from the routed area.

Derivation from the routed run P6
---------------------------------

P6, the first routed partition in the 201.312 by 67.5 um outline, held
51.9% of its core, 1.1 points under the specification's 53%. The outline was
derived again from that routed area, as the design review asked:

===========================================  ===========
Item of run P6 (``final.def``)               Area (um2)
===========================================  ===========
31,073 standard cells                        4,767.7
2,693 taps and end caps                      78.5
Four fakeregfile_128x64, four 64x64          2,059.9
Total                                        6,906.2
===========================================  ===========

::

    core = 6,906.2 / 0.53 = 13,030 um2

The height stays at 246 rows (66.42 um), the nearest height to 3:1 on which
the core's top edge lies on the M4 grid, so that the flush SRAMs' pins meet
their tracks. The width follows:

    13,030 / 66.42 = 196.18 um = 3,633 sites (196.182 um)

With the margin of 0.54 um on every side the die is 197.262 by 67.5 um
(3,653 sites by 250 rows), 13,315 um2 against the goal of 13,330 um2, ratio
2.92 (core 2.95). The macro row stays centred and flush with the north edge,
and the pins keep their order and their shares of each edge, so the scripts
take the new width by query. ``clk`` now lies at x = 98.6 um.

The placed utilization grew from 49.3% to 50.2%, and the tree, hold buffers
and repair added 2.7 to 3.1 points after placement in the runs below, so the
band allowed at placement is now 40 to 50.8% (``utilization_band``), which
gives 53.5% routed at the most.

To derive it again from a new routed run, for instance once the RTL grows,
run the own check with ``--derive`` on its final DEF and set ``die_width`` in
``flow/rip_port.tcl`` to the die width that it prints::

    python3 scripts/check_utilization.py --derive --def BUILD/rip_port/final.def \
      --lef TECH.lef CELLS.lef... fakeregfile_128x64.lef fakeregfile_64x64.lef

The top's die follows by itself, since its floorplan reads the partition's
width and height from the abstract.

Runs in the new outline
~~~~~~~~~~~~~~~~~~~~~~~

F1 to F4 ran the same RTL as P6 (build ``build/flow``). They differ only in
the clock tree of the SRAMs (``runs/clock_slew.rst``).

====  ===================  ============  ============  ===========  ==========  =========
Run   Cells, area (um2)    Placed        Routed        Setup (ps)   Hold (ps)   Router
                                                                    SS / FF     DRC
====  ===================  ============  ============  ===========  ==========  =========
P6    31,073, 4,767.7      49.3%         51.9%         +39.1        +18.9/+7.3  0
F1    31,593, 4,822.7      50.2%         53.33%        +50.0        +24.8/+7.5  0
F2    31,801, 4,825.1      50.2%         53.35%        +34.8        +25.1/+7.7  0
F3    31,517, 4,827.9      50.2%         53.38%        +57.5        +22.1/+8.2  0
F4    31,029, 4,780.2      50.07%        53.01%        +44.8        +22.1/+7.4  0
====  ===================  ============  ============  ===========  ==========  =========

P6 is in the old outline, the others in the new one. The placed and routed
figures are the own check's (``make own_utilization``) for P6, F1 and F4, and
the flow's area report (cells, taps and SRAMs over the same core) for F2 and
F3, whose layouts were overwritten by the next run. Slacks and router
violations are the flow's final reports on its own extraction. On F4,
sign-off's slack check gave +58.5 ps setup and +7.2 ps hold, and passed
(``build/signoff/flow/rip_port``, run with ``--only slack,electrical,clocks``).

F1 to F4 were synthesized from the working sources as they stood at
09:38 UTC, while the lookup-order and claim changes were being written, and
before the claim outputs (``req_claim``, ``req_claim_port``) were in
``rip_port``. Each run's routed area moved by
up to 0.4 points with the clock tree alone, so the next derivation should be
taken from a routed run of the RTL that carries the claim mechanism.

Delay cells for hold in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T1 to T3 ran the RTL with the claim mechanism, the late read-ahead rule and
the round-robin lookup assertions, uncommitted, in the flow of commit
fb2d7e9 (scratch builds, each from synthesis to GDS at
``THREADS=8``; T1 at 6 gave the same layout).

====  =====================================  ========  =========  ==========  =============  ======
Run   RTL and flow                           Cells     Routed     Setup (ps)  Hold (ps) FF   Router
====  =====================================  ========  =========  ==========  =============  ======
T1    with the lookup from the west pins     33,233    54.39%     +30.3       +7.3           0
T2    without it                             31,905    53.50%     +41.8       --             0
T3    T2, hold repair with delay cells       31,867    52.83%     +41.4       +7.2           0
====  =====================================  ========  =========  ==========  =============  ======

Routed figures are the own check's (``make own_utilization``): T1 and T2
fail it (over 53.50%), T3 passes. Slacks are the flow's final reports. In
T1 the registers fed from the partition's pins rose from 1,096 to 3,411, the
clock arrival spread from 34 to 60 ps, and the tree's hold cells from 2,925
to 4,049; the lookup change was therefore dropped (run record *Workload
attempts*). T2 and T3 differ only in the cells that hold repair may take:
T2 used 2,684 BUFx2 and 1,220 BUFx4, T3 3,279 HB1xp67, 423 HB2xp67, 36
HB3xp67 and 120 buffers, as the top has done since run Q2. The flow keeps
T3's setting. The outline stays as derived from F1 to F4.

SRAM clock buffers and the partition's drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the new outline, the sign-off command's ir check of the frozen partition
of commit 1ab338d gave 0.3153% on VSS against the partition's 0.3%, at
``sram_clock_buffer_13`` (134.352, 32.4): the four BUFx16f buffers of slice
3's two SRAMs stood side by side on two rows, within 3 um. T4 is T3 with
the buffers of neighbouring clock pins standing 0, 1.08, 2.16 and 3.24 um
lower in turn (``sram_clock_buffer_stagger`` in ``flow/rip_port.tcl``).
``signoff run signoff/rip_port.toml --only power,ir`` on T4 passed::

    PASS  ir           2 of 2 items passed, 994 s
          drop/VDD: 0.27614 % (at most 0.3), 1.93 mV at u_flit_store.g_slice[0].u_escape.u_macro (68.548, 52.848)
          drop/VSS: 0.267 % (at most 0.3), 1.87 mV at u_flit_store.g_slice[0].u_escape.u_macro (68.548, 52.848)

T4's power was 67.31 mW. The worst point of both rails is now the escape
SRAM of slice 0, as in P6. T4's clock slew and timing were not read.

The flow does not keep the stagger. The whole sign-off run of the same RTL
with T3's flow (hold repair with delay cells, buffers side by side) gave
the same figures, 0.27614% and 0.267% at the same SRAM
(``build/signoff/signoff_rip_port``, 19:45 UTC): with the delay cells in
place of BUFx2 and BUFx4 hold cells, the buffers' rows no longer set the
worst point.

Derivation from run K3 (release 1.2)
------------------------------------

Release 1.2 orders the scan chains by clock arrival, shares the SRAMs' tie
cells and takes long delay cells first in hold repair, so the routed
partition lost about 3,200 cells. Run K3 routed 28,346 cells at 51.57% in
the 197.262 by 67.5 um outline, under 53% +- 0.5. From its 6,720.4 um2 of
cells, taps and SRAMs::

    python3 scripts/check_utilization.py --derive --def BUILD/rip_port/final.def --lef ...
    derived for 53.0%: core 3535 sites = 190.890 um wide, 53.00%; die 191.970 x 67.500 um = 12958.0 um2, ratio 2.84

``die_width`` is 191.970 um. Run K4 routes at 53.05% in it and release run
S5 at 52.95%. The top follows by query, 202.014 by 350.19 um.
