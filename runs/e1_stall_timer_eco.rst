The stall timer change as an ECO on the routed partition
========================================================

This record holds three runs of the late change. S3E, the latest, is the
change's part of release run S3 (``runs/release.rst``), on a frozen
partition equal to S2's. S2E took the change into the frozen partition of
run S2, and S1E into S1's; their records follow as they were written then.

S3E, the change's steps of release run S3
-----------------------------------------

S3 is one ``make signoff`` from a clean clone of commit df843a7, whose
stage moves the new registers off slow clock edges after the repair (trial
D below). Its steps of the change gave:

===================================  ====================  ====================
Figure                               S2E                   S3E
===================================  ====================  ====================
Verdict, partition                   PASS (29 checks)      PASS (29 checks)
Release bars, partition              PASS (30 checks)      PASS (30 checks)
Verdict, top                         OPEN (goal)           OPEN (goal)
Setup slack, func at SS (ps)         +17.6                 +15.6
Hold slack, func at FF (ps)          +9.1                  +10.6
Port skew, partition (ps)            22.2                  19.5
Utilization (own check)              54.13%                54.21%
Cells added, removed                 1,677, 38             1,851, 38
Cells resized, moved                 0, 0                  0, 0
Worst clock slew, partition (ps)     60.58                 56.45
Top setup, hold (ps)                 +33.0, +10.2          +33.0, +10.2
Flat setup, func slow (ps)           +13.72                +11.70
Flat hold, func fast (ps)            +9.10                 +10.22
===================================  ====================  ====================

The figures are sign-off's, except utilization, clock slew and flat timing,
which are the own checks'. Every own check of the change passes, and the
pin-by-pin compare reports 0 changes at both levels. The stage moved 8 new
registers to nearer leaf nets and added 174 hold buffers after the move; the
flow's own report gave +6.7 ps of setup, as in trial D.


S2E, on the partition of S2
---------------------------

The partition of S2 stands its SRAMs upside down (``runs/clock_slew.rst``),
so its placement and tree differ from S1's, and the stage met it in a new
way.

The first attempt ran in S2 itself (commit 8e026dd). The patch first read
-250 ps of setup, against -127 ps on S1. A trial of the stage as it stood
then, on the same frozen partition in another build folder, let the repair
size frozen cells: it resized 598 and legalization moved 65, against the
change's limit of 5 moved. The stage was changed (commit 57101d7) to repair
first with every frozen cell untouchable and locked, and then once more with
their sizes free and their places locked. That gave 0 resized, 0 moved and
+6.9 ps of setup. With it, S2's steps of the change gave:

- ``rip_port_eco``: SIGNOFF PASS (29 checks), setup +22.6 ps, hold +9.1 ps,
  1,641 cells added, 38 removed, 0 moved.
- ``rip_quad_eco``: slack failed, the only failed check when the run was
  stopped (35 of 36 items)::

      fail setup/func/SS: -0.003666 ns (at least 0), east0_ready to u_port0/east_ready; 4 of 12552 endpoints miss, by 0.007501 ns in all

  The changed partition's timing view asks 199.9 ps of setup at
  ``east_ready``, against 166.7 ps in the frozen view: the change's loads
  slowed that input's path inside the partition by 33 ps. The partition's
  own sign-off passes, since the path stays within the partition's budget,
  but the frozen top delivers ``east_ready`` through its own input buffer and
  a hold buffer, 19 ps later than the budget's 40 ps for the top's buffer
  and wire, and had only +29.5 ps there.
- The change's own checks failed in flat timing (the same paths) and in the
  clock slew at four new registers' clock pins, up to 60.85 ps against 60 ps
  (slow corner).

The stage now (commit 81a2a9f) notes the frozen slack of every data port,
repairs with each port's budget tightened by that slack less the repair
margin, and repairs once more at the level's own budgets. On the trial,
``east_ready`` kept +54.1 ps of slack inside the partition (frozen +51.6),
and setup ended at +9.0 ps. S2E is the change's steps of ``make signoff``
run again with that stage:

