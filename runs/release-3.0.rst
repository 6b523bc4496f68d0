.. ===========================================================================
.. runs/release-3.0.rst : release 3.0, revision B of upe8 and all four designs
.. ===========================================================================

===============================================================
release-3.0: revision B of upe8 signed off, all four designs
===============================================================

1. Run
======

The repository was cloned at commit ``7b1d58e`` into an empty folder, and
``make release NUM_CORES=8`` was run there with an empty ``build/``, an
empty ``HOME`` and no shared folder, at 8 threads a design. The clone was
not touched while the run went on. It took 140 minutes, from 13:33:53 to
15:53:39, in the steps below. Each step's log and exit status stand in
``build/release/``, and ``make release`` ended with:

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
    PASS  release-views-upe8b
    PASS  release-signoff-upe8b
    PASS  release-checks-upe8b
    RELEASE upe: inputs changed since release 2.1 (7ab9d76), signed off again:
    SIGNOFF PASS upe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    RELEASE upe8: inputs changed since release 2.1 (7ab9d76), signed off again:
    SIGNOFF PASS upe8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS upe8_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS upe8b: 30 passed; not applicable: lock, antenna, rebuilt, levels

======================= ======== ======== =====================================================================
Step                    Start    End      Content
======================= ======== ======== =====================================================================
views, ``upe``          13:33:56 13:49:42 synthesis, layout through the ECO stage, layout digests, hand-off views
views, ``upe8_eco1``    13:33:56 13:56:30 ``upe8`` built by the ECO's own targets (empty build), ECO stage,
                                          digests, hand-off views, LEF check
views, ``upe8``         13:56:30 14:10:54 ``upe8``'s layout (built in the step before) held to its digests,
                                          hand-off views
views, ``upe8b``        14:10:54 14:34:16 synthesis of the patched sources, layout with spares through the ECO
                                          stage, digests, hand-off views
signoff, ``upe``        13:49:42 14:34:19 whole sign-off, ``--release``
signoff, ``upe8_eco1``  13:56:30 14:48:20 whole sign-off, ``--release``
checks, ``upe``         14:34:19 14:48:35 own checks, model check
signoff, ``upe8``       14:34:19 15:33:16 whole sign-off, ``--release``
signoff, ``upe8b``      14:48:21 15:45:46 whole sign-off, ``--release``
checks, ``upe8_eco1``   14:48:21 14:59:18 own checks, model check
checks, ``upe8``        15:33:16 15:40:57 own checks, model check
checks, ``upe8b``       15:45:46 15:53:39 own checks with the spare check, model check
======================= ======== ======== =====================================================================

All four layouts came out equal to their recorded ones:

::

    build/upe/eco.odb: OK     build/upe8/eco.odb: OK    build/upe8_eco1/eco.odb: OK   build/upe8b/eco.odb: OK
    build/upe/eco.def: OK     build/upe8/eco.def: OK    build/upe8_eco1/eco.def: OK   build/upe8b/eco.def: OK
    build/upe/eco.v: OK       build/upe8/eco.v: OK      build/upe8_eco1/eco.v: OK     build/upe8b/eco.v: OK
    build/upe/eco.gds: OK     build/upe8/eco.gds: OK    build/upe8_eco1/eco.gds: OK   build/upe8b/eco.gds: OK
    build/upe8_eco1/handoff/upe8.lef: OK

``upe``, ``upe8`` and ``upe8_eco1`` are those of ``runs/layout.sha256``
(release 1.1's), ``runs/layout-upe8.sha256`` (release 2.0's) and
``runs/layout-upe8_eco1.sha256`` (release 2.1's). ``upe8b``'s is that of
``upe8b-01`` (``runs/layout-upe8b.sha256``). The views step of
``upe8_eco1`` ran first, in an empty ``build/``, and its target built
``upe8``'s synthesized netlist and database itself (``make LEVEL=upe8
NUM_CORES=8 eco``, nested) and held them to ``upe8``'s digests before it
took its copy, as a new user's ``make LEVEL=upe8_eco1 signoff`` does
(``upe8_eco1-signoff-02``, and ``upe8_eco1-signoff-03`` after this run:
exit 0 in 59 minutes from an empty ``build/``, ``SIGNOFF PASS upe8_eco1``). The inputs of ``upe`` and ``upe8`` had changed
since release 2.1 (``make release-inputs``: the make files, the bench's
cell models, the floorplan and synthesis scripts and the fault planter), so
both were signed off again.

.. image:: upe8b-01.png
   :width: 600

The picture is that of ``upe8b-01``, drawn on this run's build: full
spare clusters in magenta, gate-only clusters in yellow.

