Release run S1
==============

S1 is one ``make signoff`` from a clean clone of commit 7f88c09, with an
empty build folder and ``SIGNOFF_ARGS=--record``, limited to the steps of
the frozen levels (synthesis to GDS of both levels, the sign-off command at
both, the scan shift through every chain, the four-state run and the own
checks). S1E is the steps of the late change, run by ``make signoff`` in the
same clone after it was brought to commit fecd3f9, which changes only the
change's files; the frozen levels' stages found their inputs unchanged and
did not rebuild. Both ran on 15 cores, up to three steps at once, each
sign-off run on 6 cores (8 for the second top run of the change).

Verdicts
--------

=====================  ======================  ==========================================
Level                  Verdict                 Open or failed
=====================  ======================  ==========================================
``rip_port``           SIGNOFF PASS            none (28 checks passed)
``rip_quad``           SIGNOFF OPEN            goals: ``bench_min_port_gbps`` 229.75
                                               against 230 (pending row)
``rip_port_eco``       SIGNOFF PASS            none (29 checks passed)
``rip_quad_eco``       SIGNOFF OPEN            goals: ``bench_min_port_gbps`` 229.75
                                               (pending row); its own layout, netlist,
                                               clock tree and logic 0 changes
=====================  ======================  ==========================================

The step ``signoff_quad`` of make counts OPEN as a failure, since only
SIGNOFF PASS signs a level off. The scan shift passed through 4 chains of
the partition and 19 of the top, on both the frozen and the changed
netlists, and the four-state run passed.

The first top run of the change stopped when the machine's disk filled
(``No space left on device`` while the drc check wrote its windows), and
the change's own checks failed for the same reason; both were started
again from the same layout. The disk was filled by scratch builds outside
the project, which were removed. The second top run of the change gave
SIGNOFF OPEN (29 checks passed): setup +61.9 ps, hold +10.1 ps, drop 1.536%
at 294.0 mW. The change's own checks (flat timing after the change) had not
ended when this record was written.

Figures
-------

=================================  ==============  ==============  ==============
Figure (sign-off command)          rip_port        rip_quad        rip_port_eco
=================================  ==============  ==============  ==============
Setup slack, SS (ps)               +56.5           +62.1           +33.5
Hold slack, FF (ps)                +7.1            +10.1           +7.5
Port skew (ps)                     18.4            9.6             19.0
Die area (um2)                     13,315          72,596          13,315
Utilization (%)                    52.83           --              54.00
Static drop, worst rail (%)        0.276           1.536           0.276
Power, workload, TT (mW)           67.34           293.0           67.60
Synthesized cells                  24,839          27,663          25,543
Placed cells                       31,859          45,052          33,403
Mutants caught (%)                 90              93.3            90
Lines, branches covered (%)        100, 100        100, 100        100, 100
DRC violations, router             0               0               0
=================================  ==============  ==============  ==============

The top's drop is 1.536% on VDD and 1.456% on VSS, with each partition
counted at the 67.34 mW of its own run; the worst points are the route table
copies. The change's partition added 1,581 cells, removed 37 and moved 5
(its goals allow 2,000, 100 and 5).

Pin-by-pin compare of the change, the ``[frozen]`` items of
``signoff/rip_port_eco.toml`` against the frozen routed DEF::

    frozen pass ports | 0 changes
    frozen pass pins | 0 changes
    frozen pass pin_order | 0 changes
    frozen pass outline | 0 changes
    frozen pass clock_tree | 0 changes
    frozen pass placement | 0 changes
    frozen pass listed | 0 frozen.except names that match no change

Own checks of the frozen levels
-------------------------------

Flat timing, both netlists with the sign-off command's parasitics, worst
slack in ps (``build/own_checks/logs/flat_timing.log``)::

    func   slow    setup     49.66     hold  24.61
    func   fast    setup    264.38     hold   7.14
    shift  slow    setup    540.16     hold  24.61
    shift  fast    setup    736.00     hold   7.14

Flat clocks: port registers within 24.4 ps (slow) and 14.2 ps (fast) of the
mean, against 30 ps. SLVT share 3.12% in the partition, 4.25% in the top,
3.42% over the whole design, against 35%. Utilization 50.50% placed and
52.83% routed (52.5 to 53.5%). Channels: 2, each at most 12 um. Scan and
four-state runs pass.

The clock-slew check fails at one pin, and with it ``make signoff``::

    clock_slew: rip_port func slow clk: 7300 tree pins, worst 75.51 ps at u_flit_store.g_slice\[3\].u_adaptive.u_macro/rclk, limit 60.00 ps, 1 over
    clock_slew: rip_quad func slow clk: 4191 tree pins, worst 52.13 ps at partition_clock_trunk_buffer/A, limit 60.00 ps, 0 over
    clock_slew: rip_quad func slow ring_clk: 870 tree pins, worst 41.90 ps at clkbuf_1_0__f_ring_clk/A, limit 60.00 ps, 0 over

The pin's net, ``sram_clock_12`` from ``sram_clock_buffer_12``, is routed
over 37.8 um, 20.1 um of it on M3 and 12.7 um on M5: the buffer stands below
the macro row and the clock pin 21 um up the SRAM's pin edge, and the
router took M3 for most of the climb. Runs F4 and QF2 had 51.2 ps on the
same kind of net. No fix has been run; a layer rule that keeps the SRAM
clock nets on M5 and above, or a buffer level with the pin, is the next
step. The item is listed in ``signoff/pending`` as ``own_clock_slew``.

Release bars
------------

``signoff run CONFIG --release`` ran on S1's layouts after the whole runs
(``build/signoff/release_rip_port``): ``rip_port`` gives SIGNOFF PASS (29
checks). The top's release run had not ended when this record was written;
with the workload goal open it cannot pass the release bars.

Not run
-------

``make signoff`` as one invocation from an empty folder for the frozen and
the changed levels together: S1 and S1E split it in two, and S1E reused S1's
frozen builds. The hand-off sets (``make handoff``) were not built from S1.
