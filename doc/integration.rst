.. ===========================================================================
.. integration.rst : integration notes of the upe and upe8 blocks and revisions
.. ===========================================================================

============================
Radome-UPE integration notes
============================

1. Block
========

The UPE is the GTP-U user-plane encapsulator of the core-network load
tester, one block on each 800GbE port. It is delivered as one flat hard
block in ASAP7 at two levels of one RTL: ``upe8`` with the nominal 8 context
banks and 2,048 bearer slots, and ``upe`` with 7 banks and 1,792 slots. Both
run at 1.0 GHz in mode A and at 625 MHz in mode B on one layout each. The
ports, registers, modes, resets, clocks and constraints are the same at both
levels. The ports and registers are defined in the interface document, and
the structure behind them in the specification.

The physical data of the two levels are given below.

================ =================================== ===================================
Item             ``upe8``                            ``upe``
================ =================================== ===================================
banks, slots     8, 2,048                            7, 1,792
die              233.334 x 194.940 um                223.074 x 186.300 um
                 (45,486.1 um2), origin at 0, 0      (41,558.7 um2), origin at 0, 0
core             231.174 x 192.780 um, 1.08 um       220.914 x 184.140 um, 1.08 um
                 inside the die                      inside the die
macros           17 ``fakeram_256x64``, 8 in the     15 ``fakeram_256x64``, 6 in the
                 north row and 9 in the south row    north row and 9 in the south row
placed cells     63,330 without taps or fill         57,532 without taps or fill
signal layers    M1 to M7, routed on M2 to M7        M1 to M7, routed on M2 to M7
supply layers    M8 and M9, pins on both             M8 and M9, pins on both
bump phase       VDD column 5.13 um west of the      VDD column on the die's centre
                 die's centre line                   line
power, workload  145.9 mW                            129.7 mW
================ =================================== ===================================

Both levels have one supply domain (VDD and VSS) and are signed off at the
corners SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C. The figures
of this document are those of the layouts that are handed off: the layouts
of run ``mends-01``, on the RTL with its mends at clock and reset
boundaries, and their whole sign-off, own checks, hand-off views and timing
model check in run ``mends-signoff-01``, unless another run is named. The
figures that the records of those runs do not give were read from their
databases and outputs by ``make LEVEL=<level> notes-figures``, whose
output is in the record ``runs/mends-figures-01.rst``. Constraints,
budgets and the grid do not depend on a layout.
Where a section gives one figure, it holds for both levels.

2. Views
========

2.1 Contents
------------

``make LEVEL=<level> handoff`` writes every view of a level into
``build/<level>/handoff/`` from the routed database after the ECO stage,
which is the one that sign-off reads, and then runs the model check. The
files are listed below, where *level* is ``upe8`` or ``upe``, *mode* is
``func_a`` or ``func_b`` and *corner* is ``ss``, ``tt`` or ``ff``. The
firmware header is the same for both levels.

================================= ==============================================
File                              Content
================================= ==============================================
``<level>.gds``                   layout with filler cells, merged with the
                                  kit's cell layouts
``<level>.lef``                   abstract with the outline, the signal pins on
                                  their edges and layers, obstructions on M1 to
                                  M7, and the VDD and VSS pins on M8 and M9
``<level>_<mode>_<corner>.lib``   timing model of one functional mode at one
                                  corner
``<level>.v``                     final netlist with scan chains and clock tree,
                                  without tap and filler cells
``<level>.spef``                  parasitics extracted from the routed layout,
                                  one extraction for SS, TT and FF as at
                                  sign-off
``<level>_func_a.sdc``            stand-alone constraints of mode A
``<level>_func_b.sdc``            stand-alone constraints of mode B
``<level>_shift.sdc``             stand-alone constraints of scan shift
``upe_clock_switch.h``            clock switch sequence for firmware
``MANIFEST.txt``                  every file of the folder with its SHA-256
                                  checksum, and the commit it was built from
================================= ==============================================

The commit in the manifest carries ``-dirty`` when the work tree differed
from it. The order of the scan chains is written by the flow to
``build/<level>/scan_chains.txt`` (section 7).

2.2 Making and checking
-----------------------

Each timing model is written in a session that loads one corner alone. With
several corners loaded, the fast model would take the slow corner's
clock-to-output and hide hold misses at the top. The models are timed on the
extracted wires of the routed layout and written from the mode's constraints
without the driving cell on the input ports, which would otherwise be
counted into every arc. The chip's drivers and loads then apply. The clock
arcs carry the insertion from the clk_a or clk_b pin (section 4.3), the
input pins carry setup and hold arcs, and each output carries a late and an
early clock-to-output arc in one file.

The router writes the input checks with the 5 % OCV derates of the
constraints, but its clock-to-output arcs without them, so the outputs of
its models read 4.3 to 35.8 ps optimistic in setup and hold. Its input
checks also differ from the block's, by -22.1 to +13.1 ps. Both ranges
cover the three layouts, both modes and the three corners of run
``mends-signoff-01``. Each model is therefore corrected port by port. The
block and the model in the trial top are timed in the open timer with
every port budget at zero and sign-off's drivers, loads and derates, and
each check and output arc of a port is moved by the difference of the two
slacks at that port and edge. The
tables keep the slew and load dependence that the router wrote. The
correction and its diagnosis are given in run ``release-1.1``. The scan
chain ports are corrected in the same way, because they keep budgets in
the functional modes (section 3.2).

Three more changes are made to the router's models.

* The arcs of ``core_rst_n`` and ``ring_rst_n`` are left out (section 3.4).
  The router writes setup checks of both pins against clk_a, clk_b and
  clk_ring, which the block's flat timing does not make.
