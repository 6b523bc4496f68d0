.. ===========================================================================
.. runs/upe8b1-01.rst : metal-only ECO of revision B1 on revision B
.. ===========================================================================

======================================================
upe8b1-01: metal-only ECO of revision B1 on revision B
======================================================

1. Run
======

Revision B1 of ``upe8`` (``upe8b1``: ``SOURCE_SPREAD`` in bit 8 of
``OUTER_TTL`` and ``REVISION`` 3) was made with ``make LEVEL=upe8b1 eco
NUM_CORES=8`` on a copy of revision B's routed database, which had been
rebuilt in this checkout and held to ``runs/layout-upe8b.sha256``
(``build/upe8b1/start.*``). The stage (``eco/metal.mk``) times the start in
each mode and corner, maps the change onto spare cells
(``flow/eco_metal.tcl``), cuts back the wires to pins that left their nets
and splices the new branches (``scripts/eco_wires.py``), routes them in a
scratch session with every other wire held (``flow/eco_metal_route.tcl``),
reads the spliced DEF back (``flow/eco_metal_load.tcl``), makes the
reports and GDS from it, writes the chain listing again and times the
result. The layout that this record describes was made by the scripts of
commit ``342d1aa`` and took 12 minutes, of which 9 went to the two timing
reads; its digests stand in ``runs/layout-upe8b1.sha256``.

Six earlier attempts of the same day failed or were replaced, in this
order:

1. The splice wrote ``+ USE SIGNAL ;`` ahead of the new wiring of nets that
   had none, and the DEF reader stopped (a fault of the splice, mended).
2. The first cut counted any wire within half a width as touching, and the
   final report found 16 tie nets open: wires that still served other
   spares had been cut (design review K8).
3. With exact contacts the route stopped with no access point for new pins
   under the tie nets' held wires and for an anchor pin under its own
   net's held wire (K4). Nets without held-layer wire are now routed again
   whole.
4. Complete, but 105 slew misses at the three corners: the flip-flop's QN
   reached the eight NOR2s at 620 ps and a NOR2 its XOR2 at up to 390 ps
   at SS, against 320 ps (K1). Ten spare buffers were added to the mapping.
5. Complete and clean in timing, but the sign-off's ``frozen`` failed on
   ``layer/M1`` (60 VIA12 changes, K2) and ``goals`` on ``cells_removed 1``,
   the low revision tie left with no net (K3).
6. The low tie took the high tie's unloaded net, and the route skipped the
   one-pin net that this left in the change table.

.. image:: upe8b1-01.png
   :width: 600

The picture (``make LEVEL=upe8b1 eco-picture``, ``flow/eco_picture.tcl``)
shows the block with routing and fill hidden, the nets that gain a pin in
one colour, whole, old wire included, and the spares that join them in
another. The ring node's core registers and the ``SOURCE_SPREAD`` cluster
sit at the left end of the highlighted area, the slot registers and their
NOR2s at the right, and the merge's byte-21 gates with their XOR2s in the
middle, below.

2. Mapping
==========

Each spare was taken as the nearest unused spare of its kind to the
instance or role named in the table of ``flow/eco_metal.tcl``. The load and
hold terms found at ``config_ttl[0]`` are ``u_ring._2159_`` and
``net8564``, and the true value of ``transfer_data_q[8]`` is
``u_ring._0791_``. Distances are from the spare's centre to its reference:

============== ================== ======== =============== ==========
Role           Spare              Kind     Place (um)      From ref.
============== ================== ======== =============== ==========
spread         spare_f30_flop0    SDFHx1   127.09, 89.50   6.0
spread_q       spare_f30_inv0     INVx1    126.82, 88.97   0.6
spread_next_n  spare_f30_aoi22    AOI22x1  125.66, 88.97   1.5
spread_next    spare_f30_inv1     INVx1    126.33, 88.16   1.5
spread_drive   spare_f30_buf      BUFx2    127.14, 88.97   0.5
spread_fanout  spare_f44_buf      BUFx2    163.81, 106.78  27.5
and_0 to 7     spare_f57, f69,    NOR2x1   165 to 205,     10.4 to
               f68, f70, f58,              106 to 143      28.9
               f56, f45, f46
