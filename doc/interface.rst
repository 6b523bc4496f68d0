.. ===========================================================================
.. interface.rst : ports, words, registers and ring frames of upe, upe8 and
..                 their revisions (upe8_eco1, upe8b, upe8b1)
.. ===========================================================================

====================================
Radome-UPE interface
====================================

The UPE takes inner packets from the traffic generator on a 1,024-bit
AXI4-Stream, prepends an outer IPv4, UDP and GTP-U header taken from the
bearer's context slot, and sends the result to the MAC on a second 1,024-bit
AXI4-Stream. Contexts are loaded by the DRAM agent through the refill port,
and the block is configured and observed over the register ring. This
document gives everything that is seen at the ports and registers. The
internal structure is in the specification.

1. Conventions
==============

Byte *k* of a stream beat is ``tdata[8k+7:8k]`` and is the *k*-th byte on the
wire. Multi-byte header fields are in network byte order, so the most
significant byte of a field sits at the lowest byte offset. A transfer takes
place at a rising clock edge at which valid and ready are both high. All
port signals are active high except the resets.

``NUM_BANKS`` is the number of context banks (7 in ``upe`` and 8 in
``upe8``), which the ``ID`` register gives in bits 7:0. A
slot number is 12 bits wide, ``{bank[3:0], index[7:0]}``, and a slot exists
if its bank is below ``NUM_BANKS``.

ECO 1 of ``upe8`` adds one header bit and one register. The design after
this change is called ``upe8_eco1``, and its top module, ports and ``ID``
value are those of ``upe8``. Where the two states differ, this document
gives both: from ECO 1 of ``upe8``, and in release 2.0 of ``upe8`` and in
``upe``, which are not changed by the ECO. Revision B of ``upe8``
(``upe8b``) has ECO 1's function, and differs from ``upe8_eco1`` at the
ports and registers only in the value of ``REVISION`` (section 6.2).
Revision B1 of ``upe8`` (``upe8b1``) adds to revision B the control bit
``SOURCE_SPREAD`` in ``OUTER_TTL``, which changes byte 21 of the outer
header (sections 4.1 and 6.2), and reads 3 from ``REVISION``. Revision C of
``upe8`` (``upe8c``) has revision B1's function and reads 4.

2. Ports
========

The ports are listed by interface in the table below. The clock column names
the clock that times the port. clk_core is the block's own clock, taken from
clk_a in mode A and from clk_b in mode B, and the ingress, egress and refill
partners must run on the same source.

============================ ====== ===== ========== =========================================
Port                         Dir    Width Clock      Function
============================ ====== ===== ========== =========================================
``s_axis_tvalid``            in     1     clk_core   ingress beat valid
``s_axis_tready``            out    1     clk_core   ingress beat accepted
``s_axis_tdata``             in     1024  clk_core   inner packet bytes
``s_axis_tkeep``             in     128   clk_core   byte enables, contiguous from byte 0
``s_axis_tlast``             in     1     clk_core   last beat of the packet
``s_axis_tuser``             in     28    clk_core   slot and inner length, first beat only
``m_axis_tvalid``            out    1     clk_core   egress beat valid
``m_axis_tready``            in     1     clk_core   egress beat taken by the MAC
``m_axis_tdata``             out    1024  clk_core   outer packet bytes
``m_axis_tkeep``             out    128   clk_core   byte enables
``m_axis_tlast``             out    1     clk_core   last beat of the packet
``m_axis_tuser``             out    28    clk_core   slot and outer length, every beat
``refill_valid``             in     1     clk_core   refill request valid
``refill_ready``             out    1     clk_core   refill request accepted
``refill_op``                in     1     clk_core   0 context refill, 1 address pair write
``refill_slot``              in     12    clk_core   slot, or address pair index in bits 7:0
``refill_data``              in     128   clk_core   static and dynamic words, or address pair
``refill_rsp_valid``         out    1     clk_core   one-cycle response strobe
``refill_rsp_slot``          out    12    clk_core   slot of the response
``refill_rsp_data``          out    64    clk_core   dynamic word that the refill replaced
``ring_in_valid``            in     1     clk_ring   ring flit valid
``ring_in_data``             in     32    clk_ring   ring flit
``ring_out_valid``           out    1     clk_ring   ring flit valid
``ring_out_data``            out    32    clk_ring   ring flit
``ring_node_id``             in     2     clk_ring   node number on the ring, static
``test_mode``                in     1     static     selects clk_scan as clk_core
``scan_en``                  in     1     static     scan shift enable
``scan_in``                  in     32    see note   scan chain inputs
``scan_out``                 out    32    see note   scan chain outputs
``clk_a``                    in     1     source     1.0 GHz clock of mode A
``clk_b``                    in     1     source     625 MHz clock of mode B
``clk_ring``                 in     1     source     100 MHz ring clock
``clk_scan``                 in     1     source     100 MHz scan clock
``core_rst_n``               in     1     async      core reset, active low
``ring_rst_n``               in     1     async      ring reset, active low
============================ ====== ===== ========== =========================================

