Power grid strap pitch
======================

The partition's share of the static IR-drop limit is 0.3%, and the stock ASAP7
grid (M5 and M6 straps at 5.4 um) was first used as it stands. The estimate
below (``make ir_estimate``, ``scripts/ir_estimate.tcl``) feeds each supply at
its M6 pins, counts each 128x64 SRAM as 2.5 mW and each 64x64 SRAM as 1.5 mW,
and lets every other input toggle at 0.1 a cycle at the slow corner, which
gives about 30 mW. That is well above the typical corner and the workload that
signoff uses, so these figures bound the drop from above.

====================================================  ==========  ==========
Grid                                                  VDD drop    VSS drop
====================================================  ==========  ==========
M5 5.4 um, M6 5.4 um                                  0.57%       0.74%
M5 5.4 um, M6 5.4 um, M5 at 1.08 um over the SRAMs    0.57%       0.74%
M5 2.7 um, M6 5.4 um, M5 at 1.08 um over the SRAMs    0.30%       0.37%
====================================================  ==========  ==========

The worst points lay among the standard cells in the middle of the core
(around x = 80 um, y = 15 um), not at the SRAMs: the current runs along the
M1 and M2 rails to the nearest M5 strap, so halving the M5 pitch halved the
drop, while denser straps over the SRAMs changed nothing. The dense straps
over the SRAMs stay, since they join each SRAM's M4 supply bars with many vias
and cost no routing (nothing routes north over the SRAM row).

The grid now has M5 straps at 2.7 um (11.6% of the M5 tracks) and M6 straps at
5.4 um, the M6 straps being the supply pins. On P1 the estimate reads 0.36%
(VDD) and 0.31% (VSS). Whether the drop meets 0.3% is for signoff's ``ir``
check on the routed partition at the typical corner with the workload's
activity; if it does not, the M6 pitch is next.

The first three rows were measured on an earlier placement of the same
provisional netlist as P1 (``runs/p1_first_placement.rst``).
