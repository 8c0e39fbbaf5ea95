S1E: the stall timer change as an ECO on the routed partition
==============================================================

S1E takes the late change to the stall timer into the frozen routed
partition of run S1, the clean whole run of commit 7f88c09. It ran in the
same clean checkout at commit fecd3f9, whose ``eco/stall_timer.patch``
applies to that RTL, as the ECO steps of ``make signoff`` (``make signoff
SIGNOFF_ARGS=--record`` with the steps of the change, 8 threads a layout
step). The same stage on a copy of S1's levels in another build folder gave
the same layout figures to the cell.

The change
----------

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
---------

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
-------------------------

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
-----------------------------------------------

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
-----------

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
---------------

- The verdict of the top's run of the change, and flat timing, clock slew,
  SLVT share and channels on S1E, which follow it.
- The hand-off views were not built from S1 and S1E (``make handoff``).
- One survivor of the mutants is in the change (a second candidate's kept
  output), and the case of a single-flit head denied right before the next
  head of its VC, which the specification bounds, has no test.
- S1's own clock slew check fails at one SRAM clock pin of the frozen
  partition (75.5 ps against 60 ps at the slow corner), which the change
  does not touch.