Scan chains 0 to 30 (``scan_in[30:0]``, ``scan_out[30:0]``) are clocked by
clk_core, and chain 31 by clk_ring. In functional modes ``test_mode`` and
``scan_en`` must be 0 and the scan inputs are ignored.

3. Ingress
==========

3.1 Packet format
-----------------

An inner packet of *L* bytes takes ``ceil(L/128)`` beats. Every beat but the
last carries 128 bytes with ``s_axis_tkeep`` all ones. The last beat has
``s_axis_tlast`` high and ``s_axis_tkeep`` set for bytes 0 to ``r-1``, where
``r = L mod 128``, or all ones when that is 0. A packet with *L* of 0 is
one beat with ``s_axis_tlast`` high, and its ``s_axis_tkeep`` is ignored. On
the first beat, ``s_axis_tuser`` carries the following fields. It is ignored
on later beats.

========== ======= ==================================================
Bits       Field   Meaning
========== ======= ==================================================
15:0       length  inner length *L* in bytes
27:16      slot    bearer slot, ``{bank, index}``
========== ======= ==================================================

The length, ``s_axis_tlast`` and ``s_axis_tkeep`` must agree. A packet in
which they do not is outside this interface. The block then keeps its
framing (one egress packet for each ingress packet) but the header fields and
``m_axis_tkeep`` are undefined.

3.2 Drops
---------

A packet is dropped when any of these holds on its first beat. All its beats
are accepted, nothing is sent, the bearer's state is not changed, and
``PACKETS_DROPPED`` counts it once.

- The slot's bank is ``NUM_BANKS`` or higher.
- The slot holds no valid context (section 5.3).
- *L* is 0, or ``H + L`` exceeds 65,535, where *H* is the slot's header size.

A dropped packet reads and writes no SRAM, so it adds nothing to a write
buffer.

3.3 Ready
---------

``s_axis_tready`` comes from a register and depends on no input in the same
cycle. It is low in these cycles, and only in these.

- While the core is in reset, and after its release until the edge given
  in section 7.
- In a held cycle (section 4.3).
- For one advancing cycle after the last beat of a packet whose outer packet
  needs one beat more than the inner one, which is when
  ``(L mod 128 == 0 ? 128 : L mod 128) + H > 128``. Such an inner packet
  of one beat has *L* from 1 to 128 and needs the extra beat for *L* above
  ``128 - H``, that is above 92, 88 or 84 bytes for *H* of 36, 40 or 44.
  A dropped packet, and the rest of a packet cut by a core reset, cause no
  extra-beat stall.
- From the cycle after the oldest refill request has waited 16 advancing
  cycles without being ordered, until it is ordered. That is one advancing
  cycle unless the request's bank is at its throttle level.
- While a bank's write buffer is at its throttle level.

The last two are the bank-conflict stalls, and ``STALL_CYCLES`` counts the
advancing cycles in which either holds.

4. Egress
=========

4.1 Outer packet
----------------

Every packet that is not dropped leaves as ``H + L`` bytes: the outer header
of *H* bytes followed by the inner packet unchanged. *H* is 36, 40 or 44
bytes, set by the slot's static word. ``m_axis_tkeep`` is all ones on every
beat but the last, and marks bytes 0 to ``((H + L - 1) mod 128)`` on the last.
``m_axis_tuser`` carries the outer length ``H + L`` in bits 15:0 and the slot
in bits 27:16 on every beat of the packet.

