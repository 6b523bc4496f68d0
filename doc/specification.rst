.. ===========================================================================
.. specification.rst : Radome-UPE block specification
.. ===========================================================================

=====================================
Radome-UPE specification
=====================================

1. Design
=========

The UPE is the GTP-U user-plane encapsulator that sits on each 800GbE port
of the core-network load tester. Inner packets arrive on a 1,024-bit
AXI4-Stream. The block reads the bearer's context from its slot, updates the
bearer's sequence number, IPv4 identification and packet count, and sends
the packet to the MAC wrapped in outer IPv4, zero-checksum UDP and GTP-U
headers of 36, 40 or 44 bytes. The tester emulates millions of bearers by
rotating contexts from DRAM into the block's slots over the refill port.

The block is one flat level, ``upe``, in ASAP7. It runs at 1.0 GHz in
mode A (800GbE rate plan) and at 625 MHz in mode B (400GbE) on one layout.
It sustains one egress beat and up to one packet start per cycle, which is
1.024 Tb/s at 1.0 GHz. Ingress stalls only for inserted header bytes, for
bank conflicts and for egress backpressure.

Everything seen at the ports and registers is defined in the interface
document. This specification gives the structure behind it.

1.1 Parameters
--------------

The design has one sizing parameter.

============= ======= ===== ============================================
Parameter     Default Range Effect
============= ======= ===== ============================================
``NUM_BANKS`` 7       7-10  context banks, ``2 * NUM_BANKS + 1`` SRAMs
============= ======= ===== ============================================

The plan started from 8 banks (2,048 slots, 17 SRAMs) and a planned size of
about 50,000 placed cells. Its first synthesis gave 54,068 cells, and each
bank costs about 3,700 cells (its share of the header-size table, its write
buffer and its SRAM ports). Seven banks come nearest the planned size, so
the block has 1,792 slots and 15 SRAM macros. A slot of bank 7 or above is
out of range.

The derivative ``upe8`` is the same RTL at 8 banks (2,048 slots, 17 SRAM
macros), for a chip that wants the full slot count and fewer bank-conflict
stalls. Its top module is written from ``upe``'s with only the module name
and the default of ``NUM_BANKS`` changed, so every instance path is the
same. Section 12 gives its size, outline and floorplan.

ECO 1 of ``upe8`` (section 13) adds the reflective QoS indication to the
header and a ``REVISION`` register. It is made on a copy of the frozen
``upe8`` database, and it leaves ``upe`` and release 2.0 of ``upe8`` as they
are.

1.2 Size
--------

The cell counts of the synthesis of the frozen RTL at 7 banks (run
``signoff-01``) are given by unit below. Flip-flops are counted before the
scan swap.

================== ======== ==============================================
Unit               Cells    Largest part
================== ======== ==============================================
``u_ingress``      15,937   header-size table, 3,584 flip-flops
``u_banks``        15,398   write buffers, 4,032 flip-flops
``u_delay``        7,007    six stages of 1,153 bits
``u_merge``        6,070    byte shift and output buffer
``u_ring``         2,161    ring node, counters, crossings
``u_header``       1,440    checksum and header registers
``u_update``       1,254    increments and forwarding
``u_refill``       987      request queue and response
others             93       clock mux, reset synchronizers, top
total              50,347
================== ======== ==============================================

Placement adds port buffers and repair, which gave 55,700 placed cells
without taps in run ``place-02``. The clock tree then adds its buffers,
and hold repair 2,144 cells once the scan chains follow the built tree
(run ``route-03``, 1,259 of them delay cells). The ECO stage adds 179
delay cells (run ``eco-01``), and the routed block has 59,327 cells without
taps or fill. The planned size is therefore about 56,000 placed cells
before the clock tree and 59,500 after hold repair. Chains stitched by
location alone needed 8,794 hold buffers (run ``route-02``).

1.3 RTL freeze
--------------

The RTL is frozen as of run ``signoff-01``, in which the whole sign-off
passed in all three modes at every corner on the routed layout. The
frozen floorplan has the outline below, which the flow now takes as given.

===================== =========================
Quantity              Value
===================== =========================
die                   223.074 x 186.300 um
die area              41,558.7 um2
core                  220.914 x 184.140 um
core area             40,679.1 um2
===================== =========================

After the freeze, every RTL change needs a reason from a sign-off report, a
review finding or a failing test, and its commit names that reason. A
change of function that is asked for after a release is a patch that make
applies to a copy of the sources (section 13.3). A fault that every design
shares is mended in the RTL itself, and every design is then built again
(section 16).

2. Units
========

The RTL has one module per file. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers in the last row.

============================ ======================= =======================================================
Unit                         Module                  Function
============================ ======================= =======================================================
Ingress pipeline             ``upe_ingress``         port register, TUSER parse, header-size table, drops,
                                                     every ingress stall decided before the handshake
Data delay line              ``upe_delay_line``      1,153-bit beats (data, keep, last) and their flags,
                                                     held to the merge stage
Refill port                  ``upe_refill``          two-entry request queue, order decision, starvation
                                                     stall, response register
Context banks and crossbar   ``upe_context_banks``   static and dynamic SRAM per bank, packet and refill
                                                     issue lanes, read crossbar, write buffers, throttle
Bearer update                ``upe_bearer_update``   one-ahead forwarding, increments, write-back
Outer header builder         ``upe_header_build``    address table SRAM, lengths, checksum, header assembly
Header merge and egress      ``upe_merge``           header insertion, byte shift, extra tail beat, two-beat
                                                     output buffer, pipeline hold
Register ring node           ``upe_ring_node``       ring frames, registers, counters, crossings
Top                          ``upe``                 clock mux, reset synchronizers, unit wiring
Wrappers                     ``upe_sram_256x64``,    kit SRAM, ICG cell, clock mux, two-flop
                             ``upe_clock_gate``,     synchronizer, reset synchronizer
                             ``upe_clock_mux``,
                             ``upe_sync``,
                             ``upe_reset_sync``
============================ ======================= =======================================================

3. Pipeline
===========

3.1 Schedule
------------

A packet's first beat follows the schedule below, counted in cycles after
its acceptance at the port. The stage signals named in the third column are
registers that are valid during that cycle. The refill lane runs beside the
packet lane with the same cycle numbers, counted from its order cycle.

===== ================================================================== ==============
Cycle Stage                                                              Registers
===== ================================================================== ==============
0     beat accepted at the port, header-size table read, refill order    (port)
1     ingress register, bank decode                                      ``st1_*``
2     issue register drives the bank's SRAM address, enable and write    ``iss_*``
3     static and dynamic read data, two-ahead and write-buffer compare,  (SRAM output)
      crossbar to the context register
4     one-ahead compare, select and increment, address table read        ``ctx_*``
5     address pair read data, write-back to the bank, partial checksum   ``upd_*``
6     checksum folded and inverted, header assembled                     ``hdr6_*``
7     merge of the header with the shifted first beat                    ``hdr7_*``, ``dly7_*``
8     output buffer drives ``m_axis_*``                                  (output buffer)
===== ================================================================== ==============

The first-beat latency is therefore 8 cycles in both modes, within the
11-cycle limit of the requirements. The three spare cycles are kept for
stages that placement may show to be needed.

3.2 Pipeline hold
-----------------

The output buffer holds up to two beats. Its count is a register. The
register ``advance`` is computed from the count's next value and is 1 when
that value is below 2. ``s_axis_tready`` is registered from the same next
value, so a beat is never accepted in a held cycle. In a held cycle every
stage register from ``st1`` to the output buffer keeps its value through its
clock gate, no refill is ordered, and no SRAM is written.

An SRAM's output is valid only in the cycle after a read. A read in flight
is therefore repeated in every held cycle: each SRAM takes the address of
the operation whose read data is being consumed (the cycle-3 operation for
the bank SRAMs and the cycle-5 operation for the address table) with the
write enable low. The first advancing cycle then sees the same read data as
the held one.

With the hold decided from the count at two, one refused beat costs exactly
one held cycle. A refused beat in every fifth cycle therefore leaves the
block at four fifths of the full rate, which is what the MAC accepts.

3.3 Ingress stalls
------------------

Every stall is decided before the handshake from registered state or from
the port's own first-beat fields, so that the latency from acceptance is
constant whenever ``m_axis_tready`` is high. ``s_axis_tready`` is the
register ``ready_q``. Its next value is low for the reasons of the interface
document, section 3.3.

The extra-beat decision for a packet of one beat must be made in its
acceptance cycle, before the static word is read. ``upe_ingress`` therefore
keeps a header-size table of two bits a slot (``NUM_BANKS * 256`` entries)
in flip-flops, read with the port's TUSER slot in the acceptance cycle.

========== ==========================================
Code       Meaning
========== ==========================================
0          header of 36 bytes
1          header of 40 bytes
2          header of 44 bytes
3          no valid context, packets are dropped
========== ==========================================

