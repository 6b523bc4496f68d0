.. ===========================================================================
.. runs/place-02.rst : placement with 7 banks and the ingress change
.. ===========================================================================

=============================================
place-02: 7 banks and the ingress change
=============================================

1. Run
======

Synthesis of the changed RTL with 7 banks gave 49,495 cells (SLVT 3.4 %).
The floorplan sized the core to 220.59 x 183.87 um for 52 % utilization
(1.200:1), with 15 SRAMs. Detailed placement gave 55,700 cells (11,038 um2)
at 53.7 % utilization. The floorplan check passed at the floorplan, global
placement and detailed placement, and the check stage after global
placement found no unconstrained endpoint, unmatched constraint, illegal
macro or unconnected supply.

.. image:: place-02.png
   :width: 600

2. Result
=========

Setup in func_a is met at placement with estimated wires and ideal clocks.
The worst endpoints are still on the table read.

::

    u_ingress.s_axis_tready$_SDFF_PP0_/D   944.63   922.79    21.84 (MET)
    u_ingress.pending$_SDFF_PP0_/D         952.14   917.42    34.72 (MET)
    u_ingress.st1_code[0]$_DFF_P_/D        952.71   883.74    68.98 (MET)
    u_refill.refill_ready$_SDFF_PP0_/D     941.57   860.51    81.06 (MET)
    u_header.hdr7_checksum[2]$_DFF_P_/D    941.74   859.09    82.65 (MET)

The figures before and after the change are compared below.

==================== ============= =============
Figure               place-01      place-02
==================== ============= =============
banks                8             7
synthesized cells    62,411        49,495
placed cells         68,416        55,700
core (um)            233.1 x 194.4 220.6 x 183.9
func_a WNS (ps)      -114.0        +21.8
func_a TNS (ps)      -803.2        0.0
==================== ============= =============

3. Not checked
==============

func_b and shift were not read at placement here (func_a is the tightest,
and the early sign-off covers their constraints). Hold, the clock tree,
routing, drop, DRC and LVS were not reached.