The outer header is laid out as follows. Offsets are in bytes from the start
of the packet. Fields at offsets 36 to 43 are present only where the column
*H* says.

====== ==== ====== ======================================================================
Offset Size H      Content
====== ==== ====== ======================================================================
0      1    all    0x45, IPv4 with a 20-byte header
1      1    all    ``DSCP << 2`` from the static word, ECN 0
2      2    all    IPv4 total length ``H + L``
4      2    all    identification, from the dynamic word
6      2    all    0x0000, no flags and no fragment offset
8      1    all    time to live, register ``OUTER_TTL``
9      1    all    17, UDP
10     2    all    header checksum
12     4    all    source address, from the address pair
16     4    all    destination address, from the address pair
20     2    all    UDP source port, register ``UDP_PORTS``. Byte 21 may carry the slot
                   in revision B1 of ``upe8`` (see below)
22     2    all    UDP destination port, register ``UDP_PORTS``
24     2    all    UDP length ``H - 20 + L``
26     2    all    UDP checksum, 0
28     1    all    GTP-U flags ``0x30 | E << 2 | S << 1``
29     1    all    0xFF, G-PDU
30     2    all    GTP-U length ``H - 36 + L``
32     4    all    TEID
36     2    40, 44 sequence number if S is 1, else 0
38     1    40, 44 N-PDU number, 0
39     1    40, 44 next extension header type, 0x85 if E is 1, else 0
40     1    44     extension length, 1
41     1    44     ``PDU type << 4``
42     1    44     QFI in bits 5:0, bit 7 (PPP) zero. Bit 6 is the RQI from ECO 1
                   of ``upe8`` and zero in release 2.0 of ``upe8`` and in ``upe``
43     1    44     next extension header type, 0
====== ==== ====== ======================================================================

S is the static word's sequence enable and E its container enable. *H* is 36
when both are 0, 40 when only S is 1, and 44 when E is 1. The header
checksum is the one's complement of the one's complement sum of the ten
16-bit words of bytes 0 to 19, taken with the checksum field at 0.

From ECO 1 of ``upe8``, bit 6 of byte 42 (RQI, reflective QoS indication)
is the static word's ``rqi`` bit when the PDU type is 0 (downlink PDU
session information), and 0 for any other PDU type. Headers of 36 and 40
bytes have no byte 42, so ``rqi`` has no effect on them. In release 2.0 of
``upe8`` and in ``upe``, bit 6 is always 0. The bit changes no length, lies
outside the checksummed bytes and leaves the UDP checksum at 0, so every
other header byte, the latency and the throughput are the same in both
states. A bearer with ``rqi`` at 0 gets the same header in both.

In revisions B1 and C of ``upe8``, when ``SOURCE_SPREAD`` (bit 8 of ``OUTER_TTL``)
is 1, byte 21, which holds bits 7:0 of the UDP source port, is bits 23:16
of ``UDP_PORTS`` XOR bits 7:0 of the packet's slot (its index in the bank).
Byte 20 is bits 31:24 of ``UDP_PORTS`` as written. When the bit is 0, and
in every other design, both bytes are as written. The port lies outside the
checksummed bytes and the UDP checksum stays 0, so the lengths, every other
header byte, the latency and the throughput are the same with the bit at 0
and at 1.

Every packet of a slot that is sent carries the slot's current sequence
number and identification, and then advances both by one (modulo 65,536) and
the packet count by one (modulo 2\ :sup:`32`). This happens whether or not S
is set.

4.2 Latency
-----------

The first outer beat of a packet is transferred exactly 8 clk_core cycles
after the first inner beat was accepted, in both modes, whenever
``m_axis_tready`` is high from that acceptance to that transfer. The cycle of
acceptance is cycle 0 and the transfer takes place at the edge that ends
cycle 8. Each later outer beat *k* is transferred 8 cycles after inner beat
*k* was accepted, and an extra beat 8 cycles after the cycle that follows
the last inner beat, under the same condition on ``m_axis_tready``.

4.3 Backpressure
----------------