* The minimum period of each clock pin is the block's own, from the paths
  of the clocks that the pin sources in the mode. The router counts only
  the registers that a pin clocks directly, so clk_a reads 472.6 ps in
  ``upe8``'s func_a model at SS as the router writes it, where clk_core,
  which clk_a sources, needs 915.6 ps.
* In each functional mode the other source clock (clk_b in func_a, clk_a in
  func_b) clocks only the handshake of its own gate in the clock mux and the
  power-on reset synchronizer of that gate's side. With
  the reset arcs gone no port arc relates to it, and the timer then skips
  the pulse width and period arcs of that pin. These arcs are left out of
  the mode's model, and the pin's limits stand in the other mode's model
  (section 4.4).

The models are therefore made as in release 1.1, apart from these arcs
and the scan ports.

The chip reads one model for each mode and corner, for both setup and hold
analysis, because the late and early arcs stand in the same file. The
model carries the block's own variation, so the chip's derates must not
reach its arcs. The chip therefore sets, beside its own derates:

::

    read_liberty upe_func_a_ss.lib
    set_timing_derate -early 1.00 -late 1.00 -cell_delay [get_lib_cells upe_func_a_ss/upe]

The chip's own timing then sets the arrival of each input and the
required time of each output. To reproduce sign-off, the trial top of the
check places each budget of section 3.2 after the arrival of the block's
reference register (section 3.3), counted from the clock edge at the top's
clock port, as sign-off counts it from the edge at the block's clock pin.

``make check-models`` reads each model with the LEF, times a trial top that
holds one block in exactly that way, with the port budgets of section 3.2
in the model's mode, and compares the worst setup and hold slack of each
port group (ingress, egress, refill, ring, and the scan chains on clk_core
and on clk_ring) with flat timing of the block from the same netlist and
parasitics with sign-off's constraints. It does so at SS, TT and FF in both
functional modes and at two operating points, the sign-off drivers and
loads and a ``BUFx2_ASAP7_75t_L`` driver with a 10 fF load on every port.
It fails where the two differ by more than 5 ps, where a model, an arc or a
figure is missing, and where flat timing reads better than sign-off's own
record. It also fails where a model has an arc at a port of section 3.4,
where the minimum period of the mode's source clock or of clk_ring differs
from the block's by more than 5 ps, and where a pulse width check at those
pins reads more than 5 ps wider in the model than sign-off's worst pulse
width at the pin's registers. The largest difference of any port group at
either operating point is given below in ps for each level, from run
``mends-signoff-01``. The check writes its full tables to
``build/<level>/checks/models/check_models.log``.

======= ====== ============= =============
Mode    Corner ``upe8`` (ps) ``upe`` (ps)
======= ====== ============= =============
func_a  SS     2.3           1.3
func_a  TT     1.6           1.1
func_a  FF     0.6           0.6
func_b  SS     1.8           1.3
func_b  TT     1.4           1.0
func_b  FF     0.6           0.6
======= ====== ============= =============

The LEF is loaded by a trial top together with the kit's technology and cell
LEFs, and the load must end without an error. The stand-alone constraints
are written by the timer after the mode's constraints were read on the
routed database. Their port budgets therefore stand as values against
resolved reference pins, and they source no other file. Each is read back
with the netlist, the Liberty of the cells and the SPEF, and must give the
worst slack of the project's constraints.

The netlist comes from the same database as the one that sign-off proves
equal to the synthesized netlist, matches against the RTL and simulates with
the testbench. The GDS is the one that sign-off's DRC and LVS read
(section 9). The firmware header is generated from the single source of the
switch sequence that also drives the netlist clock switch simulation
(section 5.2).

3. Pins and budgets
===================

3.1 Pins
--------

Each edge carries its ports in bit order from the lower coordinate up, on
two layers in turn. The west and east edges share one order, so a data bit
leaves at the height at which it arrives. The north and south pins stand at
the middle of their edges. Both levels have the same pins in the same
order, and the same pitch on the south and north edges. The pins of each
edge are given below, with the span of their centres and their pitch at
each level in the layouts of run ``mends-01``.

======= ============================== ===== ====== ================== ================== ====================
Edge    Ports                          Pins  Layers Span, ``upe8``     Span, ``upe``      Pitch (um)
                                                    (um)               (um)
======= ============================== ===== ====== ================== ================== ====================
west    ``s_axis_*``                   1,183 M4, M6 y 45.13 to 149.82  y 45.13 to 141.18  ``upe8`` 0.089, 0.177
                                                                                          on one layer, and
                                                                                          ``upe`` 0.081, 0.163
east    ``m_axis_*``                   1,183 M4, M6 y 45.13 to 149.82  y 45.13 to 141.18  as west
south   ``refill_*``                   220   M5, M7 x 95.63 to 137.68  x 90.49 to 132.56  0.192, 0.384 on one
                                                                                          layer
north   ``ring_*``, ``clk_*``,         140   M5, M7 x 103.31 to 130.00 x 98.17 to 124.88  0.192, 0.384 on one
        resets, ``test_mode``,                                                            layer
        ``scan_*``
======= ============================== ===== ====== ================== ================== ====================

The west and east pitches are means, because each pin is moved to the
nearest track of its layer, which leaves 0.128 to 0.192 um between pins of
one layer. The west and east pins stand between the macro rows, so their
span and pitch grow with the taller core of ``upe8``. The four clock pins
stand together in the middle of the north edge (centres at x = 116.36 to
116.94 um in ``upe8``, 111.23 to 111.82 um in ``upe``). The supply pins
are described in section 8.

3.2 Budgets
-----------

