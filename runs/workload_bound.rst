Workload bound by unit
======================

Before any further design change for the workload goal, each unit that the
earlier attempts touched was made ideal in a scratch copy of the RTL, one at
a time, and the workload run (``test=workload +seed=1``, window of 2,048
cycles) was repeated on each copy with the idle monitor. The goal of 230.0
Gb/s needs 2,045 flits in the window, so each port may idle at most 3
cycles. None of the copies reaches it, so the RTL is not changed.

Method
------

``tests/workload/run_monitor.sh ROOT OUT`` builds the bench in Verilator
from a source folder with ``tests/workload/rip_idle_monitor.sv`` bound into
every ``rip_port`` and runs the workload. The monitor prints one line a
cycle for each port: the east transfer, the request issued, the grant
queue's room, the store write, each VC's stored flits, request state and
eligibility, and each grant with its output and output VC.
``idle_causes.py`` takes the window from the bench's own lines, checks that
the monitor's transfer counts equal the bench's for all four ports, and
gives every idle east cycle a cause from the selection three cycles earlier.
``traffic_bound.py`` replays the same store writes through an ideal port
(below). Both scripts fail when the window or the monitor's lines are
missing or do not match (``runs/check_bad_inputs.rst``).

The scratch copies, not in the repository, changed these lines of the
committed RTL (commit ce84c8a):

====  ==============================================================================
Copy  Change
====  ==============================================================================
base  none
(a)   ``rtl/port/rip_lookup.sv``: lines 106 to 199 (lookup request register,
      table read in flight, route queue input stage and the turn assertions)
      replaced by one stage register per VC that takes the entry straight from
      the table copy's contents in the cycle of the head's store write; lines
      80, 86 and 95 to 96 (no lookup in flight, a pending head leaves its queue
      as soon as its VC has room, the route queue written from that stage). The
      entry is in the route queue in the cycle after the store write, with no
      table turn and no ring read.
(b)   ``rtl/port/rip_head_stage.sv``: lines 239, 244 and 247 (no arbitration:
      every fill, late read and read-ahead issues in its own cycle) and line
      198 (the head register of adaptive VC ``v`` loads from a read port of its
      own, lines 221 to 240, which reads the adaptive macros' contents and the
      slot flags with the macro's timing and its old-word-on-write rule).
(c)   both (a) and (b)
====  ==============================================================================

Results
-------

=====  =============  =============  =============  =============  ===========
Copy   Port 0         Port 1         Port 2         Port 3         Minimum
=====  =============  =============  =============  =============  ===========
base   2,048 (0)      2,047 (1)      2,042 (6)      2,044 (4)      229.75
(a)    2,048 (0)      2,048 (0)      2,043 (5)      2,042 (6)      229.75
(b)    2,048 (0)      2,048 (0)      2,042 (6)      2,044 (4)      229.75
(c)    2,048 (0)      2,048 (0)      2,043 (5)      2,042 (6)      229.75
(d)    2,048 (0)      2,048 (0)      2,044 (4)      2,043 (5)      229.86
=====  =============  =============  =============  =============  ===========

Each port column gives the flits that left the east pins in the window and,
in brackets, the idle cycles. The minimum is in Gb/s. Row (d) is the ideal
port on the store writes of the runs, which are the same in all four copies.

Idle cycles by cause, from the selection three cycles before each idle
cycle. A flit counts as stored from its write on, so "stored, not in the
head register" also covers a flit that was written one or two cycles
earlier and is still on its way through the read.

=====  ====  =================================================================
Copy   Port  Causes of the idle cycles
=====  ====  =================================================================
base   1     stored, not in the head register 1
base   2     escape VC held by the same port 2, stored, not in the head
             register 2, issued and not sent 2
base   3     stored, not in the head register 3, route entry in flight 1
(a)    2     stored, not in the head register 4, issued and not sent 1
(a)    3     stored, not in the head register 6
(b)    2     escape VC held 1, stored, not in the head register 2, issued and
             not sent 2, route entry in flight 1
(b)    3     stored, not in the head register 3, route entry in flight 1
(c)    2     stored, not in the head register 4, issued and not sent 1
(c)    3     stored, not in the head register 6
=====  ====  =================================================================

In (c) no VC waits for a route entry in the window, and every VC-cycle with
a stored flit outside the head register belongs to a flit written in that
cycle or one of the two before it, so (c) leaves the lookup and the read
port nothing to give but the specified pipeline. ``idle_causes.py`` counts
these VC-cycles over the four ports in the window:

=====  ==========================  ==========================================
Copy   Stored, not in the head     Of them, written 3 or more cycles earlier
       register (VC-cycles)
=====  ==========================  ==========================================
base   2,707                       1
(a)    7,672                       0
(b)    931                         0
(c)    6,529                       0
=====  ==========================  ==========================================

Even in the base copy the read port holds back a flit that waits in store in
one VC-cycle of the window. Nearly every such VC-cycle is a flit that has
just arrived.

In (c) every idle cycle of port 3 falls in selection cycles 2161 to 2176.
There, VC 2's front head is in the escape class (its misroute mask allows
none of its candidates) and waits for the escape VC of output 24, which VC
1's packet holds until its tail has left. The west link brings VCs 0, 1 and
2 one flit each in turn, and VC 2's flits queue behind its head, so VCs 0
and 1 have a new flit in only two of every three cycles and nothing stored
before. One line of the monitor at such a cycle (VC fields: number, write,
stored flits, then head, ready, route, head ready, escape class, eligible,
requests in flight and denial; a grant last)::

    2164 2120 0 0 1 110 0:1:2:00010010 1:0:1:00010010 2:0:2:11101000 3:0:0:00011000 g:0:0:1:01

