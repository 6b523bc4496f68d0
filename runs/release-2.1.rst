.. ===========================================================================
.. runs/release-2.1.rst : release 2.1, ECO 1 of upe8 and both levels
.. ===========================================================================

=========================================================
release-2.1: ECO 1 of upe8 signed off, all three designs
=========================================================

1. Run
======

The repository was cloned at commit ``7ab9d76`` into an empty folder, and
``make release`` was run there with an empty ``build/`` and no shared
folder, at 8 threads a design (``NUM_CORES``). The clone was not touched
while the run went on. It took 127 minutes, from 04:30:10 to 06:37:55, in the steps below. Each step's log
and exit status stand in ``build/release/``, and ``make release`` ended
with:

::

    PASS  release-views-upe
    PASS  release-signoff-upe
    PASS  release-checks-upe
    PASS  release-views-upe8
    PASS  release-signoff-upe8
    PASS  release-checks-upe8
    PASS  release-views-upe8_eco1
    PASS  release-signoff-upe8_eco1
    PASS  release-checks-upe8_eco1
    SIGNOFF PASS upe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS upe8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS upe8_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

======================= ======== ======== ======================================================================
Step                    Start    End      Content
======================= ======== ======== ======================================================================
views, ``upe``          04:30:12 04:50:00 synthesis, layout through the ECO stage, layout digests, hand-off views
views, ``upe8``         04:30:12 04:52:20 synthesis, layout through the ECO stage, layout digests, hand-off views
views, ``upe8_eco1``    04:52:20 05:13:17 ECO stage from upe8's copy, digests, hand-off views, LEF check
signoff, ``upe``        04:50:00 05:39:09 whole sign-off, ``--release``
signoff, ``upe8_eco1``  05:13:17 06:05:07 whole sign-off, ``--release``
checks, ``upe``         05:39:09 05:52:46 own checks, model check
signoff, ``upe8``       05:39:09 06:31:48 whole sign-off, ``--release``
checks, ``upe8_eco1``   06:05:07 06:12:57 own checks, model check
checks, ``upe8``        06:31:48 06:37:55 own checks, model check
======================= ======== ======== ======================================================================