Two earlier tries of this release at ``b2bf06e`` and ``4f8e349`` did not
finish. The first was stopped after 18 minutes, in its views steps, because
``runs/signoff.csv`` at its commit held no rows of ``upe8b``, and the
release's record check fails on a design without rows (``record: runs/signoff.csv
has no row for upe8b``, seen with ``--only design,bench,record`` on a
clone of that commit). The rows of ``upe8b-signoff-01`` were committed and
the release was started again. In the second try the sign-off steps of
``upe`` and ``upe8_eco1`` stopped at once with ``SIGNOFF ERROR:
build/signoff/upe/release holds files that signoff did not write``: a
sign-off process of the first try had outlived its stopped make and written
into the new clone, which had been made at the same path. That try was
stopped, every process under the folder was ended, and this run was made in
a new folder.

2. Verdicts
===========

Each design passed the whole sign-off under the release bars, with its own
checks' planted faults caught and the figures within the record. The lines
of the main checks of ``upe8b``, from ``build/release/release-signoff-upe8b.log``:

::

    PASS  frozen       4 of 4 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  coverage     4 of 4 items passed, 586 s
            note: 2 of 337 points left out, in upe_revision_ties: sixteen tie cells whose outputs are
            constants until a metal-only change; no input of the block can toggle them, and the
            REVISION read that carries them is checked by the bench's rqi_revision run
    PASS  slack        72 of 72 items passed, 805 s
    PASS  bench        18 of 18 items passed, 890 s
    PASS  gatesim      24 of 24 items passed, 1536 s
    PASS  ir           2 of 2 items passed, 1598 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  clocks       24 of 24 items passed, 3144 s
    PASS  sdc          32 of 32 items passed, 3147 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 284 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS upe8b: 30 passed; not applicable: lock, antenna, rebuilt, levels

The ``frozen`` check compared the layout with ``build/upe8/eco.def`` and
found 0 changes of ports, pins, pin order and outline: ``upe8b`` drops
into ``upe8``'s place. The other three:

::

    SIGNOFF PASS upe8_eco1: 30 passed; not applicable: lock, antenna, rebuilt, levels
            PASS  frozen 7 of 7, goals 8 of 8, faults 6 of 6, record 19 of 19
    SIGNOFF PASS upe8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
            PASS  faults 6 of 6, record 19 of 19
    SIGNOFF PASS upe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
            PASS  goals 4 of 4, faults 6 of 6, record 19 of 19

Not applicable besides lock, which has no copy of the locked limits beside a
clean checkout (the configurations include the committed copies): antenna
(the kit has no antenna rules), rebuilt (no view is listed), levels (no
hardened block), and frozen at the two levels, whose configurations freeze
nothing. Nothing stands in ``signoff/pending``.

3. Revision B
=============

The main figures of ``upe8b`` beside those of ``upe8``, both from this
run's sign-off reports (``build/signoff/<design>/release/report.json``):

================================== ======================== ========================
Figure                             ``upe8b``                ``upe8``
================================== ======================== ========================
setup, func_a at SS                +27.3 ps                 +37.9 ps
setup, func_b and shift at SS      +339.3 ps, +522.8 ps     +349.9 ps, +522.2 ps
worst setup path, func_a           ``s_axis_tuser[19]`` to  ``s_axis_tuser[19]`` to
                                   ``u_ingress.pending``    ``u_ingress.pending``
hold, worst corner (FF)            +0.17 ps                 +1.98 ps
output setup, func_a at SS         +152.1 ps                +145.7 ps
synthesized cells                  53,130                   53,139
placed cells after the ECO stage   65,296                   63,421
cell area                          12,487.8 um2             12,290.9 um2
die area (goal 45,487 um2)         45,486.1 um2             45,486.1 um2
wire length                        896,907 um               898,374 um
signal nets, opens, router rules   66,919, 0, 0             66,024, 0, 0
power, workload at SS              146.3 mW                 145.4 mW
static drop VDD, VSS (bar 3 %)     2.17 %, 2.30 %           2.17 %, 2.31 %
clk_core skew, insertion           45.4 ps, 266.0 ps        39.1 ps, 257.2 ps
clk_core sinks                     22,206                   22,034
SLVT share                         8.1 %                    6.5 %
utilization                        54.8 %                   54.4 %
scan chains, longest               32, 715                  32, 710
coverage, lines and branches       100 % (638), 100 % (239) 100 % (633), 100 % (238)
mutants, all and control           29 of 30, 20 of 20       29 of 30, 20 of 20
timed endpoints                    143,136                  142,608
================================== ======================== ========================

