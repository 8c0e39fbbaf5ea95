Workload attempts
=================

The workload run (``test=workload``, seed 1, packets of 2 to 8 flits on every
port, a window of 2,048 cycles) must give at least 230.0 Gb/s on its slowest
port, which allows each port 3 idle cycles. The frozen RTL gives 229.52. The
causes are in the run record Idle cycles of the workload run: at least 2
idle cycles of port 3 are forced by the traffic, and the rest come from the
head stage's one adaptive read port and from route entries still in flight.
This record lists three attempts at the causes that the design owns. Every
run is in Verilator, on the RTL of the working tree with the allocator and
selection changes of section Claims of escape VCs in the specification, so
its figures differ slightly from runs of the frozen RTL.

Runs
----

=============  ================================================  ======  ======  ======  ======  ========  =======
Run            RTL                                               Port 0  Port 1  Port 2  Port 3  Minimum   Latency
=============  ================================================  ======  ======  ======  ======  ========  =======
frozen         committed RTL (recorded before)                   --      --      --      --      229.52    8
W1             attempt 1: late read-ahead rule                   2048    2047    2042    2044    229.75    8
W2             attempts 1 and 2: lookup from the west pins       2048    2048    2044    2043    229.86    7
W3a            W2 and read-ahead before late read                2046    2047    2042    2045    229.75    7
W3b            W2 and late read of an unrouted head yields       2047    2048    2043    2042    229.75    7
=============  ================================================  ======  ======  ======  ======  ========  =======

Port columns give the flits that left the east pins in the window of 2,048
cycles, the minimum is in Gb/s, and the latency is ``head_latency_cycles``
from ``test=latency``. In every run all other runs pass except
``test=escape``, which fails on the testbench's run-of-five check for escape
VCs that the claim rule no longer applies.

Attempt 1, late read-ahead
--------------------------

A read-ahead that lost the read port was made up only in the cycles after the
grant of its request and never while an earlier late read of the VC
returned. The late read may now start in the grant cycle and while an
earlier one returns, so two late reads of one VC can be outstanding. The
change is in the head stage, with assertions that a late read never lands on
an ungranted flit and that a head register has one load source at a time.
The head stage size of the Murphi pipeline model covers two late reads of
one VC outstanding and passes with 25,345 states. Run W1 gives 229.75 here.
The earlier scratch run of the same change on the frozen allocator gave
229.86. It is kept.

Attempt 2, lookup from the west pins
------------------------------------

A monitor in a scratch copy of the RTL logged every port in every cycle of
W1. In most remaining idle cycles of ports 2 and 3, the only VC with a flit
ready held a head whose route entry was still in the table read or waiting
for the port's table turn. The head was looked up from the ingress register,
a cycle after it was on the west pins. The lookup now starts from the west
pins, with an assertion that the heads looked up in a cycle are exactly the
heads stored in the next. W2 gives 229.86 (ports 2 and 3 idle 4 and 5
cycles, 9 in all against 11 in W1), and the latency drops from 8 to 7
cycles. It is not kept. A partition built from it to GDS (flow of commit
fb2d7e9, THREADS=6 and 8 gave the same layout) had 3,411 registers fed from
the pins against 1,096, a clock arrival spread of 60 ps against 34, 1,300
more hold buffers and setup slack of +30.3 ps, and the own utilization check
read 54.39% against the specification's 52.5 to 53.5%. The same build
without it read 53.50% with +41.8 ps. The lookup therefore starts from the
ingress register again, as in the frozen RTL.

Attempt 3, read port order
--------------------------

In W2, port 2 idles in cycle 1930 because VC 0's late read took the read port
from VC 1's read-ahead, while VC 0's next flit was a head whose route entry
had not arrived, so it could not be requested anyway. W3a gives the
read-ahead priority over every late read, and W3b lets only a late read of a
head without its route entry yield. Both move idle cycles between ports and
give 229.75. Neither is kept.

What remains
------------

In W2, port 3 idles 5 cycles (in W1, which the RTL keeps, ports 2 and 3 idle 6 and 4). Two are forced by the escape head that waits
for the escape VC that its own port holds, and the other three have a VC
whose head waits for its route entry. A port reads its table copy only in
every second cycle, in a fixed alternation with the other port of the copy
(section Route table of the specification), and a burst of short packets on
several VCs gives more than one head in two cycles. Port 2's 4 idle cycles
come from the same table turns, one denied head request and one read port
conflict. A shorter lookup needs a change of the table arbitration, which
the architecture fixes, and was not tried. The goal stays listed in the
pending list with W1's 229.75, the best figure of a kept change, and these
causes.

Not run: the four-state simulator on W2, and synthesis and timing of W3a
and W3b. W1's layout is part of the whole sign-off run.
