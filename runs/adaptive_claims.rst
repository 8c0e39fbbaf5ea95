Claims of adaptive VCs (trials A1 to A5, Y1 to Y11, L1 to L4)
==============================================================

Under the late change a head whose candidates keep their credits never moves
to the escape VC, so only the allocator's adaptive priority bounds its wait.
The head presents a request only while its registered view shows an
adaptive VC of its output available, so in the other cycles it is absent
from the output's arbitration. Owners then reuse their VCs, and heads of
ports behind it in the priority take VCs that go idle before its view shows
them, through the exception of section Adaptive selection. Each such grant
moves the priority on, past the waiting head. The specification's bound of
five packets on each adaptive VC and three heads of other ports therefore
did not hold.

Case
----

The bench case ``credit_busy`` (``eco/stall_timer_cases.patch``) is
``credit_wait`` with the waiting head's own port busy. Three ports stream
120 two-flit packets each to output 19, alternating their adaptive input VCs
0 and 1, at one flit per cycle. Output 19 has an allotment of 60 on every VC
and returns each credit 2 cycles after it takes the flit. A random port P
streams 120 two-flit packets to outputs 4 to 7 on its input VCs other than a
random adaptive VC v, the escape VC included, in turn. 60 to 75 cycles after
the streams start, P receives one two-flit packet for output 19 on v. The
case counts the adaptive heads of other ports that leave on output 19 while
the head waits and output 19 keeps its credits, against the bound of 18.

==========  ====================================================  =======  =============  ============
Trial       RTL (late change applied)                             Draws    Failed draws   Most heads
==========  ====================================================  =======  =============  ============
A1          release 1.4                                           64       3 (31 heads)   31
A2          claims, one round robin over all claims               64       4 (128 heads)  128
A3          claims, waiting heads' claims first                   66       0              3
A4          release 1.4, six adaptive VCs (bound 33)              64       0              17
A5          claims, six adaptive VCs (bound 33)                   64       0              2
==========  ====================================================  =======  =============  ============

The three failing draws of A1 (seeds 131, 149 and 152) are one arrangement:
port 3, input VC 2, the head 73 cycles after the streams. Seeds 131 and 149
are the runs of ``make eco_cases``. With six adaptive VCs no draw of A4
failed, so this bench shows the defect with three adaptive VCs only. A3 and
A5 ran on the final RTL, A1 and A4 on release 1.4's, each with the late
change applied; A4 and A5 set ``ADAPTIVE_VCS`` to 6 in a copy of the
package.

In A2 the waiting head's claims shared the port's one claim slot in a round
robin with the claims of the port's other heads whose requests were in
flight, so the head claimed in one cycle of two or three. A debug trace of
output 19 showed the head's port first in the priority when it claimed, and
other ports granted in the cycles between. The claims of waiting heads now
go first in the slot, escape claims before them. The marks of waiting
adaptive heads were dropped after the released bench's ``test=escape`` run
failed on them (``escape_turn``: an escape-class head passed over by three
grants), because a mark set by an adaptive claim outlived the head's
timeout. The final RTL passes every run of the released bench on both
copies, ``make cases`` and ``make eco_cases``, with the figures unchanged
(229.86, 8, 230.42, 230.42 and ``short_stream`` 230.42 Gb/s).

Size of the top
---------------

The top's own cells stood 95 under their bar of 25,500 in release 1.4. The
claims add an arbitration input and a mask for each output and port. The
trials are the flow's synthesis of the top (``make synth LEVEL=rip_quad``)
on the partition views of release 1.4 with the new pin added by hand, apart
from Y11, which reads the views of trial L3.

=====  ==========================================================  ===============
Trial  RTL and setting                                             Cells
=====  ==========================================================  ===============
Y1     release 1.4                                                 25,410
Y2     release 1.4, another synthesis seed                         25,443
Y3     release 1.4, synthesis goal area                            25,831
Y4     release 1.4, availability registers stored inverted         25,474
Y5     release 1.4, level registers stored inverted                26,010
Y6     claims, first form                                          25,930
Y7     claims, the arbitration input as one gate per output/port   26,131
Y8     Y7 with four synthesis tries                                26,041
Y9     Y7 with levels and availability inverted at the pins        25,463
Y10    Y7 with the availability alone inverted at the pins         25,131
Y11    Y10 on the views of trial L3                                25,419
=====  ==========================================================  ===============

Cells are the synthesized standard cells, buffers and ties included, where
the sign-off check counts 5 fewer. A change of the text moves the count by
several hundred either way (Y1 against Y2, Y9 against Y10), so the trials
show the size of each effect only roughly. The one effect that every trial
shows is that of the pins: a flip-flop of the library has an inverted
output only, so each partition pin of the availability, which carries the
registered value, took an inverter in the top, 512 in all. The partitions
now take the availability inverted (``vc_avail_n``), and the inverter sits
inside each partition, where synthesis folds it into the selection's logic.
Levels inverted too (Y9) cost the partition about 215 cells more at
synthesis, so they stay as they were.

Layout
------

=====  ===================================================  ===========  ===========  ============
Trial  Level and RTL                                        Synthesis    Routed       Utilization
=====  ===================================================  ===========  ===========  ============
S11    release 1.4 partition                                25,163       28,472       53.54%
L1     partition, claims with a credit check, both pins     26,432       29,693       54.52%
L2     partition, claims without the credit check           25,867       28,979       --
L3     partition, final RTL                                 25,715       29,002       53.92%
L3     top, final RTL                                       25,419       38,683       --
L4     change on L3, credit check in the change             --           31,225       56.04%
L4     change on L3, final patch                            --           30,936       55.82%
=====  ===================================================  ===========  ===========  ============

Utilization is the own check's (``make own_utilization``) for the frozen
partition and the flow's design area over the core for the change. L1's
credit check took the first allowed candidate whose output keeps an
adaptive credit as the claim's output, with a 32-way selection for each
candidate and input VC (about 565 cells). The frozen design does without it,
since its stall timer counts every waiting cycle. In the change it added 13
changed cone ends and 636 more repair buffers (L4), so the change names the
first allowed candidate as well. A head whose first allowed candidate's
output has no adaptive credit while another candidate's keeps one is
therefore outside the bound until that credit returns; the specification's
section Claims of adaptive VCs lists it.

L3 meets timing in the flow (partition +37.8 ps, top +30.3 ps, change
+8.2 ps at the slow corner, hold +8.2, +11.3 and +8.4 ps at the fast one).
The frozen partition holds about 550 more cells at synthesis than release
1.4. The change's repair then inserted 579 buffers for 687 endpoints under
its margin, where it inserted 215 on release 1.4's layout, and the changed
partition reaches 55.82% against the change's goal of 55.0%. The outline
may not grow, by the specification's limits, so the goal stands as a
pending row with this figure. Release run S12 (``runs/release.rst``) gives
the figures of the release.
