Second mutant draw of the partition
===================================

Sign-off draws 30 mutants of the partition's RTL and passes at 85% caught
(26 of 30). Its own draw caught 27 in S1 (``runs/release.rst``). A second
draw, ``--seed 2``, was run for a review of the bench, with the partition's
configuration and only the function checks::

    signoff run signoff/rip_port.toml --only design,bench,coverage,mutants --seed 2 -j 4

On the bench of S1 it caught 24 of 30 (80%) and failed. The survivors were:

=====  =========================  ==============================================================
No.    Unit                       Mutant
=====  =========================  ==============================================================
15     selection                  ``tails_held[0]`` stuck at 0
17     selection                  the escape own-VC exception of ``head_ready`` stuck at 0
24     egress                     bit 0 of the escape input VC's ``packet_vc`` stuck at 1 where
                                  it is selected into ``source_packet_vc``
26     selection                  bit 0 of ``issue & claim_sent`` stuck at 0 (``request_marked``)
27     selection                  the level compare of candidate 1 of VC 1 stuck at 0
28     route queue                entry 1 of VC 1 not written at reset (``!reset_n`` stuck at 0
                                  in its write enable)
106    selection (control)        ``pick[0]`` stuck at 1 in ``pick_head``
=====  =========================  ==============================================================

Five directed cases were added inside the existing runs of the bench, written
from the specification:

================================  ===========================================  ================  ==================
Case (run)                        What it checks                               Correct RTL       Catches
================================  ===========================================  ================  ==================
``marked_order``, part 1          a head of VC 0 beside a stream of marked     23 cycles         an order from the
(``test=escape``)                 escape heads of its own port leaves within                     plain request
                                  66 cycles                                                      pointer (293)
``marked_order``, part 2          two marked streams never pass over each      0 times           26; the plain
(``test=escape``)                 other while the escape VC is contended                         pointer (15)
``escape_class_streams``          12 three-flit escape-class packets on each   36, 37, 36        17 (58 cycles)
(``test=escape``)                 adaptive VC leave within 37 cycles each
``own_vc_choice``, part 1         five three-flit packets on the one adaptive  15 cycles         27 (23 cycles)
(``test=same_vc``)                VC of an output left to the port leave
                                  within 16 cycles
``own_vc_choice``, part 2         a head whose first output's VCs are held by  8 cycles          15 (escape VC
(``test=same_vc``)                other ports takes its second candidate on                      after 74 cycles)
                                  an adaptive VC within 13 cycles
================================  ===========================================  ================  ==================

The order from the plain pointer was run on a scratch copy of the RTL, and
each of the five mutants was switched on in another scratch copy; each failed
its case, and the unmutated copy passed all 12 runs. The same draw on the new
bench caught 28 of 30 (93%, 19 of 20 in control logic) and passed, with
coverage and bench passing too. The whole bench passed its 12 runs with the
four figures unchanged (229.75 Gb/s, 8 cycles, 230.42 and 230.42 Gb/s).
The draw ran before the two copies of one set-up step of ``marked_order``
became one task; the whole bench and the change's patched bench then passed
their 12 runs again (6.5 s and 7.2 s in Verilator), and the patched model's
76 tests passed.

Three survivors were left. Each was rebuilt as a patch in ``tests/mutants/``
from the draw's own record of the mutated expression, and proved or left open
with ``tests/mutants/prove_survivors.py``. The record in the survivor table
above has been corrected for 24 and 28: mutant 28 drops the reset write of
entry 1, and mutant 24 changes the egress's selection of ``packet_vc``, not
the register.

How the proofs are built
------------------------

The script copies ``rtl/`` twice into ``build/mutants``,
applies the patch to one copy, and reads both with Yosys (``read_slang``,
assertions ignored). Units outside a proof's scope and the SRAM macros are
cut out, and their pins become pins of the scope that both copies share. The
inputs of the cut-out units are compared like outputs, so the rest of the
design sees the same values from both copies. A miter then gives both copies
the same inputs and compares every output in every cycle, except where the
tables below name a mask. Every register starts at 0, which holds the
partition in reset in the first cycle, and ``rst_n`` stays a free input
afterwards, so resets in mid-traffic are covered. ``scan_en`` is held at 0.
The gated registers are read as enable registers with the same enable, so
that the proof has one clock.

