Falkenberg-RIP specification
============================

Falkenberg-RIP is the input-port quad of a 32-port flattened-butterfly
cluster switch. It holds four input ports with adaptive routing and an escape
virtual channel (VC), and the logic that the four ports share. It is built in
ASAP7 for 900 MHz at the slow corner, and a switch carries eight quads.

The quad top (``rip_quad``) instantiates four hardened port partitions
(``rip_port``, instances ``u_port0`` to ``u_port3``) with no parameter
override. Every size parameter is in the package ``rip_pkg``.

.. note::

   This draft fixes the interfaces and rules that the RTL, the testbench and
   the reference model share. Sections marked *derivation* give the numbers
   that the floorplan and constraints use.

Parameters
----------

========================  ======  =============================================
Parameter                 Value   Meaning
========================  ======  =============================================
``ADAPTIVE_VCS``          4       adaptive VCs per link (3 to 6 allowed)
``NUM_VCS``               5       ``ADAPTIVE_VCS + 1``
``ESCAPE_VC``             4       VC number of the escape VC
``ADAPTIVE_DEPTH``        32      entries per adaptive VC, floor(128 / ``ADAPTIVE_VCS``)
``ESCAPE_DEPTH``          64      entries of the escape VC
``OUTPUTS``               32      switch outputs
``CREDIT_W``              7       downstream credit counter width
========================  ======  =============================================

Flit
----

=============  ==========================================================
Bits           Field
=============  ==========================================================
[255:0]        data. A head carries the destination switch in [6:0] and
               the destination terminal in [11:7].
[258:256]      VC (0 to ``ADAPTIVE_VCS - 1`` adaptive, ``ESCAPE_VC`` escape)
[259]          head
[260]          tail (a single-flit packet has head and tail set)
[263:261]      misroute mask, one bit per dimension
=============  ==========================================================

The quad forwards data, head, tail and mask unchanged, with two exceptions.
The VC field of every forwarded flit is the output VC that the allocator
granted to the packet. When the packet takes a non-minimal hop in dimension
``d``, bit ``d`` of the mask is set in every flit of the packet.

Clocks and resets
-----------------

``clk`` runs at 1.111 ns and ``ring_clk`` at 4.0 ns, asynchronous to each
other. In scan shift mode (``scan_en`` = 1) both run at 10 ns.

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is
synchronized by two flip-flops in its own domain. Every flip-flop is reset
synchronously. The top registers the synchronized core reset once per
partition, and each partition registers it once more, so a port leaves
reset 4 ``clk`` edges after the first edge at which ``rst_n`` is sampled
high. The ring-to-core and core-to-ring FIFOs are held in reset while either
reset is active, on both sides (see `Ring node`_).

=================  =====================  ========================================
Reset              Minimum low time       Reason
=================  =====================  ========================================
``rst_n``          32 ``clk`` cycles      covers the link partners' release skew
                                          (8 cycles) plus the link latency (4
                                          cycles), and three ring cycles (12 ns)
``ring_rst_n``     4 ``ring_clk`` cycles  covers both synchronizers
=================  =====================  ========================================

While a domain is in reset no port behind it accepts a transfer:
``westN_valid``, ``eastN_ready``, ``east_credit_valid`` and ``ring_in_valid``
are ignored, and ``eastN_valid``, ``westN_credit_valid`` and
``ring_out_valid`` are 0. A core reset clears all credit state of the quad,
so it is a link reset: the link partners must reset their credit state with
it. A ring write that arrives while either domain is in reset is lost.

Link initialization
-------------------

After reset every credit counter on both sides of a link is zero. Each port
returns its whole buffer, 32 credits for each adaptive VC and 64 for the
escape VC, one credit a cycle. The first credit is returned exactly 16 cycles
after the port leaves reset (20 ``clk`` edges after ``rst_n`` is sampled
high). The switch's output side returns the quad's allotment of each
downstream VC in the same way. The interface bounds the release skew between
link partners to 8 cycles.

West link (valid/credit)
------------------------

The upstream switch sends a flit on VC ``v`` only when it holds a credit for
``v``. A flit whose VC exceeds ``ESCAPE_VC``, or that arrives on a full VC,
violates the link protocol and is dropped.