``m_axis_tvalid`` stays high until its beat is taken. The block's output
buffer holds two beats. When it holds two at the start of a cycle, the whole
pipeline, from the ingress register to the output buffer, holds for that
cycle (a held cycle) and ``s_axis_tready`` is low. Any other cycle is an
advancing cycle. One refused beat therefore costs one held cycle, and no beat
is lost or repeated. The refill lane and the refill response also wait in
held cycles.

5. Refill port
==============

5.1 Requests
------------

A request is transferred when ``refill_valid`` and ``refill_ready`` are both
high. ``refill_ready`` comes from a register. The block holds two requests
ahead of the pipeline, so requests can be transferred one a cycle.

================ ============== ==================================================
``refill_op``    Request        Fields
================ ============== ==================================================
0                context refill ``refill_slot``: slot. ``refill_data[127:64]``: static
                                word. ``refill_data[63:0]``: dynamic word.
1                address pair   ``refill_slot[7:0]``: index. ``refill_data[31:0]``:
                                source address. ``refill_data[63:32]``: destination
                                address. ``refill_data[127:64]`` and
                                ``refill_slot[11:8]`` are ignored.
================ ============== ==================================================

A context refill whose bank is ``NUM_BANKS`` or higher is discarded at the
port. It is not counted and gets no response.

5.2 Order
---------

Each request is ordered among the packets at one cycle of the ingress port,
its order cycle. It acts after every packet whose first beat was accepted
before that cycle and before every packet accepted after it. A context refill
is ordered in the first advancing cycle in which it is the oldest request,
its bank's write buffer is below its throttle level, no context refill of
its bank was ordered three advancing cycles before, and no first beat of a
packet in the same bank is accepted. An address pair is ordered in the first
advancing cycle in which it is the oldest request and no first beat is
accepted. A request that has waited 16 advancing cycles as the oldest
stops ingress until it is ordered (section 3.3).
A packet ordered before a context refill updates the old bearer, and the
refill returns that result. A packet ordered after it uses the new context.

5.3 Static and dynamic words
----------------------------

The static word is the bearer's fixed context.

======= =============== ================================================
Bits    Field           Meaning
======= =============== ================================================
31:0    teid            GTP-U tunnel endpoint identifier
39:32   pair            address pair index
45:40   qfi             QoS flow identifier
49:46   pdu_type        PDU session container type
55:50   dscp            outer DSCP
56      seq_enable      S, send the sequence number
57      pdu_enable      E, send the PDU session container
58      rqi             RQI for PDU type 0, from ECO 1 of ``upe8``.
                        Reserved, write 0, in release 2.0 of ``upe8``
                        and in ``upe``
62:59                   reserved, write 0
63      valid           the slot holds a context
======= =============== ================================================

The dynamic word holds the bearer's running numbers, which are the values
that its next packet will carry.

======= =============== ================================================
Bits    Field           Meaning
======= =============== ================================================
15:0    sequence        next GTP-U sequence number
31:16   identification  next IPv4 identification
63:32   count           packets sent
======= =============== ================================================

A slot holds a valid context once a context refill with ``valid`` 1 has been
ordered for it. A core reset, and a context refill with ``valid`` 0, leave
the slot without one.

5.4 Responses
-------------

Every context refill that is not discarded gets one response, in request
order, as a one-cycle ``refill_rsp_valid`` strobe with the slot and the
dynamic word that the refill replaced, including every update by packets
ordered before it. The agent must take a response in the cycle it is given.
If the slot held no valid context when the refill was ordered, the response
data is undefined. A response is given at most 64 cycles after its request
was transferred, counting only advancing cycles. Address pair writes get no
response.

6. Register ring
================

6.1 Frames
----------

The ring carries 32-bit flits, one a cycle of clk_ring, marked by
``ring_in_valid`` and ``ring_out_valid``. A frame is two flits on
consecutive cycles, a header and a data flit. A valid flit that follows an
idle cycle, or the data flit of a frame, is a header.

====== ========== ===============================================================
Bits   Field      Meaning
====== ========== ===============================================================
31:30  kind       0 read request, 1 write request, 2 response, 3 reserved
29:28  node       target node of a request, or the node that answers
27:26  status     response only: 0 done, 1 core in reset, 2 busy, 3 no such register
25:16  tag        copied from the request into its response
15:0   address    register byte address, bits 1:0 ignored
====== ========== ===============================================================