A core reset sets every entry to 3. A context refill writes the code of its
static word at the end of its order cycle, so the packet accepted in the
next cycle already reads it. A packet's stall and drop decisions and its
static word therefore always agree.

For a packet of more than one beat the code read on the first beat is kept
in a register and used when its last beat is accepted. The extra-beat stall
is kept pending until it has been taken in an advancing cycle.

An ingress packet that was cut by a core reset is discarded after release
up to its TLAST beat. Its in-packet flag is cleared only by the power-on
reset.

4. Context banks
================

4.1 Banks and lanes
-------------------

Each bank has one 256x64 SRAM for static words and one for dynamic words.
The packet lane issues the packet starts and the refill lane issues context
refills and address pair writes. A refill is ordered only in a cycle in
which the packet accepted at the port is not a start in its bank, so the two
lanes never meet on one bank, and a bank takes at most one operation a
cycle.

At issue (cycle 2) an operation reads its bank's static and dynamic SRAMs.
A context refill reads only the dynamic SRAM and writes its static word into
the static SRAM in the same cycle. A static write therefore never meets a
read, and a later packet of the slot reads the new static word directly.

4.2 Forwarding
--------------

An operation X that reads slot S takes the newest dynamic value of S from
the first of these that holds S.

================================= =========== =============================================
Source                            Compared in Position relative to X
================================= =========== =============================================
operation one ahead, either lane  cycle 4     its result in the ``upd`` register
operation two ahead, either lane  cycle 3     its result in the ``upd`` register
the bank's write buffer           cycle 3     every older write-back that did not reach
                                              the SRAM
the SRAM                          cycle 3     every write-back that reached it
================================= =========== =============================================

The one-ahead compare, the select and the 16-, 16- and 32-bit increments
form a single-cycle loop in cycle 4. This is what lets back-to-back packets
of one bearer get consecutive numbers without a stall. A context refill is
ordered with the packets, so its write-back value (its new dynamic word) is
forwarded to later packets exactly as a packet's result is, and the value
it selects is its response.

4.3 Write buffer
----------------

Each bank's dynamic SRAM has one port and a read takes it. A write-back
(cycle 5) goes straight to the SRAM when the bank's write buffer is empty and
no read of the bank is issued in the same cycle. Every other write-back goes
into the buffer. A write-back of a slot that is already in the buffer
replaces that entry, so the buffer holds at most one value of a slot and
never a value older than the SRAM's. The buffer writes its oldest entry into
the SRAM in every advancing cycle without a read of the bank, and forwards
to reads of its slots. A write-back whose slot matches the entry being
written into the SRAM in the same cycle takes a new entry instead.

The buffer has 8 entries and a throttle level of 3. At the throttle level,
ingress stops and refills to the bank are held. The level follows from the
reaction time. The throttle register is set from the count's next value, and
``s_axis_tready`` falls in the next cycle. By then up to five operations of
the bank can still be in flight (issued in the two cycles before the count
reached the level and in the three after), and each may add one entry. The
count therefore never exceeds 3 + 5 = 8.

A context refill is not ordered three advancing cycles after another context
refill of its bank, because its read would take the SRAM port in the cycle of
that refill's write-back. Refills alone therefore never make a buffer grow,
and a stream of refills to one bank runs at the SRAM's rate without stopping
ingress.

All operations on one bank every cycle, with distinct slots, add one entry a
cycle and drain none, so the throttle then holds about every second cycle.
That is the conflict stall of a single hot bank.

Three rules of the buffer are needed for the ordering to hold, and the
pipeline model (section 11.1) fails without each of them.

- The throttle acts in the cycle after the count's next value reaches the
  level, so ``s_axis_tready`` is registered from ``throttle_next``. Reacting
  one cycle later would need 9 entries at a level of 3.
- A write-back of slot S in the cycle in which S's entry drains is written as
  a new entry, and the draining entry is left out of the match. Replacing the
  draining entry instead loses the update.
- A replaced entry keeps its place in the drain order.

4.4 Address table
-----------------

The address pairs are held in one further 256x64 SRAM in
``upe_header_build``. A packet reads its pair in cycle 4 with the index from
its static word. An address pair write is ordered in a cycle without a first
beat, so in its cycle 4 no packet reads the table and the write takes the
port.

5. Header build and merge
=========================

The header builder forms the outer header of the interface document,
section 4.1, from the context selected in cycle 4. It adds the IPv4 header's
16-bit words in two steps. The fields known in cycle 5 (constants, length,
DSCP, TTL, identification) and the address pair are added in cycle 5 into two
partial sums, which are added, folded and inverted in cycle 6. The cycle-7
header registers are loaded only by a packet start and keep their values
until the next one, so the merge reads the packet's code, outer length and
slot from them on every beat.

From ECO 1 of ``upe8``, the builder also carries the RQI of header byte 42
(interface document, section 4.1) in two flip-flops. ``hdr6_rqi`` is
loaded with static bit 58 when E (``upd_static[57]``) is 1 and the PDU type
(``upd_static[49:46]``) is 0, and with 0 otherwise. ``hdr7_rqi`` follows it,
and bit 6 of byte 42 is driven from ``hdr7_rqi``. Both flip-flops stand
behind the clock gates of the other tunnel fields of their stage, so they
load only on a packet start, like the PDU type and QFI. In release 2.0 of
``upe8`` and in ``upe`` bit 6 of byte 42 is tied to 0 and static bit 58 is
not used. The bit is outside the IPv4 header, so the checksum of cycles 5
and 6 and the schedule of section 3.1 are the same in both states.

The merge shifts the inner packet by *H* bytes. Output beat *k* holds the
last *H* bytes of input beat *k-1* followed by the first ``128 - H`` bytes of
input beat *k*, and the first output beat holds the header in place of the
first part. A packet that needs an extra beat sends its tail in the cycle
after its last input beat, which the ingress left empty for it.

An egress packet cut by a core reset is closed after release by one beat
with TLAST, zero TKEEP, zero data and zero TUSER. The egress in-packet flag is
cleared only by the power-on reset.

6. Refill port
==============

The refill port accepts one request a cycle into a two-entry queue.
``refill_ready`` is registered from the queue's next count. The head of the
queue is ordered as the interface document, section 5.2, gives, and its
order decision uses the bank of the first beat at the ingress port in the
same cycle. The head's wait is counted in advancing cycles. After it has
waited 16, the next value of ``s_axis_tready`` is low until the head is
ordered, which is one advancing cycle unless its bank is at the throttle
level.

Requests can be transferred in held cycles. ``refill_ready`` is high when
the queue will hold fewer than two requests, and a request is ordered one
cycle after its transfer at the earliest. The starvation counter counts the
advancing cycles in which the head is not ordered and restarts for each new
head. From the cycle after it reaches 16, ``s_axis_tready`` stays low until
the head is ordered, through held and throttled cycles. A stall of exactly
one cycle would be lost when that cycle is throttled, and the head could
then starve.

A context refill's response is registered in cycle 6 of the refill lane.
``refill_rsp_valid`` is that register's valid bit ANDed with ``advance``, so
a response that meets a held cycle is given once, in the next advancing
cycle. The longest wait is bounded as follows. The head waits at most 16
advancing cycles for a start-free cycle, one more for the stall, and at most
8 more while its bank's buffer drains below the level. A second request can
wait as long behind it. With the lane's 6 cycles, a response comes at most
2 x (16 + 1 + 8) + 6 = 56 advancing cycles after its request, within the 64
of the interface document.

7. Clocks, modes and resets
===========================

7.1 Clocks
----------

Five clocks are defined in every mode.

============= ====================================== ================= ===============
Clock         Source                                 Period (ns)       Uncertainty
                                                                       setup / hold
============= ====================================== ================= ===============
clk_a         port, port PLL                         1.000             30 ps / 8 ps
clk_b         port, second PLL                       1.600             48 ps / 8 ps
clk_core      generated on the mux output            1.0 / 1.6 / 10    3 % / 8 ps
clk_ring      port, asynchronous to all              10.0              300 ps / 8 ps
clk_scan      port, shift only                       10.0              300 ps / 8 ps
============= ====================================== ================= ===============

7.2 Modes
---------

The three modes differ only in case analysis and in the master of clk_core.

======== ============= =========== ==============
Mode     ``test_mode`` ``scan_en`` clk_core from
======== ============= =========== ==============
func_a   0             0           clk_a
func_b   0             0           clk_b
shift    1             1           clk_scan
======== ============= =========== ==============

7.3 Clock mux
-------------

