.. ===========================================================================
.. runs/cts-01.rst : first clock tree, hold margin and SRAM clocks
.. ===========================================================================

==============================================
cts-01: first clock tree, hold margin and SRAMs
==============================================

1. Run
======

The clock tree was built on the placement of place-02 with the SRAM clock
pins taken off clk_core, clock wires estimated on M5, a tree of BUFx8 to
BUFx24 cells and a skew bound of 50 ps. After the tree the constraints were
read again, and setup and hold were repaired at both corners with a hold
margin of 15 ps. Each SRAM was then hung on a copy of the nearest leaf
buffer of the ungated register tree.

2. Result
=========

Setup and hold were met, but hold repair stopped at its buffer limit, and
the SRAMs were clocked late. The repair log reads:

::

    [INFO RSZ-0046] Found 17511 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12589 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
    inserting 12589 buffers, because its limit is 12590.

The flip-flops of clk_core arrived 209 to 255 ps after the mux output, and
the SRAMs 256 to 281 ps, so the SRAMs alone set the skew of 72.5 ps. Only
30 leaf buffers drive ungated flip-flops, because most of the register tree
stands behind the pipeline clock gates, so the nearest of them was up to
109 um from an SRAM.

3. Diagnosis and fix
====================

Almost all hold endpoints were scan inputs. Every scan hop is a direct wire
from one flip-flop to the next, with a few picoseconds of slack at FF, so a
margin of 15 ps asked for a buffer at nearly every hop. A single-corner read
of the tree before repair found 4,806 endpoints under 5 ps and 2,195 under
0 ps, the worst at the scan input ports (-40.5 ps). The hold margin was cut
to 5 ps for cts-02, and to 0 ps for route-01, where the 8 ps of hold
uncertainty in the constraints stand alone.

The SRAM taps were changed to be chosen by arrival rather than by distance
(cts-02, and in their final form in route-01).

4. Figures
==========

The figures of the two clock tree runs are compared below, at SS with
placement estimates, and hold at FF.

============================ ============ ============
Figure                       cts-01       cts-02
============================ ============ ============
hold margin                  15 ps        5 ps
hold buffers                 12,589       9,926
cells                        69,085       66,205
setup worst slack            +2.3 ps      +2.7 ps
hold worst slack (FF)        +6.0 ps      +5.4 ps
clk_core insertion           209 to 282   209 to 304
clk_core skew                72.5 ps      95.0 ps
============================ ============ ============

5. Not checked
==============

Routing, func_b and shift timing, and sign-off were not run on these trees.