The worst setup path of both is the acceptance path. The spares are off
every path, so timing moved by placement alone: the clusters take sites in
the band where the acceptance cone sits, and the tree has 172 more sinks.
The worst hold end, ``u_banks.issr_static[27]`` to the write data of bank
3's static SRAM, keeps 0.17 ps after the ECO stage's repair.

The spare check of the own checks, on the routed DEF:

::

    PASS  1246 spare cells in 84 full and 14 gate-only clusters, revision 2, reach within 15, 25 and 45 um

================================== ===================================================
Figure                             ``upe8b``
================================== ===================================================
clusters                           84 full, 14 gate-only
spare cells                        1,246 (1.91 % of 65,296 standard cells): INVx1 196,
                                   BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2,
                                   AOI22x1, OAI22x1 and TIELOx1 98 each, SDFHx1 166,
                                   SDFHx2 2
spare flip-flops                   168, on 21 of the 32 chains, clocked from clk_core
revision ties                      16 of 16, bits 00000010, value 2
reach, band (bound 15 um)          13.2 um over 58,242 logic cells
reach, north-middle gap (15 um)    12.3 um over 2,241 cells
reach, channels (25 / 45 um)       21.1 um to gate-only, 32.1 um to full, 793 cells
reach, gaps between pairs (25/45)  21.3 um to gate-only, 18.9 um to full, 2,582 cells
================================== ===================================================

Its firmware header ``upe_revision.h`` in the hand-off folder reads
``#define UPE_REVISION_VALUE  2u``.

The release's views step of ``upe8b`` did not run the LEF pin check,
because the ``Makefile`` set the step's list of checks after adding the pin
check to it (design review, B14, fixed after this run). The check was run on
this run's views after the run ended, in the same clone:

::

    $ make LEVEL=upe8b handoff-lef-pins handoff-lef-pins-test
    PASS  2728 pins of upe8b equal those of upe8
    build/upe8b/lef_pins/upe8.pins build/upe8b/lef_pins/moved.pins differ: char 78, line 6

Outside the pins the two LEFs have the same lines but for the rectangles
of the obstructions. M1 to M9 have the same obstruction rectangles (one
each for M1 to M7, 38 on M8, 35 on M9); the implant layers differ, because
the abstract carries the threshold voltage implant shapes of the cells and
fill and the spare clusters are LVT where ``upe8`` had other cells or fill:

=========== ============ ============
Layer       ``upe8``     ``upe8b``
=========== ============ ============
LVTN        4,394        5,072
LVTP        4,374        5,060
SLVTN       2,628        3,330
SLVTP       2,626        3,330
=========== ============ ============

4. Own checks, faults and models
================================

The own checks passed on the routed netlist and layout of each design
(``make own-checks``):

::

    upe8b      PASS  scan shift through 32 chains (longest 715)
               PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
               PASS  clk_core phases of at least 500 ps through A to B to A
               PASS  clk_core skew 45.4 ps, insertion 265.9, 265.9 and 266.0 ps over 22206 sinks
               PASS  SLVT 8.1 % of 65296 cells, utilization 54.8 %, core 1.199 times as wide as tall
               PASS  1246 spare cells in 84 full and 14 gate-only clusters, revision 2, reach within 15, 25 and 45 um
    upe8_eco1  PASS  scan shift through 32 chains
               PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
               PASS  clk_core phases of at least 500 ps through A to B to A
               PASS  clk_core skew 39.1 ps, insertion 257.1, 257.1 and 257.2 ps over 22038 sinks
               PASS  SLVT 6.5 % of 63494 cells, utilization 54.4 %, core 1.199 times as wide as tall
    upe8       PASS  scan shift through 32 chains
               PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
               PASS  clk_core phases of at least 500 ps through A to B to A
               PASS  clk_core skew 39.1 ps, insertion 257.1, 257.1 and 257.2 ps over 22034 sinks
               PASS  SLVT 6.5 % of 63421 cells, utilization 54.4 %, core 1.199 times as wide as tall
    upe        PASS  scan shift through 32 chains
               PASS  control outputs known from 50 ns to 2050 ns after release (RTL and netlist)
               PASS  clk_core phases of at least 500 ps through A to B to A
               PASS  clk_core skew 42.9 ps, insertion 245.6, 245.6 and 245.7 ps over 20919 sinks
               PASS  SLVT 4.7 % of 59327 cells, utilization 54.1 %, core 1.200 times as wide as tall

Sign-off planted each fault below in a copy of the project and its build,
for each design, and the check failed with its own line. Every fault of
``upe8b`` names ``build/upe8b``, and ``spare_removed`` is its seventh.

