.. ===========================================================================
.. runs/upe8-signoff-01.rst : first whole sign-off of upe8
.. ===========================================================================

=========================================
upe8-signoff-01: first whole sign-off
=========================================

1. Run
======

The whole sign-off command ran on the layout of run ``upe8-route-01``
after the ECO stage (``signoff run -j 8 signoff/upe8.toml``, 68 minutes),
in func_a, func_b and shift at SS, TT and FF, and the own checks ran on the
same netlist and DEF (``make LEVEL=upe8 own-checks``).

.. image:: upe8-route-01.png
   :width: 600

2. Verdict
==========

Every check that ran passed but one. ``record`` fails because
``runs/signoff.csv`` holds no figures of ``upe8`` yet, and stands in
``signoff/pending``. The own-check faults are planted only in a release run,
so ``faults`` was not applicable here.

::

    PASS  lvs          7 of 7 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  coverage     3 of 3 items passed, 441 s
    PASS  bench        17 of 17 items passed, 678 s
    PASS  slack        72 of 72 items passed, 813 s
    PASS  ir           2 of 2 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 2087 s
    PASS  mutants      2 of 2 items passed, 2240 s
    PASS  sdc          32 of 32 items passed, 4080 s
    N/A   faults       5 faults are planted only at a release; no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for upe8: run once with --record, and commit it
    SIGNOFF FAIL upe8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
==========

The main figures of sign-off and the own checks are compared with release
1.0 of ``upe`` below.

================================== =================== ===================
Figure                             upe, release-1.0    upe8, this run
================================== =================== ===================
func_a setup, SS                   +32.9 ps            +37.9 ps
func_b and shift setup, SS         +344.9, +535.8 ps   +349.9, +522.2 ps
hold, worst corner (FF)            +1.97 ps            +1.98 ps
clk_core skew, insertion (own)     42.9, 245.6 ps      39.1, 257.1 ps
static drop VDD, VSS               2.27 %, 2.19 %      2.17 %, 2.31 %
power, workload at SS              130.0 mW            145.4 mW
placed cells (no taps or fill)     59,327              63,421
SLVT share                         4.7 %               6.5 %
die                                223.074 x 186.300   233.334 x 194.940
utilization after routing          54.1 %              54.9 %
DRC violations, router violations  0, 0                0, 0
mutants caught, all and control    see tb/README.rst  29 of 30, 20 of 20
coverage, lines and branches       100 %, 100 %        100 %, 100 %
bench egress, latency, spread      1,024 Gb/s, 8, 0    1,024 Gb/s, 8, 0
================================== =================== ===================

The worst VDD drop, 13.7 mV, lies at the north-west SRAM (bank 4 static)
and the worst VSS drop, 14.6 mV, at the south-east one (bank 3 dynamic),
which the bump phase leaves 6.4 um from its nearest VSS strap. The estimate
at placement had put VSS near 18.6 mV, so it read high.

The own checks passed: 32 chains flushed (the longest 710), control outputs
known through power-on reset in the RTL and the netlist, clk_core phases of
at least 500 ps through A to B to A, skew 39.1 ps and insertion 257.1 ps in
every mode, and SLVT at 6.5 % of 63,421 cells with 54.4 % utilization and
a core 1.199 times as wide as tall. The floorplan check passed at the
floorplan and at global placement (run ``upe8-synth-01``).

Each own check was also seen to fail on its bad input at 8 banks (``make
LEVEL=upe8 own-checks-test``): a chain broken at chain 5, a reset removed
from the RTL, gates that skip the handshake, a poll that never matches,
stopped sources, a tree root that drives nothing and half the cells
swapped to SLVT. Sign-off plants the same faults only in a release run.

The mutant that survives, the inverted clock of entry 5 of bank 7's write
buffer, is explained in ``tb/README.rst``, section 8.

4. What closure needs
=====================

The picture shows the layout of ``upe`` with the eighth bank at the
north-east site and an evenly filled band. Global routing peaked at 108 %
of a gcell near (158, 81) um in the crossbar and header region and left
no edge short of tracks. The worst setup path is still the acceptance
path, from ``s_axis_tuser`` through the header-size table to
``s_axis_tready``, with 37.9 ps to spare after the ECO stage, and the
crossbar read kept about 67 ps after the tree. Hold is met by 1.98 ps
at FF after 267 hold repairs by the ECO stage.

Closure for release 2.0 therefore needs no change of RTL or floorplan on
this evidence. It needs the figures recorded (``make LEVEL=upe8 record``),
a release run with the own-check faults planted, the hand-off views and the
model check of ``upe8``, and the outline as a goal on ``die_area_um2``
(45,486.1 um2). The VSS drop at the south-east SRAM (2.31 %) is the
figure with the least margin after hold.

5. Not checked
==============

As for ``upe``: DRC on 96 of 480 windows, the SRAMs as black boxes in DRC
and LVS with no device extraction, SRAM timing from the typical view only,
and power and drop with the SRAM power that the specification states. The
own-check faults were not planted through sign-off, and the record was not
written, on this level. The layout was built
again from the floorplan at commit ``0db24a3`` (8 threads, about 15
minutes), and its database, DEF and netlist after the ECO stage came out
equal byte for byte, and its GDS apart from the dates, to the layout
judged here. Sign-off was not run again on that rebuild.
