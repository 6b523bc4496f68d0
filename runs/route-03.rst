.. ===========================================================================
.. runs/route-03.rst : chains along the tree, run to GDS
.. ===========================================================================

==============================================
route-03: chains along the tree, run to GDS
==============================================

1. Run
======

The flow of route-02 was run again from the floorplan with ``make final``
at 8 threads, with the three changes of cts-03: chains ordered along the
built tree, hold repair with the delay cells, and no padding of ends that
meet. The netlist, floorplan, placement and tree are those of route-02.

.. image:: route-03.png
   :width: 600

2. Result
=========

Hold repair added 1,639 cells after the tree and 505 at global routing,
2,144 in all, of which 1,259 are delay cells. Global routing left no edge
short of tracks (251 edges over the capacity set aside for detailed
routing, the tightest at 109 % in the ingress), and detailed routing ended
with no violation. The block has 59,148 cells without taps or fill, 6,559
fewer than route-02.

The flow's own report at FF reads -6.7 ps of hold at ingress data inputs,
the ports of route-02's note, which its timer reads without credit for the
shared clock path. Sign-off's slack check on this layout (``--only
slack,electrical``) passed setup in every mode at +32.9 ps (func_a, SS)
and failed hold at FF by 1.5 ps on 17 ends, SRAM write data and delay line
stages that hold repair had left at a few tenths of a picosecond on
placement estimates:

::

    hold/func_a/FF fail -0.00154 ns (at least 0), u_banks.u_bank[0].g_entry[3].data_q[32]$_DFF_P_/QN
                   to u_banks.u_bank[0].u_dynamic.u_macro/wd_in[32]; 17 of 43779 endpoints miss

These ends are repaired on the routed database by the ECO stage (eco-01).

3. Figures
==========

The figures are compared with route-02 below, from the flow's reports
(``build/upe/reports``) and, for sign-off, from the slack check.

=================================== ============ ============
Figure                              route-02     route-03
=================================== ============ ============
hold cells after the tree           7,015        1,639
hold cells at global routing        1,779        505
delay cells among them              0            1,259
cells, no taps or fill              65,707       59,148
cell area (um2)                     12,012       11,466
setup, flow, func_a SS              +17.6 ps     +10.8 ps
hold, flow, FF                      -7.8 ps      -6.7 ps
setup, sign-off, func_a SS          +39.0 ps     +32.9 ps
hold, sign-off, FF                  +1.8 ps      -1.5 ps
clk_core skew, flow, SS             42.2 ps      41.8 ps
global route wire length            \-           968,426 um
router violations                   0            0
=================================== ============ ============

4. Not checked
==============

This record rests on the slack and electrical checks of sign-off alone.
The whole sign-off ran on the layout after the ECO (eco-01 and
release-1.0).
