.. ===========================================================================
.. runs/route-02.rst : scan output buffers, second run to GDS
.. ===========================================================================

=============================================
route-02: scan output buffers, run to GDS
=============================================

1. Run
======

The flow of route-01 was run again from the floorplan with ``make final``,
with each scan output driven through a buffer of its own from the stitch on.
The netlist is that of the current RTL, whose refill response register now
holds with the pipeline. Nothing else changed in the flow.

.. image:: route-02.png
   :width: 600

2. Result
=========

The SRAMs came within -10.9 to +30.3 ps of the mean arrival of the
flip-flops. Hold repair added 7,015 buffers after the tree and 1,779 after
global routing. Global routing left no edge short of tracks, and 179 edges
one track over the capacity set aside for detailed routing, again at the top
of the ingress. Detailed routing ended with no violation, and 103,267
filler cells fill the rows.

Sign-off passed every slack and electrical item in the three modes at SS,
TT and FF:

::

    PASS  electrical   19 of 19 items passed, 508 s
    PASS  slack        72 of 72 items passed, 513 s

The flow's own hold report at FF reads -7.8 ps on seven input ports of the
first ingress register, where sign-off reads +1.8 ps on the worst of them:

::

    u_ingress.g_data[0].data_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  220.73  212.96   -7.77 (VIOLATED)

The port's input delay counts from the register nearest the mean arrival,
and the capture register shares the first three levels of the tree with it.
Sign-off credits that shared part (10.5 ps of reconvergence pessimism), and
the router's timer gives no credit on a path from a port. The miss is
therefore a difference of the two timers, and 1.8 ps is all the margin
these ports have.

3. Figures
==========

The figures of the run at each stage are given below, as in route-01.

=================================== ============ ============ ============ ============
Figure                              clock tree   global route routed       sign-off
=================================== ============ ============ ============ ============
setup worst slack, func_a SS        +6.5 ps      +6.8 ps      +17.6 ps     +39.0 ps
setup worst slack, func_b SS        \-           \-           \-           +351 ps
hold worst slack, FF                +2.9 ps      +3.7 ps      -7.8 ps      +1.8 ps
clk_core insertion from mux (SS)    199 to 247   207 to 255   198 to 240   \-
clk_core skew (SS)                  47.7 ps      47.9 ps      42.2 ps      \-
cells, no taps or fill              63,903       65,707       65,707       \-
SLVT share                          4.6 %        5.6 %        5.6 %        \-
router violations                   \-           \-           0            \-
=================================== ============ ============ ============ ============

4. Not checked
==============

The clocks check of sign-off was still running when this record was
written, because its audit of the port paths takes about ten minutes for
every thousand ports in each mode. Drop, DRC, LVS, the routing check and
the workload power were not run. Paths that touch an SRAM are estimates,
because its timing view is typical only.
