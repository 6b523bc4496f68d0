.. ===========================================================================
.. runs/upe8_eco1-signoff-01.rst : whole sign-off of ECO 1 of upe8
.. ===========================================================================

=====================================================
upe8_eco1-signoff-01: whole sign-off of ECO 1 of upe8
=====================================================

1. Run
======

The layout of run ``upe8_eco1-01`` (``runs/layout-upe8_eco1.sha256``) was
signed off with ``signoff run -j 8 signoff/upe8_eco1.toml --record`` in
func_a, func_b and shift at SS, TT and FF, from 03:33 to 04:18 (45
minutes). The run wrote the design's rows of ``runs/signoff.csv`` (17
figures), so its own record check was not applicable, and it was not a
release run, so the six faults of the own checks were not planted: sign-off
plants them only under ``--release``. Release 2.1 later made that run from
a clean checkout, on the same layout (``runs/release-2.1.rst``).

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 72 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  frozen       7 of 7 items passed, 240 s
    PASS  macros       7 of 7 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  crossings    13 of 13 items passed, 360 s
    PASS  lvs          7 of 7 items passed, 381 s
    PASS  parasitics   3 of 3 items passed, 577 s
    PASS  electrical   19 of 19 items passed, 578 s
    PASS  slack        72 of 72 items passed, 582 s
    PASS  corners      14 of 14 items passed, 582 s
    PASS  bench        18 of 18 items passed, 600 s
    PASS  rtl          6 of 6 items passed, 607 s
    PASS  power        6 of 6 items passed, 938 s
    PASS  routing      6 of 6 items passed, 1139 s
    PASS  gatesim      24 of 24 items passed, 1308 s
    PASS  ir           2 of 2 items passed, 1336 s
    PASS  drc          3 of 3 items passed, 1594 s
    PASS  mutants      2 of 2 items passed, 1723 s
    PASS  exceptions   3 of 3 items passed, 2710 s
    PASS  clocks       24 of 24 items passed, 2710 s
    PASS  constrained  26 of 26 items passed, 2710 s
    PASS  sdc          32 of 32 items passed, 2713 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS upe8_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, placement and clock
tree against the start DEF, with the 15 removed gates and 4 added
flip-flops of its ``except`` list. The goals of the configuration read:

::

    cells_added 88 (at most 88), cells_removed 15 (at most 15),
    cells_moved 0 (at most 0), nets_rerouted 249 (at most 261)

2. Figures
==========

The main figures are given below beside those of release 2.0's ``upe8``,
from ``runs/release-2.0.rst``.

================================== ======================== ========================
Figure                             ``upe8_eco1``            ``upe8``, release 2.0
================================== ======================== ========================
setup, func_a at SS                +36.6 ps                 +37.9 ps
setup, func_b and shift at SS      +348.6 ps, +522.2 ps     +349.9 ps, +522.2 ps
hold, worst corner (FF)            +1.66 ps                 +1.98 ps
synthesized cells                  53,147                   53,139
placed cells after the ECO stage   63,494                   63,421
cell area                          12,298.1 um2             12,290.9 um2
die area                           45,486.1 um2             45,486.1 um2
wire length                        900,301 um               898,374 um
router violations, DRC markers     0, 0                     0, 0
power, workload at SS              145.4 mW                 145.4 mW
static drop VDD, VSS               2.17 %, 2.31 %           2.17 %, 2.31 %
coverage, lines and branches       100 %, 100 %             100 %, 100 %
mutants, all and control           29 of 30, 20 of 20       29 of 30, 20 of 20
timed endpoints                    142,632                  142,608
================================== ======================== ========================

The clock tree is release 2.0's, and the own check reads the same skew and
insertion as there (section 3).

3. Own checks
=============

The own checks passed on the ECO's routed netlist and layout
(``make LEVEL=upe8_eco1 own-checks``), and ``make LEVEL=upe8_eco1
own-checks-test`` showed each of them failing on its bad input:

::

    PASS  scan shift through 32 chains (chain 19 of 711 and chain 20 of 713 flip-flops)
    PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
    PASS  clk_core phases of at least 500 ps through A to B to A
    PASS  clk_core skew 39.1 ps, insertion 257.1, 257.1 and 257.2 ps over 22038 sinks
    PASS  SLVT 6.5 % of 63494 cells, utilization 54.4 %, core 1.199 times as wide as tall

The hand-off views were written from this layout
(``make LEVEL=upe8_eco1 handoff``), and their LEF equals release 2.0's
``upe8.lef`` (``make LEVEL=upe8_eco1 handoff-lef-check``:
``build/upe8_eco1/handoff/upe8.lef: OK``). The timing model check
(``make LEVEL=upe8_eco1 check-models``, against this run's tables) passed
at both operating points, with the largest difference of any port group,
model minus block, in ps:

======= ====== ================= ======================
Mode    Corner ``upe8_eco1``     ``upe8``, release 2.0
======= ====== ================= ======================
func_a  SS     2.1               2.0
func_a  TT     1.0               1.0
func_a  FF     0.4               0.4
func_b  SS     1.4               1.4
func_b  TT     0.8               0.8
func_b  FF     0.3               0.3
======= ====== ================= ======================

::

    PASS  timing models: 6 models at 2 operating points, setup and hold of 6 port groups and the minimum period of the source clock and clk_ring within 5.0 ps of the block, pulse widths no wider than sign-off's, no arcs at core_rst_n, ring_rst_n, test_mode, scan_en, clk_scan

4. Not checked
==============

* The six faults of the own checks were not planted through sign-off,
  which plants them only in a release run. Each own check was shown
  failing on its bad input by ``make own-checks-test``, and the fault
  ``reset_removed`` was planted by hand in a copy of the project, where
  the reset check of ``upe8_eco1`` failed with ``FAIL  m_axis_tvalid
  unknown``.
* The record check was not judged, since this run wrote the record.
* ``upe`` and ``upe8`` were not signed off again in this run.
* The items that release 2.0 left unchecked stand (``runs/release-2.0.rst``,
  section 7).
