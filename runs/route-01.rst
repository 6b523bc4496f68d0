.. ===========================================================================
.. runs/route-01.rst : first routed run to GDS
.. ===========================================================================

==============================
route-01: first run to GDS
==============================

1. Run
======

The design of place-02 was carried through the clock tree, global and
detailed routing, fill and the GDS merge with ``make final``. The tree had a
skew bound of 50 ps and no hold margin, and each SRAM was hung on the
register tree through a chain of buffers aimed at the mean arrival of the
flip-flops (cts-02). Hold repair added 6,862 buffers after the tree and
1,770 after global routing. Sign-off was then run on the final DEF for
slack, clocks and electrical limits.

.. image:: route-01.png
   :width: 600

2. Result
=========

Global routing ended with no edge short of tracks. 153 edges stayed over the
capacity that the flow sets aside for detailed routing (25 % on M2 to M7),
by one track each, in the ingress at the top of the west band, where the
upper bits of ``s_axis_tdata`` enter:

::

    [INFO GRT-9010] 153 gcell edges exceed the adjusted capacity by 154 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (57.0, 125.4) (59.3, 127.7) um: 108% of what detailed routing can fill; 0.2% of the die is above 100%.

Detailed routing finished with no violation, and no antenna rule was broken
(ASAP7 has none). 102,813 filler cells fill every row around the taps.

Sign-off passed all 72 slack items in the three modes at SS, TT and FF, and
failed one electrical item:

::

    FAIL  electrical   18 of 19 items passed, 450 s
            fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[10], ...
    PASS  slack        72 of 72 items passed, 458 s

3. Diagnosis and fix
====================

The port buffers are put in at the floorplan, while every scan output is
still tied low. The chains are stitched after global placement, so each
scan output joined the last flip-flop of its chain directly, beside that
flip-flop's functional loads. Some outputs later gained a repair buffer by
chance, the other 13 did not. The stitch now drives each scan output through
a buffer of its own (``flow/scan_stitch.tcl``), which route-02 carries.

The flow's own hold report read -40 ps at every input port at first, against
+3.8 ps at global routing. The routed wires had been extracted without
reaching the timer. The report scripts now write a SPEF and read it back,
and then read -1.0 ps at two input ports at FF, where sign-off reads +0.9 ps.

4. Figures
==========

The figures of the run at each stage are given below. Setup is read at SS
and hold at FF, with placement estimates after the tree, global routes and
extracted wires after routing. Sign-off reads each mode and corner afresh.

=================================== ============ ============ ============ ============
Figure                              clock tree   global route routed       sign-off
=================================== ============ ============ ============ ============
setup worst slack, func_a SS        +6.8 ps      +2.9 ps      +8.9 ps      +30.2 ps
hold worst slack, FF                +4.0 ps      +3.8 ps      -1.0 ps      +0.9 ps
clk_core insertion from mux (SS)    209 to 259   217 to 264   205 to 249   \-
clk_core skew (SS)                  49.7 ps      46.9 ps      44.7 ps      \-
cells, no taps or fill              63,121       64,940       64,940       \-
SLVT share                          5.8 %        6.1 %        6.1 %        \-
router violations                   \-           \-           0            \-
=================================== ============ ============ ============ ============

The tree is the same in func_a and func_b below the mux, so both modes read
the same insertion and skew. clk_ring has its own tree (350 flip-flops,
4 ps of skew), and clk_a and clk_b each drive their seven handshake and
reset flip-flops through a tree of their own.

5. Not checked
==============

The clocks check of sign-off was stopped after 17 minutes, in its audit of
the port paths, when route-02 replaced this layout. Drop, DRC, LVS, the
routing check and the workload power were not run. Paths that touch an SRAM
are estimates, because its timing view is typical only.