VC 0's tail is granted and its next flit is being written, VC 1's only flit
is requested, and VC 2's head waits. The head took the escape class in the
cycle in which its route entry arrived, so its stall timer (limit 64) plays
no part. Port 2's idle cycles in (c) have the same cause at outputs
23, 18 and 17.

The ideal port, (d)
-------------------

``traffic_bound.py`` sends each flit as soon as it is 6 cycles past its
store write (the specified pipeline from the write to the east pins), one
flit a cycle, oldest first and in order within each input VC. A packet
keeps the output and class that the run granted it and may take any idle
adaptive VC of that output. A head waits while its output VC is held by a
packet of another input VC of the same port, until the cycle after that
packet's tail has left, which no allocator and strobe path can beat. On the
same store writes it sends 2,043 flits on port 3 (229.86 Gb/s) and 2,044 on
port 2 (229.97 Gb/s). Its five idle cycles on port 3 lie in the same escape
wait as in (c), each in a cycle in which neither VC 0 nor VC 1 has a flit
that is 6 cycles past its write.

This does not confirm the figure of 230.20 Gb/s for port 3 that the earlier
record (run record Idle cycles of the workload run) gave as the traffic's
bound. That figure counted the flits that VCs 0 and 1 of the committed RTL
held in selection cycles 2163 to 2177, and the committed RTL enters the
wait with five flits of VCs 0 and 1 in store, left from its own earlier
idle cycles. A port that sends every flit as early as the pipeline allows
enters the wait with none. That is also why the ideal units of (a) and (c)
lower port 3 from 2,044 to 2,042. The count in the window therefore depends
on how many flits of other VCs a port holds when an escape head starts to
wait behind its own port's packet, and the ideal port is no upper bound on
it. A port holds such flits only after idle cycles of its own, and with the
west link at line rate it never gains them back.

Conclusion
----------

No unit within the specified structure binds the goal. With the lookup and
the adaptive read port both ideal, (c) gives 229.75 Gb/s, the figure of the
committed RTL, and so does each unit alone. What limits port 3, in (c) and
in the ideal port, is the escape head that waits for the escape VC that
another input VC of its own port holds until that packet's tail has left
(the rule that two packets never interleave on one downstream VC), while
the west link brings the other VCs only two flits in three cycles. No RTL
was changed, and the goal stays open in ``signoff/pending`` with 229.75
Gb/s, the committed RTL's figure, and this cause.

Not run: the latency run and the other bench runs on the scratch copies,
the four-state simulator, and any ideal form of the allocator, the tail
strobe or the selection's registered view of the downstream state.