``upe_clock_mux`` has one ICG cell on each source, an OR of the two gated
clocks and a test mux that selects clk_scan while ``test_mode`` is 1. The
ring register ``CLK_SEL`` is synchronized by two flip-flops into each source
domain. Each side enables its gate only after it has seen the other side's
enable low through its own two-flop synchronizer. An ICG takes a new enable
only while its clock is low, so clk_core never carries a truncated phase.
Both enables are synchronized into clk_ring as ``CLK_STATUS``.
Each side's synchronizer of the other side's enable resets to 1. A side
whose power-on reset is released late, because its clock starts after the
reset, therefore opens its gate only after it has seen the other gate
closed.

The mux handshake is reset only by the power-on reset, which is both
``core_rst_n`` and ``ring_rst_n`` asserted. After it, clk_a's gate opens
first. A switch holds clk_core low for at least two periods of the new
source, because the new gate opens only after the old enable has passed its
two-flop synchronizer. The shortest phase stays the 500 ps of clk_a.

The switch simulation runs on the netlist with zero cell delay, where
clk_core's phases are exact copies of source phases and a truncated or
zero-width pulse shows as such. The duty-cycle distortion of a few
picoseconds that the gate and OR cells add is judged by the pulse-width
checks of static timing in every mode.

7.4 Resets
----------

Each reset is asserted asynchronously and released synchronously in its
domain by a two-flop reset synchronizer. Behind the synchronizers of the
core and the ring reset stand two more flip-flops that only the power-on
reset sets asynchronously. Their output is the domain reset. So the domain
reset also asserts at a clock edge, and no register takes it in the middle
of a cycle. The power-on reset has synchronizers of its own in clk_a and
clk_b (the mux handshake), in clk_ring (``CLK_SEL``) and in clk_core (the
in-packet flags of the ingress and the egress).

============== ===================================================================
Domain reset   Resets
============== ===================================================================
core           datapath valid bits, queues, write buffers, header-size table,
               counters, core registers, port qualifiers
ring           ring node frame state and ring registers except ``CLK_SEL``
power-on       clock mux handshake, ``CLK_SEL``, ingress and egress in-packet flags
============== ===================================================================

The core domain reset masks ``s_axis_tready``, ``refill_ready``,
``refill_rsp_valid`` and ``m_axis_tvalid`` from the edge at which it
asserts, one cycle before the registers behind them clear, and the ingress
takes no beat in that cycle. A ring write whose data flit arrives in the
first cycle of the ring domain reset is lost.

The ring node sees the core reset through a two-flop synchronizer into
clk_ring. While it sees it, every access to a core register is answered at
once with status 1, so no ring access waits on a domain in reset.
``REVISION`` (0x030, from ECO 1 of ``upe8``) is a constant that the ring
node decodes as a ring register, so it is read with status 0 while the core
is in reset too. In release 2.0 of ``upe8`` and in ``upe`` the ring node
does not decode 0x030 and answers it with status 3.

7.5 Crossings
-------------

Every signal that crosses between clocks is listed here with its scheme.

============ ======================= ================================ ====================================
From         To                      Signals                          Scheme
============ ======================= ================================ ====================================
clk_ring     clk_a, clk_b            ``CLK_SEL``                      two-flop synchronizer
clk_a        clk_b, clk_ring         gate A enable                    two-flop synchronizer
clk_b        clk_a, clk_ring         gate B enable                    two-flop synchronizer
clk_ring     clk_core                core register writes, snapshot   held data qualified by a
                                     request                          synchronized four-phase request
clk_core     clk_ring                counter snapshot, write          held data qualified by a
                                     acknowledge                      synchronized acknowledge
clk_core     clk_ring                core reset status                two-flop synchronizer
ports        every domain            ``core_rst_n``, ``ring_rst_n``   reset synchronizer
============ ======================= ================================ ====================================

8. Memories
===========

Every memory is the kit's ``fakeram_256x64`` (16.72 x 42.0 um, pins on the
left edge in M4, typical timing view only) behind ``upe_sram_256x64``. The
kit's simulation view ORs each write into the old word, so the project's own
model of the macro (``sim/fakeram_256x64.v``) overwrites. Like the kit's
view, it drives X on its output after a cycle without a read.

=============================== ============= ===============
Instance                        Count         Contents
=============================== ============= ===============
``u_banks.u_bank[b].u_static``  ``NUM_BANKS`` static words
``u_banks.u_bank[b].u_dynamic`` ``NUM_BANKS`` dynamic words
``u_header.u_addr_table``       1             address pairs
=============================== ============= ===============

9. Floorplan, power and clock tree
==================================

9.1 Outline
-----------

The core is sized from the synthesized netlist for a starting utilization
of 52 % (cells and macros over the core) at 1.2 times as wide as tall, and
rounded up to whole sites and rows. The flip-flops are counted at the size
of their scan twins, because they are swapped before placement. The figures
below are those of the frozen netlist, whose outline the flow has kept
since the freeze.

===================================== ==========================
Quantity                              Value
===================================== ==========================
cell area, flip-flops at scan size    10,609 um2
macro area, 15 x 16.72 x 42.0 um      10,534 um2
core area at 52 %                     40,658 um2
core, whole sites and rows            220.914 x 184.140 um
die, 1.08 um margin                   223.074 x 186.300 um
===================================== ==========================

9.2 Macros and cells
--------------------

The macros stand in two rows along the north and south core edges, flush
with them, because rows shorter than 14 um beside a macro get no taps. Each
bank's static SRAM is mirrored (MY) and faces its dynamic SRAM (R0) across
an 8 um channel, so the pins of both sit in the channel, which holds their
port muxes and hold buffers. Banks 0 to 3 stand in the south row with the
address table in its middle, and banks 4 to 6 in the north row, which leaves
its middle open for the clock, reset and ring entry. Halos are 2 um.

The band of about 100 um between the rows holds the ingress and its
header-size table at the west edge, the issue, crossbar, update and header
logic in the middle, and the merge and output buffer at the east edge. The
write buffers and forwarding selects sit at the mouths of the bank channels.
The delay line runs the width of the band and may use M6 over the macro
rows.

9.3 Pins
--------

The ingress pins are spread in bit order on M4 and M6 along the west edge
between the macro rows, and the egress pins likewise along the east edge,
1,183 on each side. The refill pins stand at the middle of the south edge,
and the clock, reset, ring and test pins at the middle of the north edge.

9.4 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps that join
M6 to M8 (both run east to west), and an M8 and M9 mesh. Each SRAM has a
grid of M5 straps over its M4 supply pins. The chip feeds each rail through
bumps on a 40 um pitch, VDD and VSS 20 um apart, and these bumps are the
sources of the drop analysis. Signals use M1 to M7 only. The static drop is
limited to 3 % of 0.63 V (18.9 mV) on each rail at the slow corner, with
each SRAM counted at 4 mW.

9.5 Clock tree
--------------

The clock mux is placed at the die centre and the clk_core tree is rooted on
its output, with the SRAM clock pins on the register tree. The targets are
at most 350 ps of insertion from the mux output and 80 ps of skew in each
mode. clk_ring has a tree of its own, and clk_a and clk_b reach only the mux.

9.6 Scan
--------

Scan uses 32 chains stitched by location after the first global placement,
31 on clk_core and chain 31 on clk_ring, so no chain mixes clocks. The
synchronizers, the reset synchronizers and the clock mux flip-flops are the
only flip-flops left out. The ASAP7 scan flip-flop has only an inverted
output, so every chain inverts at each stage, and the shift simulation
accounts for it.

9.7 Timing budgets
------------------

The paths that set the clock were budgeted at the slow corner with 5 % OCV,
the 10 % derate of the SRAMs' typical view and 30 ps of uncertainty. The
first placement found the ingress path over its budget. Only the next values
of ``s_axis_tready`` and of the pending extra-beat stall are now decided from
the table read in the acceptance cycle, and the other first-beat decisions
are formed in cycle 1 from registered fields.

=========================================================== =======================
Path                                                        Budget
=========================================================== =======================
``s_axis_tuser`` at 45 %, table read, ready register        450 + 300 + 60 + 30 ps
SRAM read, 160 um to the crossbar, select, context register 240 + 160 + 90 + 30 ps
forwarding compare, select, 32-bit increment, result        60 + 30 + 150 + 30 ps
issue register to the SRAM pins of the farthest bank        220 ps plus 55 ps setup
``advance`` register to the pipeline clock-gate enables     250 ps
input port to its first register                            55 % of the period
=========================================================== =======================

``advance`` is kept as seven equal registers, one for each unit, to keep the
fan-out of each within its budget.

10. Unit boundaries
===================

The units meet at the stage registers of section 3.1. The signals below are
all on clk_core. Names ending in ``_next`` are combinational next-state
values. All others come from registers.