and_drive_0..7 the buffers of the BUFx2    beside each     0.3 to 1.9
               same clusters               NOR2
port_0 to 7    spare_f31, f30,    XOR2x2   125 to 164,     3.2 to
               f19, f43, f42,              70 to 107       29.4
               f18, f32, f44
============== ================== ======== =============== ==========

The stage reported ``ECO: 30 spares used, 67 nets change``. The revision's
bit 0 moved from ``u_ring.u_revision.u_tie_lo_0`` to ``u_tie_hi_0`` on net
``u_ring._1833_``, and the low tie took ``u_ring._2190_``. The full table of
pins and nets is ``build/upe8b1/eco_metal/mapping.tsv``, which the spare
check reads.

3. Wiring
=========

The cut took 241 statements from 25 nets, shortened five wires to stubs
that keep a via's minimum area, and left five held statements without a
load: the VIA56 ends of the M6 branches of five port nets (``_1559_``,
``_1561_``, ``_1562_``, ``_1564_``, ``_1566_``) that led to the merge. The
scratch route took 66 nets on M2 to M5:

.. code-block:: text

   ECO: 57 changed nets are routed again whole
   ECO: 66 nets take new branches
   Total wire length = 1975 um.
   Total wire length on LAYER M2 = 223 um.
   Total wire length on LAYER M3 = 323 um.
   Total wire length on LAYER M4 = 743 um.
   Total wire length on LAYER M5 = 685 um.
   ECO: no violation touches the new branches
   splice: 3003 statements on 66 nets
   PASS  66919 nets hold their wires on M1 and their wiring on M6 and above, 66881 of them all of it
   ECO: 1 Overlap
   ECO: 80 DeadEnd

The read-back of the spliced DEF found 80 dead ends, all on the five port
nets' held stubs and the wire that leads to them, and one overlap of a new
branch with its own net's old via, and no open, short or spacing fault.
The chain listing written from the changed database equals revision B's.
The block's wire grew from 896,907 to 898,518 um. The sign-off read of the
changed layers (``signoff run signoff/upe8b1.toml --only frozen,goals``):

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 140 s
           note: layer/M1: frozen.except allows 60 changes

Ports, pins, pin order, outline, placement, base layers, clock tree and the
layers M6 to M9 and V5 to V9 read 0 changes. The figures were
``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``,
``cells_moved 0`` and ``nets_rerouted 66``, within the goals (at most 67).

4. Timing
=========

The stage's reads before and after the change, on extracted parasitics,
worst slack in ps (``build/upe8b1/reports/eco_timing.rpt``):

.. code-block:: text

   mode     corner     setup in      hold in    setup out     hold out
   func_a   slow         +27.30        +8.66       +26.28        +8.66
   func_a   typ         +153.10        +5.25      +153.10        +5.25
   func_a   fast        +216.68        +0.17      +217.02        +0.18
   func_b   slow        +339.30        +8.66      +338.28        +8.66
   func_b   typ         +465.10        +5.25      +465.10        +5.25
   func_b   fast        +528.68        +0.17      +529.02        +0.18
   shift    slow        +522.78        +8.66      +522.78        +8.66
   shift    typ         +648.03        +5.25      +648.03        +5.25
   shift    fast        +715.84        +0.17      +715.84        +0.18
   after the ECO: 0 failing ends, 0 slew or capacitance violations

The worst hold end stays bank 3's static SRAM write data
(``u_banks.u_bank[3].u_static.u_macro/wd_in[27]``), at +0.18 ps at FF. The
worst setup path stays the acceptance path, ``s_axis_tuser[19]`` to
``u_ingress.pending``, at +26.3 ps at SS against +27.3 ps before; it
passes none of the changed nets, and the 1.0 ps is the coupling and load
of the new and rerouted wires nearby.

