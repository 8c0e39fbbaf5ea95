Top placement: routing past the partitions
==========================================

Same conditions as the north strip runs: slow corner, ideal clocks, interim
models of the allocator and credit counters, early partition abstract. Over
a partition the top has only M7, which runs north to south, so every
east-west wire must turn in a band, a channel or a side gap.

Port buffers outside the side gaps
----------------------------------

The global router left 1,840 gcells of overflow, most of it beside the west
end of ``u_port0``. About 110 flit port buffers of the west links and 120 of
the east links had been moved out of the 4.9 um side gaps into the channels
and the centre band, up to 183 um away, although the gaps had room::

    after buffer_ports:   input11874 at (0.54, 267.33)
    after legalization:   input11874 at (16.20, 248.94)

The legalizer moved cells out of the soft blockages that keep logic out of
the gaps. The blockages are now released after global placement
(``flow/quad_place.tcl``), so port buffers and repeaters stay in the gaps
while no logic was placed there. Overflow fell to 1.

Pin order on the north edge and the route tables
------------------------------------------------

Functional mode times ``scan_out`` at 30% of the core period. With the scan
pins at the east end of the north edge, ``u_port0/scan_out[3]`` missed by
22 ps. The scan pins now sit above the partitions' scan pins (33 to 52% of
the width). Ring pins west of them drew the ring node and its FIFO to the
north-west corner, and their wires into the centre band ran down the west gap
through the flit pins' M4 tracks (5,960 gcells of overflow), so the ring pins
now follow east of the scan pins (438).

A cell that drives only north cells now joins the north group too, which
moved the FIFO's scan-enable buffers out of the west gap. The centre band
then overflowed by 1,954 gcells over the two route tables, whose obstructions
on M1 to M4 leave only M6 for east-west wires there. The tables now stand at
the west end of the band, west of the lookup pins, and nothing crosses them.

=========================================  =========  ========  =========  ========
run                                        WNS (ps)   TNS (ps)  hold (ps)  overflow
=========================================  =========  ========  =========  ========
side gaps released after placement         -21.6      -76.3     -71.4      1
scan pins above the partitions' scan pins  +72.3      0         -51.6      5,960
ring pins east of the scan pins            +29.6      0         -51.9      438
cells driving only north join the north    +4.5       0         -53.0      1,954
route tables at the west end               -273.7     -76,229   -51.9      0
=========================================  =========  ========  =========  ========

The last row's slack is the scan enable in the flow's own mode, which the
scan enable record follows up. Overflow is the global router's total on M2
to M7.
