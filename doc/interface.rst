Falkenberg-RIP interface
========================

The quad (``rip_quad``) has four ports. Each port has a west link
(valid/credit) from its MAC and an east link (valid/ready) to the crossbar.
The crossbar returns downstream credits for all 32 outputs on one bus. A
slotted ring on its own clock writes the route tables and the configuration
registers. Inside the quad, each port is a hardened partition (``rip_port``)
whose pins are specified here as well, since each partition is signed off on
its own. The function behind the pins is in *Falkenberg-RIP specification*.

Every core pin is sampled or driven on the rising edge of ``clk``, and every
ring pin on the rising edge of ``ring_clk``. In the tables, ``N`` is the port
number (0 to 3).

Quad pins
---------

Every pin is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF at the
top's boundary. The budgets are the external delays in functional mode. In
scan shift mode every pin has 30% of the 10 ns period. The reset pins are
asynchronous, and their paths into the quad are bounded to 1 ns.

West edge
~~~~~~~~~

The pins of port ``N`` sit in the band of ``u_portN``, in port order from
north to south.

=======================  =====  ===  ==========  ===========================
Pin                      Width  Dir  Budget      Meaning
=======================  =====  ===  ==========  ===========================
``westN_valid``          1      in   390 ps      a flit is on ``westN_flit``
``westN_flit``           264    in   390 ps      flit
``westN_credit_valid``   1      out  450 ps      one credit returned
``westN_credit_vc``      3      out  450 ps      VC of the returned credit
``clk``                  1      in               core clock, beside the
                                                 centre band
``rst_n``                1      in   1 ns max    core reset, active low,
                                                 asynchronous
=======================  =====  ===  ==========  ===========================

East edge
~~~~~~~~~

=========================  =====  ===  ==========  ==========================
Pin                        Width  Dir  Budget      Meaning
=========================  =====  ===  ==========  ==========================
``eastN_valid``            1      out  610 ps      a flit is on ``eastN_flit``
``eastN_flit``             264    out  610 ps      flit, VC field set to the
                                                   granted output VC
``eastN_port``             5      out  610 ps      crossbar output of the flit's packet, on every flit
``eastN_ready``            1      in   555 ps      the crossbar takes the
                                                   flit
``east_credit_valid``      32     in   555 ps      bit ``o`` returns one
                                                   credit of output ``o``
``east_credit_vc``         96     in   555 ps      VC of that credit in bits
                                                   [3o+2:3o]
=========================  =====  ===  ==========  ==========================

North edge
~~~~~~~~~~

=====================  =====  ===  ==========  ================================
Pin                    Width  Dir  Budget      Meaning
=====================  =====  ===  ==========  ================================
``ring_clk``           1      in               ring clock, 250 MHz
``ring_rst_n``         1      in   1 ns max    ring reset, active low,
                                               asynchronous
``ring_in_valid``      1      in   40%         a slot is on ``ring_in_data``
``ring_in_data``       80     in   40%         ring slot
``ring_node_id``       4      in   40%         this quad's node number, static
``ring_out_valid``     1      out  40%         a slot is on ``ring_out_data``
``ring_out_data``      80     out  40%         ring slot
``scan_en``            1      in   30%         scan shift mode
``scan_in``            19     in   30%         chain inputs
``scan_out``           19     out  30%         chain outputs
=====================  =====  ===  ==========  ================================

Ring budgets are a share of the 4.0 ns ring period. Scan budgets are a share
of the shift period, and of the core period where functional mode times them.
Chains ``4N`` to ``4N + 3`` run through ``u_portN``, chains 16 and 17 through
the top's core logic and chain 18 through its ring logic.

West link
---------

The upstream switch sends a flit on VC ``v`` only while it holds a credit for
``v``, and spends one credit on each flit. It starts from zero credits after
reset. A flit whose VC exceeds ``ESCAPE_VC``, or that arrives on a VC whose
buffer is full, violates the protocol and is dropped. It is not written, and
it returns no credit and starts no lookup. The port does not check packet
framing, so a body without a head, or a head inside a packet, leaves the
routing of that VC undefined.

The port returns at most one credit per cycle on ``westN_credit_valid`` and
``westN_credit_vc``. It owes a credit when a slot of the VC is freed, which
happens at the end of the cycle in which the slot's grant is on the
partition's ``grant_valid``. Its credit can be on ``westN_credit_valid`` in
the next cycle at the earliest. Owed credits are returned in round-robin order
over the VCs, starting with VC 0 after reset, and the initial return (42
credits for each adaptive VC and 64 for the escape VC) is interleaved with
the credits of freed slots. *Falkenberg-RIP specification*, section Link
initialization, gives the cycle of the first credit.

East link
---------