The data flit carries the write data of a write request and the read data of
a done read response, and is 0 otherwise.

Every node passes every frame to its output exactly 2 cycles of clk_ring
after it arrives. A request whose node field equals ``ring_node_id`` is
answered in place: its two flits leave as the response frame, with the
request's tag and address, and the node field set to the node's own number.
All other frames, kind 3 included, leave unchanged. So a response always
comes back 2 cycles after its request passed the node, and the ring never
needs to wait.

6.2 Registers
-------------

Registers are 32 bits wide. The table gives their byte addresses. Bits not
named read as 0 and are ignored on writes. Registers marked *core* belong to
the clk_core domain.

======= =================== ==== ==== ========== ===================================================================
Address Name                Type Dom  Reset      Content
======= =================== ==== ==== ========== ===================================================================
0x000   ``ID``              RO   ring see text   ``0x5550_4500 | NUM_BANKS``
0x004   ``CLK_SEL``         RW   ring 0          bit 0: clk_core source, 0 clk_a, 1 clk_b
0x008   ``CLK_STATUS``      RO   ring 0          bit 0: gate A enabled, bit 1: gate B enabled, bit 4: core in reset
0x00C   ``SCRATCH``         RW   ring 0          bits 31:0, no effect
0x010   ``OUTER_TTL``       RW   core 64         bits 7:0: outer time to live, bit 8: ``SOURCE_SPREAD`` from
                                                 revision B1 of ``upe8``, reads 0 (see text)
0x014   ``UDP_PORTS``       RW   core 0x08680868 bits 31:16: source port, 15:0: destination port
0x018   ``SNAPSHOT``        RW   core 0          write bit 0 as 1: take a snapshot. Read bit 0: snapshot in progress
0x020   ``PACKETS_SENT``    RO   core 0          snapshot: packets whose first beat was sent
0x024   ``PACKETS_DROPPED`` RO   core 0          snapshot: packets dropped at ingress
0x028   ``REFILLS``         RO   core 0          snapshot: requests ordered, both kinds
0x02C   ``STALL_CYCLES``    RO   core 0          snapshot: advancing cycles of bank-conflict stall
0x030   ``REVISION``        RO   ring 1 to 4     design revision, from ECO 1 of ``upe8`` (see text)
======= =================== ==== ==== ========== ===================================================================

``CLK_SEL`` is reset only when both resets are asserted. The other ring
registers are reset by ``ring_rst_n``. The core registers are reset by
``core_rst_n``, and their values as read over the ring follow that reset.

A write to ``OUTER_TTL``, ``UDP_PORTS`` or ``SNAPSHOT`` is answered at once
and completes in the core domain within 8 cycles of clk_ring after its
header arrives. A write whose data flit arrives before ``ring_rst_n`` falls
completes through a ring reset, and one whose data flit arrives after the
fall can be lost although it is answered. An answered write is lost if a
core reset comes before it completes. A second write to any of
them before the first completes is answered with status busy and has no
effect. A snapshot copies the four counters at one clk_core edge, so
the four values belong to one instant. An event in the cycle of the copy is
counted and appears in the next snapshot. The counters wrap and are cleared
by a core reset.

In revisions B1 and C of ``upe8``, bit 8 of ``OUTER_TTL`` is ``SOURCE_SPREAD``,
which makes byte 21 of the outer header carry the slot (section 4.1). It is
a core register bit with the reset value 0. Every write of ``OUTER_TTL``
that completes loads it together with bits 7:0, so a write with bit 8 at 0
clears it, and a write that is answered busy or with status 1 has no
effect on either field. The ring domain keeps an 8-bit copy of ``OUTER_TTL``,
so bit 8 reads 0. Firmware must therefore keep its own copy of the bit and
write it again with every write of ``OUTER_TTL``. In every other design
bit 8 is ignored on writes, so firmware that writes it as 0 sees the same
block in all of them.

