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