A flit is transferred at each rising edge of ``clk`` with ``eastN_valid``
and ``eastN_ready`` both high. ``eastN_valid``, ``eastN_flit`` and
``eastN_port`` stay stable while ``eastN_ready`` is low. The port sends a
flit only with a downstream credit of its output VC. Flits of one packet
leave in order. Each output VC carries the flits of one packet at a time
from this quad, and several short packets of one port may follow each other
on it before their tails are reported.

``east_credit_valid[o]`` returns one credit of output ``o`` for VC
``east_credit_vc[3o+2:3o]``, at most one per output and cycle. The top
registers it and adds it to the counter at the end of the next cycle. A
credit for a VC above ``ESCAPE_VC`` is ignored.

Ring messages
-------------

Each ring cycle brings one slot on ``ring_in_valid`` and ``ring_in_data``.
The ring has no back-pressure.

============  ====================================================
Bits          Field
============  ====================================================
[79:76]       target node
[75:73]       opcode
[72:66]       address (table entry or configuration register)
[65]          table copy of a table read (0 = A, 1 = B)
[64]          reserved, zero
[63:0]        data. A read request carries the node that gets the
              response in data [3:0].
============  ====================================================

======  ======================  =============================================
Opcode  Message                 Action at the target
======  ======================  =============================================
1       table write             writes ``data`` into entry ``address`` of
                                both copies
2       table read              reads entry ``address`` of the named copy
3       configuration write     writes register ``address``
4       configuration read      reads register ``address``
5       read response           none. It carries the requester in [79:76],
                                opcode 5, the address and the copy of the
                                request, and the value in [63:0].
======  ======================  =============================================

A valid slot with opcodes 1 to 4 and this quad's ``ring_node_id`` in
[79:76] is taken off the ring when the request FIFO has room for it, and its
slot is empty from then on. With the FIFO full the request passes unchanged,
as every other slot does, responses and opcodes 0, 6 and 7 included. A
slot sampled at ``ring_clk`` edge ``n`` is driven on ``ring_out`` after edge
``n + 1``, and an empty slot is driven with ``ring_out_data`` at 0. A
response waits in a FIFO of four entries and takes the first slot that is
empty at the node, which can be the slot of a request just taken off.

Requests cross into the core domain through a FIFO of eight entries and are
executed in arrival order, one at a time. A request leaves the FIFO when its
action is complete: a write when it is made, a read when its response is in
the response FIFO. A read waits until the previous
table read has its data and the response FIFO has room. With empty slots on
the ring, the response to a table read sampled at edge ``n`` is driven after
edge ``n + 5`` to ``n + 8``, and to a configuration read after edge
``n + 4`` to ``n + 8``, since each of the two crossings can take one more
cycle of its destination clock. A configuration write takes effect on the
partitions' ``cfg_*`` pins, and a table write is seen by lookups, within 8
ring cycles of the edge that samples the request.

The ring master must keep at most four reads outstanding at one quad. A
core reset neither loses nor repeats a request that the node has taken. A
request taken while the core domain is in reset, or still in the FIFO when
a core reset begins, waits there and is executed once the core logic has
left reset: after ``rst_n`` rises, the waiting requests are executed after
the 2nd ``clk`` edge at which ``rst_n`` is sampled high, and requests are
taken at every ``ring_clk`` edge at which the FIFO has room. A ring reset
clears the node and both FIFOs: while the ring domain is in reset, the node
drives ``ring_out_valid`` low, and the slots that reach it and the requests
not yet executed are lost. After ``ring_rst_n`` rises, requests are taken
from the first ``ring_clk`` edge after the ring logic leaves reset, and
executed once the core domain sees the ring reset end, 2 or 3 ``clk`` edges
later.

Configuration registers
-----------------------

The registers are in the core domain and are reset by ``rst_n`` alone.
A write takes the listed bits from ``data`` and ignores the rest. A read
returns the register in the low bits and zero above.

=======  ===============  =====  =======  ======================================
Address  Name             Bits   Reset    Meaning
=======  ===============  =====  =======  ======================================
0        ``STALL_LIMIT``  [7:0]  64       stall timer limit in cycles
1        ``NONMIN_BIAS``  [1:0]  1        score added to minimal candidates
2        ``QUAD_ID``      [7:0]  3        read only, ``ADAPTIVE_VCS``
=======  ===============  =====  =======  ======================================

Reads of other addresses return 0, and writes to them and to ``QUAD_ID``
are ignored. Write ``STALL_LIMIT`` and ``NONMIN_BIAS`` only while the ports
are idle, with no packet stored in the quad. The stall timer is compared
with the limit in every cycle and no escape class is kept, so a limit
raised above the timer of a waiting escape head would return that head to
the adaptive class, which the deadlock freedom of the escape VCs does not
cover. The route entry format is in *Falkenberg-RIP specification*,
section Route entry.

Partition pins
--------------