``REVISION`` is a constant of the ring domain, so a read is answered with
status 0 while the core is in reset too. Its value in each design is given
below. In release 2.0 of ``upe8`` and in ``upe``, 0x030 is an unlisted
address and is answered with status 3, which firmware takes as revision 0.
``ID`` is the same in every design of 8 banks, so ``REVISION`` is the
register that tells them apart.

=============== ============= ==============================================
Design          ``REVISION``  Read of 0x030
=============== ============= ==============================================
``upe``         0             status 3
``upe8``        0             status 3 (release 2.0)
``upe8_eco1``   1             status 0, data 0x00000001
``upe8b``       2             status 0, data 0x00000002
``upe8b1``      3             status 0, data 0x00000003
``upe8c``       4             status 0, data 0x00000004
=============== ============= ==============================================

In ``upe8b``, ``upe8b1`` and ``upe8c`` bits 7:0 come from tie cells that a change of
the metal layers alone can reconnect, so a metal-only revision reads
another value, as ``upe8b1`` does, and bits 31:8 read 0. The hand-off of
each design with the register includes the firmware header
``upe_revision.h``, which defines ``UPE_REVISION_OFFSET`` as 0x030 and
``UPE_REVISION_VALUE`` as the value above.

An access to a core register while the ring node sees the core in reset is
answered at once with status 1 (core in reset) and has no effect. An
unlisted address, or a write to a read-only register, is answered with
status 3 and has no effect. Where several statuses apply, the first of this
list is given: 3 for an unlisted address, 1 for a core register while the
core is in reset, 3 for a write to a read-only register, 2 for a core write
while another is in progress.

A write to ``SNAPSHOT`` with bit 0 at 0 goes through the same crossing, and
can be answered busy, but copies nothing. The write data of a write request
is taken from its data flit, which follows the header in the next cycle.

7. Resets
=========

Each reset is asserted asynchronously. The logic behind each port reacts at a
clock edge of its own domain, so no output changes in the middle of a cycle.

============================ =========================================================================
Event                        Outcome
============================ =========================================================================
``core_rst_n`` low alone     Within 3 cycles of clk_core, ``s_axis_tready``, ``refill_ready``,
                             ``refill_rsp_valid`` and ``m_axis_tvalid`` fall and stay low until the
                             first cycle after release. ``s_axis_tready`` and ``refill_ready`` rise
                             together at the 5th rising edge of clk_core after release, so the
                             first transfer takes place at the 6th. Packets and refills in flight
                             are dropped, requests not yet responded to get no response, every
                             slot is left without a valid context, the counters are cleared and
                             the core registers return to their reset values. SRAM contents, the
                             mode and clk_core are kept. An address pair write in flight leaves
                             the old or the new pair.
After a core reset           An ingress packet that was cut by the reset is discarded up to and
                             including its ``s_axis_tlast`` beat. The rest of a cut ingress packet
                             is not counted in ``PACKETS_DROPPED``. An egress packet that was cut
                             (some of its beats were transferred, but not its ``m_axis_tlast``
                             beat) is closed by one beat with ``m_axis_tlast`` high,
                             ``m_axis_tkeep`` 0, ``m_axis_tdata`` 0 and ``m_axis_tuser`` 0, before
                             any other packet.
``ring_rst_n`` low alone     Ring flits in flight are lost, ``ring_out_valid`` is 0, and the ring
                             registers other than ``CLK_SEL`` return to their reset values. A
                             frame that is passing when ``ring_rst_n`` falls can leave as its
                             header alone, and a write whose data flit arrives by the 2nd edge of
                             clk_ring after the fall can still take effect. Traffic and the mode
                             are not disturbed. Flits that arrive before the 5th rising edge of
                             clk_ring after release are lost. A data flit whose header was lost
                             is taken as the header of a new frame.
Both low (power-on)          Also resets ``CLK_SEL`` and the clock mux. clk_core stops cleanly and
                             starts on clk_a when the first of the two resets is released, if
                             clk_a runs, and unless a source stopped high with its gate open
                             (section 9.2).
============================ =========================================================================

``core_rst_n`` alone acts at edges of clk_core. It must stay asserted for at
least 3 cycles of clk_ring while clk_core runs, and while clk_core is
stopped only the power-on reset acts.

8. Requests that meet
=====================