=========================== =================== ===================================================
Signal                      From to             Meaning
=========================== =================== ===================================================
``advance``                 merge to all        the pipeline advances in this cycle
``egress_stop_next``        merge to ingress    the next cycle is held
``throttle_q[NUM_BANKS]``   banks to refill     bank at its throttle level
``throttle_next``           banks to ingress    some bank reaches its throttle level next cycle
``refill_stall_next``       refill to ingress   starvation stall in the next cycle
``port_first``              ingress to refill   a first beat is accepted this cycle (comb.)
``port_bank[3:0]``          ingress to refill   its bank (comb.)
``order``, ``order_slot``,  refill to ingress   a context refill is ordered this cycle (comb.),
``order_code``                                  its slot and header-size code
``st1_*``                   ingress to delay    beat, first, last, drop, and first-beat fields
                            line and banks      (slot, length, code, extra)
``rl1_*``                   refill to banks     refill lane operation in cycle 1
``ctx_*``, ``ctxr_*``       banks to update     both lanes' operations in cycle 4 with the
                                                static word and the dynamic value so far
``upd_*``, ``updr_*``       update to banks,    both lanes' results in cycle 5 (write-back,
                            header, refill      header fields, refill response)
``hdr7_*``                  header to merge     assembled header, code and lengths in cycle 7
``dly7_*``                  delay line to merge beats in cycle 7
``event_*``                 units to ring node  one-cycle counter events
``config_*``                ring node to header outer TTL and UDP ports
=========================== =================== ===================================================

11. Verification
================

The testbench is self-checking against the reference model in ``model/``. It
is written from the interface document and this specification, not from the
RTL. It has twelve runs, each in mode A unless named, with a watchdog. The
patched bench of ECO 1 of ``upe8`` adds a thirteenth, ``rqi_revision``
(section 13.4).

============================ =====================================================================
Run                          Content
============================ =====================================================================
workload                     sustained mixed traffic with refills running; prints
                             ``FIGURE egress_gbps`` and ``FIGURE latency_cycles``
mode_b                       traffic at the period of clk_b
switch                       A to B to A with both clocks running, traffic before and after
backpressure                 ``m_axis_tready`` dropped in every phase of a packet, in the cycle
                             after an extra-beat stall, every fifth cycle (throughput figure),
                             with refills running
one_bearer                   back-to-back packets of one bearer, full-rate one-beat packets with
                             short headers (90 bytes behind 36)
one_bank                     every start on one bank, the stale-write pattern of the review
refills                      refills under traffic, a refill sweep in slot order through a bank,
                             a refill that changes a slot's header size between two packets
core_reset                   core reset in mid-traffic in mode A and in mode B, with a ring
                             access during it and a packet and refill in the first cycle after
ring_reset                   ring reset in mid-traffic with an access in the first cycle after
registers                    every ring register and error status
lengths                      inner lengths 1, 84, 85, 88, 89, 92, 93, 128, 129 and the largest,
                             drops for every reason
stalls                       one packet sequence of minimum-length packets for both levels,
                             bank-conflict stalls per 10,000 packets (section 12.4); not run by
                             sign-off
rqi_revision                 ``upe8_eco1`` only: header byte 42 with and without the RQI,
                             ``REVISION`` reads, also during a core reset, in both modes
                             (section 13.4)
============================ =====================================================================

Every traffic run prints ``FIGURE latency_cycles`` and fails if any packet's
first-beat latency differs from 8 cycles while ``m_axis_tready`` was high.

11.1 Ordering models
--------------------

The ordering rules of sections 4 and 6 are model-checked with two Murphi
models (``make model``, outside continuous integration). The message model
covers one slot and one other slot of the same bank with the two-entry refill
queue, the order rule and the responses. The pipeline model covers one bank,
cycle by cycle, with both lanes, forwarding, the write buffer, the throttle
and held cycles. Their sizes, run times, what they leave out and the directed
tests taken from their counterexamples are in ``model/murphi/README.rst``.

11.2 Own scripts
----------------

The project's own scripts cover the scan shift through every chain, the
four-state reset simulation, the netlist clock switch with its shortest
clk_core phase, skew and insertion per mode, the SLVT share and the
floorplan rules.

12. Derivative upe8
===================

12.1 Size
---------

The current RTL was synthesized at 8 banks (run ``upe8-synth-01``) and is
compared by unit with the 7-bank netlist of section 1.2 below. The earlier
8-bank count of 54,068 cells came from the ingress before the
acceptance-path change and is not used.

================== ======== ======== ========
Unit               7 banks  8 banks  Change
================== ======== ======== ========
``u_ingress``      15,937   17,231   +1,294
``u_banks``        15,398   16,825   +1,427
``u_delay``        7,007    7,011    +4
``u_merge``        6,070    6,074    +4
``u_ring``         2,161    2,245    +84
``u_header``       1,440    1,431    -9
``u_update``       1,254    1,237    -17
``u_refill``       987      991      +4
others             93       94       +1
total              50,347   53,139   +2,792
================== ======== ======== ========

The eighth bank costs about 2,800 cells: its 512 entries of the header-size
table in the ingress and its write buffer and ports in the banks. The
routed layout after the ECO stage has 63,421 cells without taps or fill
(run ``upe8-signoff-01``).

12.2 Outline
------------

The outline is derived by the rule of section 9.1 from the 8-bank netlist,
with 17 macros (run ``upe8-synth-01``). It is frozen in
``flow/levels/upe8.mk``, which the flow keeps as given, and its die area of
45,487 um2 is a goal of the specification's limits. The freeze rules of
section 1.3 hold for ``upe8`` as for ``upe``.

===================================== ==========================
Quantity                              Value
===================================== ==========================
cell area, flip-flops at scan size    11,214.6 um2 (22,340 flip-flops)
macro area, 17 x 16.72 x 42.0 um      11,938.1 um2
core area at 52 %                     44,524 um2
core, whole sites and rows            231.174 x 192.780 um
die, 1.08 um margin                   233.334 x 194.940 um
die area                              45,486.1 um2
===================================== ==========================

The outline of ``upe`` would put the derivative near 58 % and is not used.

12.3 Floorplan and power
------------------------

The macro rows are those of ``upe``. Banks 0 to 3 and the address table
stand in the south row, banks 4 to 7 in the north row with bank 7 at its
east site, and the north row leaves a gap of 37.1 um over the address table
for the 140 clock, reset, ring and test pins. The ingress and egress pins,
1,183 on each side, are spread between the rows. The clock mux is placed at
the die centre.

The bump pattern of section 9.4 is centred on the die with a phase that is
set for each level. For ``upe8`` its VDD column lies 5.13 um west of the
centre line, so the pattern and the M7 straps start from the west core
edge exactly as in ``upe``. The following table gives the distance from
the centre of each corner SRAM to the nearest M9 strap that a bump feeds.

=============================== ========== ========== ==========
Corner SRAM                     upe        upe8,      upe8,
                                           centred    phase
=============================== ========== ========== ==========
west (VDD / VSS)                16.1 / 2.1 21.2 / 1.2 16.1 / 2.1
east (VDD / VSS)                16.1 / 2.1 21.2 / 1.2 1.6 / 6.4
=============================== ========== ========== ==========

A VDD and a VSS M7 strap cross every corner SRAM. A first trial moved the
bumps alone by 10 um and left the M7 straps centred on the die, which put
the VSS M7 strap beside the south-west SRAM. Its estimated VSS drop was
12.4 mV there, against 7.9 mV with the M7 straps following the bumps. The static drop
estimated at placement with every SRAM at 4 mW is given in run
``upe8-synth-01``.

12.4 Bank-conflict stalls
-------------------------

A slot number is ``{bank, index}`` (interface document, section 1). The
``stalls`` run of the testbench numbers its bearers from 0 and places bearer
*b* in a slot by one of the two rules below, chosen by ``+placement``.

=========== ================================= ========================================
Placement   Slot of bearer *b*                Bearers 0 to 1,791 fill
=========== ================================= ========================================
confined    bank ``b / 256``, index           banks 0 to 6 at both sizes, so bank 7 of
            ``b mod 256``                     ``upe8`` stays empty
spread      bank ``b mod NUM_BANKS``, index   every bank at either size, 256 slots a
            ``b / NUM_BANKS``                 bank at 7 banks and 224 at 8
=========== ================================= ========================================

The run refills the 32 address pairs and the slot of every bearer. It then
offers 200,000 packets of 1 byte back to back, with the egress always ready
and no refills. Each packet is one beat with no extra beat, so a packet can
start in every cycle, and every low ``s_axis_tready`` in an advancing cycle
is a bank-conflict stall. The bearers, contexts and data come from a
generator that is seeded by ``+seed`` and that nothing else in the bench
draws from. One seed therefore gives the same bearer sequence at both sizes
and in both placements. The two traffics pick the bearer of each packet as
follows.

=========== =====================================================================
Traffic     Bearer of each packet
=========== =====================================================================
uniform     uniform over all bearers
hot         with probability 75 %, one of 4 hot bearers picked uniformly, else
            uniform over all bearers. The hot bearers are the first 4 distinct
            bearers that the generator draws after seeding.