The partition has the west and east link pins of one port on its west and
east ends, in the same order as the top's pins. All other pins sit on one
long edge, the south edge of ``u_port0`` and ``u_port1`` and the north edge
of the mirrored ``u_port2`` and ``u_port3``. Every partition output is driven
by a flip-flop in the partition, and every top output into a partition comes
from a flip-flop in the top, except ``route_entry``, which comes straight
from the table SRAM. The budgets of these pins are derived in
*Falkenberg-RIP specification*, section Port budgets.

While the partition is in reset it ignores ``west_valid`` and holds
``east_valid``, ``west_credit_valid``, ``lookup_valid``, ``req_valid``,
``req_claim`` and ``tail_valid`` at 0. Every control output is reset.
``east_flit`` is not, because ``east_valid`` qualifies it. While the top is in
reset it holds ``lookup_turn`` at 0.

West and east ends
~~~~~~~~~~~~~~~~~~

=========================  =====  ===  =========================================
Pin                        Width  Dir  Meaning
=========================  =====  ===  =========================================
``west_valid``             1      in   ``westN_valid`` of the quad
``west_flit``              264    in   ``westN_flit``
``west_credit_valid``      1      out  ``westN_credit_valid``
``west_credit_vc``         3      out  ``westN_credit_vc``
``east_valid``             1      out  ``eastN_valid``
``east_flit``              264    out  ``eastN_flit``
``east_port``              5      out  ``eastN_port``
``east_ready``             1      in   ``eastN_ready``
=========================  =====  ===  =========================================

Control edge
~~~~~~~~~~~~

The control edge holds 511 pins.

=====================  =====  ===  ============================================
Pin                    Width  Dir  Meaning and timing
=====================  =====  ===  ============================================
``clk``                1      in   core clock, at the middle of the edge
``rst_n``              1      in   synchronous, active low, registered in the
                                   top and once more in the partition
``scan_en``            1      in   scan shift mode
``scan_in``            4      in   chain inputs
``scan_out``           4      out  chain outputs
``lookup_valid``       1      out  request flip-flop, held until taken. A
                                   request is taken in a cycle with
                                   ``lookup_valid`` and ``lookup_turn`` high.
``lookup_dest``        7      out  destination switch of the lookup
``lookup_turn``        1      in   registered in the top, high in the cycles in
                                   which the port's table copy reads for it
``route_entry``        64     in   the entry of a lookup taken in cycle ``t``,
                                   valid in cycle ``t + 1`` only
``req_valid``          1      out  a request is presented, one per cycle
``req_vc``             3      out  input VC
``req_head``           1      out  head flit
``req_tail``           1      out  tail flit, or a single-flit head
``req_seq``            2      out  sequence number of the input VC
``req_port``           5      out  output of a head, the terminal for a local
                                   route, 0 for a body
``req_escape``         1      out  escape class of a head, 0 for a body
``req_claim``          1      out  claim of a waiting head of this port, for
                                   the escape VC or the adaptive VCs of an
                                   output
``req_claim_port``     5      out  output of that claim, 0 without a claim
``req_claim_escape``   1      out  1 for the escape VC, 0 for the adaptive
                                   VCs, 0 without a claim
``grant_valid``        1      in   in cycle ``t + 1``, the outcome of the
                                   request presented in cycle ``t``. 0 means
                                   denied.
``grant_vc``           3      in   the granted output VC, read for heads
                                   only
``tail_valid``         1      out  one strobe for each tail that leaves on the
                                   east link, in the next cycle
``tail_port``          5      out  output of that tail
``tail_vc``            3      out  output VC of that tail
``credit_level``       256    in   registered in the top. Level of output VC
                                   ``(o, v)`` in bits [2i+1:2i] with
                                   ``i = o * NUM_VCS + v``.
``vc_avail_n``         128    in   registered in the top. Bit ``i`` is 0
                                   when output VC ``(o, v)`` is available to
                                   this port. All bits are 0 after reset.
``cfg_stall_limit``    8      in   ``STALL_LIMIT``, registered in the top
``cfg_nonmin_bias``    2      in   ``NONMIN_BIAS``, registered in the top
=====================  =====  ===  ============================================

Resets at the pins
------------------

``rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized inside the
quad. *Falkenberg-RIP specification*, section Clocks and resets, gives the
edge at which each domain's logic leaves reset and each reset's minimum
length. While a domain is in reset, its inputs are ignored and its outputs
are held at 0:

=================  ==========================================  ==========================================
Domain             Inputs ignored                              Outputs at 0
=================  ==========================================  ==========================================
core               ``westN_valid``, ``eastN_ready``,           ``eastN_valid``, ``westN_credit_valid``
                   ``east_credit_valid``
ring               ``ring_in_valid``                           ``ring_out_valid``
=================  ==========================================  ==========================================

