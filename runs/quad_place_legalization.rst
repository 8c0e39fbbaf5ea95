Top placement: slew after legalization
======================================

These runs used a timing view of the partition written from its interim
placement (its RTL without the selection unit), in place of the early
abstract, and the same interim models of the allocator and credit counters.
With a real partition view the top missed by 32 ps on one path, and the
electrical report found 3,533 pins over the 320 ps slew limit, although
the slew repair had found only 35 to 51 before it inserted its buffers::

    u_config.stall_limit[5]/QN     38.2 fF   slew 492.8   215.1
    _27236_/Y (CKINVDCx16)                                346.4
    ...
    rebuffer16121/Y (BUFx2)        45.1 fF   slew 170.5   564.1
    u_port3/cfg_stall_limit[5]               slew 509.4   724.0

Legalization had moved cells by up to 260 um. The placement stage added
every new buffer whose loads all lay in the north strip to the north strip's
group, so a repeater of a long net between the strip and the centre band was
pulled into the strip, and the net was long again. A second slew repair
after the setup repair changed nothing, since the same assignment followed
it.

Cells added after placement now join the north strip group only where they
stand in the strip (``assign_north_by_place``). The connection rules still
decide the group at the floorplan, before any cell is placed. A slew repair
also follows the setup repair, which takes buffers out of nets that are not
critical.

=========================================  ========  ========  =========  ===========  ============
run                                        WNS (ps)  TNS (ps)  hold (ps)  slew faults  largest move
=========================================  ========  ========  =========  ===========  ============
partition view, buffers assigned by loads  -32.5     -32.5     -58.6      3,533        195 um
slew repair after setup repair             -240.2    -5,160    -55.1      3,565        260 um
buffers assigned where they stand          +67.2     0         -62.3      0            62 um
same, early partition abstract             +43.7     0         -64.5      0            not read
=========================================  ========  ========  =========  ===========  ============

With the partition view the last but one run also had +313 ps in shift mode,
2 gcells of global-route overflow (552,000 um of wire), and a static drop of
1.31% on VDD and 1.74% on VSS. Hold is before hold repair; the clock tree and
routing were not run.
