.. ===========================================================================
.. runs/upe8b-01.rst : first full build of revision B of upe8
.. ===========================================================================

===================================================
upe8b-01: first full build of revision B of upe8
===================================================

1. Run
======

Revision B of ``upe8`` (``upe8b``: ECO 1's function, the revision ties
reading 2 and the spare cells) was built in full at commit ``c3a59d3`` with
``make LEVEL=upe8b eco NUM_CORES=8`` from an empty ``build/upe8b``:
synthesis of the patched sources in ``build/upe8b/src``, ``upe8``'s
floorplan scripts on ``upe8``'s outline, global placement, the spare
clusters (``flow/spares.tcl``), the scan stitch, detailed placement, the
tree, the route, the released ECO stage and GDS. It took 7 minutes 49
seconds on a machine without other work. A second build from an empty
folder in another clone of the same commit gave the same database, DEF,
netlist and GDS (``runs/layout-upe8b.sha256``).

The logs of this run went with the machine that ran it. The figures below
were read from its reports during the run. Release 3.0 built the layout
again from an empty ``build/`` at a later commit with the same inputs of
the layout, and its digests equal those of this run (``release-3.0``), so
the picture and the excerpts read from that build are this layout's.

.. image:: upe8b-01.png
   :width: 600

The picture (``make LEVEL=upe8b spare-picture``, ``flow/spare_picture.tcl``,
on release 3.0's build of this layout, reduced as the other pictures of
this folder) shows the block with routing and fill hidden, the cells of the
full clusters in magenta and those of the gate-only clusters in yellow. The
full clusters stand on the 12 by 6 grid of the band, the 2 by 3 grid of the
north-middle gap and one in each gap between bank pairs, a little deeper
than that gap's gate-only cluster; the gate-only clusters stand at the
middles of the eight bank channels and the six gaps. The sixteen revision
ties, marked in a third colour, are too small to see at this scale beside
the ring node in the north-middle gap.

2. Placement and tree
=====================

The plan's two paths of the 8-bank level were read after detailed
placement (ideal clocks, wires estimated from placement) and after the
tree (propagated clocks), func_a at SS with 5 % OCV and 30 ps of
uncertainty (``flow/report_timing.tcl``), beside ``upe8``'s
(``upe8-place-01``). Slack in ps:

================================ ============ ============ ==================
Path                             ``upe8``     ``upe8b``    Bound before route
================================ ============ ============ ==================
acceptance, after placement      -29.2        -19.3        -50
crossbar read, after placement   +67.4        +114.3       \-
acceptance, after the tree       +9.6         -9.2         -50
crossbar read, after the tree    +67.1        over +77.4   \-
================================ ============ ============ ==================

The acceptance path is the table read from the port's TUSER slot to the
next ``s_axis_tready`` (``u_ingress.s_axis_tready``). The crossbar read is
the bank read select to ``u_banks.ctxr_old``. After the tree no crossbar
read end was among the 20 worst ends, the last of which kept 77.4 ps, so
the crossbar read kept more than that; its own figure was not read. The acceptance path after the tree missed by
9.2 ps where ``upe8`` kept 9.6 ps, within the 50 ps that the plan allows
before routing, and the route and the ECO stage met it (section 3).

================================ ==================== ====================
Figure after the tree            ``upe8``             ``upe8b``
================================ ==================== ====================
hold, router's estimate (ps)     -0.7                 0.0
``clk_core`` skew (ps)           38.3                 44.7
``clk_core`` insertion (ps)      214.7 to 253.0       217.5 to 262.1
================================ ==================== ====================

``upe8b`` held 61,091 cells at 53.5 % utilization after placement and
64,143 at 54.6 % after the tree, with 22,189 ``clk_core`` pins.
``upe8-place-01`` gives no cell counts.

The 168 spare flip-flops add 0.8 % to the tree's sinks. Skew and insertion
in each mode are read again by the own checks (``upe8b-signoff-01``).

3. Route and ECO stage
======================