Each budget is the largest external delay of a port, as a share of the
period of the clock that times the port. It counts from the mean arrival of
that clock at the block's registers (section 3.3). Minimum delays are 0 on
all ports, and an input keeps the rest of the period from its pin to its
first register. The budgets are given below in ps for each mode, with
clk_core at 1,000 ps in func_a, 1,600 ps in func_b and 10,000 ps in shift.

========= ====================================== ====== ======== ====== ====== ====== ======
Interface Ports                                  Dir    Clock    Budget func_a func_b shift
========= ====================================== ====== ======== ====== ====== ====== ======
ingress   ``s_axis_*`` except ``s_axis_tready``  in     clk_core 45 %   450    720    4,500
ingress   ``s_axis_tready``                      out    clk_core 50 %   500    800    5,000
egress    ``m_axis_*`` except ``m_axis_tready``  out    clk_core 50 %   500    800    5,000
egress    ``m_axis_tready``                      in     clk_core 45 %   450    720    4,500
refill    ``refill_*``                           in/out clk_core 40 %   400    640    4,000
ring      ``ring_*``                             in/out clk_ring 4 ns   4,000  4,000  4,000
test      ``scan_in[30:0]``, ``scan_out[30:0]``  in/out clk_core 40 %   400    640    4,000
test      ``scan_in[31]``, ``scan_out[31]``      in/out clk_ring 4 ns   4,000  4,000  4,000
========= ====================================== ====== ======== ====== ====== ====== ======

The block's sign-off drives each input through a ``BUFx4_ASAP7_75t_L`` and
loads each output with 5 fF. ``test_mode`` and ``scan_en`` are constant
in each mode (section 5.1). ``core_rst_n`` and ``ring_rst_n`` are
asynchronous and need only the width given in section 6 (section 3.4).

3.3 Reference and hold
----------------------

In each mode the partners of the ingress, egress and refill ports run on the
same source as clk_core. Seen from the block's clock pin, the reference of
the budgets lies later than the pin's edge by the insertion of section 4.3,
which differs between SS and FF. An input must settle within its budget
after that arrival and must not change before it.

The 8 ps of hold uncertainty are included in the block's figures. With
sign-off's drivers and loads, the worst hold slack of a port group is at
FF: +3.2 ps at the ingress ports of ``upe8``, and +2.2 ps at the scan
chain ports on clk_core of ``upe``, whose ingress ports have +3.5 ps. With
a ``BUFx2_ASAP7_75t_L`` driver and 10 fF on every port, the ring ports are
the worst at FF, with +2.9 ps in ``upe8`` and +3.8 ps in ``upe`` (model
check of run ``mends-signoff-01``). This is all the margin that these
ports have. The timing models carry the requirement, with the block's
variation, as setup and hold arcs against the
clock pin, so a chip timed with them sees it directly.

3.4 Ports without arcs
----------------------

The ports below have no arcs in either functional model, for the reasons
given. Every other signal port has setup and hold arcs, or clock-to-output
arcs, corrected onto the block's slack and compared with flat timing by the
model check.

============== ================================================================
Port           Reason
============== ================================================================
``core_rst_n`` asynchronous: asserted at once, and released through two-flop
               synchronizers in every domain that it resets (section 6), so a
               release may come at any time relative to every clock. Flat
               timing bounds the paths from each pin to the synchronizers'
               first stages by a maximum delay of 1 ns that ignores clock
               latency, and leaves removal from the pins untimed, because a
               synchronizer takes a release in any cycle. Recovery and
               removal are timed inside the block from the synchronizer
               outputs. None of this puts a time on the chip relative to a
               clock, so an arc against a clock pin would ask for a check
               that the block's sign-off does not make.
``ring_rst_n`` as ``core_rst_n``
``test_mode``  held at 0 by case analysis in both functional modes
``scan_en``    held at 0 by case analysis in both functional modes
``clk_scan``   deselected by ``test_mode`` in both functional modes, so it
               reaches no register
============== ================================================================

The worst slack of the reset pins' maximum delay in flat timing is given
below in ps, from the model check of run ``mends-signoff-01``. It is the
same in both functional modes.

====== ============= =============
Corner ``upe8`` (ps) ``upe`` (ps)
====== ============= =============
SS     891.9         902.7
TT     923.8         930.7
FF     938.6         944.1
====== ============= =============

4. Clocks
=========

4.1 Sources
-----------

The block has four clock pins and one internal clock. The four pins are
asynchronous to one another, as given below.

============ ============ =============================== ==========================================
Clock        Frequency    Source                          Drives
============ ============ =============================== ==========================================
clk_a        1.0 GHz      port PLL, 800GbE plan           gate A of the clock mux, its handshake and
                                                          its power-on reset synchronizer
clk_b        625 MHz      second PLL, 400GbE plan         gate B of the clock mux, its handshake and
                                                          its power-on reset synchronizer
clk_ring     100 MHz      register ring                   ring node on a tree of its own, scan
                                                          chain 31
clk_scan     100 MHz      tester, shift only              test input of the clock mux
clk_core     of the mode  clock mux output                every other register and the 17 or 15
                                                          SRAMs
============ ============ =============================== ==========================================

Setup uncertainty is 3 % of each period, and hold uncertainty 8 ps.

A source that does not run must be held low from power-up. clk_ring may
stop while neither reset is asserted. Traffic goes on, and the ring node
works again when clk_ring returns.

4.2 Clock mux and tree
----------------------

The clock mux (``u_clock_mux``) has one gate on each source, an OR of the
two gated clocks and a test mux that passes clk_scan in shift. The five
cells of its clock path (the two gates, the OR, the test inverter and the
test mux) are fixed in one row at the die centre (y = 97.47 um, x = 115.13
to 118.21 um in ``upe8``, and y = 93.15 um, x = 110.00 to 113.08 um in
``upe``, in the layouts of run ``mends-01``). Its handshake flip-flops are placed with the
other logic, about 50 um north of that row. From the north edge, clk_a and
clk_b therefore run about 95 um to the centre before the tree starts.