===================================  ====================  ====================
Figure                               S2                    S2E
===================================  ====================  ====================
Verdict, partition                   PASS                  PASS (29 checks)
Verdict, top                         OPEN (goal)           OPEN (goal)
Setup slack, func at SS (ps)         +43.2                 +17.6
Hold slack, func at FF (ps)          +9.3                  +9.1
Port skew, partition (ps)            10.0                  22.2
Utilization (own check)              52.83%                54.13%
Cells added, removed                                       1,677, 38
Cells resized, moved                                       0, 0
Nets routed again                                          3,281
Mutants caught, partition            27 of 30              28 of 30
Top setup, hold (ps)                 +29.5, +10.2          +33.0, +10.2
Top drop, worst rail                 1.536%                1.537%
Flat setup, func slow (ps)           +26.65                +13.72
Flat hold, func fast (ps)            +9.35                 +9.10
===================================  ====================  ====================

The figures are sign-off's, except utilization and flat timing, which are
the own checks'. The flow's own report of the stage gave +9.0 ps of setup
and +9.9 ps of hold at FF. The partition's pin-by-pin compare reports 0
changes in ports, pins, pin order, outline, clock tree and placement, and
the top's 0 changes in its ports, netlist, clock tree and logic. The
change's mutant draw catches 28 of 30 (survivors 18 and 26, in
``packet_level_next`` and ``late_needed``); its survivor 15 of S1E is caught
by case 5 of ``stall_count``. The own checks of the change pass except the
clock slew at two new registers' clock pins, 60.58 and 60.54 ps at the slow
corner against the SDC's 60 ps.