The port returns at most one credit per cycle on ``westN_credit_valid`` and
``westN_credit_vc``. A credit is owed when a slot is freed, which happens when
the slot's flit is granted by the allocator. Owed credits are counted per VC
and returned in round-robin order over the VCs, the initial buffer return
included.

East link (valid/ready)
-----------------------

A flit is transferred on each rising edge of ``clk`` with ``eastN_valid``
and ``eastN_ready`` both high. ``eastN_port`` names the crossbar output
that the flit requests. ``eastN_valid``, ``eastN_flit`` and ``eastN_port``
stay stable while ``eastN_ready`` is low. Flits of one packet leave in order
and are never interleaved with another packet's flits on the same output VC.

``east_credit_valid[o]`` returns one credit of output ``o`` for VC
``east_credit_vc[3o+2:3o]``. At most one credit per output and cycle.

Interface requirements on the switch (derivation in
`Credit round trip and allotment`_):

* The output side keeps a buffer for each quad and output VC, and sends one
  whole packet at a time onto each downstream VC. The order of acceptance is
  kept only among flits of one quad. (Quads allocate independently, so two
  quads can own the same downstream VC number at once.)
* ``east_credit`` counts slots in that output-side buffer, and the buffer
  returns a credit when a flit leaves it. The output side alone spends the
  credits of the downstream link.
* The allotment of each output VC to the quad is at least 16 credits and at
  most 127.

Route table and route entry
---------------------------

The top holds two copies of a 128 x 64 table, one entry per destination
switch. Copy A serves ports 0 and 1, copy B ports 2 and 3. Each copy reads
for its first port in even cycles and for its second in odd cycles (cycle
parity counts from the core reset). A ring table read takes the read port of
the copy that it names in place of the port that was due, which then waits
for its next turn. Ring table writes go to both copies through their write
ports.

A read and a write of the same entry in one cycle return the old entry. The
write is seen by reads from the next cycle on.

==========  =======================================================
Bits        Field
==========  =======================================================
[9c+4:9c]   candidate ``c`` output (c = 0 to 3)
[9c+5]      candidate ``c`` is non-minimal
[9c+7:9c+6] candidate ``c`` dimension (0 to 2)
[9c+8]      candidate ``c`` valid
[40:36]     escape output, on the dimension-ordered route
[41]        local: the destination is this switch, and the only output
            is the head's destination terminal, data [11:7]
[63:42]     reserved, written as zero, ignored
==========  =======================================================

A non-minimal candidate in dimension ``d`` is allowed only while bit ``d``
of the packet's misroute mask is 0. An entry with no allowed candidate routes
the packet by its escape output, in the escape class.

Port partition (``rip_port``)
-----------------------------

Pipeline
~~~~~~~~

============  ==========================================================
Cycle         Head flit with empty queues
============  ==========================================================
0             on the west pins, captured in the ingress register
1             SRAM write; route lookup request registered
2             SRAM read address; route table read (one more cycle when
              the slot belongs to the other port)
3             read data into the head register; route entry into the
              route queue
4             adaptive selection into the request flip-flops
5             VC allocator into the grant flip-flops in the top
6             grant reaches the egress, flit into the output register
7             on the east pins
============  ==========================================================

The measured west-to-east latency of a head flit with empty queues is 7 or
8 cycles, against the limit of 13.

Flit store
~~~~~~~~~~