The clk_core tree is rooted on the mux output (``u_clock_mux.u_select/Y``).
It reaches all clk_core registers and the clock pins of the SRAMs, which
hang on the register tree rather than on a separate tree.

4.3 Insertion and skew
----------------------

The insertion from each clock pin to the block's registers is given below
at SS and FF, as the shortest and longest clock tree path of the timing
models of run ``mends-signoff-01`` at the smallest input slew, rise or
fall. It is the latency against which the chip's tree balances the block.
Each source clock also clocks the handshake flip-flops of its gate and its
own power-on reset synchronizer (section 4.1). In func_a the clk_b paths,
and in func_b the clk_a paths and the shortest clk_b path, reach only
these flip-flops, so the table leaves them out. In func_a they lie among
the clk_a paths, and at SS the longest clk_a path of ``upe`` (353.3 ps)
ends at them, not at a clk_core register, since the func_b model's longest
clk_a path has the same delay. clk_scan times only shift, which has no
timing model.

============ ====== ====================== ====================== ====================== ======================
Clock pin    Mode   ``upe8`` SS (ps)       ``upe8`` FF (ps)       ``upe`` SS (ps)        ``upe`` FF (ps)
============ ====== ====================== ====================== ====================== ======================
clk_a        func_a 294.1 to 380.7         180.1 to 233.1         271.8 to 353.3         165.2 to 215.9
clk_b        func_b 378.8 (longest)        229.6 (longest)        351.1 (longest)        213.3 (longest)
clk_ring     all    60.8 to 73.5           39.7 to 46.2           59.3 to 71.6           38.2 to 44.6
============ ====== ====================== ====================== ====================== ======================

The clk_core tree, measured from the mux output at SS by the project's
clock tree check in run ``mends-01``, is given below against the
specification's limits of 80 ps of skew and 350 ps of insertion in each
mode. The insertion is the latest arrival at a register or SRAM clock pin.

====== ========================= =========================
Mode   ``upe8`` skew, insertion  ``upe`` skew, insertion
       (ps)                      (ps)
====== ========================= =========================
func_a 43.7, 266.3               38.4, 245.8
func_b 43.7, 266.3               38.4, 245.8
shift  43.7, 266.4               38.4, 245.9
====== ========================= =========================

4.4 Period and pulse width
--------------------------

Each functional model carries a minimum period and a pulse width check at
the mode's source clock (clk_a in func_a, clk_b in func_b) and at
clk_ring. The minimum period is the block's own, from the paths of every
clock that the pin sources in the mode, clk_core included, without the
port paths. The pulse width checks are the router's, and read narrower
than sign-off's worst pulse width at the pin's registers, so they are
pessimistic by the amounts below. The figures are from the model check of
run ``mends-signoff-01`` at SS and FF (TT lies between them). The model's
period equals the block's at every corner.

====== ====== ======== =================== ================= =================== =================
Mode   Corner Pin      ``upe8`` minimum    ``upe8`` pulse    ``upe`` minimum     ``upe`` pulse
                       period (ps)         width, model -    period (ps)         width, model -
                                           sign-off (ps)                         sign-off (ps)
====== ====== ======== =================== ================= =================== =================
func_a SS     clk_a    915.6               -51.4             911.5               -48.9
func_a SS     clk_ring 1,257.3             -13.1             1,431.3             -13.3
func_a FF     clk_a    624.0               -33.6             646.5               -38.5
func_a FF     clk_ring 811.0               -7.7              900.4               -7.2
func_b SS     clk_b    933.6               -55.8             929.5               -52.2
func_b SS     clk_ring 1,257.3             -13.1             1,431.3             -13.3
func_b FF     clk_b    642.0               -33.1             664.5               -38.2
func_b FF     clk_ring 811.0               -7.7              900.4               -7.2
====== ====== ======== =================== ================= =================== =================

The other source clock has no period or pulse width check in a mode's
model. In func_a clk_b clocks only the handshake flip-flops of gate B and
its power-on reset synchronizer, which are also clk_b registers in func_b,
so the func_b model's checks at clk_b cover them, and likewise for clk_a.
The periods of the specification (1,000 ps at clk_a, 1,600 ps at clk_b and
10,000 ps at clk_ring) lie above the minimum periods of their pins in the
table. The closest is clk_a at SS, 84.4 ps above in ``upe8`` and 88.5 ps
above in ``upe``.

5. Modes
========

5.1 Mode pins
-------------

The three modes differ only in the mode pins and in the source of clk_core,
as given below.

====== ============= =========== ============ ============== ========
Mode   ``test_mode`` ``scan_en`` ``CLK_SEL``  clk_core from  Period
====== ============= =========== ============ ============== ========
func_a 0             0           0            clk_a          1.0 ns
func_b 0             0           1            clk_b          1.6 ns
shift  1             1           either       clk_scan       10 ns
====== ============= =========== ============ ============== ========

The block comes out of power-on in func_a. func_b is entered and left by the
clock switch sequence of section 5.2. The block can start in func_b without
clk_a, when ``CLK_SEL`` is written with 1 after the power-on reset while
clk_b runs. clk_a can start later at any time. ``test_mode`` and ``scan_en``
are constants of each mode, and their changes are not timed.

``test_mode`` switches clk_core through a plain AND-OR gate without glitch
protection. Shift is therefore entered with both resets asserted, which
closes both source gates, and with clk_scan low. ``test_mode`` and
``scan_en`` are then set to 1 and clk_scan is started. The scan shift
simulation runs in this state. Shift is left in the same way, and the
release of the resets then starts clk_core on clk_a.

