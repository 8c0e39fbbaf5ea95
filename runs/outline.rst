Partition outline
=================

The outline of ``rip_port`` is sized from the routed area at 53% utilization,
with utilization counted as signoff counts it: standard cells, taps and macros
over the core. The first estimate was 190 by 63 um. The first placement of the
whole partition (R1, ``runs/r1_first_full_placement.rst``) filled it to 59%, so
the outline was corrected to 207.47 by 69.66 um.

Growth from synthesis to routing
--------------------------------

================================================  ==========  ===========
Step                                              Cells       Area (um2)
================================================  ==========  ===========
Synthesis, SRAMs excluded (R1)                    26,781      3,978
Placement: scan flops, port buffers, scan         29,601      4,801
enable tree, repair_design (R1 in 190 x 63 um)
================================================  ==========  ===========

Placement adds 21%: the scan swap (7,249 flops, SDFHx1 0.3645 um2 against
DFFHQNx1 0.2916 um2, 528 um2), 1,140 port buffers and the repair. The clock
tree, the hold buffers (every SRAM input needs 50 ps of hold) and timing
repair add another 8 to 15% of the placed cell area on this kit; 12% is taken
here. Fixed items:

=========================================  ===========
Item                                       Area (um2)
=========================================  ===========
Four fakeregfile_128x64 (8.36 x 33.6 um)   1,123.6
Four fakeregfile_64x64 (8.36 x 28.0 um)    936.3
Taps and end caps (about 2,210 x 0.029)    64.4
=========================================  ===========

Core
----

::

    core = (1.12 x 4,801 + 2,060 + 64) / 0.53 = 14,150 um2

At 3:1 that is a core of 206 by 68.7 um. The rows are 0.27 um and the sites
0.054 um, and the core's top edge must lie on the M4 track grid (0.012 um plus
a multiple of 0.048 um) so that the pins of the SRAMs flush with it land on
tracks; with a margin of two rows that holds for 230 + 8k core rows. The
nearest such core is 254 rows (68.58 um) by 3822 sites (206.39 um), 14,154
um2, and the die is

    207.468 by 69.66 um (3842 sites by 258 rows), ratio 2.98

In it R1 placed at 49.1%, and R2 and R3, after the selection was reworked,
at 49.4% and 49.5%.
The tree, hold buffers and repair then bring it to about 53% routed. The placed utilization must stay at or below
49.5% for a routed 53%; ``scripts/check_floorplan.tcl`` holds the placement to
that band (``utilization_band`` in ``flow/rip_port.tcl``).

Consequences
------------

- The size follows ``ADAPTIVE_VCS``. At 3 the synthesized standard cells are
  3,631 um2 (``runs/adaptive_vcs.rst``), which gives a core of about 13,300
  um2, 200 by 66.6 um.
- R2 is within 53 ps of the clock at placement, so the area will move little
  before the tree. The outline is derived again at the first routed run, and
  R3's 49.5% leaves no room for more logic at ``ADAPTIVE_VCS`` = 4.
- The quad die was planned at about 200 um wide for 190 um partitions. With
  207.47 um partitions the top's die and bands grow with them: about 8 um in x
  with the same side margins, and 6.5 um in y for each partition band.
