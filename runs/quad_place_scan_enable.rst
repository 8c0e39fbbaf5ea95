Top placement: scan enable in the flow's mode
=============================================

The flow reads the constraints without a sign-off mode: functional clocks
with ``scan_en`` left free, so that shift paths get hold repair. That mode
also timed ``scan_en`` itself at the 1,111 ps period, into about 4,700
scan-enable pins and the four partitions. After the route tables moved, the
placement repair tore up the scan-enable tree and rebuilt it around that
setup check::

    scan_en (in)                  359.8
    scan_enable_buffer_0_77/Y     411.8
    ... 14 buffers ...
    u_port3/scan_en              1013.1   required 739.4   slack -273.7

Sign-off never times this: functional mode holds ``scan_en`` at 0 and shift
mode at 1. ``scan_en`` changes only in shift, where 70% of the 10 ns period
remains after its port budget.

Two changes followed. The scan-enable tree now gives each partition its own
buffer at its pin, and the scan enable no longer counts as a north input when
cells are assigned to the north strip, since it reaches every band. In the
flow's mode only, both SDCs bound paths from ``scan_en`` to 7 ns with
``set_max_delay`` in place of the functional period.

=================================================  =========  ========  ========
run                                                flow WNS   flow TNS  func WNS
=================================================  =========  ========  ========
route tables at the west end                       -273.7     -76,229   not run
own buffer per partition, scan_en no north input   -137.1     -1,140    -2.3
scan_en bounded to 7 ns in the flow's mode         +90.9      0         +90.9
=================================================  =========  ========  ========

A clean rebuild of the last run from synthesis, whose netlist changed with
the constraints, missed by 37 ps on a path that crossed ``u_port0`` and
``u_port1`` twice in one cycle::

    u_request_fifo.read_binary[2]  (centre band)     53.9
    ... select decode, 12 buffers ...               609.9
    _34130_ (read multiplexer, north strip)          680.9
    ... 10 buffers ...
    u_ring_agent.stage_data[25]/D  (centre band)    1052.0   slack -37.2

The read pointer of the ring-to-core FIFO is a core register, so it stayed in
the centre band while the multiplexer it selects sat in the north strip. Both
FIFOs are now units of the north strip (``north_units`` in
``flow/rip_quad.tcl``), so only the read data, the pop and the valid cross, in
different cycles. The worst path is then inside the allocator model, with no
long wire on it.

=================================================  =========  ========  ========
run                                                flow WNS   flow TNS  func WNS
=================================================  =========  ========  ========
clean rebuild, read pointer in the centre band     -37.2      -62.2     -37.2
both FIFOs in the north strip                      -3.6       -3.6      -3.6
=================================================  =========  ========  ========

In the final run shift mode had +557.2 ps, hold was -59.8 ps before hold
repair (ring inputs, whose hold uncertainty is 100 ps against a minimum input
delay of 0), and the global router found no overflow (591,000 um of wire).
``signoff run --early`` on the placed DEF passed lock, placement, exceptions,
constrained and sdc in both modes.