5.2 Clock switch sequence
-------------------------

Firmware switches the rate plan over the register ring with the steps below,
which are those of the interface document, section 9. The header
``upe_clock_switch.h`` holds them in the form that firmware uses, with the
register offsets, values, masks and bounds.

==== ================================================= =============================================
Step Action                                            Bound
==== ================================================= =============================================
1    stop the traffic generator and the DRAM agent     \-
2    wait until the egress is idle                     64 clk_core cycles after the last ingress or
                                                       refill transfer
3    write ``CLK_SEL`` (0x004) with 0 for clk_a or 1   \-
     for clk_b
4    read ``CLK_STATUS`` (0x008) until bits 1:0 are    16 clk_ring cycles
     01 for clk_a or 10 for clk_b
5    switch the partners to the new source and         \-
     restart traffic
==== ================================================= =============================================

Both sources must run from the write until the poll ends, because each side
of the handshake runs on its own clock. During the switch clk_core stays low
for at least two periods of the new source, and none of its phases is
shorter than those of the source in use (500 ps at clk_a). The netlist clock
switch simulation drives the same steps from A to B and back to A with both
clocks running. Its shortest clk_core phase was
500 ps high and low, with no zero-width pulse, at both levels (own checks
of run ``mends-signoff-01``).

6. Resets
=========

6.1 Domains
-----------

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in its domain. Two more flip-flops stand behind the
synchronizers of the core and the ring reset, so each domain reset also
asserts at a clock edge of its domain. Both pins asserted together form
the power-on reset. Both must stay asserted for at least 3 cycles of
clk_ring. What each reset does is given below, and the full outcome at the
ports is in the interface document, section 7.

========= ================= ============================================ ===============================
Reset     Pins              Clears                                       Keeps
========= ================= ============================================ ===============================
core      ``core_rst_n`` 0  packets and refills in flight, queues,       SRAM contents, ``CLK_SEL``,
                            write buffers, the valid context of all      clk_core, in-packet flags
                            slots, counters, core registers
ring      ``ring_rst_n`` 0  ring flits in flight, ring registers other   traffic, ``CLK_SEL``, clk_core
                            than ``CLK_SEL``
power-on  both 0            both of the above, and the clock mux         \-
                            handshake, ``CLK_SEL`` and the in-packet
                            flags, so clk_core stops
========= ================= ============================================ ===============================

6.2 Latencies
-------------

The latencies are counted in rising edges of the named clock from the first
edge after the pin changes, as given below. They hold where the change meets
the recovery time of the first synchronizer stage, and an asynchronous
change can add one edge.

========================= ===================== ===============================================
Event                     Edge                  Effect
========================= ===================== ===============================================
``core_rst_n`` falls      clk_core 2            core domain reset asserted, ``s_axis_tready``,
                                                ``refill_ready``, ``refill_rsp_valid`` and
                                                ``m_axis_tvalid`` low
``core_rst_n`` falls      clk_ring 2 or 3 after ring node sees the core in reset, core
                          clk_core 2            registers answer with status 1
``core_rst_n`` rises      clk_core 4            core domain reset ends
``core_rst_n`` rises      clk_core 5            ``s_axis_tready`` and ``refill_ready`` high,
                                                closing beat of a cut egress packet offered
``core_rst_n`` rises      clk_core 6            first ingress and refill transfer, earliest
                                                transfer of the closing beat
``core_rst_n`` rises      clk_ring 2 or 3 after ``CLK_STATUS`` bit 4 falls, core registers
                          clk_core 4            answer normally
``ring_rst_n`` falls      clk_ring 2            ring domain reset asserted,
                                                ``ring_out_valid`` low from edge 3
``ring_rst_n`` rises      clk_ring 4            ring domain reset ends
``ring_rst_n`` rises      clk_ring 5            first flit taken, earlier flits lost
first of both rises       clk_a 6               first rising edge of clk_core, on clk_a
========================= ===================== ===============================================

After power-on, the counts of the core reset start at the first edge of
clk_core. With both pins released together, the first ingress and refill
transfers therefore take place at the 11th rising edge of clk_a. Without
clk_a, clk_core starts only as section 5.1 gives.

7. Scan
=======

The block has 32 scan chains of scan flip-flops, stitched by location after
the first global placement and ordered again once the clock tree is built,
so that consecutive flip-flops share a leaf net of the tree. Chains 0 to 30 shift on clk_core, which is
clk_scan in shift, and chain 31 on clk_ring, so no chain mixes clocks.
Chains 0 to 29 have one length and chain 30 takes the rest. The
synchronizers, the reset synchronizers and the clock mux flip-flops are left
out. Both clocks shift at 100 MHz. The chains are given below, as the
layouts of run ``mends-01`` stitch them.

======== ========== ======================================== ============== ==============
Chains   Clock      Ports                                    Length,        Length,
                                                             ``upe8``       ``upe``
======== ========== ======================================== ============== ==============
0 to 29  clk_core   ``scan_in[29:0]``, ``scan_out[29:0]``    710 each       674 each
30       clk_core   ``scan_in[30]``, ``scan_out[30]``        692            661
31       clk_ring   ``scan_in[31]``, ``scan_out[31]``        336            336
======== ========== ======================================== ============== ==============

The kit's scan flip-flops (``SDFHx1`` to ``SDFHx4``) have only an inverted
output, and each stage drives the next scan input from it, so data is
inverted at each stage. The buffer between the last stage and ``scan_out``
does not invert. A bit entered at ``scan_in`` of a chain of length *L*
appears at ``scan_out`` *L* shifts later, inverted *L* times, so a chain of
odd length returns the complement. The state held at position *p* (counted
from ``scan_in``, starting at 0) leaves ``scan_out`` inverted *L - p* times.
``scan_chains.txt`` lists each chain position by position in this order.

