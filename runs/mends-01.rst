.. ===========================================================================
.. runs/mends-01.rst : layouts of the RTL with its reset and clock mends
.. ===========================================================================

==========================================================
mends-01: layouts of the RTL with its reset and clock mends
==========================================================

1. Run
======

Three faults at clock and reset boundaries were mended in the RTL that
every design shares (commit ``31fa744``, design review C1 to C3):

* the clock mux's synchronizers of the other side's gate enable reset to 1,
  so a clk_a that starts after a power-on reset that it missed no longer
  opens gate A while gate B is open;
* a ring write whose data flit arrives in the first cycle of the ring
  domain reset is lost;
* the ingress takes no beat in the cycle after the core domain reset
  asserts.

The mends change two synchronizers' reset value, which a metal-only change
cannot do, so each design was built again in full by the flow, from
synthesis to the released ECO stage and GDS: ``upe``, ``upe8`` and
revision C of ``upe8`` (``upe8c``, revision B1's function with
``REVISION`` 4, specification section 16). The first builds ran in the
main checkout with ``make LEVEL=<design> eco``, ``upe`` at 8 threads and
the two 8-bank designs at 6, side by side, in 9 min 45 s, 13 min 22 s and
14 min 33 s. A clean clone of commit ``50bb8d7`` then built all three
from an empty build folder at 8 threads, and each layout's database, DEF,
netlist and GDS were equal to the first build's
(``runs/layout.sha256``, ``runs/layout-upe8.sha256``,
``runs/layout-upe8c.sha256``).

.. image:: upe8c-01-small.png
   :width: 480

Revision C's layout (``make LEVEL=upe8c build/upe8c/eco.png``, reduced).
``runs/upe8c-01.png`` is the full picture, and ``runs/upe8c-01-spares.png``
shows the spare clusters (``make LEVEL=upe8c spare-picture``) on the 12 by
6 grid of the band, in the north-middle gap and in the bank channels, as
in revision B. ``runs/upe-mends-01-small.png`` and
``runs/upe8-mends-01-small.png`` are the two levels' layouts.

2. Timing after the ECO stage
=============================

The released ECO stage read each routed layout as sign-off does and
repaired the hold ends that missed at FF (356 in ``upe``, 369 in ``upe8``
and 338 in ``upe8c``). Worst slack in ps after the stage, from
``build/<design>/reports/eco_timing.rpt``, beside the layouts before the
mends (``release-3.0``, ``upe8b1-01`` for revision B1):

============================= ========= ========= =========================
Figure                        ``upe``   ``upe8``  ``upe8c``
============================= ========= ========= =========================
func_a setup, SS              +37.20    +33.78    +38.22
func_b setup, SS              +349.20   +345.78   +350.22
shift setup, SS               +547.15   +531.43   +521.81
hold, FF, worst mode          +1.60     +1.94     +1.73
func_a setup before the mends +32.87    +37.91    +26.28 (``upe8b1``)
hold before the mends         +1.97     +1.98     +0.18 (``upe8b1``)
============================= ========= ========= =========================

No end failed and no slew or capacitance limit was broken in any mode at
SS, TT or FF. The ingress's accept, on the acceptance path, now also takes
the core domain reset, which is a register output. The paths of the three
designs were not compared one by one with those before the mends.

3. Size and route
=================

The figures below are those of ``make LEVEL=<design> record``, whose
sign-off checks wrote them to ``runs/signoff.csv``.

============================== ========== ========== ==========
Figure                         ``upe``    ``upe8``   ``upe8c``
============================== ========== ========== ==========
synthesized cells              49,363     53,053     53,238
cell area (um2)                11,397.9   12,278.4   12,421.3
utilization after route        54 %       55 %       55 %
wire length (um)               813,503    890,286    899,232
power, workload at SS (mW)     129.7      145.9      145.4
global route edges short       0          0          0
router violations              0          0          0
============================== ========== ========== ==========

``upe`` had 50,347 synthesized cells before the mends and ``upe8``
53,139. The mends add a few gates, yet synthesis gave ``upe`` 984 fewer
cells; its per-unit counts before the mends were not read. The record's bench failed in ``core_reset`` for ``upe``
and ``upe8`` on a test that was being written at the time, so its bench
figures stayed as recorded; ``upe8c``'s record ran with the finished bench
and passed.

4. Own checks
=============

``make LEVEL=<design> own-checks`` passed on each layout:

::

    upe    PASS  scan shift through 32 chains
           PASS  clk_core phases of at least 500 ps through A to B to A
           PASS  clk_core skew 38.4 ps, insertion 245.8 ps over 20919 sinks
           PASS  SLVT 6.5 % of 57532 cells, utilization 53.9 %
    upe8   PASS  clk_core skew 43.7 ps, insertion 266.3 ps over 22034 sinks
           PASS  SLVT 7.0 % of 63330 cells, utilization 54.3 %
    upe8c  PASS  clk_core skew 42.7 ps, insertion 243.6 ps over 22207 sinks
           PASS  SLVT 7.7 % of 64924 cells, utilization 54.7 %
           PASS  1246 spare cells in 84 full and 14 gate-only clusters,
                 0 used as mapped, 1246 unused with outputs free and inputs
                 tied, revision 4, reach within 15, 25 and 45 um

The reset and clock switch checks passed on every layout, and ``make
LEVEL=upe own-checks-test`` showed each own check failing on its bad
input. Revision C's spare reach is 13.3 of 15 um in the band, 12.3 of
15 um in the north-middle gap and 21.0 of 25 um to a gate-only cluster in
the channels.

5. Not checked here
===================

The whole sign-off of each layout is recorded in ``mends-signoff-01``.
The hand-off views and the timing model check were not run on these
layouts.