The miter is written as AIGER and proved unbounded with ABC
(``fold; strash; scorr; dprove``): ``scorr`` merges the registers that are
equal by induction, and ``dprove`` closes the rest. Where an assumption names
the behaviour of a neighbouring unit, a second proof shows that unit's RTL
keeps it. ABC is stopped after 660 s, or after 40 minutes in the
``m24-rule`` cases. A case that ABC does not decide, that times out or that
cannot be built fails. Every check also runs once on a bad input, where it
must find a counterexample.

A case can also cut named signals into free inputs (Yosys ``cutpoint``). A
cut signal can take any value in every cycle, so the cut design can do all
that the whole design can, and more. A rule proved on it therefore holds for
the whole design, while a counterexample on it may be one that the whole
design cannot produce. Run the checks with::

    python3 tests/mutants/prove_survivors.py -j 4

Results
-------

============================  ==========================================================  ===========================  =======
Case                          Checks                                                      Result                       Time
============================  ==========================================================  ===========================  =======
``m28-queue``                 route queue, RTL against mutant, under the three rules      proved                       2 s
                              below
``m28-queue-bad``             same, entry 1 never written after reset                     counterexample, as required  1 s
``m28-rules``                 RTL selection, every other input free: a head route is      proved                       13 s
                              issued only while present, released only while in
                              flight, never in the cycle of a rewind
``m28-rules-bad``             same, ``route_issue`` taken from every issue                counterexample, as required  8 s
``m106-selection``            selection, RTL against mutant, ``req_head`` compared while  proved                       17 s
                              ``req_valid``, ``outcome_head`` while ``outcome_live``
                              (egress) or ``outcome_grant`` (head stage)
``m106-selection-bad``        same, ``req_head`` compared in every cycle                  counterexample, as required  16 s
``m106-egress``               egress, ``outcome_head`` free while ``outcome_live`` is     proved                       20 s
                              low and ``grant_vc`` free while ``grant_valid`` is low
``m106-egress-bad``           same, ``outcome_head`` free in every cycle                  counterexample, as required  6 s
``m106-allocator``            allocator, ``req_head`` of each port free while its         proved                       131 s
                              ``req_valid`` is low, ``grant_vc`` compared while
                              ``grant_valid``
``m106-allocator-bad``        same, ``grant_vc`` compared in every cycle                  counterexample, as required  137 s
``m24-egress``                egress, RTL against mutant, under the packet rule: a        proved                       17 s
                              granted body of input VC 3 finds bit 0 of its
                              ``packet_vc`` set
``m24-egress-bad``            same, no packet rule                                        counterexample, as required  7 s
``m24-allocator``             RTL allocator: a granted escape head gets VC 3              proved                       77 s
``m24-allocator-bad``         same rule asked of adaptive heads                           counterexample, as required  79 s
``m24-rule``                  RTL partition keeps the packet rule, with every flit in     undecided, ``dprove``        967 s
                              the ingress register outside reset accepted, packets        gave up by itself
                              framed, and the escape grant rule
``m24-rule-bad``              same, ``grant_vc`` of an escape head free                   counterexample in frame 8    95 s
``m24-rule-cut``              as ``m24-rule``, with the other VCs' state, the route       proved                       71 s
                              entries and the readiness of outputs cut into free
                              inputs
``m24-rule-cut-bad``          same, ``grant_vc`` of an escape head free                   counterexample in frame 6    10 s
``m24-rule-cut-framing-bad``  same, packets on the west link unframed                     counterexample in frame 5    9 s
============================  ==========================================================  ===========================  =======

``m24-rule`` and ``m24-rule-bad`` are left out of the default run and are
run by name. The default run passed again (17 of 17 as expected, 222 s with
``-j 3``) on the RTL of release 1.2, whose SRAM wrappers gate the macro
clocks. The clock gate and macro cells are read as blackboxes from their
Liberty. The times above are from that run, and those of ``m24-rule`` and
``m24-rule-bad`` from their own runs.

Outcome
-------

