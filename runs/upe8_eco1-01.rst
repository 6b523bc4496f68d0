.. ===========================================================================
.. runs/upe8_eco1-01.rst : ECO 1 of upe8 on its frozen database
.. ===========================================================================

==================================================
upe8_eco1-01: ECO 1 of upe8 on its frozen database
==================================================

1. Run
======

ECO 1 of ``upe8`` (reflective QoS in header byte 42 and the ``REVISION``
register, ``eco/upe8_eco1.patch``) was made on a copy of release 2.0's
database after its ECO stage, with ``make LEVEL=upe8_eco1 NUM_CORES=8 eco
layout-checksum`` from an empty ``build/upe8_eco1``. The copy
(``build/upe8_eco1/start.*``) was taken only after ``build/upe8/eco.*``
matched ``runs/layout-upe8.sha256``. A second run from an empty folder gave
the same database, DEF, netlist and GDS (``runs/layout-upe8_eco1.sha256``):

::

    build/upe8_eco1/eco.odb: OK
    build/upe8_eco1/eco.def: OK
    build/upe8_eco1/eco.v: OK
    build/upe8_eco1/eco.gds: OK

.. image:: upe8_eco1-01.png
   :width: 600

The picture (``make LEVEL=upe8_eco1 eco-picture``) shows the block with
routing and fill hidden, the nets that lost their wires in yellow and the
added cells in red. The ring node's cone lies in the north gap between the
macro rows, beside the ring pins. The header and merge cones lie at the
centre of the band between the rows. The bank cone's multiplexer reaches
the static SRAMs of both rows, which gives the long nets to the north-west
and south.

2. Cone
=======

The patched sources were synthesized by the released script and compared
with release 2.0's synthesized netlist in two ways. The equivalence checker
proved which registers' next states differ (``netlist_difference`` in
``tools/synth.mk``, 24 s), and ``scripts/eco_cones.py`` compared every end
with random values (8,192 patterns, 47,031 ends) and found the new
registers and the ends that rest on them, which the proof does not compare
in full:

::

    ends compared        47031
    ends changed         5, 3 of them by the proof alone
    registers added      4
    cells copied         84
    cells removed        15
    changed  u_merge.g_entry[0].g_data[2].data_reg[86]$_DFF_P_/D
    changed  u_merge.g_entry[1].g_data[2].data_reg[86]$_DFF_P_/D
    changed  u_ring.answer_data_q[0]$_SDFF_PP0_/D
    changed  u_ring.out_data_q[26]$_SDFF_PP0_/D
    changed  u_ring.out_data_q[27]$_SDFF_PP0_/D
    added    u_header.hdr6_rqi$_DFF_P_/D
    added    u_header.hdr7_rqi$_DFF_P_/D
    added    u_update.upd_static[58]$_DFF_P_/D
    added    u_banks.ctx_static[58]$_DFF_P_/D

Bit 86 of the merge's third data word is bit 6 of header byte 42. Release
2.0's netlist held it at 0 through a tie cell in the header stage and had
propagated that constant into the merge's multiplexer
(``u_merge._06668_``, ``_06669_`` and a second tie cell), so the changed
cone is the merge's, not the header's output alone. Static bit 58 in the
update and bank stages was in release 2.0's synthesized netlist, but the
layout flow had swept it as dead while the bit was reserved, so both of
its flip-flops and the bank multiplexer of the bit are copied as well. The
ring node's answer bit 0 and status bits 26 and 27 carry ``REVISION``:
value 1 and status 0 where release 2.0 answers status 3.

The random values alone found only the first two ends. They never met the
ring node's compare of a 14-bit address and the node number, so the
``REVISION`` read path looked unchanged, and the first layout of this run
left it out. Sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks failed on
it (section 6). Since then the proof's registers are changed ends too, and
inside ``u_header`` and ``u_ring``, whose RTL the patch touches, every gate
of a cone is copied rather than matched to a layout net by its random
values, since a net can agree with another on every random value and still
differ.