The scan shift simulation of the routed netlist drives clk_scan and clk_ring
on common edges at 100 MHz, with ``test_mode`` and ``scan_en`` at 1, both
resets asserted, and clk_a and clk_b low. It changes ``scan_in`` at the
falling edge and compares ``scan_out`` before the rising edge over twice the
longest chain, with the inversion above. It passed on
all 32 chains of both levels in the own checks of run
``mends-signoff-01``.

In func_a and func_b, ``scan_en`` must be 0 and the scan inputs are ignored.
``scan_out`` then follows the last stage of each chain, and is unknown after
reset until the chains have been shifted. The scan ports keep their budgets
of section 3.2 in these modes, and the models time them.

8. Power
========

8.1 Grid
--------

Each level has one supply domain with the rails VDD and VSS, at 0.63 V at
SS, and the same grid. The grid runs from the cell rails up to a mesh on M8 and M9, as given
below. M5, M7 and M9 run north to south, and M6 and M8 east to west.

======= ========================================= =========== ==============
Layer   Use                                       Width (um)  Pitch (um)
======= ========================================= =========== ==============
M1, M2  cell rails                                0.018       row
M5      straps                                    0.120       5.4
M6      straps                                    0.288       5.4
M7      sparse straps joining M6 to M8            0.544       21.6
M8      mesh                                      2.0         10.0
M9      bump straps, bundles of three 6 um apart  2.0         40 on each rail
M5      straps over each SRAM's M4 supply pins    0.120       1.92
======= ========================================= =========== ==============

8.2 Bumps
---------

The chip feeds each rail through bumps on a 40 um pitch in both directions.
VDD and VSS columns alternate every 20 um, and each column stands over one
bundle of M9 straps. In ``upe`` a VDD column stands on the die's centre
line. In ``upe8`` the pattern is shifted 5.13 um west (the bump phase of
``flow/levels/upe8.mk``), so that it starts from the west core edge as in
``upe`` and keeps the VSS straps over the west corner SRAMs. The bump
places are given below.

====== ====== ======================================================= ===============================
Level  Rail   Columns, x (um)                                         Rows, y (um)
====== ====== ======================================================= ===============================
upe8   VDD    31.537, 71.537, 111.537, 151.537, 191.537, and 231.537  17.47, 57.47, 97.47, 137.47,
              at the east edge, where two of its three straps fit     177.47
upe8   VSS    11.537, 51.537, 91.537, 131.537, 171.537, 211.537       17.47, 57.47, 97.47, 137.47,
                                                                      177.47
upe    VDD    31.537, 71.537, 111.537, 151.537, 191.537               13.15, 53.15, 93.15, 133.15,
                                                                      173.15
upe    VSS    11.537, 51.537, 91.537, 131.537, 171.537, 211.537       13.15, 53.15, 93.15, 133.15,
                                                                      173.15
====== ====== ======================================================= ===============================

The drop analysis takes one source point on each M9 strap under each bump
(``signoff/<level>.power.toml``, written by ``make power-sources``). A chip
whose bumps stand elsewhere must analyse the drop again.

8.3 Power and drop
------------------

The power and the static drop at SS are given below. The power is that of
the testbench's sustained workload in func_a. The drop is that of the block
alone, from the bump points to the cells, at that power. The chip's drop
ahead of the bumps adds to it, so the chip must share the limit of 3 %
between the two. The figures are those of the whole sign-off of run
``mends-signoff-01``.

================ ============================================ ============================================ =============
Figure           ``upe8``                                     ``upe``                                      Limit
================ ============================================ ============================================ =============
power, workload  145.9 mW                                     129.7 mW                                     \-
SRAM power       115.5 mW, with 4 mW added to each            101.9 mW, with 4 mW added to each            \-
leakage          3.6 mW                                       3.2 mW                                       \-
static drop, VDD 2.17 % (13.7 mV)                             2.27 % (14.3 mV)                             3 % (18.9 mV)
static drop, VSS 2.30 % (14.5 mV)                             2.19 % (13.8 mV)                             3 % (18.9 mV)
worst place, VDD SRAM of bank 4 (static), at x 9.4,           SRAM of bank 4 (static), at x 9.4,           \-
                 y 173.0 um                                   y 164.4 um
worst place, VSS SRAM of bank 3 (dynamic), at x 223.9,        header address table SRAM, at x 111.5,       \-
                 y 21.9 um                                    y 21.9 um
================ ============================================ ============================================ =============

9. Basis and limits of the figures
==================================

The figures of this document rest on the models and methods below. Where an
item is said not to be checked, no run judged it.

========================== ==============================================================
Item                       Basis or status
========================== ==============================================================
SRAM timing                The kit's SRAM has a typical timing view only. It is derated
                           by 10 % both ways at every corner, and any figure of a path
                           through an SRAM is an estimate.
SRAM power                 4 mW added to the Liberty power of each SRAM, in the power
                           and in the drop, as the specification requires.
parasitics                 The kit has one set of extraction rules, so the corners
                           differ in their cell libraries, not in their wires.
variation                  5 % on cell and net delays, early and late.
activity                   From the workload run of the testbench without cell delays,
                           so glitch power is not counted.
DRC                        Run on the sample of windows that sign-off draws
                           (run ``mends-signoff-01``: 96 of the die's 480
                           windows in ``upe8`` and ``upe8c``, 88 of 437 in
                           ``upe``). Markers of rules that stock blocks also
                           break are not judged.
