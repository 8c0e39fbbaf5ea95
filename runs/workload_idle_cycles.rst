Idle cycles of the workload run
===============================

The workload run (``test=workload``, seed 1, packets of 2 to 8 flits on
every port, a window of 2,048 cycles) gives 229.52 Gb/s on its slowest port,
against the goal of 230.0. A port needs 2,045 flits in the window for 230.0
Gb/s, so it may idle at most 3 cycles; port 3 idles 8.

Causes
------

A monitor in a scratch copy of the RTL (not in the repository) logged every
port each cycle, in Verilator. For each idle east cycle, it read the selection
three cycles earlier and noted why each input VC was not eligible:

=====  ====  =================  ==========================  =====================  ==================
Port   Idle  Idle with a flit   VC-cycles waiting for a     VC-cycles waiting for  VC-cycles waiting
             stored, not read   route entry in flight       the escape VC held by  for the next flit
                                                            the same port          to arrive
=====  ====  =================  ==========================  =====================  ==================
0      0     0                  0                           0                      0
1      1     1                  2                           0                      0
2      5     5                  1                           3                      2
3      8     8                  5                           7                      2
=====  ====  =================  ==========================  =====================  ==================

No idle cycle came from a denial, a full grant queue, a missing credit, the
stall timer or another port: in this window each port sends to its own eight
outputs.

- Forced by the traffic: on port 3, in selection cycles 2163 to 2177, an
  escape-class head of VC 2 needs the escape VC of output 24 that VC 1's
  packet holds until its tail is written in cycle 2174. VCs 0 and 1 hold 13
  flits in those 15 cycles, so at least 2 idle cycles are forced whatever the
  design does; the port can reach at most 230.20 Gb/s in this window.
- Set by the specified pipeline: a head's route entry arrives 3 to 6 cycles
  after its store write (one table copy serves two ports in alternate
  cycles), so a short VC waits for its entry.
- A design shortfall in the head stage: the single adaptive read port stays
  idle in two cases while a VC's next flit is stored. A late read-ahead may
  not start in the cycle in which the only request in flight is granted, and
  it may not start while an earlier late read of the same VC returns.

Candidate change, not taken
---------------------------

A scratch change of ``rtl/port/rip_head_stage.sv`` lets the late read-ahead
start in the grant cycle too and drops the block on a returning late read,
with an assertion that a late read never lands on a head register that still
holds an ungranted flit. All twelve bench runs passed on it in Verilator and
in the four-state simulator; the workload figure rose to 229.86 Gb/s in
Verilator (port 3 idle 4 cycles, 3 of them in the forced interval) and 229.75
in the four-state run, still under 230.0. It was not synthesized or timed.

It was not taken into the RTL: it does not reach the goal, it lets two late
reads of one VC be outstanding (a case that the Murphi models leave out), and
it would reopen the partition's mutant draw and both sign-off runs for 0.34
Gb/s. The goal stays open in ``signoff/pending`` with these causes.

The change was later taken as the first of three attempts, with the head
stage size of the Murphi pipeline model covering two late reads of one VC
outstanding (run record Workload attempts).

The bound of 230.20 Gb/s for port 3 above counts the flits that the RTL of
this run held when the escape wait began. The run record Workload bound by
unit shows that a port that sends every flit as early as the pipeline
allows holds none then and idles five cycles in the same wait, so the
figure is no bound on the traffic.