3. Cells and nets
=================

The cones were copied into the database (``flow/eco_patch.tcl``) with all
174,864 start cells locked. Each new cell went to the centre of the cells
it connects, 493 fill cells gave way around those places, and the new
cells were legalized into the freed sites. Only fill of the rows' threshold
voltage (LVT) gave way, the copied gates take their LVT versions (seven
were SLVT in the synthesized netlist), and the new fill is LVT too, so
that the implant shapes, which the block's abstract carries as
obstructions, stay as released. A copied gate that reads an input port
reads it behind the port's input buffer, as the rest of the block does. The start cells were set back
to placed before anything was written.

==================== ===== ==================================================
Change               Count Cells
==================== ===== ==================================================
flip-flops added     4     ``SDFHx1`` (scan twin of the synthesized
                           ``DFFHQNx1``): ``hdr6_rqi``, ``hdr7_rqi``,
                           ``upd_static[58]``, ``ctx_static[58]``
gates added          84    70 in ``u_ring``, 6 in ``u_header``, 5 in
                           ``u_banks``, 2 in ``u_merge``, 1 in ``u_update``
                           (names ``eco1_*``), 30 of them inverters
cells removed        15    ``u_header._2147__108`` and ``u_merge._06668__225``
                           (``TIELOx1``), ``u_merge._06668_`` and
                           ``_06669_``, and 11 gates of the ring node's
                           answer (``u_ring._3404_`` to ``_3413_``,
                           ``_3724_`` to ``_3727_``)
cells resized        0
start cells moved    0
fill removed         493
==================== ===== ==================================================

Each new flip-flop took the leaf of its clock gate nearest to it and joined
the scan chain there, behind a flip-flop of the same leaf:

::

    u_header.hdr6_rqi after u_header.hdr6_teid[12], leaf clknet_leaf_5_u_header__0524_ (u_hdr6_tunnel_gate)
    u_header.hdr7_rqi after u_header.hdr7_teid[12], leaf clknet_leaf_1_u_header__0523_ (u_hdr7_tunnel_gate)
    u_update.upd_static[58] after u_update.upd_identification[1], leaf clknet_leaf_6_u_update__0331_ (u_upd_gate)
    u_banks.ctx_static[58] after u_banks.ctx_dynamic[23], leaf clknet_leaf_3_u_banks__06471_ (u_ctx_gate)

The chain listing was written again from the patched database
(``flow/scan_listing.tcl``). Chain 19 grew from 710 to 711 flip-flops and
chain 20 from 710 to 713, with 22,332 in all against 22,328. The same
script on release 2.0's database gives its listing exactly.

193 nets lost their wires and were routed again with the global router in
incremental mode and the detailed router, which left no violation. The
antenna check found no violation, so no repair or second route was
needed. The frozen check of the whole sign-off (``upe8_eco1-signoff-01``)
counts 249 nets whose wires differ from the start DEF, the 193 and those
that the detailed router moved around them. On the third layout of
section 6, which differed only in the threshold voltage of new gates and
fill and in two port connections, it had counted 261, with these lines:

::

    PASS  equiv        6 of 6 items passed, 142 s
    PASS  frozen       7 of 7 items passed, 162 s
            note: placement: frozen.except allows 15 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  rtl          6 of 6 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 384 s
    cells_added 88, cells_removed 15, cells_resized 0, cells_moved 0, nets_rerouted 261

These figures bound the goals of ``signoff/upe8_eco1.toml``.

4. Timing
=========

The stage timed the layout before and after the change in every mode and
corner, as the released ECO stage does (extraction and the open timer,
``reports/eco_timing.rpt``). Slack in ps:

