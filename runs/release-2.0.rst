.. ===========================================================================
.. runs/release-2.0.rst : release 2.0, both levels from one clean run
.. ===========================================================================

=====================================================
release-2.0: upe8 signed off, both levels in one run
=====================================================

1. Run
======

The repository was cloned at commit ``48d0118`` into an empty folder, and
``make release`` was run with an empty ``build/`` and no shared folder. It built both levels at
8 threads each (``NUM_CORES``), one whole sign-off at a time, in the steps
below, 253 minutes in all, 14 of them while the sign-off of upe8 was
held (below). Each step's log and exit status stand in ``build/release/``,
and ``make release`` ended with:

::

    PASS  release-views-upe
    PASS  release-signoff-upe
    PASS  release-checks-upe
    PASS  release-views-upe8
    PASS  release-signoff-upe8
    PASS  release-checks-upe8
    SIGNOFF PASS upe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS upe8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

================== ======== ======== ==========================================
Step               Start    End      Content
================== ======== ======== ==========================================
views, ``upe``     18:23:50 18:59:29 synthesis, layout through the ECO stage,
                                     layout digests, hand-off views
sign-off, ``upe``  18:59:29 20:31:56 whole sign-off, ``--release``
views, ``upe8``    18:59:29 19:45:02 as for ``upe``
checks, ``upe``    20:31:56 20:56:48 own checks, model check (4 threads)
sign-off, ``upe8`` 20:31:56 22:22:40 whole sign-off, ``--release``, held 14
                                     minutes (below)
checks, ``upe8``   22:22:40 22:36:23 own checks, model check (8 threads)
================== ======== ======== ==========================================

The layout of ``upe`` came out equal to release 1.1's (database, DEF and
netlist byte for byte, GDS apart from its dates, ``make layout-checksum``),
and that of ``upe8`` equal to the one that run ``upe8-signoff-01`` signed
off and that the record was written from (``runs/layout-upe8.sha256``):

::

    build/upe/eco.odb: OK      build/upe8/eco.odb: OK
    build/upe/eco.def: OK      build/upe8/eco.def: OK
    build/upe/eco.v: OK        build/upe8/eco.v: OK
    build/upe/eco.gds: OK      build/upe8/eco.gds: OK

.. image:: upe8-route-01.png
   :width: 600

The picture is that of ``upe8-route-01``, whose ECO database this run
rebuilt equal.

The record of ``upe8`` in ``runs/signoff.csv`` was written from that
layout in two runs, since ``make record`` leaves out the constraint checks:
``make LEVEL=upe8 record`` (13 figures, commit ``815ddc1``), and
``signoff run signoff/upe8.toml --only sdc,constrained,exceptions
--record`` for the timed endpoints, exceptions, excepted endpoints and
maximum delays. The first attempt at the second timed out, because its
constraint audit of the port paths ran beside other work and ran out of
its 60 minutes (in ``upe8-signoff-01`` it had taken 52). Both levels then
took ``patience = 6`` (commit ``48d0118``), and this run was started from
that commit while the second attempt ran. That attempt finished after
``upe8``'s sign-off had begun. Its four rows were committed as
``df69e3c`` and pulled into the clone, and in the meantime the
sign-off of ``upe8`` was held (its coordinator stopped, its tools running
on) from 22:01:23, when two of its three audits had finished, to
22:15:29, when the rows stood in the clone. Its record check, which reads
the file when it runs, last of all, therefore compared every figure.
Nothing else in the clone changed.

2. Verdicts
===========

The whole sign-off passed under the release bars at both levels, with the
own checks' six planted faults caught and the figures within the record.
The check lines are given below, from ``build/release/release-signoff-*.log``.

``upe8`` (``build/release/release-signoff-upe8.log``):

::

    PASS  coverage     3 of 3 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 591 s
    PASS  slack        72 of 72 items passed, 1134 s
    PASS  equiv        6 of 6 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 2755 s
    PASS  mutants      2 of 2 items passed, 2934 s
    PASS  clocks       24 of 24 items passed, 6212 s
    PASS  sdc          32 of 32 items passed, 6218 s
    PASS  faults       6 of 6 items passed, 410 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS upe8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``upe`` (``build/release/release-signoff-upe.log``):

::

    PASS  equiv        6 of 6 items passed, 511 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  slack        72 of 72 items passed, 1416 s
    PASS  coverage     3 of 3 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 2648 s
    PASS  ir           2 of 2 items passed, 2656 s
    PASS  mutants      2 of 2 items passed, 2797 s
    PASS  clocks       24 of 24 items passed, 5054 s
    PASS  sdc          32 of 32 items passed, 5066 s
    PASS  faults       6 of 6 items passed, 465 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS upe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed too (30 in all at each level). Not applicable at
