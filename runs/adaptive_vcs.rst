Cell count by adaptive VC count
===============================

Each value was synthesized at full size from a copy of ``rtl/rip_pkg.sv`` with only
``ADAPTIVE_VCS`` changed (``make adaptive_vcs``), with the same script, libraries and
constraints as the partition's synthesis. Cells include the eight SRAM macros and the
tie cells; they exclude scan, port buffers, the clock tree and repair. The slack is
synthesis's own, with ideal clocks and wires by fan-out; where the clock is missed by
far, synthesis relaxes its aim for the whole design, so those counts will move once
the long paths are mended.

=============  =======  ==========  ==========  ==========  ==========
ADAPTIVE_VCS   cells    flip-flops  area (um2)  off 21,000  slack (ps)
=============  =======  ==========  ==========  ==========  ==========
3              24454    6741        5691.114    +16.4%      -46
4              27428    7281        6109.823    +30.6%      -27
5              30082    7736        6494.502    +43.2%      -113
6              33312    8259        6942.662    +58.6%      -77
=============  =======  ==========  ==========  ==========  ==========

The value nearest 21,000 cells per partition is 3 (24454 cells).
