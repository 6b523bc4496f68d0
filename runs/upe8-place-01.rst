.. ===========================================================================
.. runs/upe8-place-01.rst : upe8 placement and clock tree
.. ===========================================================================

========================================
upe8-place-01: placement and clock tree
========================================

1. Run
======

The 8-bank netlist of run ``upe8-synth-01`` was placed on its fixed outline
and given its clock tree (``make LEVEL=upe8 cts``) with the settings of
``upe``: scan flip-flops swapped in after the floorplan, 32 chains stitched
by location, the RTL's clock gates, SS with 5 % OCV and 30 ps of
uncertainty, and the port budgets counted from the mean clock arrival once
the tree is built. Detailed placement gave 60,243 cells (11,770.6 um2) at
53.2 %, and the tree 62,780 cells (12,186.8 um2) at 54.1 %.

2. Timing
=========

At placement func_a misses by 29.2 ps on the acceptance path, the table
read from the port's TUSER slot to the next ``s_axis_tready`` and the
pending stall. At 7 banks the same path met by 21.8 ps (run ``place-02``).
The table has 2,048 entries here against 1,792, and its decode runs through
an AND5 and an OA332 tree of ten levels.

::

    u_ingress.pending$_SDFF_PP0_/D          945.20   974.40   -29.19 (VIOLATED)
    u_ingress.s_axis_tready$_SDFF_PP0_/D    946.20   971.00   -24.80 (VIOLATED)
    u_ingress.st1_code[1]$_DFF_P_/D         950.14   949.44     0.70 (MET)
    u_banks.ctxr_old[27]$_DFF_P_/D          945.87   878.49    67.38 (MET)

After the tree the setup repair of ``flow/post_cts.tcl`` meets every path,
with the port budgets counted from the propagated reference register. The
acceptance path keeps 9.6 ps and the crossbar read (bank read select to
``u_banks.ctxr_old``) 67.1 ps, against about 61 ps at 7 banks.

::

    u_ingress.s_axis_tready$_SDFF_PP0_/D   1274.89  1265.30     9.59 (MET)
    u_ingress.pending$_SDFF_PP0_/D         1280.20  1270.43     9.77 (MET)
    u_ingress.st1_code[0]$_DFF_P_/D        1277.82  1253.74    24.08 (MET)
    u_header.hdr6_address_sum[16]$_DFF_P_/D 1280.45 1232.46    47.99 (MET)
    u_banks.ctxr_old[7]$_DFF_P_/D          1300.12  1233.02    67.11 (MET)

The worst acceptance path after the tree starts at ``s_axis_tuser[17]``
(450 ps of input delay after a launch clock of 374.6 ps), crosses the slot
decode and the table's select tree, and ends 9.6 ps inside a capture clock
of 322.9 ps. func_a WNS after the tree is therefore +9.6 ps, well within the
-50 ps that the plan allows before routing, so the acceptance path was not
restructured for the derivative and the RTL stays that of ``upe``.

================================ ============ ============ ============
Figure                           upe place-02 upe cts-01   upe8
================================ ============ ============ ============
func_a WNS at placement (ps)     +21.8        \-           -29.2
func_a WNS after the tree (ps)   \-           +2.3         +9.6
crossbar read after the tree     \-           +61          +67.1
hold after the tree, FF (ps)     \-           +6.0         -0.7
clk_core skew, insertion (ps)    \-           \-           38.3, 214.7 to 253.0
================================ ============ ============ ============

3. Not checked
==============

func_b and shift were read only after routing. Hold after the tree is the
router's estimate and is repaired at routing and by the ECO stage.
