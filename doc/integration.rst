Falkenberg-RIP integration
==========================

Falkenberg-RIP is delivered as one hardened top (``rip_quad``) that holds
four copies of one hardened port partition (``rip_port``). You place the top
as one block. The partition is already placed inside it, and you need its
views only for flat timing and for checks inside the top.

The pins and the requirements on the parts of the switch around the quad are
in *Falkenberg-RIP interface*. The function, floorplan and derivations are in
*Falkenberg-RIP specification*.

Hand-off views
--------------

For each of ``rip_port`` and ``rip_quad`` you receive the GDS, a LEF
abstract, Liberty timing views for the slow, typical and fast corners, the
final netlist, SPEF for each corner and the SDC of each mode (``func`` and
``shift``). The partition budgets and the flat timing reports across both
levels come with them. Each set is delivered twice, before and after the
late change to the stall timer, and the partition's pins are the same in
both.

Make builds a level with ``make LEVEL=NAME TARGET`` and writes it under
``build/NAME/``. ``make LEVEL=NAME views`` collects the hand-off views of a
routed level in ``build/NAME/views/``, with a list of their SHA-256 sums:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - File in ``build/NAME/views/``
   * - GDS, the kit's cells streamed in; the top's holds the partition's
     - ``NAME.gds``
   * - LEF abstract: pins, supply pins, blocked layers
     - ``NAME.lef``
   * - Liberty timing views, each corner written in a session of its own from
       the routed layout with its extracted wires and propagated tree, and
       without input driving cells
     - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
   * - final netlist
     - ``NAME.v``
   * - SPEF of the routed layout; one set of extraction rules serves every
       corner
     - ``NAME.spef``
   * - SDC of each mode, written from the routed layout
     - ``NAME_func.sdc``, ``NAME_shift.sdc``

The sources of the constraints are ``constraints/rip_port.sdc`` and
``constraints/rip_quad.sdc``, whose mode ``SIGNOFF_MODE`` chooses (``func``
or ``shift``). The flat timing reports across both levels come from ``make
own_checks`` (``build/own_checks/flat/``).

Floorplan and pins
------------------

The top is 207.306 um wide and 350.19 um tall (run QF2), with the four partitions
stacked from north to south in port order. ``u_port0`` and ``u_port1`` are
placed R0, and ``u_port2`` and ``u_port3`` are mirrored (MX). The bands are
listed in *Falkenberg-RIP specification*, section Floorplan.

=======  =====  ===========================================================
Edge     Layer  Pins
=======  =====  ===========================================================
west     M4     flit inputs and credit outputs of each port, level with the
                partition pins that they feed, and ``clk`` and ``rst_n`` in
                the middle of the centre band
east     M4     flit, valid and port outputs and ready inputs of each port,
                level with the partition pins, and the downstream credit
                inputs over the middle 84% of the centre band
north    M5     from west to east over 33 to 95% of the width ``scan_en``
                and ``scan_in``, ``scan_out``, the ring inputs and
                ``ring_node_id``, ``ring_clk`` and ``ring_rst_n``, and the
                ring outputs
south           none
=======  =====  ===========================================================

The top routes its signals on M2 to M7, and M8 and M9 carry its power mesh.
The partition routes its signals on M2 to M6 and has its power pins on M6.
M1 carries rails only.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``ring_clk`` (250 MHz) are asynchronous to each other.
In scan shift mode both run at 100 MHz. The core clock root is in the
centre band, so drive ``clk`` at the west edge. The ring clock stays in the
north strip.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
synchronized inside the quad. Hold each reset for at least its minimum length
(see *Falkenberg-RIP specification*, section Clocks and resets). A core reset
is a link reset, so the switch must reset the link partners' credit state with
it, within the release skew that *Falkenberg-RIP interface*, section
Requirements on the link partners, allows.

Requirements on the switch
--------------------------