The adaptive bank is four 128 x 64 SRAMs, one for each 64-bit slice of the
data. Adaptive VC ``v`` owns entries ``v * ADAPTIVE_DEPTH`` to
``(v + 1) * ADAPTIVE_DEPTH - 1``. The escape bank is four 64 x 64 SRAMs. Each
VC is a circular buffer with write, read-ahead and free pointers. Beside the
pointers, flip-flops hold for every slot the head and tail bits and the
misroute mask, and for every stored head that has not been looked up yet its
destination switch and terminal (a pending-head queue of the VC's depth).

Head stage
~~~~~~~~~~

Each VC has a head register that holds the VC's next flit to be granted. The
store reads ahead, so that one VC alone streams at one flit per cycle: when a
flit of a VC is requested, the VC's following flit is read in the same cycle,
and the head register takes it when the grant arrives.

Each VC has a route queue of three entries in packet order. A lookup is
issued for the oldest pending head of a VC only while the VC's route queue
has room for it and for every lookup in flight, so every head is looked up
exactly once. The route queue's front belongs to the packet at the front of
the VC and is released when that packet's head is granted.

Each VC has an 8-bit stall timer. It counts the cycles in which the VC's
front flit is a head with its route entry present and not yet granted, and
clears when the head is granted. When it reaches ``STALL_LIMIT`` the head
requests only the escape VC on its escape output, and keeps doing so until
it is granted. A packet that arrives on the escape VC always requests the
escape class on its escape output.

Adaptive selection
~~~~~~~~~~~~~~~~~~

For a head in the adaptive class, each allowed candidate ``c`` on output
``o`` is scored. ``best(o)`` is the highest credit level among the adaptive
VCs of ``o`` whose availability bit is set. A candidate with ``best(o)`` = 0
is not eligible. Its score is ``best(o)``, plus ``NONMIN_BIAS`` when the
candidate is minimal. The highest score wins, and a tie goes to the lowest
candidate number.

A body flit is eligible when the credit level of its packet's output VC is
not 0. A head in the escape class is eligible when the escape VC of its
escape output is available and its level is not 0.

The port presents at most one request per cycle, from the eligible VCs in
round-robin order. It presents a request only while the grant queue has room
for it and for every request in flight. A request is in flight from the cycle
it stands in the request flip-flops until its grant or denial is known.

Requests carry a 2-bit sequence number counted for each input VC. After a
denial, the port presents the denied flit again with the same number; the
requests of that VC issued behind it are denied by the allocator and are
ignored when their denials arrive.

Egress
~~~~~~

A granted flit goes from the head register into the output register when the
grant queue is empty and the output register is empty or is being emptied in
that cycle (cut-through bypass). Otherwise it enters the grant queue, which
holds three flits with their output and output VC. The output register drives
the east link. When a tail leaves on the east link, the port sends the tail
strobe (``tail_valid``, ``tail_port``, ``tail_vc``) to the allocator in the
next cycle.

Credit levels
-------------

The top keeps a 7-bit counter for each output and output VC (32 x 5). A
counter is decremented when the allocator grants a flit on it and incremented
by ``east_credit``; both in one cycle leave it unchanged. Each counter has a
registered 2-bit level, sent to every partition:

=====  ==============
Level  Credits
=====  ==============
0      exactly 0
1      1 to 3
2      4 to 15
3      16 or more
=====  ==============

VC allocator
------------

Every cycle, each port may present one request from its request flip-flops:

================  ====  ================================================
Signal            Bits  Meaning
================  ====  ================================================
``req_valid``     1     a request is presented
``req_vc``        3     input VC
``req_head``      1     head flit
``req_tail``      1     tail flit, or a single-flit head
``req_seq``       2     sequence number of the input VC
``req_port``      5     output (heads only)
``req_escape``    1     escape class (heads only)
================  ====  ================================================

The allocator keeps, for each port and input VC, the output and output VC
that the packet owns and the sequence number that it expects next. For each
output VC it keeps whether a packet holds it (open), the owning port, the
number of tails granted that have not yet left on the east link (pending
tails, 0 to 3), and a run count.

An output VC ``(o, v)`` is available to port ``p`` when it is not open and
either has no pending tail, or is owned by ``p`` with a run count below 4.
The second case lets a port send short packets back to back on one output VC
without waiting for its own tail strobe; flits of one port leave its egress
in grant order, so they cannot interleave. The run count is incremented on
each head granted while a tail is pending, and cleared when the VC has
neither an open packet nor a pending tail.

In one cycle the allocator:

1. denies a request whose sequence number differs from the expected one;
2. grants a body a credit of the VC its packet owns, if the counter is not 0;
3. grants an escape-class head the escape VC of its output, if available to
   the port with a counter not 0;
4. grants an adaptive head the lowest-numbered adaptive VC of its output that
   is available to the port with a counter not 0;
5. considers at most one head per output, the first in round-robin order
   over the ports (the order rotates every cycle); other heads to that output
   are denied;
6. on each grant decrements the counter and advances the expected sequence
   number; a head opens the VC and records the owner; a tail closes it and
   adds a pending tail;
7. on each tail strobe removes a pending tail.

The grant flip-flops (``grant_valid``, ``grant_vc``) return the outcome one
cycle after the request. A request with ``grant_valid`` = 0 is denied.

The allocator sends each partition a registered availability bit for every
output VC (``vc_avail``, 160 bits), so a head requests only when a VC of its
class is available and has a credit.

Credit round trip and allotment
-------------------------------

*Derivation.* A flit granted in cycle ``g`` is on the east pins in cycle
``g + 2`` and is accepted there at the earliest. The output side returns its
credit ``D`` cycles after acceptance (``D`` >= 1, 4 in the testbench's
model). The top registers the credit return, updates the counter in the next
cycle and its level with it, and the partition's selection and request
flip-flops add two cycles before the allocator can use it. The round trip is
therefore ``2 + D + 2 + 2 = D + 6`` cycles, 10 with the testbench's model.
One packet alone on one VC streams at one flit per cycle only if the
allotment covers it, so the interface requires at least 16 credits per
output VC, which also keeps the level at 3 while a packet streams.

Ring node
---------

The ring is slotted, runs on ``ring_clk`` at 250 MHz and has no
back-pressure. Each ring cycle brings one slot on ``ring_in_valid`` and
``ring_in_data``, and the node forwards one slot on ``ring_out_valid`` and
``ring_out_data``. ``ring_node_id`` is static.

============  ====================================================
Bits          Field
============  ====================================================
[79:76]       target node
[75:73]       opcode: 1 table write, 2 table read, 3 configuration
              write, 4 configuration read, 5 read response
[72:66]       address (table entry or configuration register)
[65]          table copy for a table read (0 = A, 1 = B)
[64]          reserved, zero
[63:0]        data; a read carries the node that gets the response in
              data [3:0]
============  ====================================================

A request addressed to this node is taken off the ring, and its slot is
empty from then on. All other slots pass unchanged. Requests cross into the
core domain through an asynchronous FIFO of eight entries with Gray-coded
pointers, and read responses come back through a second FIFO of four
entries. A response takes the first empty slot. A table write writes both
copies. The ring master keeps at most four reads outstanding at one quad.

Configuration registers
-----------------------

=======  ===============  =====  =======  ==================================
Address  Name             Bits   Reset    Meaning
=======  ===============  =====  =======  ==================================
0        ``STALL_LIMIT``  8      64       stall timer limit in cycles
1        ``NONMIN_BIAS``  2      1        score added to minimal candidates
2        ``QUAD_ID``      8      (ro)     ``ADAPTIVE_VCS`` in [3:0]
=======  ===============  =====  =======  ==================================

Reads of other addresses return 0, and writes to them are ignored.

Scan
----

Full scan with mux-D flip-flops. Chains never mix clock domains. Each
partition has four chains (``scan_in[4p+3:4p]``), the top has two core
chains (16 and 17) and one ring chain (18).

Partition interface timing
--------------------------

Every partition output that the top uses is driven by a flip-flop in the
partition, and every top output into a partition comes from a flip-flop in the
top, except ``route_entry``, which comes straight from the table SRAM.

=====================  ===================================================
Signal                 Timing
=====================  ===================================================
``lookup_valid``,      request flip-flops; held until taken. A request is
``lookup_dest``        taken in a cycle with ``lookup_valid`` and
                       ``lookup_turn`` both high.
``lookup_turn``        registered in the top; high in the cycles in which
                       the port's table copy reads for the port
``route_entry``        the table entry of a request taken in cycle ``t``,
                       valid in cycle ``t + 1`` only
``req_*``              request flip-flops, one request per cycle
``grant_valid``,       grant flip-flops in the top; in cycle ``t + 1`` they
``grant_vc``           give the outcome of the request presented in cycle
                       ``t``
``tail_*``             registered; one strobe per tail that leaves on the
                       east link, in the next cycle
``credit_level``,      registered in the top; level and availability of
``vc_avail``           output VC ``(o, v)`` at index ``o * NUM_VCS + v``
                       (two bits each for levels)
``cfg_*``              configuration registers in the top
``rst_n``              synchronous, active low, registered in the top
=====================  ===================================================