The layouts of ``upe`` and ``upe8`` came out equal to their recorded ones
(``runs/layout.sha256``, release 1.1's, and ``runs/layout-upe8.sha256``,
release 2.0's), and the ECO stage built ``upe8_eco1`` from the copy of
``upe8``'s database equal to run ``upe8_eco1-01``
(``runs/layout-upe8_eco1.sha256``). Its hand-off LEF equals release 2.0's
``upe8.lef``:

::

    build/upe/eco.odb: OK      build/upe8/eco.odb: OK      build/upe8_eco1/eco.odb: OK
    build/upe/eco.def: OK      build/upe8/eco.def: OK      build/upe8_eco1/eco.def: OK
    build/upe/eco.v: OK        build/upe8/eco.v: OK        build/upe8_eco1/eco.v: OK
    build/upe/eco.gds: OK      build/upe8/eco.gds: OK      build/upe8_eco1/eco.gds: OK
    build/upe8_eco1/handoff/upe8.lef: OK

Inputs of both released levels had changed since release 2.0
(``make release-inputs``: the bench ``tb/upe_tb.sv``, the make files,
``tools/`` and the ECO's scripts), so both were signed off again in this
run.

.. image:: upe8_eco1-01.png
   :width: 600

The picture is that of ``upe8_eco1-01``, whose layout this run rebuilt
equal.

2. Verdicts
===========

Each design passed the whole sign-off under the release bars, with the
own checks' six planted faults caught and the figures within the record.
The lines of its main checks are given below, from
``build/release/release-signoff-*.log``. The lock check is not applicable
in a clean checkout, which holds no copy of the locked limits beside it;
the configurations include the committed copies.

``upe8_eco1``:

::

    PASS  equiv        6 of 6 items passed, 252 s
    PASS  frozen       7 of 7 items passed, 262 s
            note: placement: frozen.except allows 15 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  gatesim      24 of 24 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1730 s
    PASS  clocks       24 of 24 items passed, 2800 s
    PASS  sdc          32 of 32 items passed, 2804 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 293 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS upe8_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels

``upe``:

::

    PASS  equiv        6 of 6 items passed, 300 s
    PASS  clocks       24 of 24 items passed, 2663 s
    PASS  sdc          32 of 32 items passed, 2667 s
    PASS  faults       6 of 6 items passed, 274 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS upe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``upe8``:

::

    PASS  equiv        6 of 6 items passed, 381 s
    PASS  clocks       24 of 24 items passed, 2887 s
    PASS  sdc          32 of 32 items passed, 2891 s
    PASS  faults       6 of 6 items passed, 259 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS upe8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Not applicable besides lock: antenna (the kit has no antenna rules),
rebuilt (no view is listed), levels (no hardened block), and frozen at the
two levels, whose configurations freeze nothing. Nothing stands in
``signoff/pending``.

3. ECO 1
========

The change's figures, from the ECO stage (``runs/upe8_eco1-01.rst``) and
the frozen check of this run:

=============================== ===========================================
Figure                          ``upe8_eco1``
=============================== ===========================================
ends changed                    5 (2 in the merge, 3 in the ring node)
flip-flops added                4 (``hdr6_rqi``, ``hdr7_rqi``,
                                ``upd_static[58]``, ``ctx_static[58]``)
gates added, removed            84, 15
start cells moved, resized      0, 0
nets rerouted                   249 (193 lost their wires)
fill removed                    493, all LVT
hand-off LEF                    equal to release 2.0's
scan chains                     chain 19 of 711, chain 20 of 713 flip-flops
=============================== ===========================================

The main figures of ``upe8_eco1`` are given below beside those of
``upe8`` in release 2.0 (``runs/release-2.0.rst``).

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

The figures of ``upe`` in this run equal release 2.0's: +32.9 ps of setup
in func_a at SS, +1.97 ps of hold, 130.0 mW and 41,558.7 um2 of die.

4. Own checks, faults and models
================================

The own checks passed on the routed netlist and layout of each design
(``make own-checks``):

::

    upe8_eco1  PASS  scan shift through 32 chains (chain 19 of 711, chain 20 of 713 flip-flops)
               PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
               PASS  clk_core phases of at least 500 ps through A to B to A
               PASS  clk_core skew 39.1 ps, insertion 257.1, 257.1 and 257.2 ps over 22038 sinks
               PASS  SLVT 6.5 % of 63494 cells, utilization 54.4 %, core 1.199 times as wide as tall
    upe        PASS  scan shift through 32 chains (longest 674)
               PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
               PASS  clk_core phases of at least 500 ps through A to B to A
               PASS  clk_core skew 42.9 ps, insertion 245.6, 245.6 and 245.7 ps over 20919 sinks
               PASS  SLVT 4.7 % of 59327 cells, utilization 54.1 %, core 1.200 times as wide as tall
    upe8       PASS  scan shift through 32 chains
               PASS  control outputs known from 50 ns to 2050 ns after release
               PASS  clk_core phases of at least 500 ps through A to B to A
               PASS  clk_core skew 39.1 ps, insertion 257.1 ps over 22034 sinks
               PASS  clk_core skew 39.1 ps, insertion 257.2 ps over 22034 sinks
               PASS  SLVT 6.5 % of 63421 cells, utilization 54.4 %, core 1.199 times as wide as tall

Sign-off planted each fault below in a copy of the project and its build,
for each design, and the check failed with its own line. Every fault of
``upe8_eco1`` names ``build/upe8_eco1``.

::

    broken_chain    'FAIL  chain  5'                                        (make scan-shift)
    reset_removed   'FAIL  m_axis_tvalid unknown'                           (make reset-4state)
    no_handshake    'FAIL  low phase of'                                    (make clock-switch)
    clock_unhooked  'FAIL  clk_core reaches no register or SRAM clock pin'  (make clock-tree)
    slvt_swap       'FAIL  SLVT is'                                         (make slvt)
    no_ingress_hold 'FAIL  func_a ss ingress: no hold arc at'               (make check-models)

``make check-models`` timed each model in the trial top against flat
timing of the hand-off netlist and parasitics, at SS, TT and FF in both
functional modes and at two operating points, and passed for each design.
The largest difference of any port group, model minus block, is given
below in ps.

======= ====== ================= ============= =============
Mode    Corner ``upe8_eco1``     ``upe8``      ``upe``
======= ====== ================= ============= =============
func_a  SS     2.1               2.0           1.2
func_a  TT     1.0               1.0           1.8
func_a  FF     0.4               0.4           0.8
func_b  SS     1.4               1.4           1.3
func_b  TT     0.8               0.8           1.7
func_b  FF     0.3               0.3           1.1
======= ====== ================= ============= =============

5. Manifest
===========

The manifest of the ECO's hand-off folder is given below. The LEF and the
clock switch header have the checksums of release 2.0's ``upe8``, and
``upe_revision.h`` is new.

::

    # upe8 hand-off views, built from commit 7ab9d76888465135d76ef230bfdac058d45e605c
    # database build/upe8_eco1/eco.odb
    cd98bd465ded376a032427d51fd7f775963524331ac598763f5d3af8a2db4618  upe8.gds
    353d86e82d40852e8f568932e490e136fbb416d8df2a7a4a70d6151c92a9c7cf  upe8.lef
    9a9e83be6c2d0b72be0f6568b938f68116399e4b3b31fc5b626f78fa21f5977b  upe8.spef
    0e8e1f8f82b93eb8df70a0af7f40e205d16340501a45093eddd1b1a590b174a3  upe8.v
    b51d70d2cec551293459a0b5f4b1b675b9cf11dbf56ccabdaa36aae1938788d4  upe8_func_a.sdc
    6d8ca0b90e30c5852b085e0c87202ef1fd0565e1b7173f11649b80eefc4bb4c0  upe8_func_a_ff.lib
    1cfc15e611034ec9b5c87c0b73b39c66e1799196612d831498698e3ac5a9c7ee  upe8_func_a_ss.lib
    fc1b6e0472218a14eeebb8fdbacf1a63a402bf3a6dc521dbc8f491b6e8345a32  upe8_func_a_tt.lib
    279d1526a0e6dc3c572afa234373f0c2f70d6d0e745b8c1c8ca8291aca9f026e  upe8_func_b.sdc
    5ab779458ea4315f23a61bb189845d5e9a2e0485480a7bfa4c61d189449ad66b  upe8_func_b_ff.lib
    c3ef81099f95aafeddb8104cf68e6d8ae8ecb7ffb8ba5a13901e16794c8c6708  upe8_func_b_ss.lib
    dea57775f977a473005054a0397094f490f86dfb8945af9e491edd2277f25329  upe8_func_b_tt.lib
    4c3128af1b2a4db911d3df56ece96dede1ed6dcb909c388d6f1e071a544f1651  upe8_shift.sdc
    248f8d4cc14a38979f1aeac61306087ac82770188c766c5ccd73cb4970169527  upe_clock_switch.h
    1e1c2a97946ad37ad6c4508dbaa7e53ded3ed84c4a232e230e4696ce19e06744  upe_revision.h

6. Not checked
==============

* DRC is run on the sample of windows that sign-off draws. SRAMs are black
  boxes in DRC and LVS, and LVS extracts no device.
* SRAM timing is typical only, derated 10 % both ways at every corner.
* The hand-off views were checked by the project's own checks and a trial
  top only. No chip-level top was built.
* The pulse width arcs of the models are the router's and read
  pessimistic. The other source clock's checks are carried by the other
  mode's model only.
* Scan capture is not a mode of the constraints, and no test patterns were
  generated.
* The stall figures hold for minimum-length packets without refills.