=========== =====================================================================

Each seed is run in five cases: 1,792 bearers confined and spread, each at
both sizes, and 2,048 bearers spread over ``upe8``. The last case has a
sequence of its own, because 2,048 bearers do not fit in 7 banks. The stall
count is the bench's own (``tb/README.rst``, section 2.2), and the run
compares it with ``STALL_CYCLES`` at the end. The scoreboard checks every
packet.

The table below was made by ``make bench-stalls-table`` with its defaults,
which are seeds 1 to 8, 200,000 packets a run and 4 hot bearers at 75 %.
The target runs the 80 runs one at a time in the simulator (about two
minutes) and writes the table to ``build/bench_stalls/table.txt``. It stops
when a run fails, and when runs of the same bearers, traffic and seed report
different sequences. Figures are stalls per 10,000 packets.

======= ===== ========== ========== ========== ========== ===========
Traffic Seed  Confined,  Confined,  Spread,    Spread,    Spread,
              1,792,     1,792,     1,792,     1,792,     2,048,
              ``upe``    ``upe8``   ``upe``    ``upe8``   ``upe8``
======= ===== ========== ========== ========== ========== ===========
uniform 1     17.7       17.7       16.6       7.1        9.3
uniform 2     15.8       15.8       19.9       10.2       7.7
uniform 3     17.8       17.8       17.1       7.8        9.2
uniform 4     14.8       14.8       17.4       7.4        10.3
uniform 5     16.2       16.2       18.4       10.8       8.9
uniform 6     16.9       16.9       16.6       10.2       7.8
uniform 7     18.4       18.4       17.6       8.0        6.6
uniform 8     16.4       16.4       18.6       7.3        8.6
uniform mean  16.8       16.8       17.8       8.6        8.6
hot     1     83.0       83.0       91.2       5.2        4.2
hot     2     6.8        6.8        88.7       4.1        4.1
hot     3     86.5       86.5       4.3        75.5       72.2
hot     4     6.2        6.2        89.8       4.3        4.7
hot     5     4.7        4.7        91.8       3.9        2.2
hot     6     88.9       88.9       85.8       70.8       69.5
hot     7     89.3       89.3       88.8       2.4        2.4
hot     8     4.2        4.2        5.0        5.2        75.2
hot     mean  46.2       46.2       68.2       21.4       29.3
======= ===== ========== ========== ========== ========== ===========

For bearers spread over every bank, the eighth bank halves the stalls of
uniform traffic, from a mean of 17.8 to 8.6 per 10,000 packets, and the
ranges of the eight seeds (16.6 to 19.9 and 6.6 to 10.8) do not overlap.
The 2,048 bearers of the full block stall as often as 1,792 spread over the
same 8 banks. The fall is far larger than the change in each bank's share of
the starts, from a seventh to an eighth. A stall needs three entries in one
bank's write buffer (section 4.3), so it needs several conflicts in one bank
close together, whose chance falls faster than the share. The runs count
stalls only and do not show this directly. At one start a cycle, the stalls
cost 0.18 % of the ingress rate at 7 banks and 0.09 % at 8.

Confined traffic never reaches bank 7, and banks 0 to 6 behave alike at both
sizes, so every confined run gave the same count at both sizes, and the two
logs of a run differ only in the bank count. The eighth bank removes no stall
from such traffic.

With hot bearers, the figure depends on whether two of the four share a
bank, at every size and in both placements. A shared bank gave 83.0 to 91.8
stalls per 10,000 packets where the bearers fill 7 banks (confined at both
sizes, spread on ``upe``) and 69.5 to 75.5 where they fill 8. Four separate
banks gave 4.2 to 6.8 on 7 banks and 2.2 to 5.2 on 8, less than uniform
traffic, because the write-backs of a hot bearer replace one another in the
write buffer. Spreading moves the hot bearers to other banks when the bank
count changes, so the hot columns of the spread case compare different bank
patterns. Two hot bearers shared a bank in six seeds of eight when spread
over 7 banks, and in two (three for 2,048 bearers) when spread over 8, while
the chance of a shared bank for four random bearers is about 65 % on 7 banks
and 59 % on 8. The hot means of the table therefore reflect the eight draws
more than the bank count. Weighting the figures of each pattern by these
chances gives an estimate of about 60 stalls per 10,000 packets on 7 banks
and 44 on 8, a quarter fewer, from only five runs with a shared bank on 8.

The figures hold for minimum-length packets in mode A without refills, and
for the two traffics above. Longer packets start less often, and refills add
their own stalls (section 6), so neither is measured here, nor are other
shares or numbers of hot bearers. Earlier figures from the random phase of
the ``registers`` run drew their slots from a pool that grows with the bank
count, so the two sizes saw different traffic, and they are not used.

13. ECO 1 of upe8
=================

Sections 13 to 15 describe ECO 1, revision B and revision B1 with the
targets that build and check them at commit ``0d9a460``. Their function is
carried by revision C (section 16).

13.1 Change
-----------

ECO 1 is the first functional change of ``upe8`` after release 2.0. The
changed design is called ``upe8_eco1``. Its top module and cell stay
``upe8`` with the same ports, so the chip instantiates it unchanged, and
every clock, mode, port prefix and budget is that of ``upe8``. ``upe`` and
release 2.0 of ``upe8`` are not changed. The two parts of the change are
listed below with both states. The interface document gives them in
sections 4.1, 5.3 and 6.2.

===================== ====================================== ================================
Item                  From ECO 1 of ``upe8``                 Release 2.0 of ``upe8``, ``upe``
===================== ====================================== ================================
static word bit 58    ``rqi``                                reserved, write 0
header byte 42, bit 6 ``rqi`` when E is 1 and the PDU type   0
                      is 0, otherwise 0
address 0x030         ``REVISION``, read-only, ring domain,  unlisted, status 3
                      reads 1 with status 0, also during a
                      core reset
===================== ====================================== ================================

Bits 62:59 of the static word stay reserved. Bit 7 (PPP) of byte 42 stays
0, and bits 5:0 carry the QFI as before. A bearer with ``rqi`` at 0 gets
the header of release 2.0, so both states look alike to a user that writes
reserved bits as 0. Firmware tells them apart by reading ``REVISION``,
because ``ID`` is the same in both.

13.2 Unchanged behaviour
------------------------

The RQI takes a bit of the PDU session container that was always 0, so no
length changes, and the container lies outside the IPv4 header. The outer
lengths, the IPv4 header checksum (bytes 0 to 19), the zero UDP checksum,
the first-beat latency of 8 cycles and the throughput of one beat and one
packet start a cycle are the same in both states. The new header flip-flops stand in cycles 6 and 7 beside the
fields of their stage, so the schedule of section 3.1 is unchanged.
``REVISION`` adds a decode term and a constant to the ring node's read
multiplexer and no state. Every other register behaves as in release 2.0.

13.3 Sources and layout
-----------------------

The released RTL, reference model, testbench, constraints and flow scripts
stay as they are, so ``make LEVEL=upe8`` still rebuilds release 2.0. The
change is the patch ``eco/upe8_eco1.patch``, which touches
``upe_header_build`` and ``upe_ring_node``, the reference model and the
testbench. Make applies it with ``patch -p1`` to a copy of the sources in
``build/upe8_eco1/src``, and the design description
``designs/upe8_eco1.json`` names that copy.

The layout is made on a copy of the ``upe8`` database after its ECO stage,
held to release 2.0's digests, so the outline, pins, macros, clock tree and
the placement of every cell that the change does not remove are kept. The
patched RTL is synthesized by the released synthesis script. The registers and outputs
whose fan-in differs are found by comparing the two netlists register by
register, by a proof and by random values, their cones are copied into the
database and the gates left without a load are removed. Each new flip-flop takes a leaf of the clock
gate that the resynthesized netlist puts it behind, and not of the
flip-flops it happens to be placed among, and joins the scan chain that
passes that leaf group. The chain listing is then written again from the
database. The existing cells stay locked through every legalization and
repair, and fill, reports and GDS are always made from the patched
database. The sign-off configuration ``signoff/upe8_eco1.toml`` keeps
``upe8``'s limits, lists every removed cell and added flip-flop with its
reason in its ``[frozen]`` table, and bounds the cells added and removed,
the existing cells moved (none) and the nets rerouted.

13.4 Verification
-----------------

The ``rqi_revision`` run of the patched bench covers both parts of the
change. The expected byte 42 is worked out in the bench from the static
word, apart from the reference model, so that a fault shared by the model
and the RTL still shows. The run checks the following cases in mode A.
After a switch to mode B it reads ``REVISION`` and repeats the header cases
and the read during a core reset.

- ``REVISION`` after power-on, after a refused write (status 3), beside an
  ``ID`` read and after a core reset ends.
