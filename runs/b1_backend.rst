B1 to B5: clock tree, routing and final views
==============================================

B1 to B5 are the first runs of the partition past placement: ``make gds``
(stages ``cts``, ``groute``, ``route``, ``eco``, ``final``, ``gds``) on the
RTL committed at 01:09 (``rtl/port/rip_head_stage.sv`` with the late
read-ahead; every input of ``build/rip_port/1_synth.sum`` matches it), at SS
and FF with the macros' typical views in both corners,
``constraints/rip_port.sdc`` in the flow's mode, 8 threads (B2 and B3: 4,
in ``build/backend/b2``; the same settings gave the same figures on 4 and 8).

Clock tree
----------

- ``clk`` enters at the middle of the south edge. The tree is built of LVT
  ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers, with no inverters, a skew bound of 25
  ps and a 50 ps slew aim at the register pins. Clock wires are estimated on
  M5 (``set_wire_rc -clock -layer M5``).
- The 16 SRAM clock pins (``rclk``, ``wclk``) are taken off ``clk`` before
  the tree. Afterwards each SRAM gets one ``BUFx12`` beside its pins, fed from
  the register tree net whose driver switches about 60 ps before the
  registers' mean arrival. The choice is made twice: once with an assumed
  buffer delay, then with the delay measured.
- The first try hung the pins straight on tree nets. Four 25 fF pins on one
  net slowed that branch's registers by 60 ps. That raised the spread to
  109 ps, and hold repair then stopped at its limit of 5,822 buffers. One
  buffer for each pair of SRAMs still had 74 ps of delay and a 104 ps slew
  at SS (93 fF), so each SRAM now has its own buffer.
- After the tree, the SDC is read again with ``clock_tree_built`` set, so that
  port budgets count from the propagated mean arrival, then setup and hold are
  repaired (hold margin 6 ps, the 4 to 6 ps by which flat timing at the top
  read a block's hold worse).

Routing
-------

- Global routing on M2 to M6 (clock M4 to M6), 25% of each layer kept back,
  M6 10%. With 25% on M6, 10 gcell edges overflowed by one track each (all
  on M6, over the macro row, where M6 is the only horizontal layer above the
  macros). With 15% and 20% on M6, 2 and 6 edges overflowed. With 10% on M6,
  overflow is 0 in both routing passes of the stage.
- The first detailed route left 320 violations (EOL, spacing and corner
  spacing on M4), all at the pins of ``g_slice[2].u_adaptive``. That pair stood
  at another offset to the M5 tracks than the other three, and only that pair
  failed. ``flow/floorplan.tcl`` now snaps each pair to a 0.432 um grid, where
  sites (0.054) and M5 tracks (0.048) meet, at the offset of a pair that routed
  clean (``pair_grid``, ``pair_grid_offset`` in ``flow/rip_port.tcl``). With
  that change detailed routing ends with 0 violations.
- The estimates before routing put the clock later than extraction does
  (mean 276 ps at global route, 253 ps extracted). So ``flow/eco.tcl``
  repairs hold once more on the extracted, routed layout (SPEF read at each
  corner). Only the new and resized cells may move, and the nets on them are
  routed again. ``extract_parasitics`` alone gives the timer no wires in this
  router (LPN-0014): the stages write the SPEF and read it back at each corner.
- Fill: ``FILLER`` and ``FILLERxp5`` of each threshold voltage (the
  placer keeps one implant between neighbours), no decap cells after routing.
- GDS: the final DEF streamed by KLayout with the platform's layer map (in
  ``asap7.lyt``), LEF paths written relative to the DEF's folder, the L, SL
  and R cell GDS merged, and ``fakeregfile.*`` allowed to stay empty.

B2: scan chains end on ungated flops
------------------------------------

In B1, ``scan_out[1]`` came from ``u_head_stage.g_vc[3].head_value[101]``, a
register behind a clock gate. ``flow/scan_stitch.tcl`` now moves the nearest
ungated flop to each end of every chain. B2 is B1 with that change, in
``build/backend/b2``. The other gated registers on port paths come from the
RTL: ``grant_vc[0..2]`` is captured by ``u_egress.g_entry[0..2].value[256..258]``,
which sit behind a clock gate (9 registers).

B3, B4: a tree without a skew bound, SRAM buffers lower
-------------------------------------------------------