The released ECO stage repaired 313 hold ends and read the layout as
sign-off does (extraction and the open timer, ``reports/eco_timing.rpt``).
Worst slack in ps after the stage:

=========== ============= ============= ==================
Mode        Setup at SS   Hold at FF    ``upe8`` setup, SS
=========== ============= ============= ==================
func_a      +27.30        +0.17         +37.91
func_b      +339.30       \-            +349.91
shift       +522.78       \-            +522.23
=========== ============= ============= ==================

No end failed and no slew or capacitance limit was broken. The hold figure
is the worst of all modes at FF; ``upe8``'s was +2.0 ps. Setup lost
10.6 ps in func_a against ``upe8``: the spare clusters take sites in the
band where the acceptance and crossbar cones sit, and the tree has 168
more sinks.

4. Spare cells
==============

The spare check (``make LEVEL=upe8b spare-check``, ``scripts/spare_check.py``)
on the routed DEF, condensed from its report in the run and, figure by
figure the same, from its report on release 3.0's build of this layout:

::

    PASS  spare check
    clusters        84 full, 14 gate-only
    spare cells     1,246: INVx1 196, BUFx2 98, NAND2x1 98, NOR2x1 98,
                    AND2x2 98, OR2x2 98, XOR2x2 98, AOI22x1 98, OAI22x1 98,
                    TIELOx1 98, SDFHx1 166, SDFHx2 2
    share           1.91 % of 65,296 standard cells
    spare flip-flops 168 on 21 chains, scan enable from scan_en, clock clk_core
    revision ties   16 of 16, value 2
    reach (um)      band 13.2 of 15, north-middle gap 12.3 of 15,
                    channels 21.1 of 25 to gate-only and 32.1 of 45 to full,
                    gaps between pairs 21.3 of 25 and 18.9 of 45

The worst cells were ``u_banks.u_bank[7].g_entry[6].data_q[35]`` in the
band, ``u_ring._3447_`` in the north-middle gap, the SRAM clock buffers
``clkbuf_sram_8_09227`` and ``clkbuf_sram_9_09228`` in the channels, and
``u_banks._25073_`` and ``input377`` in the gaps. Repair gave two spare
flip-flops the drive ``SDFHx2``, which the plan allows, since the
flip-flops are left to the tree builder. Its failing inputs
(``make LEVEL=upe8b spare-check-test``) each failed with their own line:
the full cluster nearest the middle of the die removed (``FAIL  reach
band:``), ``u_ring.u_revision.u_tie_lo_0`` removed (``FAIL  revision
tie``) and a spare flip-flop's scan enable on its cluster's tie (``FAIL
spare scan enable``).

5. Abstract
===========

The hand-off views were written by ``make LEVEL=upe8b handoff``. The LEF
pin check against ``upe8``'s LEF gave ``PASS 2728 pins of upe8b equal those
of upe8``, and its test with one pin moved failed. Outside the pins, the
metal obstructions of M1 to M9 and the outline equal ``upe8``'s. The
implant obstructions differ, since the abstract carries the threshold
voltage implant shapes and the spare clusters put LVT cells where ``upe8``
had other cells and fill:

=========== ============ ============
Layer       ``upe8``     ``upe8b``
=========== ============ ============
LVTN        4,394        5,072
LVTP        4,374        5,060
SLVTN       2,628        3,330
SLVTP       2,626        3,330
=========== ============ ============

(Rectangles of each layer in the LEF's obstructions.) A chip that reads
the implant obstructions of the abstract sees them change; the pins,
routing blockages and outline do not.

6. Released levels
==================

After the design-kind change of this job, ``upe`` was rebuilt to
``runs/layout.sha256`` with its synthesized netlist equal to release 1.1's,
and ``upe8`` and ``upe8_eco1`` to ``runs/layout-upe8.sha256`` and
``runs/layout-upe8_eco1.sha256`` (``upe8_eco1-signoff-02``). Release 3.0
rebuilt all three again.