both: frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), rebuilt (no view is listed) and levels (no hardened block).

Nothing stands in ``signoff/pending``.

3. Figures
==========

The main figures of both levels, from the reports of this run, are given
below.

================================== ======================== ========================
Figure                             ``upe8``                 ``upe``
================================== ======================== ========================
setup, func_a at SS                +37.9 ps                 +32.9 ps
setup, func_b and shift at SS      +349.9 ps, +522.2 ps     +344.9 ps, +535.8 ps
hold, worst corner (FF)            +1.98 ps                 +1.97 ps
synthesized cells                  53,139                   50,347
placed cells after the ECO stage   63,421                   59,327
cell area                          12,290.9 um2             11,476.2 um2
die area                           45,486.1 um2             41,558.7 um2
wire length                        898,374 um               820,934 um
router violations, DRC markers     0, 0                     0, 0
power, workload at SS              145.4 mW                 130.0 mW
static drop VDD, VSS               2.17 %, 2.31 %           2.27 %, 2.19 %
coverage, lines and branches       100 %, 100 %             100 %, 100 %
mutants, all and control           29 of 30, 20 of 20       29 of 30, 19 of 20
timed endpoints                    142,608                  135,450
================================== ======================== ========================

4. Own checks and faults
========================

The own checks passed on the routed netlist and layout of both levels
(``make own-checks``), with the figures below. Those of ``upe8``, and its
model check, were also run by hand in the clone at 21:25, once its
sign-off had written its timing tables, with the same results as the
release step.

::

    upe8  PASS  scan shift through 32 chains (longest 710)
          PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
          PASS  clk_core phases of at least 500 ps through A to B to A
          PASS  clk_core skew 39.1 ps, insertion 257.1, 257.1 and 257.2 ps over 22034 sinks
          PASS  SLVT 6.5 % of 63421 cells, utilization 54.4 %, core 1.199 times as wide as tall
    upe   PASS  scan shift through 32 chains (longest 674)
          PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
          PASS  clk_core phases of at least 500 ps through A to B to A
          PASS  clk_core skew 42.9 ps, insertion 245.6, 245.6 and 245.7 ps over 20919 sinks
          PASS  SLVT 4.7 % of 59327 cells, utilization 54.1 %, core 1.200 times as wide as tall

Sign-off planted each fault below in a copy of the project and its build,
at each level, and the check failed with its own line. ``no_ingress_hold``
is new for ``upe8``, whose models now exist.

::

    broken_chain    'FAIL  chain  5'                                        (make scan-shift)
    reset_removed   'FAIL  m_axis_tvalid unknown'                           (make reset-4state)
    no_handshake    'FAIL  low phase of'                                    (make clock-switch)
    clock_unhooked  'FAIL  clk_core reaches no register or SRAM clock pin'  (make clock-tree)
    slvt_swap       'FAIL  SLVT is'                                         (make slvt)
    no_ingress_hold 'FAIL  func_a ss ingress: no hold arc at'               (make check-models)

5. Timing models
================

5.1 Changes since release 1.1
-----------------------------

Release 1.1 left the ports outside the four interface groups and the
clock pins' own checks unchecked. Each was compared with flat timing and
either corrected or left out:

============================ ==================================================================
Item                         Release 2.0
============================ ==================================================================
``scan_in[*]``,              corrected port by port like the interface groups, and checked as
``scan_out[*]``              two groups (chains 0 to 30 on clk_core, chain 31 on clk_ring),
                             because they keep budgets in the functional modes
``core_rst_n``,              no arcs. The router wrote recovery checks against clk_a, clk_b and
``ring_rst_n``               clk_ring (-178 to +16 ps at SS). Flat timing bounds the pins'
                             paths by a 1 ns maximum delay without clock latency and leaves
                             removal from the pins untimed, since both resets are released
                             through synchronizers inside the block.