The outcomes where requests meet on one slot, SRAM or register are given in
the following table.

================================================== =====================================================================
Case                                               Outcome
================================================== =====================================================================
Packet start and context refill of one slot in     The packet is ordered first (the refill waits for a cycle without a
the same cycle                                     start in its bank). The packet uses the old context, and the
                                                   refill's response includes the packet's update.
Two packets of one bearer back to back             Consecutive sequence numbers and identifications, no stall.
Context refill of a slot with packets in flight    Packets ordered before use and update the old context. The response
                                                   carries their final numbers. Packets ordered after use the new words.
Context refill and packet start in one bank        The refill waits. After 16 cycles ingress stops for one cycle, and
                                                   the refill is ordered in it.
Context refill and packet start in other banks     Both proceed in the same cycle.
Address pair write against packet reads            The write is ordered in a cycle without a first beat. Packets ordered
                                                   before it read the old pair, packets after it the new pair.
Refill order in a held cycle                       No request is ordered in a held cycle. Reads in flight are repeated
                                                   and writes wait for the next advancing cycle, so a held packet keeps
                                                   the words it read.
Write of ``CLK_SEL`` during traffic                clk_core changes source without a short phase, but the partners are
                                                   not switched with it. Transfers during the switch are outside this
                                                   interface. Follow the sequence in section 9.
Write of ``CLK_SEL`` during a switch               The mux settles on the last value written. ``CLK_STATUS`` shows the
                                                   gate that is enabled.
Ring access to a core register during core reset   Answered at once with status 1 (core in reset), no effect.
Read of 0x030 (``REVISION``) during core reset     From ECO 1 of ``upe8``, status 0 and the value (1, 2 in ``upe8b``, 3 in
                                                   ``upe8b1``, 4 in ``upe8c``), because ``REVISION`` is a ring register. In release
                                                   2.0 of ``upe8`` and in ``upe``, status 3.
Ring access in the first ring cycle after release  Answered normally if the ring node no longer sees the core in reset,
                                                   otherwise with status 1. Either way it completes.
Snapshot against counting                          No event is lost or counted twice.
Two core-register writes close together            The second is answered busy unless the first has completed.
Write of ``OUTER_TTL`` or ``UDP_PORTS`` during     A packet in flight carries the old or the new value of each field, and
traffic                                            its checksum matches its TTL. Packets accepted after the write has
                                                   completed carry the new values. In ``upe8b1`` the same holds for
                                                   byte 21 when the write changes ``SOURCE_SPREAD``, and no packet
                                                   carries the old port after an earlier packet carried the new one.
================================================== =====================================================================

9. Clock switch sequence
========================

Firmware changes the rate plan in three parts. It stops the traffic
generator and the DRAM agent, runs the switch steps of this section over the
ring, and, once they end in done, moves the partners to the new source and
restarts traffic. During the switch clk_core stays low for at least two
periods of the new source, and its phases are never shorter than those of
the source in use (500 ps at clk_a).

The steps are kept in one source, ``doc/clock_switch.json``.
``scripts/clock_switch.py`` writes from it the firmware header
``upe_clock_switch.h`` (``make firmware-sequence``, into ``build/upe/handoff/``)
and the step table that the netlist clock switch simulation executes, so the
sequence handed over is the one that was simulated. The header gives every
offset, value, mask and cycle count as a ``UPE_`` macro, and the steps of
both switches as the array ``upe_clock_steps``. The three tables of this
section are written into this document by the same script, between comment
lines that name it, and ``make switch-tables`` fails when they differ from
the source. A change of the sequence is therefore made in the source and not
in the tables.

9.1 Steps
---------

Both switches have the same steps and differ only in the values of the new
and the old source, which are given in the following table. The first step
is the index of the switch in ``upe_clock_steps``.

.. generated by scripts/clock_switch.py from doc/clock_switch.json: switches begin

========= ========= ================ ================ ====================== ======================
Switch    First     ``CLK_SEL`` new  ``CLK_SEL`` old  ``CLK_STATUS`` new     ``CLK_STATUS`` old
========= ========= ================ ================ ====================== ======================
to clk_a  0         0x0              0x1              0x01                   0x02
to clk_b  14        0x1              0x0              0x02                   0x01
========= ========= ================ ================ ====================== ======================