LVS                        The kit has no deck with device extraction. LVS traces metal
                           and vias to the cells' pins and extracts no device.
SRAM layout                Black boxes in DRC and LVS, taken as their LEF pins.
antennas                   Not checked, because the kit has no antenna rules.
metal fill                 None in the GDS.
scan capture               Capture with clk_scan (``test_mode`` 1, ``scan_en`` 0) is
                           not a mode of the constraints and is not timed. No test
                           patterns were generated, so fault coverage is not known.
slots                      2,048 in 8 banks in ``upe8``, as first asked for. 1,792 in 7
                           banks in ``upe``, within the 7 to 10 banks accepted after
                           trial synthesis, where packets of a slot in bank 7 or above
                           are dropped.
========================== ==============================================================

10. Revision B of upe8
======================

Sections 10 and 11 describe revision B, handed off in release 3.0, and
revision B1, which was built and checked at commit ``0d9a460`` and never
handed off. Revision C (section 12) replaces both.

10.1 Drop-in
------------

Revision B (``upe8b``) replaces ``upe8`` in the chip without a change
around it. Its cell is ``upe8``, with the same ports, outline, pin shapes,
pin order, macro places and bump phase. Sign-off compares the ports, pins,
pin order and outline with ``upe8``'s layout (``[frozen]`` of
``signoff/upe8b.toml``), and ``make LEVEL=upe8b handoff-lef-pins`` holds
every pin of its hand-off LEF to ``upe8``'s. The rest of the LEF differs,
because the obstructions carry the implant shapes of the cells and fill
below, which a new placement moves. Its function is ECO 1's, and
``REVISION`` reads 2 (interface document, section 6.2), which the hand-off's
``upe_revision.h`` gives.

10.2 Spare cells
----------------

Spare cells stand in clusters whose instance names begin with ``spare_``:
``spare_f<NN>_<cell>`` in full clusters and ``spare_g<NN>_<cell>`` in
gate-only ones, where ``<cell>`` is one of the names below. Every cell is
LVT. The table gives the kinds and counts.

============ ========================= ============= ===========
Name         Cell                      Full cluster  Gate-only
============ ========================= ============= ===========
inv0, inv1   INVx1                     2             2
buf          BUFx2                     1             1
nand2        NAND2x1                   1             1
nor2         NOR2x1                    1             1
and2         AND2x2                    1             1
or2          OR2x2                     1             1
xor2         XOR2x2                    1             1
aoi22        AOI22x1                   1             1
oai22        OAI22x1                   1             1
flop0, flop1 SDFHx1 (two upsized to    2             0
             SDFHx2 by repair)
tie          TIELOx1                   1             1
============ ========================= ============= ===========

There are 84 full and 14 gate-only clusters, 1,246 cells in all. Full
clusters stand on a grid of about 19 by 18 um over the band between the
SRAM rows (72) and of 21 by 14 um over the north-middle gap (6), and one
stands in each of the six gaps between bank pairs. A gate-only cluster
stands at the middle of each gap between bank pairs and of each of the
eight bank channels. Every logic cell of the band and the north-middle gap
lies within 15 um of a full cluster, and every cell of a channel or gap
within 25 um of a gate-only cluster and 45 um of a full one (specification,
section 14).

The tie of a cluster holds every gate input and each flip-flop's data
input, and the outputs are unconnected. A fix disconnects the inputs it
needs from the tie in metal and connects them to its signals. The spare
flip-flops are on the ungated ``clk_core`` tree, with their scan enable on
the ``scan_en`` tree, and are stitched into the ``clk_core`` chains. A fix
in the clk_ring domain can take one only by moving its clock to the ring
tree and its scan connection into the ring chain in metal.

10.3 Revision ties
------------------

Bits 7:0 of ``REVISION`` come from sixteen tie cells in the ring node,
``u_ring.u_revision.u_tie_hi_<k>`` (TIEHIx1) and
``u_ring.u_revision.u_tie_lo_<k>`` (TIELOx1) for bit *k*. At value 2 the net
of bit 1 is on ``u_tie_hi_1`` and the nets of bits 0 and 2 to 7 on their
``u_tie_lo``, and the other eight cells drive nothing. A metal-only change
sets a value by moving each changed bit's net from the output pin of one
tie of its pair to the other. A later revision that reads 3, for example,
moves the net of bit 0 from ``u_tie_lo_0`` to ``u_tie_hi_0``. The spare
check counts the sixteen cells by name and checks that each bit's load is
on the tie that the value asks for.

11. Revision B1 of upe8
=======================

11.1 Drop-in
------------

Revision B1 (``upe8b1``) replaces ``upe8`` or ``upe8b`` in the chip without
a change around it. Its cell is ``upe8``, with the same ports, outline, pin
shapes, pin order, macro places and bump phase. It is a change of revision
B's metal layers alone, so its cells, their places, the clock tree, the
scan chains and the power grid are those of revision B. Sign-off keeps the
ports, pins, pin order, outline, placement, base layers and clock tree of
revision B's layout (``[frozen]`` of ``signoff/upe8b1.toml``), and
``make LEVEL=upe8b1 handoff-lef-pins`` holds every pin of its hand-off LEF to
``upe8``'s. Its function is revision B's with the control bit
``SOURCE_SPREAD`` added (interface document, sections 4.1 and 6.2), and
``REVISION`` reads 3, which the hand-off's ``upe_revision.h`` gives. Its
clock insertion and skew (266.0 and 45.4 ps), power (146.28 mW) and drop are
revision B's in run ``upe8b1-01``. Its hand-off views and timing models
were not written.

11.2 Firmware
-------------