The quad streams at one flit per cycle only when the switch meets the
requirements in *Falkenberg-RIP interface*, sections Ring messages,
Requirements on the link partners and Requirements on the switch. They cover
the following:

* the credit allotment of every output VC to every quad, which must cover
  the credit round trip
* an output-side buffer for each quad and output VC, whose slots the
  downstream credits count, and which sends one whole packet at a time onto
  each downstream VC
* acceptance order, which is kept only among the flits of one quad
* the initial credit return of the output side after reset, which follows
  the same rule as the quad's on its west links
* the number of ring reads outstanding at each quad

The route tables are not reset, so the ring master must write all 128
entries of every quad before traffic starts.

Partition budgets
-----------------

The partition's port budgets are derived from the top's in *Falkenberg-RIP
specification*, section Port budgets. The partition's sign-off configuration
holds them, and its timing views are written with the same constraints
without the driving cells of the inputs, which would otherwise be counted
into every arc of the views.

Power
-----

The static IR-drop limit of 2.5% per rail is shared between the levels,
because their drops add. The top takes 2.2% and the partition 0.3%. For IR,
each 128 x 64 SRAM counts 2.5 mW and each 64 x 64 SRAM 1.5 mW.

*Falkenberg-RIP specification*, section Static IR drop, gives the drop of
both routed levels. The top is fed from bumps of 16 x 16 um
on a 50 um grid for each rail. The two grids are offset by 25 um both ways, so
the nearest bump of the other rail is 35 um away. The M9 straps (1.6 um wide,
VDD at x = 7.54 + 10k um and VSS at x = 2.54 + 10k um) and the M8 straps at
the same pitch in y put two straps of each rail under every bump. The IR
analysis models each bump as six sources, on its two M9 straps at the bump
centre and 6 um either side along the strap, each kept on the strap's piece
under the pad. The bumps below are the same on the top's floorplans of
211.356 and 207.306 by 350.19 um (runs quad-21 and QF2), and
``scripts/power_sources.py`` writes it into the top's sign-off configuration
from the power grid stage. Coordinates are from the lower left corner of the
top:

=====  =====  ==============================  ====================================
Rail   Bumps  Bump centres x (um)             Bump centres y (um)
=====  =====  ==============================  ====================================
VDD    28     12.5, 62.5, 112.5, 162.5        16.5, 66.5, 116.5, 166.5, 216.5,
                                              266.5, 316.5
VSS    28     37.5, 87.5, 137.5, 187.5        41.5, 91.5, 141.5, 191.5, 241.5,
                                              291.5, 341.5
=====  =====  ==============================  ====================================

Sign-off status
---------------

The partition is signed off: its whole sign-off run passes (run P6, SIGNOFF
PASS), with setup slack of +53.7 ps at the slow corner, hold slack of +7.1 ps
at the fast corner, port skew of 8.9 ps and a static drop of 0.276%. The top
is routed and streamed to GDS (run Q3). Its whole run passes every check but
three, which stay open in ``signoff/pending``: the workload goal (229.52 Gb/s
against 230), and the power and ir checks, which stop on the locked power
entry for the 64 x 64 SRAM, a macro that stands only inside the partitions.
The own drop estimate of the routed top from the bumps above, with each
partition at its own sign-off power of 67.6 mW, is 2.08% on VDD and 1.35% on
VSS. Flat timing across both levels, with each partition's SPEF read by path,
passes in both modes at the slow and fast corners: setup +61.2 ps, hold +7.1
ps, and +62.8 ps and +21.0 ps on paths across the partition pins. The scan
shift check passes through every chain of the routed partition and the
routed top, and the four-state check finds no unknown control output after
reset on the RTL.

One throughput case is a known miss. A stream of two-flit packets from one
input VC on one escape output VC stays below the specification's 230 Gb/s,
as *Falkenberg-RIP specification*, section VC allocator, derives.

The late change to the stall timer will follow sign-off as an ECO on the
routed partition, with the outline, the pin positions and the top frozen,
and both levels and flat timing re-close under the same limits.