- ``REVISION`` during a core reset, followed by an ``OUTER_TTL`` read that
  must answer status 1, which shows that the ring node still saw the core
  in reset.
- Containers of PDU type 0 (downlink) and 1 (uplink) with ``rqi`` 0 and 1,
  PDU types 2 and 8 with ``rqi`` 1, and headers of 36 and 40 bytes with
  ``rqi`` 1, in two rounds of opposite order.
- A refill that changes ``rqi`` between two packets of one bearer, ordered
  in the cycle after the first start, with the second packet accepted in the
  cycle after the order, in both directions.
- A packet with an empty pipeline before and after it, behind a packet of
  another bearer with the other ``rqi``, for both values. A header
  flip-flop that loaded only when a packet follows would give it the earlier
  packet's RQI.

``make bench-eco1`` runs it on the patched RTL, where it must end in
``BENCH PASS``. ``make bench-eco1-test`` runs the same patched bench and
model on the released RTL of ``upe8``, where the run must fail. The
target passes only when the log holds the two ``REVISION`` lines below and
a byte 42 line of the same form as the third, with bit 6 clear where it was
expected set. The lines were taken from such a run, without the core cycle
that ends each of them.

::

   BENCH FAIL REVISION read gave status 3 data 00000000 after power-on, expected status 0 and data 00000001
   BENCH FAIL REVISION read gave status 3 data 00000000 during core reset in mode A, expected status 0 and data 00000001
   BENCH FAIL byte 42 of slot 181 reads 0x18 where 0x58 was expected (downlink container, rqi 1, mode A, packet 1)

On the released RTL the run reaches the bench's error limit in mode A, so
its mode B cases run only on the patched RTL. The patched bench's
``registers`` run no longer lists 0x030 among the unmapped addresses it
expects status 3 from. Every other run must pass in both states. The bench
check of the ``upe8_eco1`` sign-off runs the runs of its design description,
``rqi_revision`` included, on the patched sources.

14. Revision B of upe8
======================

14.1 Purpose
------------

Revision B (``upe8b``) is a full new build of ``upe8`` with ECO 1's
function, spare cells over the standard-cell area and a ``REVISION`` value
that a change of the metal layers alone can set. Later fixes of a few gates
can then be made in metal on revision B's frozen database. The top module
and cell stay ``upe8`` with the same ports, outline, pins, pin order, macro
places and bump phase, so revision B replaces ``upe8`` in the chip without a
change around it. Every clock, mode, port prefix, limit and budget is that
of ``upe8``. ``upe``, ``upe8`` and ``upe8_eco1`` are not changed.

14.2 REVISION
-------------

``REVISION`` (0x030, ring domain, read-only, status 0 also during a core
reset) reads as follows in each design.

=============== ======== ===================================================
Design          Value    Source of bits 7:0
=============== ======== ===================================================
``upe``         none     unlisted address, status 3
``upe8``        none     unlisted address, status 3 (release 2.0)
``upe8_eco1``   1        constant of the ring node's read multiplexer
``upe8b``       2        tie cells of ``upe_revision_ties``
``upe8b1``      3        the same tie cells, bit 0 moved in metal
                         (section 15.3)
``upe8c``       4        the same tie cells (section 16)
=============== ======== ===================================================

In revision B, bits 31:8 read 0. Each of bits 7:0 has one high and one low
tie cell in the ring node, ``u_ring.u_revision.u_tie_hi_<k>`` (TIEHIx1) and
``u_ring.u_revision.u_tie_lo_<k>`` (TIELOx1) for bit *k*. The bit's net is
on the tie that the value asks for, so at value 2 the net of bit 1 is on
``u_tie_hi_1`` and the nets of the other bits on their ``u_tie_lo``, and the
other eight cells drive nothing. A metal-only change sets a bit by moving
its net from one tie of the pair to the other. Synthesis keeps all sixteen
cells under their names (``set_dont_touch`` on ``*u_tie_*``) and treats
their outputs as unknown, so the read multiplexer keeps a gate input for
each bit. The floorplan step marks them ``dont_touch`` ahead of its
dead-logic removal and tie repair. Neither pattern matches a cell of
``upe`` or ``upe8``, whose netlists and layouts are unchanged.

The bench takes the expected value from the ``UPE_REVISION`` define of the
design description (2 in ``designs/upe8b.json``), and so does the reference
model. Coverage excludes ``upe_revision_ties``, whose outputs are constants
that no input can toggle.

14.3 Spare cells
----------------

Spare cells are grouped in clusters whose instance names begin with
``spare_`` (``spare_f<NN>_<cell>`` in full clusters, ``spare_g<NN>_<cell>`` in
gate-only clusters). Every cell is LVT. A full cluster holds a mix from
which a small fix can be built without a cell from elsewhere. A gate-only
cluster holds the same cells without the flip-flops.

=============== ============================================== ===== =========
Cluster         Cells                                          Count Area
=============== ============================================== ===== =========
full            INVx1 x 2, BUFx2, NAND2x1, NOR2x1, AND2x2,     13    1.73 um2
                OR2x2, XOR2x2, AOI22x1, OAI22x1, SDFHx1 x 2,
                TIELOx1
gate-only       the same without the two SDFHx1                11    1.00 um2
=============== ============================================== ===== =========

The cluster's tie holds every input of its gates and the data input of each
flip-flop. Each spare flip-flop's scan enable is connected when the cell is
created, to the leaf of the ``scan_en`` tree that the nearest scan
flip-flop uses, because the scan swap that connects every other flip-flop
runs before the spares exist. Its scan input is left to the stitch, which
takes it into a ``clk_core`` chain by location, so it shifts like every
other flip-flop. Its clock is the ungated ``clk_core`` net of the clock
mux, so the spare flip-flops are sinks of the tree's skew and insertion.
The gates, the ties and each cluster's tie net are ``dont_touch``, so
repair neither removes, resizes nor buffers them. The flip-flops are left
free for the tree builder, so repair may give one another drive of SDFH.

The clusters are created after global placement and before the scan stitch
(``flow/spares.tcl``) at the points below, and detailed placement legalizes
them with the other cells. The regions are found from the SRAM places: a
space of under 10 um between two SRAMs of a row is a bank channel, one of
10 to 20 um a gap between bank pairs (or beside the header's address table),
the 41 um space of the north row the north-middle gap, and the area between
the two rows the band.

========================= ============================================== =========
Region                    Points                                         Clusters
========================= ============================================== =========
band, 231.2 x 108.7 um    full, 12 x 6 grid, pitch 19.26 x 18.12 um      72
north-middle gap, 41 x    full, 2 x 3 grid, pitch 20.53 x 14.00 um       6
42 um
six gaps between bank     gate-only at the middle, full 5 um further     6 and 6
pairs, 12 x 42 um         from the band
eight bank channels,      gate-only at the middle                        8
8 x 42 um
========================= ============================================== =========

In all, 84 full and 14 gate-only clusters hold 1,246 cells (168 flip-flops)
and 160 um2.

14.4 Reach
----------

Distances are Euclidean, from a logic cell's centre to the centre of the
nearest cluster, which is the mean of its cells' centres. The bounds are as
follows, checked on the routed layout by the spare check.

================================================ ========================
Cells                                            Bound
================================================ ========================
logic cells of the band and the north-middle gap 15 um to a full cluster
cells in a bank channel or a gap between pairs   25 um to a gate-only
                                                 cluster, 45 um to a full
                                                 one
================================================ ========================

On a grid of pitch *a* by *b*, no point is further than the half-diagonal
sqrt((*a*/2)^2 + (*b*/2)^2) from a grid point. Each grid takes the fewest
columns and rows whose half-diagonal is at most 13.5 um, which leaves 1.5
um for legalization and cell size: 13.2 um in the band (11 x 6 gives 13.9
um and 12 x 5 gives 14.5 um) and 12.4 um in the north-middle gap.

The channels and gaps are 42 um deep, the SRAM height, and in ``upe8`` their
cells lie along the whole depth: SRAM port multiplexers, hold buffers and
clock buffers sit up to 42 um from the band in seven of the eight
channels. A gate-only cluster at a channel's mouth would then be about 42
um from the deepest cells. The channels have room, since about 150 of
their 168 um2 is fill in six of the eight channels of ``upe8`` and 73 um2 in
the fullest. A gate-only cluster therefore stands at the middle of each
channel and of each gap, at most about 21 um from every cell of it, and
the full cluster of a gap stands 5 um deeper, within about 35 um of the
deepest cells of the channels on either side. The deep cells of the
channels would be 44 to 51 um from the nearest point of the band grid, so
the gaps' full clusters, not the band grid, meet the 45 um bound there.

14.5 Budget
-----------

The spares add 1,246 cells and 160 um2, 1.9 % of the placed standard cells
of revision B. The plan's estimate of about 70 clusters (1.5 %) left the
channels and gaps to the band grid, which the reach figures above do not
allow. Their 168 flip-flops add 0.8 % to the 22,017 sinks of the
``clk_core`` tree. Spare gates sit off every path, so timing moves only by
placement, and the hold repair of the spare flip-flops' scan inputs adds
hold buffers like any other scan hop. The figures of the built layout are
in the run record ``runs/upe8b-01.rst`` and the release record.

14.6 Sources and build
----------------------

The released RTL, model, testbench and constraints stay as they are. Make
applies ``eco/upe8_eco1.patch`` and then ``eco/upe8b.patch`` to a copy of the
sources in ``build/upe8b/src``, and ``designs/upe8b.json`` names that copy.
The second patch adds ``upe_revision_ties`` and its instance in the ring
node, and makes the bench and the model read ``UPE_REVISION``.

A design's kind is decided by whether it declares a frozen level. ECO 1
does (``upe8``), and its layout is made by its own ECO stage on a copy of
``upe8``'s database. Revision B does not, and is built in full by the flow:
synthesis of the patched sources, ``upe8``'s floorplan scripts on
``upe8``'s outline (``flow/levels/upe8b.mk`` includes ``upe8.mk`` and adds
``SPARE_CELLS``), placement with the spares, tree, routing, the released
ECO stage and the GDS. The flow gets the design's name for its settings
and build folder and the top ``upe8`` as ``DESIGN_NAME``.

