B1, B4, B5: sign-off of the routed partition
============================================

Sign-off 1.6d on the layouts of ``runs/b1_backend.rst``, from a scratch copy
of ``signoff/rip_port.toml`` in ``build/backend/`` whose ``[files]`` are
the flow's outputs (the same paths as the committed file):
``build/rip_port/1_synth.v``, ``build/rip_port/final.def`` and
``build/rip_port/final.gds``.

B1: timing and layout
---------------------

``signoff run build/backend/rip_port.toml --only timing,layout -j 8 --out build/signoff/rip_port_tl``
(16 minutes)::

    PASS  placement, grid, parasitics, electrical, slack, corners, macros, routing, power,
          exceptions, constrained, clocks, sdc
    FAIL  ir           0 of 2 items passed, 830 s
            fail drop/VDD: 0.46671 % (at most 0.3), 3.27 mV at sram_clock_buffer_3 (89.586, 64.53)
            fail drop/VSS: 0.38257 % (at most 0.3), 2.68 mV at sram_clock_buffer_1 (64.53, 64.8)
    SIGNOFF FAIL rip_port (not signed off): 13 passed; failed: ir

Setup +57.7 ps (SS), hold +23.7 (SS), +14.8 (TT), +8.2 ps (FF), clock
latency 236 ps, skew 36 ps, port skew 13.6 ps, clock slew 33 ps (TT),
67.4 mW. The flow read hold at FF as +8.2 ps too, and setup at SS 33 ps worse
than sign-off.

Diagnosis: only 50 VDD pins of 236,659 were over 0.3%, all around the
SRAM clock buffers, in the top two rows of the channels. There each buffer
drives two 25 fF SRAM clock pins at the clock rate. The other cells in the
channels dropped 0.1 to 0.3 mV.

B4: the whole sign-off
----------------------

B4 moved the buffers 6 um down the channel.
``signoff run build/backend/rip_port.toml -j 8 --out build/signoff/rip_port_full``
(21 minutes)::

    PASS  lock, size, design, grid, parasitics, electrical, slack, corners, placement, lvs,
          crossings, routing, macros, coverage, bench, exceptions, clocks, constrained, sdc,
          power, gatesim, drc
    FAIL  structure    5 of 6 items passed
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input":
            route_entry[42], route_entry[43], route_entry[44], route_entry[45], route_entry[46] and 17 more
    FAIL  equiv        4 of 6 items passed
            fail outputs: 4 of 309 outputs differ from the synthesised netlist: scan_out[0..3]
            fail registers: 6759 of 6759 registers' next states differ from the synthesised netlist
    FAIL  rtl          4 of 6 items passed (the same two items, against the RTL)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.63486 % (at most 0.3), 4.44 mV at sram_clock_buffer_3 (89.586, 59.13)
            fail drop/VSS: 0.38029 % (at most 0.3), 2.66 mV at sram_clock_buffer_1 (64.53, 58.86)
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    ERROR record       runs/signoff.csv has no row for rip_port: run once with --record, and commit it
    SIGNOFF FAIL rip_port (not signed off): 22 passed; failed: mutants, equiv, rtl, structure, ir, record

Setup +53.9 ps (SS), hold +17.1 (SS), +13.7 (TT), +7.2 ps (FF), clock
latency 222 ps, skew 28 ps, port skew 10.6 ps, clock slew 26 ps, 31,159
cells, 4,758 um2, utilization 51.9%, 225 mm of wire, 0 router violations,
drc and lvs pass, 67.4 mW.

Diagnosis and next fixes:

- ir (the flow's): 6 um lower the drop grew to 4.44 mV. The rails in a
  channel join the grid only through the channel's own vias, so the whole
  channel is weak, not only its top. B5 puts the buffers (``BUFx16f``) 1.5 um
  below the macro row, under the pins, and spreads their feeds over tree nets
  so that no register branch carries more than two of them.
- equiv and rtl: the scan flops that the flow swaps in and stitches are not in
  the synthesised netlist. With this entry in a scratch copy
  (``build/backend/rip_port_inserted.toml``), ``--only equiv,rtl`` passed both
  (6 of 6 each, compared with scan_en = 0; ``build/signoff/rip_port_eq``)::

      [[inserted]]
      hold = { scan_en = 0 }
      ports = ["scan_in*", "scan_out*"]
      stage = "layout"
      reason = "scan flops are swapped in after the floorplan and stitched after global placement"

  ``signoff/rip_port.toml`` needs it; the flow does not own that file.
- structure: 22 route-entry inputs are unread by the RTL (an
  ``[[allow]] what = "unread_input"`` with the reason, or an RTL change).
- mutants (80%, 85% needed) and record (a ``--record`` run) belong to the
  bench and to the final sign-off.

B5: timing and layout
---------------------

``signoff run build/backend/rip_port.toml --only timing,layout -j 8 --out build/signoff/rip_port_tl5``
(15 minutes)::

    PASS  placement, grid, macros, electrical, parasitics, corners, slack, routing, power,
          exceptions, constrained, clocks, sdc
    FAIL  ir           0 of 2 items passed, 860 s
            fail drop/VDD: 0.34143 % (at most 0.3), 2.39 mV at u_flit_store.g_slice[0].u_escape.u_macro (70.276, 52.848)
            fail drop/VSS: 0.32957 % (at most 0.3), 2.31 mV at u_flit_store.g_slice[0].u_escape.u_macro (70.276, 52.848)
    SIGNOFF FAIL rip_port (not signed off): 13 passed; failed: ir

Setup +59.3 ps (SS), hold +24.3 (SS), +13.9 (TT), +7.4 ps (FF), clock
latency 221 ps, skew 24.9 ps, port skew 9.2 ps, clock slew 26 ps, 31,739
cells, 4,811 um2, utilization 52.3%, 0 router violations, 67.6 mW.

Diagnosis: the SRAM clock buffers now drop 1.4 to 1.7 mV. Only four points
per net are over the limit: the four ``fakeregfile_64x64`` macros, each
taken at its centre (1.5 mW each, from ``[power.macro_mw]``). The adaptive
macros (2.5 mW, taller) stay under it. In B1 and B4 the same macros stood
behind the buffers' larger drops.

Next fix: the supply grid over the escape macros (``flow/power.tcl``). Their
M4 bars reach the M6 straps (pinned, 5.4 um pitch) only through the M5 macro
straps. Denser or wider M6 straps over the macro row, or a second M5 to M6
connection inside the macro grid, would help. M6 is the only horizontal layer
above the macros and carried the last global-route overflow, so judge that
change at global route before routing.

The routed layout of B5 was rebuilt once after the sign-off, with comment
changes in the flow scripts only. ``final.def`` and ``final.v`` came out
the same byte for byte. ``final.gds`` differs only by the date that KLayout
writes.