::

    mode     corner     setup in      hold in    setup out     hold out
    func_a   slow         +37.91       +11.41       +36.61       +11.41
    func_a   typ         +159.29        +5.76      +159.62        +5.75
    func_a   fast        +227.90        +1.98      +227.81        +1.65
    func_b   slow        +349.91       +11.41      +348.61       +11.41
    func_b   typ         +471.22        +5.76      +471.62        +5.75
    func_b   fast        +539.90        +1.98      +539.81        +1.65
    shift    slow        +522.23       +11.41      +522.21       +11.41
    shift    typ         +646.47        +5.76      +646.46        +5.75
    shift    fast        +713.98        +1.98      +713.96        +1.65
    after the ECO: 0 failing ends, 0 slew or capacitance violations

Setup lost 1.3 ps in func_a at SS and hold 0.3 ps at FF. Nothing needed
repair. Skew, insertion and the port paths are read again by the whole
sign-off and the own checks.

5. Time
=======

A second build from an empty folder (``make BUILD=build2 LEVEL=upe8_eco1
eco``, 8 threads) gave the same digests and chain listing. It ran beside
the whole sign-off of this layout and took 7 minutes 40 seconds, of which
the change itself (proof, cone comparison, patch, route, fill, GDS, DEF
and chain listing) took 74 seconds and the two timing readings 5 minutes
48 seconds. The full layout of ``upe8`` on the same machine, from
synthesis to its ECO stage with one timing reading, took 4 minutes 51
seconds on a machine without other work.

==================== ==========
Step                 Time (s)
==================== ==========
digests and copy     13
synthesis            25
proof                23
cone comparison      27
timing before        166
patch, route, fill   7
GDS, DEF, listing    17
timing after         182
==================== ==========

6. Earlier layouts of this run
==============================

Three earlier layouts were built and set aside.

The first named the four new flip-flops as the synthesized netlist spells
them, with plain brackets (``u_banks.ctx_static[58]$_DFF_P_``), while the
database keeps the brackets of every synthesized name escaped, as its
Verilog reader does (``u_banks.ctx_static\[57\]$_DFF_P_``). Sign-off's
extraction then wrote SPEF names that its timer could not find in the
netlist, and the power check stopped:

::

    error run: the parasitics do not fit the layout (net u_banks.ctx_static\[58\]$_DFF_P_ not found)

``flow/eco_patch.tcl`` now escapes the brackets of every name that it
creates.

The second lacked the ring node's ``REVISION`` path (section 2). Sign-off
run on it with the checks other than the constraint audit, and three
checks failed:

::

    FAIL  gatesim      23 of 24 items passed, 997 s
            fail final/test=rqi_revision: fails from seed1, seed2, seed3, ones: BENCH FAIL REVISION read gave status 3 data 00000000 after power-on, ...
    FAIL  equiv        5 of 6 items passed, 1001 s
            fail registers: 3 of 22370 registers' next states differ from the synthesised netlist: u_ring.answer_data_q[0], u_ring.out_data_q[26], u_ring.out_data_q[27]
    FAIL  rtl          5 of 6 items passed, 1366 s

Its other checks passed (structure, grid, frozen, macros, crossings, lvs,
parasitics, ir, drc). Both these layouts had 17 cells added, 4 removed and
101 nets rerouted, and read +36.57 and +36.74 ps in func_a at SS.

The third had the ``REVISION`` path, and ``equiv``, ``rtl``, ``gatesim``
and ``frozen`` passed on it. Its hand-off LEF differed from release 2.0's
in the implant obstructions (LVTN, LVTP, SLVTN, SLVTP), since seven copied
gates were SLVT and the fill placer had put SLVT fill into LVT gaps, and
``make LEVEL=upe8_eco1 handoff-lef-check`` failed. Its whole sign-off,
stopped after these lines, found two new ring gates on the ring number
ports without the ports' input buffers:

::

    FAIL  electrical   18 of 19 items passed, 469 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_node_id[0], ring_node_id[1]

The stage now keeps the rows' threshold voltage and reads ports behind
their buffers (section 3), and the hand-off LEF of the layout above equals
release 2.0's.

7. Not done here
================

The whole sign-off and the own checks on this layout are recorded
separately.