*28 is settled.* The route queue's inputs come from the lookup stage (the
write) and from the selection (issue, release, rewind). ``m28-rules`` shows
that the RTL selection keeps the three rules for any other input, and under
them ``m28-queue`` shows the mutant queue's outputs equal to the RTL queue's
in every cycle, for any write sequence. The mutant queue therefore behaves
the same inside the partition, and no pin of the partition changes. Entry 1
is read only after a write since reset, so its reset value never matters.

*106 is settled at the quad's pins and stays a survivor of the partition.*
The mutant changes ``pick_head`` only when no VC is picked, so ``req_head``
can differ only while ``req_valid`` is low, and ``outcome_head`` one cycle
later only while ``outcome_live`` is low. The three proofs chain. The
selection's outputs are equal outside those cycles, the egress and the head
stage ignore ``outcome_head`` there (the head stage reads it only in
``outcome_grant[v] & outcome_head``), and the allocator, the only reader of
``req_head`` in the quad, changes no output but ``grant_vc`` while
``grant_valid`` is low, which the egress ignores. ``grant_vc`` returns only
to the ports. Each of these signals leaves a flip-flop, so the rules hold
cycle by cycle and no pin of the quad changes. At the partition's own pins,
however, ``req_head`` does change while ``req_valid`` is low. The interface
specification leaves ``req_head`` free in those cycles, so no test from the
specification can catch it, and the partition's draw, which counts an output
in every cycle, will keep it as a survivor.

*24 is settled.* ``m24-egress`` shows that the mutant changes no output of
the egress as long as every granted body of input VC 3 follows a head granted
VC 3, and ``m24-allocator`` shows that the allocator grants an escape head
only VC 3. What remained is that a body of VC 3 is never granted before the
first head of VC 3 after reset, which needs packet framing on the west link.
``m24-rule``, the proof of that rule on the whole partition (2,777 registers
with the SRAM data cut out), stays undecided. Given 40 minutes, ``dprove``
gave up by itself after 967 s, when its last PDR stage reached its own limit
of 60 s in frame 7.

``m24-rule-cut`` decides it. It keeps the rule and the link and allocator
rules of ``m24-rule``, and cuts 13 signals of the partition, or their bits of
the adaptive VCs, into free inputs: the other VCs' flags, ready flags,
request counts and read-ahead, the adaptive bank's fills and late reads, the
route entries and their presence, the stall timers, the claims, the readiness
of each head's outputs, the credit level of each packet's VC and the grant
queue count. What is left is the escape VC's own path (181 registers): the
ingress register, the VC's write pointer, occupancy and head flags, its
pointers and fills in the head stage, the requests in flight with their
denials, and ``packet_vc`` in the egress. PDR proved the rule, and the case
took 71 s. Because the cut partition can do all that the whole one can, the
rule holds for the whole partition. Both bad inputs fail. With a free
``grant_vc`` the rule breaks in frame 6, and with unframed packets it breaks
in frame 5, where a body arrives first on VC 3 after reset and is granted.
The second shows that the framing on the west link still reaches the rule
through the flit store and the head stage after the cuts.

The three proofs chain. With framed packets within its credits on the west
link, and with the allocator's own rule, the partition keeps the packet rule.
Under the rule the mutant egress's outputs equal the RTL's in every cycle, so
the rest of the partition sees the same values and no pin of the partition or
the quad changes. No test from the specification can catch 24, and the
partition's draw will keep listing it. Only inputs that the specification
rules out show it: a ``grant_vc`` other than 3 for an escape head, or a body
without a head, which makes the mutant visible in the VC field of
``east_flit`` (``m24-egress-bad``). The interface specification leaves
routing undefined on such a framing violation.

The link rules of the ``m24-rule`` cases were widened for this run. A flit
that is in the ingress register as a reset begins is dropped by the ingress,
and it is now left free. Before, a reset could begin only in a cycle without
such a flit. ``m24-rule`` and ``m24-rule-bad`` were run again with the wider
rules.

Not run: the partition's draw again, which would still list 24 and 106.

The late change's draw left survivor 15 of its own (the kept output of a
second candidate, ``runs/e1_stall_timer_eco.rst``). Case 5 of the change's
``stall_count`` phase denies a head with two candidates on a stale level and
expects it on the escape VC 16 cycles after its arrival; with that bit
inverted in a scratch copy it left after 18 cycles and failed. Not run: the
change's own mutant draw on the new bench, which the release run makes.