.. generated by scripts/clock_switch.py from doc/clock_switch.json: switches end

The steps are listed in the following table, numbered from the first step of
the switch. A poll reads ``CLK_STATUS`` until the value read, under the
mask, equals the value in the table, and then goes on with the next step.

.. generated by scripts/clock_switch.py from doc/clock_switch.json: steps begin

==== ================================ ============== ======== ====== =========== ==========
Step Action                           Register       Value    Mask   Bound       Time-out
==== ================================ ============== ======== ====== =========== ==========
0    wait 64 cycles of clk_core
1    write                            ``CLK_SEL``    new
2    poll                             ``CLK_STATUS`` new      0x03   16          step 4
3    done
4    poll, one read                   ``CLK_STATUS`` old      0x03   0           step 10
5    hold ``core_rst_n`` and
     ``ring_rst_n`` low for 3 cycles
     of clk_ring (power-on reset)
6    wait 5 cycles of clk_ring
7    write                            ``CLK_SEL``    new
8    poll                             ``CLK_STATUS`` new      0x13   16          step 13
9    fail with code 2
10   write                            ``CLK_SEL``    old
11   poll                             ``CLK_STATUS`` old      0x03   16          step 5
12   fail with code 1
13   fail with code 3
==== ================================ ============== ======== ====== =========== ==========

.. generated by scripts/clock_switch.py from doc/clock_switch.json: steps end

The wait of step 0 lets the egress run empty after the last ingress or
refill transfer, and steps 5 and 6 follow the reset rules of section 7. In
the header the time-out steps are indices into ``upe_clock_steps``.

A poll times out on the first read that does not match and whose header was
sent at least the bound, in cycles of clk_ring, after the header of the write
before it, so a bound of 0 allows one read. Both counts start at a header
that firmware sends, and the ring latency, which is the same for the write
and the read, drops out. The bound is 16 cycles because the handshake takes
at most four periods of each source (10.4 ns) and the status synchronizers
three edges of clk_ring, so that a read sent 5 cycles after the write
already shows the new source, and the rest is margin for a source that is
slow to start. The simulation reads the new source with the first read,
5 cycles after the write, in both directions.

9.2 Failures
------------

A switch that does not end in done ends with one of the codes in the
following table. Firmware reports the code, and the table gives the state
that the block is left in.

.. generated by scripts/clock_switch.py from doc/clock_switch.json: failures begin

==== ====================== ============================================================
Code Name                   State after the switch
==== ====================== ============================================================
1    NEW_SOURCE_SILENT      The new source did not start, clk_core runs on the old
                            source again.
2    OLD_SOURCE_STOPPED     The old source had stopped, clk_core runs on the new source
                            after a power-on reset.
3    NO_SOURCE              clk_core has no source after a power-on reset.
==== ====================== ============================================================

.. generated by scripts/clock_switch.py from doc/clock_switch.json: failures end

After code 1 traffic can restart on the old source. After code 2 every
register and context must be loaded again, because of the power-on reset.

A source that does not toggle stops the handshake in its own domain. When
the new source is silent, the old gate closes and clk_core stays low with
``CLK_STATUS`` at 0x00. Writing the old source back reopens the old gate,
because the old side never saw the new enable rise (steps 10 to 12).

When the old source stops while its gate is open, its enable can never fall,
the new side waits for it indefinitely, and ``CLK_STATUS`` keeps showing the
old source. No write of ``CLK_SEL`` releases this. The power-on reset clears
the handshake asynchronously, and the new source then starts alone (steps 4
to 9). If the old source stopped high, its gate holds clk_core high until that
source toggles again. The poll of step 8 therefore also waits for the core
reset to end, which takes edges of clk_core, and times out with code 3 in
this case.

The netlist simulation reached every failure code. With clk_b held low the
switch to clk_b ended with code 1. With clk_a stopped low it ended with
code 2 and the following switch to clk_a with code 1, and with clk_a stopped
high it ended with code 3. No run showed a phase of clk_core shorter than
500 ps. The time-out of step 11, which needs both sources to stop, was not
simulated.
