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
added cells in red. The header and merge cones lie at the centre of the
band between the macro rows. The bank cone's multiplexer reaches the
static SRAMs of both rows, which gives the long nets to the north-west and
south.

2. Cone
=======

The patched sources were synthesized by the released script and compared
with release 2.0's synthesized netlist register by register
(``scripts/eco_cones.py``, 8,192 random patterns per end, 47,031 ends).
Two ends changed and four registers are new:

::

    ends compared        47031
    ends changed         2
    registers added      4
    cells copied         13
    cells removed        4
    changed  u_merge.g_entry[0].g_data[2].data_reg[86]$_DFF_P_/D
    changed  u_merge.g_entry[1].g_data[2].data_reg[86]$_DFF_P_/D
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
its flip-flops and the bank multiplexer of the bit are copied as well.

3. Cells and nets
=================

The cones were copied into the database (``flow/eco_patch.tcl``) with all
174,864 start cells locked. Each new cell went to the centre of the cells
it connects, 167 fill cells gave way around those places, and the new
cells were legalized into the freed sites. The start cells were set back
to placed before anything was written.

==================== ===== ==================================================
Change               Count Cells
==================== ===== ==================================================
flip-flops added     4     ``SDFHx1`` (scan twin of the synthesized
                           ``DFFHQNx1``): ``hdr6_rqi``, ``hdr7_rqi``,
                           ``upd_static[58]``, ``ctx_static[58]``
gates added          13    4 ``INVx1``, 2 ``AO32x1``, 2 ``AO222x2``,
                           ``AO221x1``, ``NAND2x1``, ``OR5x1``, ``OR3x1``
                           (names ``eco1_*``)
cells removed        4     ``u_header._2147__108`` and ``u_merge._06668__225``
                           (``TIELOx1``), ``u_merge._06668_`` (``AO32x1``),
                           ``u_merge._06669_`` (``AO221x1``)
cells resized        0
start cells moved    0
fill removed         167
fill placed          173   prefix ``ECO1_FILL_``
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

61 nets lost their wires and were routed again with the global router in
incremental mode and the detailed router, which left no violation. The
antenna check found no violation, so no repair or second route was
needed. The frozen check of sign-off (``signoff run --only frozen,goals``)
counts 101 nets whose wires differ from the start DEF, the 61 and those that
the detailed router moved around them:

::

    PASS  frozen       7 of 7 items passed, 130 s
            note: placement: frozen.except allows 4 changes
            note: clock_tree: frozen.except allows 4 changes
    cells_added 17, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 101

These figures bound the goals of ``signoff/upe8_eco1.toml``, whose four
items passed in the same run. The run's other goals, the limits' own, had
no figures there, since it ran no bench and no layout check.

4. Timing
=========

The stage timed the layout before and after the change in every mode and
corner, as the released ECO stage does (extraction and the open timer,
``reports/eco_timing.rpt``). Slack in ps:

::

    mode     corner     setup in      hold in    setup out     hold out
    func_a   slow         +37.91       +11.41       +36.74       +11.40
    func_a   typ         +159.29        +5.76      +159.29        +5.74
    func_a   fast        +227.90        +1.98      +227.04        +1.55
    func_b   slow        +349.91       +11.41      +348.74       +11.40
    func_b   typ         +471.22        +5.76      +471.29        +5.74
    func_b   fast        +539.90        +1.98      +539.04        +1.55
    shift    slow        +522.23       +11.41      +522.21       +11.40
    shift    typ         +646.47        +5.76      +646.46        +5.74
    shift    fast        +713.98        +1.98      +713.97        +1.55
    after the ECO: 0 failing ends, 0 slew or capacitance violations

Setup lost 1.2 ps in func_a at SS and hold 0.4 ps at FF. Nothing needed
repair. Skew, insertion and the port paths are read again by the whole
sign-off and the own checks of release 2.1.

5. Time
=======

The stage took 5 minutes 25 seconds at 8 threads from an empty folder in
its first build (5 minutes 51 seconds for the build of section 6, beside
other runs), of which the change itself (cone comparison, patch, route, fill, GDS and chain
listing) took 45 seconds. The rest was synthesis (19 s) and the two timing
readings (about 2 minutes each). The full layout of ``upe8`` on the same
machine, from synthesis to its ECO stage, took 4 minutes 51 seconds, with
one timing reading.

==================== ==========
Step                 Time (s)
==================== ==========
sources and copy     11
synthesis            19
cone comparison      26
timing before        117
patch, route, fill   3
GDS, DEF, listing    16
timing after         123
==================== ==========

6. Names of the new flip-flops
==============================

The first layout of this run named the four new flip-flops as the
synthesized netlist spells them, with plain brackets
(``u_banks.ctx_static[58]$_DFF_P_``), while the database keeps the
brackets of every synthesized name escaped, as its Verilog reader does
(``u_banks.ctx_static\[57\]$_DFF_P_``). Sign-off's extraction then wrote
SPEF names that its timer could not find in the netlist, and the power
check of the record run stopped:

::

    error run: the parasitics do not fit the layout (net u_banks.ctx_static\[58\]$_DFF_P_ not found)

``flow/eco_patch.tcl`` now escapes the brackets of every name that it
creates. The layout above is the one built with that fix. Its route
differs slightly from the first, which read +36.57 ps in func_a at SS,
and the cells, places, fill and rerouted nets are the same.

7. Not done here
================

The equivalence of the ECO's netlist with the resynthesized one, the whole
sign-off and the own checks on this layout are in ``release-2.1``.