``test_mode``, ``scan_en``,  no arcs, as in release 1.1: held at 0, or deselected, in the
``clk_scan``                 functional modes. The check now fails on any arc there.
minimum period               the block's own, from the paths of every clock that the pin
                             sources, clk_core included. The router counted only the
                             registers that the pin clocks directly (clk_a 482.7 ps in
                             ``upe8``'s func_a model at SS, where 924.7 ps are needed).
pulse width                  the router's, at the source clock and clk_ring, compared with
                             sign-off's worst pulse width at the pin's registers: pessimistic
                             by 7 to 55 ps
other source clock           no pulse width or period arc in the mode where it clocks only its
                             gate's handshake (clk_b in func_a, clk_a in func_b). With the reset
                             arcs gone no port arc relates to it, and the timer then skips
                             both checks. The other mode's model covers those registers.
============================ ==================================================================

The models of ``upe`` differ from release 1.1's in these arcs only. The
tables of each arc type that changed are counted below for the func_a
model at SS (``flow/model_compare.py arcs``, release 1.1's model against
this run's).

::

    Pins       Arc type               Side   Table               Same  Changed  Only 1.1  Only 2.0
    interface  setup_rising, hold_rising (4 tables)       5,440        0         0         0
    interface  rising_edge, early and late (8 tables)    10,352        0         0         0
    scan       setup_rising, hold_rising (4 tables)           0      128         0         0
    scan       rising_edge, cell_rise and cell_fall           0      128         0         0
    scan       rising_edge, transitions                     128        0         0         0
    reset      setup_rising                                   0        0         6         0
    clk_a      minimum_period                                 0        2         0         0
    clk_ring   minimum_period                                 0        2         0         0
    clk_b      min_pulse_width, minimum_period                0        0         4         0
    clk_*      clock tree paths, other pulse widths          16        0         0         0

5.2 Model check
---------------

``make check-models`` timed each model in the trial top against flat
timing of the hand-off netlist and parasitics, at SS, TT and FF in both
functional modes and at two operating points, and passed at both levels.
The largest difference of any port group, model minus block, is given
below in ps for each mode and corner (both operating points, setup and
hold). The full tables are in ``build/<level>/checks/models/check_models.log``.

======= ====== ============= =============
Mode    Corner ``upe8`` (ps) ``upe`` (ps)
======= ====== ============= =============
func_a  SS     2.0           1.2
func_a  TT     1.0           1.8
func_a  FF     0.4           0.8
func_b  SS     1.4           1.3
func_b  TT     0.8           1.7
func_b  FF     0.3           1.1
======= ====== ============= =============

The minimum period and the narrower pulse of each compared clock pin are
given below, the period against flat timing and the pulse width slack
against sign-off's records (ps).

::

    Level Mode    Corner Pin       Period model  block    Width model  sign-off    Gap
    upe8  func_a  ss     clk_a            924.7  924.7          363.0     416.0  -53.0
    upe8  func_a  ss     clk_ring        1149.4 1149.4         4936.6    4950.0  -13.5
    upe8  func_a  ff     clk_a            639.0  639.0          407.5     449.9  -42.5
    upe8  func_b  ss     clk_b            942.7  942.7          661.5     716.2  -54.7
    upe8  func_b  ff     clk_b            657.0  657.0          707.2     749.4  -42.2
    upe   func_a  ss     clk_a            938.7  938.7          364.8     415.7  -50.9
    upe   func_a  ss     clk_ring        1145.0 1145.0         4936.2    4949.4  -13.2
    upe   func_a  ff     clk_a            645.5  645.5          420.3     451.2  -30.9
    upe   func_b  ss     clk_b            956.7  956.7          662.9     716.7  -53.8
    upe   func_b  ff     clk_b            663.5  663.5          719.5     750.4  -31.0

The worst slack of the reset pins' 1 ns maximum delay in flat timing was
+842.5 ps in ``upe8`` and +908.7 ps in ``upe`` at SS.

``make check-models-test`` on ``upe8`` showed the check failing on a model
without ingress hold arcs (``FAIL  func_a ss ingress: no hold arc at 1182
inputs``) and on the router's model as written (``FAIL  func_a ss: 3 arcs
at core_rst_n, which a functional model leaves untimed`` and ``FAIL  func_a
ss clk_a: minimum period 482.7 ps in the model, 924.7 ps in the block``).

6. Manifests
============

The manifests of the two hand-off folders are given below. The LEF,
netlist, constraints and firmware header of ``upe`` have the checksums of
release 1.1, and its GDS and SPEF differ from release 1.1's only in their
dates. Its timing models differ as section 5.1 says.

::

    # upe8 hand-off views, built from commit 48d0118fca12857fcab306cceec228baada70b13
    # database build/upe8/eco.odb
    9c0244fde532f70b5f37082881008ff578d1dc84c1b7b1b25fe8d2870cc7c250  upe8.gds
    353d86e82d40852e8f568932e490e136fbb416d8df2a7a4a70d6151c92a9c7cf  upe8.lef
    d07f78d003f47441e1ca466d05b97ce521d98ebd91057afedae7f36935509eb0  upe8.spef
    cffac5a3dff240a1971cf42d8e7d2c349a131801968ed6724d327c8bcd81c05b  upe8.v
    fe00194af9a7a64a18a1dee958e539e620e1aca5db5cf7e8ae154dcf8afc88e7  upe8_func_a.sdc
    fa5e4945d3fa7d47d2ead03c7be4540b8757cc7c1994ba33790d63eb050509aa  upe8_func_a_ff.lib
    3d80e35bcb7cfc3d4aa876bcf3b70c6cefcbc8fba16eb96d461584cf9dc36730  upe8_func_a_ss.lib
    f89d3aae95221ae0c2e2e188993ebc10c0590afa0f4ff5e559bfae78df4747d8  upe8_func_a_tt.lib
    30edfd091afd7383207a3820e6e45990cd56f3490356c9e73438afe1b4b56ea5  upe8_func_b.sdc
    8c694159aa5df9cc598b4f86d9b89168d9263ed06336b8ea6937ddad4a6e6b47  upe8_func_b_ff.lib
    bc46ac4ef31f1205482530e5b6e4df37a82edf92333360cbdef07ed8eea11b4b  upe8_func_b_ss.lib
    8d3b725cd0c5ec5b6e890366563f6ad03d498f4c8d830b40d2c774ee6f2aa557  upe8_func_b_tt.lib
    ef24075e85326fc7a68d3a4706be2d834743a3ed6a5e4d95df2165cdb5276d45  upe8_shift.sdc
    248f8d4cc14a38979f1aeac61306087ac82770188c766c5ccd73cb4970169527  upe_clock_switch.h

    # upe hand-off views, built from commit 48d0118fca12857fcab306cceec228baada70b13
    # database build/upe/eco.odb
    df67da0f753dd0d2d335ebab64fa68e76d1964c6f0512b4916c37700ee9d1f3f  upe.gds
    bd21dc5126507b23f18f38fc4195c6256baa1e6455a1847e53c504d957b0562b  upe.lef
    a1e6c307e62fe9a9daf414821c959ca610b9e92447cce7b3d22647f90e78994b  upe.spef
    05905d76092eac58b118d65b185fc6850a53a22aac8c55b98f3a061cbd35648d  upe.v
    248f8d4cc14a38979f1aeac61306087ac82770188c766c5ccd73cb4970169527  upe_clock_switch.h
    6d4ddbbcce2b74a3ae6217b24cb1ce289aa0f79a3251dd04c68d24d2a7834105  upe_func_a.sdc
    7bdfc181eac2ba41890a82335f3f3f4b91fae40f37cd298342f3c9d65d906deb  upe_func_a_ff.lib
    0de52268f3a5cfe468aae29bd48fa6c33ed206cec2e28f7f23efe481909947df  upe_func_a_ss.lib
    6b4d6246a27e83d8379ae09fe00e1569eef01a7efa074db957615596ff5586e7  upe_func_a_tt.lib
    7fbea4e709d1126707e6931e2e9ca68202530c6da47efd269335befe1ecef76a  upe_func_b.sdc
    f9d2ff4eea833b3065f569883521d0fe78feb9c68f8676a83a2ecedc0b27cba6  upe_func_b_ff.lib
    3a0e6e2d6ad4dc703d8548478badbf218411f0c83cd9c8711f77358c6f99b791  upe_func_b_ss.lib
    bc1209edf9608fa2915e522f5a3cf7dc9af2eccff2e95563117447387cd7b3bd  upe_func_b_tt.lib
    f730b897a44627e000356a4e3fa32b80c8aa39e03d3a90cdf7e659ff81d6ccc8  upe_shift.sdc

7. Not checked
==============

The items below were not judged by this run or by any other.

* DRC is run on the sample of windows that sign-off draws
  (88 of the 437 windows of ``upe``'s die, 96 of the 480 of ``upe8``'s).
  SRAMs are black boxes in DRC and LVS, and LVS extracts
  no device, since the kit has no deck for it.
* SRAM timing is typical only, derated 10 % both ways at every corner.
* The hand-off LEF, netlist and timing models were checked by the project's
  own checks and a trial top only. No chip-level top was built.
* The pulse width arcs of the models are the router's and read pessimistic
  (section 5.1). The other source clock's checks are carried by the other
  mode's model only.
* Scan capture is not a mode of the constraints, and no test patterns were
  generated.
* The gain of the eighth bank for traffic over all 2,048 slots was not
  measured, since no such sequence is valid at 7 banks (specification,
  section 12.4).