- B3: the tree's skew bound (``-max_skew 25``) and slew aim are options of
  this router alone. Without the bound and with ``set_max_transition -clock_path 50``
  in their place, the router spent no skew on purpose. Register arrivals then
  spread 24 ps after the tree (B2: 49 ps), with 470 fewer hold buffers, but
  494 clock buffers (B2: 225). The stage now uses OpenROAD's options only.
- B1's sign-off failed IR (``runs/b1_signoff.rst``): the worst drop sat at the
  SRAM clock buffers, in the top two rows of the channels (2.6 to 3.3 mV),
  where the other cells in the channels dropped 0.1 to 0.3 mV. B4 places each
  buffer 6 um below its SRAM's clock pins. A first try below the macro row
  (a ``BUFx12`` 33 um from the pins, feeds chosen by arrival and distance
  alone) put 95 to 106 ps into buffer and wire, and spread the SRAM leads
  from 38 to 95 ps. It was set aside at the tree stage, and B5 takes it up
  again.

B5: SRAM clock buffers below the macro row
------------------------------------------

B4's sign-off failed IR at the SRAM clock buffers once more, with more drop
(4.44 mV, ``runs/b1_signoff.rst``): the whole channel is weak, not only its
top. B5 places each SRAM's buffer, now a ``BUFx16f``, 1.5 um below the
macro row under its pins. It feeds each buffer from a tree net that meets the
target within 25 ps. Each SRAM buffer already on a net adds 10 ps to that
net's cost, so that no register branch carries them all. Without that share,
all eight hung on one net, which slowed its registers and spread the arrivals
over 40 ps (24 ps with it). Buffer and wire take 82 to 98 ps, and the SRAM
clocks lead the registers' mean by 64 to 70 ps after routing.

Figures
-------

============================  =================  =================  =================  =================  =================
Figure                        B1                 B2                 B3                 B4                 B5
============================  =================  =================  =================  =================  =================
Placement WNS / hold          +61.7 / +5.0 ps    +65.1 / +5.2 ps    +65.1 / +5.2 ps    +65.1 / +5.2 ps    +65.1 / +5.2 ps
Tree: buffers, latency        310, 240-255 ps    225, 219-241 ps    494, 227-249 ps    494, 227-249 ps    494, 227-249 ps
After the tree WNS (SS)       +41.9 ps           +31.4 ps           +36.3 ps           +36.4 ps           +35.0 ps
Spread after the tree         38.2 ps            48.7 ps            23.5 ps            23.7 ps            23.4 ps
Hold buffers: tree, GR, ECO   3,033 / 570 / 438  2,943 / 450 / 504  2,413 / 513 / 515  2,400 / 510 / 539  2,821 / 683 / 525
Global route overflow         0                  0                  0                  0                  0
Router violations             0 (ECO: 0)         0 (ECO: 0)         0 (ECO: 0)         0 (ECO: 0)         0 (ECO: 0)
Final WNS / TNS (SS)          +24.8 / 0 ps       +48.4 / 0 ps       +36.4 / 0 ps       +37.6 / 0 ps       +39.5 / 0 ps
Final hold SS / FF            +23.7 / +8.2 ps    +21.0 / +9.2 ps    +18.7 / +8.1 ps    +19.5 / +8.1 ps    +23.7 / +8.2 ps
Mean clock arrival (SS)       252.9 ps           228.8 ps           239.8 ps           239.9 ps           237.8 ps
Register arrival spread       40.3 ps            46.1 ps            28.8 ps            29.1 ps            29.2 ps
Port registers from the mean  14.6 ps (1,096)    14.4 ps (1,096)    10.8 ps (1,096)    11.1 ps (1,096)    8.9 ps (1,096)
SRAM clock lead               58 to 75 ps        47 to 65 ps        61 to 72 ps        60 to 71 ps        64 to 70 ps
Standard cells / area (um2)   31,522 / 4,813     31,338 / 4,776     31,151 / 4,757     31,159 / 4,758     31,739 / 4,811
Utilization (with macros)     52%                52%                52%                52%                52%
Gated port registers          10                 9 (RTL)            9 (RTL)            9 (RTL)            9 (RTL)
============================  =================  =================  =================  =================  =================

Final figures are on extracted wires (SPEF at each corner). Utilization is
``report_design_area``'s, macros included. The cell count leaves out taps
and fill. The spread is that of the latest rising arrival over all register
clock pins at SS. B5 is the layout in ``build/rip_port`` (``final.def``,
``final.gds``, ``final.v``); B4's summaries are kept in ``build/backend/b4``.

Sign-off
--------

See ``runs/b1_signoff.rst``.