Firmware that writes bit 8 of ``OUTER_TTL`` as 0 sees the same block in
revision B1 as in revision B. To spread the UDP source port over the
bearers, firmware writes bit 8 as 1 together with the TTL. Bit 8 reads 0,
so firmware keeps its own copy of it and writes the bit again with every
write of ``OUTER_TTL``, because a write with bit 8 at 0 clears it. A core
reset also clears it, with the other core registers. ``ID`` is the same in
every design of 8 banks, and a ``REVISION`` value of 3 identifies revision
B1.

11.3 Masks
----------

Revision B1 is made on revision B's frozen database, and every
reconnection lands on a pin through V1 with new wire on M2 to M5 only. The
masks of revision B1 against revision B are given below.

============================== ====================================
Layers                         Against revision B
============================== ====================================
every base layer               unchanged
M1                             unchanged
V1 to V4, M2 to M5             changed
V5 to V9, M6 to M9             unchanged
============================== ====================================

Sign-off holds the unchanged metal and via layers by name in its
``[frozen]`` table (specification, section 15).

11.4 Spare cells left
---------------------

Revision B1 uses 30 spare cells (specification, section 15.4), and 1,216
of the 1,246 spare cells of revision B are left. The counts by kind are
given below, as read by the spare check from the layout and the mapping
table in run ``upe8b1-01``.

==================== ============ ============== ==============
Cell                 Revision B   Used by B1     Left
==================== ============ ============== ==============
INVx1                196          2              194
BUFx2                98           10             88
NAND2x1              98           0              98
NOR2x1               98           8              90
AND2x2               98           0              98
OR2x2                98           0              98
XOR2x2               98           8              90
AOI22x1              98           1              97
OAI22x1              98           0              98
SDFHx1, SDFHx2       168          1              167
TIELOx1              98           0              98
total                1,246        30             1,216
==================== ============ ============== ==============

The clusters stay where they are, so the reach figures of revision B hold
for the cluster places (band 13.2 of 15 um, channels 21.1 of 25 um). Counted
over the 68 full clusters that hold no used cell, the farthest band cell lies
39.7 um from a full cluster, which the spare check gives without a bound.
Every unused spare keeps its inputs on its
cluster's tie and its output unconnected, as in revision B. The used SDFHx1
stays on the ungated ``clk_core`` tree and in its scan chain.

12. Revision C of upe8
======================

Revision C (``upe8c``) replaces ``upe8``, ``upe8b`` or ``upe8b1`` in the
chip without a change around it. Its cell is ``upe8``, with the same ports,
outline, pin shapes, pin order, macro places and bump phase. It is a full
new build with revision B1's function, the mends of the RTL at clock and
reset boundaries and ``REVISION`` 4, which the hand-off's
``upe_revision.h`` gives. Firmware uses ``SOURCE_SPREAD`` as section 11.2
gives for revision B1. Sign-off compares the ports, pins, pin order and
outline with ``upe8``'s layout (``[frozen]`` of ``signoff/upe8c.toml``),
and ``make LEVEL=upe8c handoff-lef-pins`` holds every pin of its hand-off
LEF to ``upe8``'s. Its spare cells stand as in revision B (section 10.2),
all 1,246 unused, with a reach of 13.3 of 15 um to a full cluster in the
band and, to a gate-only cluster, 21.0 of 25 um in the channels and
21.3 of 25 um in the gaps between bank pairs. Repair upsized five of its
168 spare flip-flops, four to ``SDFHx2`` and one to ``SDFHx3``. Every
layer is new, so a chip that moves to revision C needs a full mask set.

Its pins, clock mux places, grid, bumps and models are made as those of
``upe8`` in sections 2 to 8. Its own main figures are given below, from
its layout of run ``mends-01`` and from run ``mends-signoff-01``, which
wrote its hand-off views and checked its timing models.

====================================== ==============================================
Figure                                 ``upe8c``
====================================== ==============================================
placed cells                           64,924 without taps or fill
clk_a insertion, func_a (ps)           276.1 to 375.2 at SS, 168.3 to 216.7 at FF,
                                       where 375.2 ends at clk_a's own flip-flops
                                       (section 4.3)
clk_b insertion, func_b (ps)           355.1 at SS, 213.1 at FF (longest)
clk_ring insertion (ps)                60.1 to 72.0 at SS, 38.8 to 45.0 at FF
clk_core skew, insertion (ps)          42.7 and 243.6 in func_a and func_b,
                                       42.7 and 243.7 in shift
model check, largest gap (ps)          2.5 in func_a and 2.0 in func_b at SS, 1.4
                                       and 1.1 at TT, 0.6 at FF
worst hold of a port group (ps)        +2.0 at the ingress ports at FF, with
                                       sign-off's drivers and loads
reset pins' maximum delay slack (ps)   902.2 at SS, 931.5 at TT, 945.0 at FF
minimum period at SS (ps)              892.8 at clk_a, 910.8 at clk_b, 1,224.3 at
                                       clk_ring
minimum period at FF (ps)              602.3 at clk_a, 620.3 at clk_b, 788.9 at
                                       clk_ring
pulse width, model - sign-off (ps)     -50.4 at clk_a and -53.7 at clk_b at SS,
                                       -12.4 and -7.0 at clk_ring at SS and FF
scan chains                            0 to 30 of 715 each, 31 of 336
power, workload                        145.4 mW, SRAM 115.5 mW, leakage 3.7 mW
static drop, VDD                       2.17 % (13.7 mV), SRAM of bank 4 (static)
static drop, VSS                       2.32 % (14.6 mV), SRAM of bank 3 (dynamic)
====================================== ==============================================

The clock switch simulation's shortest clk_core phase was 500 ps high and
low, and the scan shift simulation passed on all 32 chains (own checks of
run ``mends-signoff-01``).