14.7 Verification
-----------------

The bench's ``rqi_revision`` run reads 2 from ``REVISION`` after power-on,
after a refused write, beside an ``ID`` read, after a core reset and during
one in both modes. ``make bench-upe8b`` runs it on revision B's sources,
where it must pass, and ``make bench-upe8b-test`` runs the same bench and
model on ECO 1's RTL, where it must fail with ``REVISION`` lines reading 1
where 2 was expected. The whole sign-off of ``signoff/upe8b.toml`` runs
every check in the three modes at SS, TT and FF. Its ``[frozen]`` table
compares ports, pin shapes, pin order and outline with ``upe8``'s layout
after its ECO stage. The scan shift check covers the chains that hold
spares, and the clock tree check counts the spare flip-flops among the
sinks. The spare check (``make LEVEL=upe8b spare-check``) counts the spare
cells by kind, checks each spare flip-flop's scan enable, scan input and
clock, counts the sixteen revision ties with each bit's load on the tie
that the value asks for, and gives the reach figures against the bounds.
``make LEVEL=upe8b spare-check-test`` shows it failing on a layout without
one full cluster, without one revision tie and with a spare flip-flop's
scan enable on its tie. ``make LEVEL=upe8b handoff-lef-pins`` holds the
pins of the hand-off LEF to those of ``upe8``'s.

15. Revision B1 of upe8
=======================

15.1 Purpose
------------

Revision B1 (``upe8b1``) is a change of revision B in the metal layers
alone, made on revision B's frozen database. It reconnects spare cells to
add a control bit that spreads the UDP source port over the bearers, and
moves one revision tie so that ``REVISION`` reads 3. Every base layer of
revision B (cells, their places and fill) is kept, and so are M1, M6 to M9
and V5 to V9. The top module and cell stay ``upe8`` with the same ports,
outline, pins, pin order, macro places and bump phase, so revision B1
replaces ``upe8`` or ``upe8b`` in the chip without a change around it. Every
clock, mode, port prefix, limit and budget is that of ``upe8``. ``upe``,
``upe8``, ``upe8_eco1`` and ``upe8b`` are not changed.

15.2 Source port spread
-----------------------

With one UDP source port, every tunnel between one address pair hashes to
one receive queue of the system under test. Revision B1 therefore lets the
source port vary by bearer. Bit 8 of ``OUTER_TTL`` is the control bit
``SOURCE_SPREAD`` (interface document, sections 4.1 and 6.2), a core-domain
register (``config_source_spread`` in ``upe_ring_core``). It is loaded
together with bits 7:0 by every write of ``OUTER_TTL`` that completes, and
is cleared by a core reset. A ring reset alone leaves it as it is.

When ``SOURCE_SPREAD`` is 1, the header builder forms byte 21, which holds
bits 7:0 of the UDP source port, as bits 23:16 of ``UDP_PORTS`` XOR bits
7:0 of the packet's slot. The slot bits come from the cycle-7 register
``hdr7_slot``, which is loaded by each packet start and held for the merge
(section 5), so the change adds no flip-flop to the pipeline and the
schedule of section 3.1 is unchanged. Byte 20 is bits 31:24 of
``UDP_PORTS`` as written. When the bit is 0, the header is that of
revision B.

The ring-domain copy of ``OUTER_TTL``, from which the register is read,
stays 8 bits wide, so bit 8 reads 0 and firmware keeps its own copy of it.
A write of ``OUTER_TTL`` that is answered busy has no effect on either
field, as for the TTL. The bit crosses into clk_core with the held data of
the core register write (section 7.5), so a packet in flight carries the
old or the new port, as for a write of ``UDP_PORTS``. The UDP port lies
outside the IPv4 header and the UDP checksum is 0, so the lengths, the IPv4
header checksum, the first-beat latency of 8 cycles and the throughput of
one beat and one packet start a cycle are unchanged.

15.3 REVISION
-------------

``REVISION`` reads 3 in revision B1. The net of bit 0 moves in metal from
``u_ring.u_revision.u_tie_lo_0`` to ``u_ring.u_revision.u_tie_hi_0``, whose
output drove nothing in revision B. Bit 1 stays on its high tie and bits 2
to 7 on their low ties. The bench and the reference model take the value
from the ``UPE_REVISION`` define of ``designs/upe8b1.json``.

15.4 Mapping
------------

The RTL change is mapped by hand onto spare cells of revision B, and the
equivalence check proves the mapped netlist against the synthesis of the
patched RTL. The mapping is a table in ``flow/eco_metal.tcl``. Each spare is
found by query, as the nearest unused spare of its kind to a reference
instance, and never by name. A spare is unused while every input of it,
other than a flip-flop's clock, scan enable and scan input, is on the tie of
a cluster. The kit's scan flip-flops have only QN, so each register net
taken below carries the inverted value, and the gate functions are chosen
for that. The spare flip-flop stores the true value of ``SOURCE_SPREAD``, so
that equivalence matches it with the register of the RTL.

The roles of the spares are given below, where *i* runs from 0 to 7.

================= ======= ========================== =============================================
Role              Cell    Taken nearest to           Function
================= ======= ========================== =============================================
``spread``        SDFHx1  ``config_ttl[0]``          ``SOURCE_SPREAD`` (q), D from
                                                     ``spread_next``
``spread_q``      INVx1   the ``spread`` flip-flop   q, from the flip-flop's QN
``spread_next_n`` AOI22x1 the ``spread`` flip-flop   ~(load & data8 | hold & q)
``spread_next``   INVx1   the ``spread`` flip-flop   load & data8 | hold & q, to D
``and_<i>``       NOR2x1  ``hdr7_slot[i]``           NOR of the QN of ``hdr7_slot[i]`` and of
                                                     ``spread``, which is ``SOURCE_SPREAD`` &
                                                     slot[*i*]
``and_drive_<i>`` BUFx2   ``and_<i>``                ``and_<i>`` driven to ``port_<i>``
``port_<i>``      XOR2x2  the merge's byte-21 gate   ``udp_source[i]`` ^ ``and_<i>``, to the
                          of bit *i*                 merge's byte-21 gate
``spread_drive``  BUFx2   the ``spread`` flip-flop   the flip-flop's QN, driven towards the
                                                     NOR2s
``spread_fanout`` BUFx2   the middle of the NOR2s    the same, fanned out to the NOR2s
================= ======= ========================== =============================================

The change uses 30 spares: one SDFHx1, one AOI22x1, two INVx1, eight NOR2x1,
eight XOR2x2 and ten BUFx2. The buffers keep the long new nets within the
320 ps slew limit at SS, which the flip-flop's QN (620 ps at the farthest
NOR2) and the NOR2s (up to 390 ps at their XOR2) missed without them
(``upe8b1-01``). The load and hold terms are the two nets that the AO32
gate ahead of ``config_ttl[0]`` ANDs with the written data bit and with the
register's own value. Both are 0 while the core is in reset, so
``SOURCE_SPREAD`` loads 0 at every clock edge of a core reset. data8 is
the true value of ``transfer_data_q[8]``, the output of the inverter on its
QN.

The XOR of bit *i* sits on the branch that feeds the merge, never on the
port register's output. The script traces from the QN of
``config_udp_source[i]`` through its inverters to the one whose output
reaches the merge. For six of the eight bits that inverter also feeds the
register's own hold gate, so an XOR in its place would sit inside the hold
loop, and the register would toggle every cycle with ``SOURCE_SPREAD`` and
slot bit *i* at 1. The inverter's output therefore becomes the XOR's first
input, and only the merge gate's pins (A2 and A3 of an AO32) move to the
XOR's output. The register's hold gate, its scan input and every other load
stay where they are.