From the first rising edge after a domain's logic leaves reset, its inputs
are accepted. A ring request is executed only when neither domain is in
reset.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Heads of two or more ports on one output, so on one output VC or its
       last credit
     - The allocator considers the first escape-class head with the expected
       sequence number in that output's escape priority and the first such
       adaptive head in its adaptive priority, in the same cycle. Each
       priority moves to the next port after a head grant of its class on
       the output (*Falkenberg-RIP specification*, section VC allocator).
       The other heads are denied and present the same flit again with the
       same sequence number.
   * - A body and a head on one output VC
     - They cannot meet. An open output VC is available to no head, and a
       packet's bodies come from the port that owns it.
   * - A grant and a registered downstream credit return on one counter
     - The counter is unchanged. The grant is judged against the value
       before the return, so a counter at 0 gives no grant in the cycle in
       which its return is added.
   * - A tail strobe and a head request on one output VC
     - The head is judged with the pending tail still counted, and the strobe
       takes effect at the end of the cycle. A head of another port does not
       get that output VC in this cycle.
   * - A ring write and a port lookup on one route entry
     - The lookup returns the old entry, and lookups from the next cycle on
       return the new one. Both copies are written in the same cycle.
   * - A ring table or configuration write and packets in flight
     - The order is free. A packet whose lookup was taken before a table
       write keeps the old route, and a new ``STALL_LIMIT`` or
       ``NONMIN_BIAS`` applies from the cycle in which the partitions'
       ``cfg_*`` pins change.
   * - A ring table read and a port lookup on one table copy
     - The ring read takes the read port. ``lookup_turn`` stays low for the
       port, which is served at its next turn two cycles later.
   * - Heads of several input VCs of one port wait for a lookup
     - Round-robin order from the VC after the one loaded last, so each
       waiting head is on ``lookup_dest`` by its port's ``NUM_VCS``\ th turn
       (*Falkenberg-RIP specification*, section Lookup order).
   * - SRAM write and read of one entry
     - The macro returns the old word. The port reads a flit store slot no
       earlier than the cycle after its write, so this happens only in the
       route tables.
   * - A claim and a head of the owner on one escape VC in one cycle
     - The head is judged without the claim and can be granted. The claim
       takes effect at the end of the cycle, and no later head of the owner
       gets the VC until it has been idle (*Falkenberg-RIP specification*,
       section Claims of escape VCs).
   * - Heads of several ports wait for one escape VC
     - The order is the output's escape priority, one packet for each port,
       starting after the last owner. Adaptive heads on the same output do
       not change it. A waiting head is granted within the bound and under
       the assumptions of *Falkenberg-RIP specification*, section Claims of
       escape VCs.
   * - Heads of several input VCs of one port wait for one escape VC
     - Each has sent its claim and is marked. In a cycle in which several
       marked VCs are eligible, the first from the port's marked pointer
       takes the request slot. The pointer moves past a marked VC only when
       its request is granted, so the ``k``-th waiting input VC is granted
       by its port's ``k``-th pass (*Falkenberg-RIP specification*,
       sections Requests and Claims of escape VCs).
   * - Two requests of one port on one input VC, the first denied
     - The second is denied, because its sequence number is not the expected
       one, and the port ignores that denial. Other input VCs of the port are
       not affected.
   * - Tail strobes of two ports on one output VC
     - They cannot meet. One port owns the output VC until the strobe of its
       last pending tail.
   * - A flit on the west link and a full VC
     - The flit is dropped. It violates the link protocol.
   * - A read response and a passing slot on the ring
     - The passing slot goes on, and the response waits for an empty slot.

Requirements on the link partners
---------------------------------

* A core reset of the quad is a link reset. The upstream switch of every
  port and the switch's output side reset their credit state with ``rst_n``,
  and their release from reset is at most 8 ``clk`` cycles from the quad's.
  The link latency is at most 4 cycles.
* After reset the upstream switch holds no credit and sends no flit until it
  receives one.
* The switch's output side returns the quad's allotment of each output VC,
  at most one credit per output and cycle, starting exactly 16 cycles after
  it leaves reset.

Requirements on the switch
--------------------------

* The allotment of every output VC to the quad is at least 16 credits and at
  most 127, and at least ``D + 6`` where ``D`` is the delay in cycles from
  the acceptance of a flit to the return of its credit while the output side
  is empty. The derivation is in *Falkenberg-RIP specification*, section
  Credit round trip and allotment.
* The output side keeps a buffer for each quad and output VC, sized for the
  round trip to it, and sends one whole packet at a time onto each
  downstream VC. ``east_credit`` counts the slots of that buffer, and the
  buffer returns a credit when a flit leaves it. The output side alone spends
  the credits of the downstream link.
* The order of acceptance is kept only among the flits of one quad. Quads
  allocate independently, so two quads can own the same downstream VC number
  at once.
