Cell count by adaptive VC count
===============================

Each value was synthesized at full size from a copy of ``rtl/rip_pkg.sv`` with only
``ADAPTIVE_VCS`` changed (``make adaptive_vcs``), with the same script, libraries and
constraints as the partition's synthesis. Cells include the eight SRAM macros and the
tie cells; they exclude scan, port buffers, the clock tree and repair. The slack is
synthesis's own, with ideal clocks and wires by fan-out; where the clock is missed by
far, synthesis relaxes its aim for the whole design, so those counts will move once
the long paths are mended.

The counts were made from the RTL as last changed on 2026-12-24 00:26 UTC (rip_port.sv),
16 source files with the sum fca3ca75967b (``rtl.sha256`` beside each count, in
``build/rip_port/adaptive_vcs/``). The table is written only while every source still has that sum.

=============  =======  ==========  ==========  ==========  ==========
ADAPTIVE_VCS   cells    flip-flops  area (um2)  off 21,000  slack (ps)
=============  =======  ==========  ==========  ==========  ==========
3              24365    6751        5692.908    +16.0%      -10
4              27318    7291        6104.968    +30.1%      -40
5              30109    7746        6497.636    +43.4%      -96
6              33682    8269        6961.499    +60.4%      -93
=============  =======  ==========  ==========  ==========  ==========

The value nearest 21,000 cells per partition is 3 (24365 cells).