The flip-flop keeps its clock on the ungated ``clk_core`` tree, its scan
enable and its scan input. Its QN already drives the next scan input of its
chain and keeps that load, so the clock tree and the chains are revision
B's. The stage writes the chain listing again from the changed database and
fails unless it equals revision B's. Each input of a used spare leaves the
tie of its cluster, and the other spares keep their ties. No cell is added,
removed, resized or moved, and no fill, legalization or repair step runs.

The stage writes two tables into ``build/upe8b1/eco_metal/``. ``mapping.tsv``
gives each used spare and revision tie with the net on each pin, and the
spare check reads it. ``changes.tsv`` gives each pin that joins, leaves or
stays on a changed net, with its box, for the wiring steps below.

15.5 Wiring
-----------

Only the nets whose connections change are routed, and only where they
change. Several of them already run on M6 and M7 (the ``config_ttl`` load
term ``u_ring._2159_`` has 43 um of M7, and some slot and port nets have
M6), and a new route of a whole net on M2 to M5 would remove those shapes.
The wiring is therefore changed on the DEF in the steps below, by
``scripts/eco_wires.py`` and ``flow/eco_metal_route.tcl``.

1. Wire that led only to pins that left a net is cut back to the nearest
   junction. Wire on M6 and above is never cut, so where such a branch ran
   over M6 its held part stays as an unloaded stub. Where a cut would leave
   a via alone on M2 to M5, a short stub of the wire stays, so that the
   via's landing keeps the minimum area.
2. A scratch session reads the cut DEF and holds every other net as special
   wiring, which the router leaves alone. A changed net with wire on M6 or
   above keeps all its remaining wire and gets only a new branch, routed
   from its old pin nearest the new pin. A changed net without wire on a
   held layer (the new nets, the clusters' tie nets and most changed nets)
   is routed again whole. Both are routed on M2 to M5 only.
3. The new wiring is spliced into the cut DEF. A check against revision B's
   DEF fails if any net changed on M6 or above, or if any net outside the
   change table changed at all.

The spliced DEF is read back and checked for opens and rule violations. The
dead ends of the held stubs, and a new branch over its own net's old wire,
are accepted, and any other violation stops the stage. The database, the
reports and the GDS are made from that DEF. The masks that change are
therefore V1 to V4 and M2 to M5, because every reconnection lands on a pin
through V1 and no signal wire runs on M1.

15.6 Budget
-----------

The base layers, and so the cell count, area, utilization, SLVT share,
power grid and static drop, are revision B's. Timing of every other path
moves only by the coupling of the new wires and by the loads added to
existing nets. The plan estimated the new path from ``hdr7_slot`` through a
NOR2 and an XOR2 to the merge's byte-21 gates at 95 to 260 um of wire and
0.4 to 0.6 ns at SS against the 1.0 ns cycle, and the ``SOURCE_SPREAD`` net
at about 190 um and 38 fF against the flip-flop's limit of 46 fF. The
figures of the built layout are given below.

==================================== ==========================================
Figure                               Revision B1 (``upe8b1-01``)
==================================== ==========================================
spares used                          30 of 1,246
nets whose connections change        67
nets routed in the scratch session   66 (57 whole, 9 by a branch)
wire of the routed nets, M2 to M5    1,975 um (M2 223, M3 323, M4 743, M5 685)
block wire length                    898,518 um (revision B 896,907 um)
nets rerouted (sign-off)             66, goal at most 67
worst setup slack, func_a SS         +26.28 ps (revision B +27.30 ps)
worst hold slack, FF                 +0.18 ps (revision B +0.17 ps)
slew and capacitance misses          0 at SS, TT and FF in each mode
power, func_a workload               146.28 mW (revision B 146.28 mW)
clk_core skew, insertion             45.4 ps, 266.0 ps (revision B's)
==================================== ==========================================

15.7 Sources and build
----------------------

The released sources and the patches of ECO 1 and revision B stay as they
are. Make applies ``eco/upe8_eco1.patch``, ``eco/upe8b.patch`` and then
``eco/upe8b1.patch`` to a copy of the sources in ``build/upe8b1/src``, and
``designs/upe8b1.json`` names that copy. The third patch adds
``config_source_spread`` to ``upe_ring_core`` and its port through the ring
node and the tops, the byte-21 XOR to ``upe_header_build``, the value 3 to
the ring node, and the spread to the reference model and the bench.

Revision B1 is declared a metal-only ECO of revision B in the
``Makefile`` (``ECO_FROM.upe8b1`` is ``upe8b`` and ``ECO_KIND.upe8b1`` is
``metal``), and its layout is made by the stage of ``eco/metal.mk``. The
stage copies revision B's database after its ECO stage, which it builds
first when it is missing, and checks the copy against
``runs/layout-upe8b.sha256``. It then runs the mapping of section 15.4
and the wiring of section 15.5, and writes the DEF, netlist, GDS and chain
listing from the result. The patched sources are synthesized by the
released synthesis script for the equivalence check of section 15.4.

15.8 Verification
-----------------

The sign-off configuration ``signoff/upe8b1.toml`` includes ``upe8``'s
limits and power configuration, and names the synthesized netlist of the
patched sources and the stage's DEF and GDS. Its ``[frozen]`` table starts
at ``build/upe8b1/start.def``, the copy of revision B's routed DEF, and
keeps the ports, pins, pin order, outline, placement, base layers and
clock tree. It also holds the layers M1, M6 to M9 and V5 to V9. Its own
goals allow no cell added, removed, resized or moved, and no more rerouted
nets than the nets whose connections change. The crossing of
``transfer_data_q[8]`` into ``SOURCE_SPREAD`` is covered by the qualified
entry of the ring transfer data. The whole sign-off runs in the three modes
at SS, TT and FF.

The spare check (``make LEVEL=upe8b1 spare-check``) reads
``build/upe8b1/eco_metal/mapping.tsv``. Every used spare must be on the
nets that the table gives, and every unused spare gate must have its output
unconnected and its inputs tied. It counts the unused spares by kind, gives
their reach figures, and reads the sixteen revision ties at value 3.

The ``source_spread`` run of the patched bench covers the change
(``tb/README.rst``, section 2.4). The design description names
``rqi_source_spread``, which is ``rqi_revision`` followed by
``source_spread`` in one simulation, so that the bench stays within twelve
runs. ``make bench-upe8b1`` runs ``source_spread`` on revision B1's
sources, where it must pass. ``make bench-upe8b1-test`` runs the same bench
and model on revision B's RTL, where it must fail with ``REVISION`` lines
reading 2 where 3 was expected and with byte 21 lines of slots 001 and 102
behind the write that sets the bit.

15.9 Not done
-------------

No spare flip-flop stands on the clk_ring tree. A change of a ring-domain
register would need a spare's clock moved to clk_ring and its scan
connection moved into the ring chain, which changes the clock tree, and a
metal-only change of revision B does not make it. ``SOURCE_SPREAD`` therefore
has no ring-domain copy and reads 0.

16. Revision C of upe8
======================

16.1 Purpose
------------

Revision C (``upe8c``) is a full new build of ``upe8`` with revision B1's
function, the RTL's handling of clock and reset boundaries of sections 7.3
and 7.4, which every design shares, and ``REVISION`` 4. A metal-only change
of revision B1 could not carry the clock mux's synchronizers with their
reset value of 1. The top module and cell stay ``upe8`` with the same ports, outline,
pins, pin order, macro places and bump phase, and the spare cells stand as
in revision B (section 14.3). Every clock, mode, port prefix, limit and
budget is that of ``upe8``.

The layouts of ECO 1, revision B and revision B1 need the RTL as it was
at commit ``0d9a460``, where they build (``eco/README.rst``).

16.2 Sources and build
----------------------

Make applies ``eco/upe8_eco1.patch``, ``eco/upe8b.patch``,
``eco/upe8b1.patch`` and then ``eco/upe8c.patch`` to a copy of the sources
in ``build/upe8c/src``, and ``designs/upe8c.json`` names that copy. The
last patch sets the ``REVISION`` value to 4. The flow builds revision C in
full, as revision B was built (section 14.6), with
``flow/levels/upe8c.mk``.

16.3 Verification
-----------------

The bench runs of revision B1 check ``REVISION`` against the value 4 of
the design description, and the bench's ``core_reset``, ``ring_reset`` and
``mode_b`` runs cover the three mends in every design (``tb/README.rst``,
section 2). The whole sign-off of ``signoff/upe8c.toml`` runs every check
in the three modes at SS, TT and FF, and its ``[frozen]`` table compares
ports, pin shapes, pin order and outline with ``upe8``'s layout after its
ECO stage. The spare check and the LEF pin check run as for revision B.
