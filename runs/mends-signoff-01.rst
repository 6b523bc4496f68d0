.. ===========================================================================
.. runs/mends-signoff-01.rst : whole sign-off of the layouts of the mended RTL
.. ===========================================================================

===============================================================
mends-signoff-01: whole sign-off of the layouts of the mended RTL
===============================================================

1. Run
======

``make LEVEL=<design> signoff NUM_CORES=8`` ran in the main checkout on the
layouts of run ``mends-01``, each held to its recorded digests: ``upe`` and
``upe8c`` side by side at commit ``536a384``, then ``upe8`` alone at commit
``639c60d``, whose changes after ``536a384`` are documents and run records
only. Each ran the whole sign-off in func_a, func_b and shift at SS, TT and
FF and then the own checks. The runs were not made under the release bars,
so the planted faults, which every configuration marks for release runs
only, did not run. The bench of each run held the new tests of the mends
(``tb/README.rst``, section 2.5). The hand-off views and the timing model
check ran after the sign-offs (section 4).

============ ============ ============ =========================================
Design       Time         Verdict      Not applicable
============ ============ ============ =========================================
``upe``      48 min 24 s  SIGNOFF PASS frozen, antenna, rebuilt, levels, faults
``upe8c``    50 min 9 s   SIGNOFF PASS antenna, rebuilt, levels, faults
``upe8``     47 min 30 s  SIGNOFF PASS frozen, antenna, rebuilt, levels, faults
============ ============ ============ =========================================

The own checks passed after each sign-off (scan shift through 32 chains,
four-state reset on the RTL and the netlist, clock switch with phases of at
least 500 ps through A to B to A, clock tree in each mode, SLVT share, and
for ``upe8c`` the spare check).

2. Report lines
===============

``upe8c``, condensed from ``build/signoff/upe8c/whole``:

::

    PASS  lock         1 of 1 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     4 of 4 items passed
            note: 2 of 341 points left out, in upe_revision_ties
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  slack        72 of 72 items passed
    PASS  crossings    13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 96 of the die's 480 windows
    PASS  mutants      2 of 2 items passed
            note: survivor 8 (all): upe_clock_gate.sv:12: u_banks.u_bank[0].
                  g_entry[0].u_gate.clk inverted at pin CLK of
                  u_banks.u_bank[7].g_entry[5].u_gate.u_icg
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          32 of 32 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS upe8c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  1246 spare cells in 84 full and 14 gate-only clusters, 0 used as
          mapped, 1246 unused with outputs free and inputs tied, revision 4,
          reach within 15, 25 and 45 um

``upe``:

::

    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/upe_context_banks.sv:214:
                  u_update.upd_slot[10] stuck at 0 in 'upd_slot[11:8] == 4'(b)'
            note: survivor 94 (control): rtl/upe_delay_line.sv:64: bit 0 of a
                  constant inverted in 'valid_q[stage] <= 1'b0;'
    PASS  record       19 of 19 items passed
    SIGNOFF PASS upe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
==========

The main figures of each report (``report.json``):

================================ ============= ============= =============
Figure                           ``upe``       ``upe8``      ``upe8c``
================================ ============= ============= =============
func_a setup, SS (ps)            +37.20        +33.78        +38.22
hold, FF (ps)                    +1.60         +1.94         +1.73
lines and branches covered       100 %, 100 %  100 %, 100 %  100 %, 100 %
mutants caught, all / control    96.7 / 95.0 % 96.7 / 100 %  96.7 / 100 %
static drop, worst rail          2.27 %        2.30 %        2.32 %
power, workload at SS            129.7 mW      145.9 mW      145.4 mW
clock skew, SS                   34.6 ps       40.1 ps       36.8 ps
timed endpoints                  135,450       142,608       143,142
DRC violations in the windows    0             0             0
================================ ============= ============= =============

``upe8c``'s timed endpoints (143,142) lie within 2 % of revision B1's
143,139, which its record carries (``mends-01``). Its four goals are
``upe8``'s: throughput, the largest first-beat latency, the latency spread
and the die area. The frozen check compared ports, pins, pin order and
outline with ``upe8``'s layout of ``mends-01``, which ``make frozen-start``
held to its digests.

The survivors are those of the RTL before the mends, with the same reasons
(``tb/README.rst``, section 8).

4. Hand-off views and timing models
===================================

``make LEVEL=<design> handoff NUM_CORES=8`` wrote each design's views from
its layout and ran the timing model check against the whole sign-off's
report: ``upe8c`` in 21 min 12 s and ``upe`` in 21 min 41 s with 4 model
threads, both beside ``upe8``'s sign-off, then ``upe8`` in 15 min 9 s. ``make LEVEL=upe8c handoff-lef-pins`` built
``upe8``'s LEF by its nested make and compared the pins:

::

    upe8c  PASS  timing models: 6 models at 2 operating points, setup and hold
                 of 6 port groups and the minimum period of the source clock
                 and clk_ring within 5.0 ps of the block, ...
           largest gap of a port group 2.5 ps
           PASS  2728 pins of upe8c equal those of upe8
           upe_revision.h: UPE_REVISION_VALUE 4u
    upe    PASS  timing models: ... within 5.0 ps of the block, ...
           largest gap of a port group 1.3 ps
    upe8   PASS  timing models: ... within 5.0 ps of the block, ...
           largest gap of a port group 2.3 ps

``make LEVEL=upe8c handoff-lef-pins-test`` failed as it must on a copy with
one pin shape moved. The pulse-width slack of the models stays up to
55.8 ps below sign-off's (``upe8``, clk_b in func_b at SS), as in the
earlier releases (README, open items).