::

    broken_chain    'FAIL  chain  5'                                        (make scan-shift)
    reset_removed   'FAIL  m_axis_tvalid unknown'                           (make reset-4state)
    no_handshake    'FAIL  low phase of'                                    (make clock-switch)
    clock_unhooked  'FAIL  clk_core reaches no register or SRAM clock pin'  (make clock-tree)
    slvt_swap       'FAIL  SLVT is'                                         (make slvt)
    no_ingress_hold 'FAIL  func_a ss ingress: no hold arc at'               (make check-models)
    spare_removed   'FAIL  reach  band:'                                    (make spare-check, upe8b only)

``make check-models`` timed each model in the trial top against flat
timing of the hand-off netlist and parasitics, at SS, TT and FF in both
functional modes and at two operating points, and passed for each design
(bar 5 ps). The largest difference of any port group, setup or hold, is
given below in ps, read from the tables of ``build/release/release-checks-*.log``.

======= ====== ============= ================= ============= =============
Mode    Corner ``upe8b``     ``upe8_eco1``     ``upe8``      ``upe``
======= ====== ============= ================= ============= =============
func_a  SS     1.8           2.1               2.0           1.2
func_a  TT     1.4           1.0               1.0           1.8
func_a  FF     0.6           0.4               0.4           0.8
func_b  SS     1.2           1.4               1.4           1.3
func_b  TT     1.2           0.8               0.8           1.7
func_b  FF     0.5           0.3               0.3           1.1
======= ====== ============= ================= ============= =============

The figures of the three released designs equal release 2.1's.

5. Manifest
===========

The manifest of revision B's hand-off folder:

::

    # upe8 hand-off views, built from commit 7b1d58e433e2f474218890a6aa0dd63b3ef3cd49
    # database build/upe8b/eco.odb
    8081e62f686e968caed0126ba61d74ed11697292f1ed732e7d18e8ab5d432243  upe8.gds
    53cd6a6fdb5e0aa8b76d924ac66bb9dc4b666d27b47c6bdc1722b95c2b99d50f  upe8.lef
    3b1169bed1ea90e3bc900df124b6b229b4ab095b5db4f695e254e7573e2c854e  upe8.spef
    9c672989e67a1597bbadc88f22bdd3f560a9e02403fc698ea8d9f6387926e92e  upe8.v
    27f0f70682bce8b6ea3d3d19dc978fe3334c162d29fc3e9582a50234bcd0dd32  upe8_func_a.sdc
    849063fc236e613af60aa18615170a4ea561bf7d705567dcc762a0e900ab9570  upe8_func_a_ff.lib
    a032ec86f42558285c67bb0506db9d1cbe6ecca339497852f2a1ece6ea80d9f6  upe8_func_a_ss.lib
    7246ca0e2e532b55353ce6b3b577d2702080d9dfd4d69bd8493ca340c35878a5  upe8_func_a_tt.lib
    e9a0cd506f0385fb2f82778e4dbaf929956cd75b034abc77b263861344142116  upe8_func_b.sdc
    de0deff50805a7135c1fb1d2476eed9fb7c7a7df5effc2a71909c37d4d536806  upe8_func_b_ff.lib
    88e97ccc36a59e657da5699909fbfff4554008f3db4642526741721fb58a4fa4  upe8_func_b_ss.lib
    30a5401f58e3f37101f3b4ca48216e71851e3cab0b93ca8081fde98b55fc5cf1  upe8_func_b_tt.lib
    ff0b3c5f97b303d1382157eb531cedfe1e7eeadc8362df10bc939a214fc40a26  upe8_shift.sdc
    248f8d4cc14a38979f1aeac61306087ac82770188c766c5ccd73cb4970169527  upe_clock_switch.h
    c72dc83d4c91beb0b444776efaf18773aa4264c739b73def5ef7288d14931765  upe_revision.h

The clock switch header has the checksum of release 2.1's. The cell name
and file names are ``upe8``'s, so the views replace ``upe8``'s one for one.

6. Not checked
==============

* The LEF pin check of ``upe8b`` was not part of the release run; it was
  run on the run's views afterwards (section 3).
* The crossbar read of ``upe8b`` after the tree was read only as a bound
  (over +77.4 ps, ``upe8b-01``).
* The spare check does not look at the spare gates' outputs (design
  review, B13), and no metal-only change was made on revision B's database
  to try the spares or the revision ties.
* The ``registers`` run of the bench does not read ``REVISION``; the
  ``rqi_revision`` run does (design review, B10).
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