The paths through the sixteen merge pins that moved (A2 and A3 of the
eight byte-21 AO32 gates) were read before and after, in func_a
(``make LEVEL=upe8b1 eco-paths``, ``flow/eco_metal_paths.tcl``). Worst
slack in ps:

=============== ======================================== ======== ======== ======================================
Corner          Through                                  Before   After    Start after the change
=============== ======================================== ======== ======== ======================================
SS              ``u_merge._07320_/A2`` (bit 2)           +625.0   +301.1   ``SOURCE_SPREAD`` (``spare_f30_flop0``)
FF              ``u_merge._07317_`` (bit 1)              +791.4   +620.6   ``SOURCE_SPREAD``
=============== ======================================== ======== ======== ======================================

Before the change each path started at the port register
(``config_udp_source[2]`` at SS). After it the worst start is the
``SOURCE_SPREAD`` flip-flop, through its two buffers, a NOR2, its buffer
and an XOR2, to the merge's output register ``g_entry[1].g_data[1].data_reg[42]``: 301 ps of slack at SS,
within the plan's estimate of 0.4 to 0.6 ns for the new path.

5. Checks
=========

Partial sign-off runs on this layout, each with its own folder:

.. code-block:: text

   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    13 of 13 items passed, 146 s
   PASS  rtl          6 of 6 items passed, 163 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  coverage     4 of 4 items passed, 143 s
   PASS  bench        18 of 18 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  electrical   19 of 19 items passed, 592 s
   PASS  slack        72 of 72 items passed, 600 s
   PASS  corners      14 of 14 items passed, 600 s
   PASS  routing      6 of 6 items passed, 626 s
   PASS  power        6 of 6 items passed, 832 s

``equiv`` proved the ECO netlist, with the spare flip-flop in place of the
resynthesized ``SOURCE_SPREAD`` register, against the resynthesized
patched RTL. The logic and function reads ran on the layout of attempt 5,
whose cells and connections are this layout's but for the low revision
tie's unloaded net; the record read (placement to power) and ``frozen``
ran on this layout. The record read wrote the 13 rows of ``upe8b1`` in
``runs/signoff.csv`` (power 146.28 mW, setup +26.283 ps, hold +0.175 ps).

The own checks (``make LEVEL=upe8b1 own-checks spare-check-test``):

.. code-block:: text

   PASS  scan shift through 32 chains
   PASS  control outputs known from 50 ns to 2050 ns after release
   PASS  clk_core phases of at least 500 ps through A to B to A
   PASS  clk_core skew 45.4 ps, insertion 266.0 ps over 22206 sinks
   PASS  SLVT 8.1 % of 65296 cells, utilization 54.8 %, core 1.199 times as wide as tall
   PASS  1246 spare cells in 84 full and 14 gate-only clusters, 30 used as mapped, 1216 unused with outputs free and inputs tied, revision 3, reach within 15, 25 and 45 um

The spare check's own test failed, as it must, on each bad copy:

.. code-block:: text

   FAIL  reach  band: 147 logic cells over 15.0 um from a full cluster, worst 18.0 um at u_delay.g_stage\[5\].g_data\[7\].data_reg\[17\]$_DFF_P
   FAIL  revision tie  u_ring.u_revision.u_tie_lo_0 not found
   FAIL  spare scan enable  spare_f00_flop0 SE comes from spare_f00_tie L (TIELOx1), not scan_en
   FAIL  spare output  spare_f00_nor2 Y is on _0001_ with 3 other pins, not unconnected
   FAIL  spare mapping  spare_f00_nor2 Y is on no net, not on spare_f00_low

6. Not checked
==============

* The whole sign-off, DRC, LVS, antenna, drop, clocks, the constraint
  checks and the own-check faults were not run in this record; they belong
  to the whole sign-off runs of ``upe8b1``.
* The reach of the 1,216 spares left is given only over cluster places and,
  without a bound, over the 68 full clusters with no used cell (39.7 um in
  the band).
* The M6 stubs of five port nets are left without a load by design; their
  capacitance is in the extracted timing above.