The clock pins over the limit belong to registers that the stage hangs on
a leaf net of the tree before placement, two new sinks a net at most. In the
crowded selection the nets near them were full, and two registers hung on a
net whose flops lie 63 um away. Three trials hung new registers on nearer
nets after placement (up to four new sinks a net, re-hanging only those
farther than 20 or 40 um from their net's flops, 8 to 56 registers moved).
Each met the clock slew limit (48.3 to 54.4 ps) but lost setup: -55.1,
-94.8 and -98.8 ps on the flow's extraction, since the new registers' clock
arrival moved and the repair did not recover it. None was kept, and the item
is listed in ``signoff/pending``.

Clock slew of the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five more trials ran the change's stage on S2's frozen partition in a
build folder of their own (``make LEVEL=rip_port eco_change``, 8 threads,
trial B at 6). The figures are the flow's own report after routing:

=====  ===============================================  =========  ========  ========  =======
Trial  Rule                                             New-reg.   Setup     Hold FF   Cells
                                                        slew (ps)  (ps)      (ps)      added
=====  ===============================================  =========  ========  ========  =======
S2E    2 new sinks a net, before placement              60.6       +9.0      +9.9      1,677
A      4 a net, each new sink adding 10 um to a net's   --         -97.2     +9.0      1,253
       distance, before placement (farthest 34.1 um)
B      3 a net, before placement (farthest 59.9 um)     --         -109.8    +9.8      1,239
C      as S2E, then after the repair's routing 8        54.7       +6.7      -8.8      1,677
       registers over 55 ps moved to a nearer net
D      as C, with hold repair after the move            54.7       +6.7      +11.1     1,851
=====  ===============================================  =========  ========  ========  =======

The slew of A and B was not measured. In A and B the repair stopped near
-100 ps: the worst paths end at the new ``held_port`` registers, through
some 30 frozen gates, and on S2E's far net these registers had a late clock
edge (282 ps at SS on sign-off's wires, against means of 273 to 278 ps on
the nearer nets). The repair then recovers with the registers' place and
clock as they stand, and S2E's registers over the limit had 71 to 93 ps of
setup slack at sign-off. So the stage now keeps the first hang and, after
the repair's routing, moves only the registers whose clock slew on the
extracted wires exceeds 55 ps, 5 ps under the SDC's limit, to the leaf net of
the nearest frozen flop on another net, a third new sink a net at most. Only
the clock pin moves. In C the move left one new register's scan path 8.8 ps
under hold at FF, so the stage then repairs hold with the frozen cells held
(D: 174 hold buffers, 0 frozen cells resized or moved, 54.21% routed against
the change's 55.0%). D is the stage of commit 5da1d9f; a rerun gave the same
figures. Its sign-off figures are those of run S3 (``runs/release.rst``).

Bench cases 6 to 8 of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three directed cases joined phase ``stall_count`` of ``test=escape`` on the
patched RTL after S2E; they change only the bench's part of
``eco/stall_timer.patch``, and run S3 predates them. Limit 8:

- Case 6, the single-flit corner. A single-flit head to an output without
  credit is denied while the next packet's head of its VC, to an output
  with credits, requests right behind it. Alone, the head leaves at the
  rule's cycle exactly; with the next head behind it, one cycle later,
  within the specification's bound of one cycle for each such denial.
- Case 7, the wait with credit. Other ports hold all three adaptive VCs of
  the head's output with packets whose east link is not ready. The head has
  not moved after 80 cycles, and takes the VC that a holder frees 6 cycles
  after its tail.
- Case 8, the single-flit corner the other way. Another port wins the
  head's output with a credit still shown, so the head is denied with
  credit, while the next head of its VC, whose route entry has no allowed
  candidate, requests right behind it. Alone, the head leaves at the rule's
  cycle exactly; with the next head behind it, one cycle earlier. The next
  head's lack of credit is trivial here, since it has no candidate.

Each case failed on an RTL fault of its own, in a scratch copy: the
selection keeping the next head's candidates one cycle longer put the head
two cycles late (case 6 failed alone); a count that reads only the VCs
available to the port moved case 7's head to the escape VC after 15 cycles
(cases 1 and 7 failed); judging the cycle after a denial on the kept
candidates too put cases 6 and 8 two cycles off, and doing so only when
every kept candidate lacks credit failed case 8 alone. An RTL that judged
the denial on the head's own candidates would meet the rule and pass all
three, as the bound allows. ``make eco_sim`` on the patched copy: 12 of 12
runs pass in 7.45 s, with the workload figures unchanged; ``make
eco_model``: 77 tests pass.

S1E, on the partition of S1
---------------------------

S1E took the late change to the stall timer into the frozen routed
partition of run S1, the clean whole run of commit 7f88c09. It ran in the
same clean checkout at commit fecd3f9, whose ``eco/stall_timer.patch``
applies to that RTL, as the ECO steps of ``make signoff`` (``make signoff
SIGNOFF_ARGS=--record`` with the steps of the change, 8 threads a layout
step). The same stage on a copy of S1's levels in another build folder gave
the same layout figures to the cell.

The change
~~~~~~~~~~

The patch changes three files of the partition. The selection registers,
for every output, whether all its adaptive VCs show level 0 (32 registers),
and keeps the candidate outputs and allowed bits of each adaptive VC's last
head request while that request is in flight (72 registers). The head
stage's timer counts only when every allowed candidate of its head lacks a
credit. No pin changes. The patch also sets the reference model's
``STALL_RULE`` to ``"eco"`` and adds the testbench's ``stall_count`` phase in
``test=escape``.

On the patched copy of the sources, ``make eco_sim`` passed all 12 runs in
6.3 s (``min_port_gbps`` 229.75, ``head_latency_cycles`` 8,
``long_packet_gbps`` 230.42, ``escape_short_gbps`` 230.42), and ``make
eco_model`` passed 75 tests. The four cases of ``stall_count`` printed::

    [4788] west0 head left on output 25 VC 0 after 153 cycles
    [5032] stall limit 8: west0 VC 0 head with no credit left on output 6 VC 3 after 16 cycles
    [5182] stall limit 40: west0 VC 0 head with no credit left on output 6 VC 3 after 48 cycles
    [5425] west0 VC 0: first head on output 10 VC 0 after 30 cycles, second on output 6 VC 3 43 cycles later
    [5563] west2 head on output 28 VC 2, west0 head 2 cycles after it on the west pins, on output 28 VC 3 after 16 cycles

Coverage and mutants of the partition's configuration on the patched RTL
(``signoff run signoff/rip_port_eco.toml --only design,bench,coverage,mutants``)
passed with 100% of lines and branches and 27 of 30 mutants (90%), 20 of 20
in control logic. One survivor is in the change: a bit of a second
candidate's kept output inverted. The bench's case of a request in flight
has one candidate, so no test yet denies a head with two candidates at
level 0.

The stage
~~~~~~~~~

``make LEVEL=rip_port eco_change`` synthesizes the patched copy, and
``scripts/eco_cones.py`` compares it with the frozen synthesized netlist cone
end by cone end. The changed ends get the patched netlist's fan-in cones,
which ``flow/eco_partition.tcl`` copies into the frozen database. The new
cells are spread by an incremental global placement with every frozen cell
locked, and legalized with a site of padding each. New registers become scan
flops on the nearest leaf of the tree (two new sinks a leaf net at most) and
are spliced into the nearest chain. Incremental routing, extraction, repair
of setup and of hold, a second placement and routing round, and fill follow.
``make LEVEL=rip_quad eco_change`` keeps the top's own layout and writes its
views and GDS again with the changed partition.

A first version of the stage placed each new cell at the centre of what it
connects to. That served the first draft of the patch (548 cells), but this
patch of 851 cells piled onto a few spots of the selection, and the router
left 389 violations after 36 rounds on a trial base. Incremental global
placement of the new cells alone removed the pile: the router ended with no
violation in both rounds.

===================================  ====================  ====================
Figure (flow's reports)              S1                    S1E
===================================  ====================  ====================
Cone ends compared, changed                                8,380, 24
New registers                                              104
Cells of the patch, removed                                851, 37
Hold buffers of the repair                                 730
Cells resized, frozen cells moved                          42, 0
Router violations                    0                     0 (both rounds)
Standard cells                       31,859                33,403
Standard cell area (um2)             4,757.1               4,909.6
Setup WNS at SS (ps)                 +41.4                 +11.5
Hold WNS at SS / FF (ps)             +24.6 / +7.2          +25.1 / +7.6
Clock insertion mean (ps)            250.3                 250.9
Port registers, worst from mean      1,115, 20.1 ps        1,219, 20.8 ps
Routed utilization (own check)       52.83%                54.00%
===================================  ====================  ====================

After the patch and before repair, setup was -126.9 ps and hold at FF
-5.7 ps. The repair resized 42 cells for setup and added 730 hold buffers,
since it pads every endpoint near the hold margin of 6 ps.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rip_port_eco.toml --record`` on S1E's partition (38
minutes, beside S1's top run) gave SIGNOFF PASS with 29 checks passed, and
antenna, rebuilt, levels, faults and record not applicable. S1's partition
gave SIGNOFF PASS. The pin-by-pin compare with the frozen partition reports::

    PASS  frozen       7 of 7 items passed
            pass ports | 0 changes
            pass pins | 0 changes
            pass pin_order | 0 changes
            pass outline | 0 changes
            pass clock_tree | 0 changes
            pass placement | 0 changes
            pass listed | 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 104 changes
            note: placement: frozen.except allows 42 changes

The 104 clock tree changes are the new registers, and the 42 placement
changes the removed gates of the changed cones and the resized cells.

===================================  ====================  ====================
Figure (sign-off reports)            S1                    S1E
===================================  ====================  ====================
Verdict                              PASS                  PASS
Setup slack, func at SS (ps)         +56.5                 +33.5
Hold slack, func at SS / FF (ps)     +24.6 / +7.1          +25.0 / +7.5
Port skew (ps)                       18.4                  19.0
Placed cells                         31,859                33,403
Cell area (um2)                      4,757.1               4,909.6
Utilization                          52.83%                54.00%
Static drop VDD / VSS                0.276% / 0.267%       0.276% / 0.267%
DRC violations                       0                     0
Power on the workload (mW)           67.34                 67.60
Synthesized cells, registers         24,839, 6,779         25,543, 6,883
Mutants caught                       90%                   90%
Cells added, removed                                       1,581, 37
Cells resized, moved                                       42, 5
Nets routed again                                          3,310
===================================  ====================  ====================

Sign-off counts 5 moved cells where the stage's own count gives 0, since the
stage counts a resized cell only as resized. The change's
own targets hold: at most 2,000 cells added, 100 removed, 5 moved, and a
utilization of at most 55.0% (Falkenberg-RIP specification, section
Revision: stall timer (ECO)). The own utilization check of the change gives
the same figure on the same layout, built from a copy of S1's levels in
``build/eco-flow``::

    utilization (routed, change): frozen start build/eco-flow/rip_port/final.def: 6884.0 um2, 52.83%; the change adds 152.5 um2, 1.17 points
    utilization (routed, change): 7036.5 um2 over the core, 54.00%, allowed 52.83 to 55.00%
    utilization (routed, change): PASS 54.00%, within 52.83 to 55.00%

The scan shift runs through every chain of the changed partition (4 chains)
and of the top with the changed partitions (19 chains) with no mismatch.

Sign-off of the top with the changed partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own database, netlist and SPEF are S1's, and only the partition's
views and GDS are new. The first run of ``signoff/rip_quad_eco.toml`` in the
clean checkout failed in drc, because the disk filled while it wrote its
check windows (``No space left on device``), and the own checks of the
change that followed it failed for want of its parasitics. Neither says
anything about the design. The second run was still running when this
record was written, with 26 checks passed: lock, size, structure,
placement, frozen (4 of 4 items), design, equiv, parasitics, electrical,
slack, corners, grid, crossings, rtl, routing, lvs, coverage, bench,
macros, exceptions, clocks, constrained, sdc, power, gatesim and ir.
Its verdict and its figures are not in this record. S1's top gave SIGNOFF
OPEN with 28 checks passed, open only on its pending workload goal.

Flat timing
~~~~~~~~~~~

Flat timing across both levels with the extracted wires of S1's sign-off
runs (``make own_checks`` of S1) passes in both modes at both corners:

========  ======  =============  ===============  =============  ===============
Mode      Corner  setup (ps)     setup across     hold (ps)      hold across
                                 the pins (ps)                   the pins (ps)
========  ======  =============  ===============  =============  ===============
func      slow    +49.66         +55.3            +24.61         +41.3
func      fast    +264.38        +264.38          +7.14          +14.07
shift     slow    +540.16        +6,357.96        +24.61         +41.3
shift     fast    +736.00        +6,634.61        +7.14          +14.07
========  ======  =============  ===============  =============  ===============

Port registers stay within 24.37 ps of the mean clock arrival (slow corner),
against 30 ps. Flat timing after the change needs the top's run of
the change for its parasitics, so it was not run for S1E. The earlier
trial of this stage (run E1, on the partition of commit 1ab338d) gave +14.2
ps of setup and +7.5 ps of hold in functional mode.

Not run or open
~~~~~~~~~~~~~~~

- The verdict of the top's run of the change, and flat timing, clock slew,
  SLVT share and channels on S1E, which follow it.
- The hand-off views were not built from S1 and S1E (``make handoff``).
- One survivor of the mutants is in the change (a second candidate's kept
  output), and the case of a single-flit head denied right before the next
  head of its VC, which the specification bounds, has no test.
- S1's own clock slew check fails at one SRAM clock pin of the frozen
  partition (75.5 ps against 60 ps at the slow corner), which the change
  does not touch.

