.. ===========================================================================
.. runs/release-1.0.rst : release 1.0 from a clean checkout
.. ===========================================================================

==================================================
release-1.0: whole chain from a clean checkout
==================================================

1. Run
======

The repository was cloned into an empty folder and ``make release`` was run
at 8 threads with an empty ``build/``. The layout stages, the ECO stage and
the hand-off views were built from commit ``55766db`` in 30 minutes. The
first attempt then stopped at sign-off, because a release compares its
figures with ``runs/signoff.csv`` and may not write them: ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of its
own``. The figures were therefore recorded on that layout by ``make
record`` (the checks that make them, 19 minutes) and committed as
``571b519``. The same clone was brought to ``571b519``, which changed no
input of the layout stages, and ``make release`` ran again: every stage was
found up to date, the manifest was written again with the new commit, and
the whole sign-off under the release bars, the own checks and the model
check ran. The second ``make release`` took 75 minutes at 8 threads, nearly all of
it in sign-off.

.. image:: release-1.0.png
   :width: 600

2. Verdict
==========

The whole sign-off passed under the release bars, with the figures within
2 % of the record and the five own-check faults caught:

::

    PASS  slack        72 of 72 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1996 s
    PASS  drc          3 of 3 items passed, 2218 s
    PASS  clocks       24 of 24 items passed, 3925 s
    PASS  faults       5 of 5 items passed, 47 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=11476 wire_length_um=8.2093e+05 power_mw=130 period_ns=1
             setup_slack_ns=0.032866 hold_slack_ns=0.001972 timed_endpoints=1.3545e+05 ...
    SIGNOFF PASS upe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The static drop was 2.27 % on VDD (14.3 mV, at the static SRAM of bank 4)
and 2.19 % on VSS (13.8 mV, at the header address table SRAM). The
``check-models`` row of ``signoff/pending`` is a key of the project's own,
which the release bars left alone.

3. Own checks
=============

The project's own checks passed on the routed netlist and layout after the
ECO stage:

::

    PASS  scan shift through 32 chains                       (longest 674, 1,412 shift cycles)
    PASS  control outputs known from 50 ns to 2050 ns after release   (RTL and netlist)
    PASS  clk_core phases of at least 500 ps through A to B to A     (polls 5 of 16 cycles)
    PASS  clk_core skew 42.9 ps, insertion 245.6 ps over 20919 sinks  (func_a)
    PASS  clk_core skew 42.9 ps, insertion 245.6 ps over 20919 sinks  (func_b)
    PASS  clk_core skew 42.9 ps, insertion 245.7 ps over 20919 sinks  (shift)
    PASS  SLVT 4.7 % of 59327 cells, utilization 54.1 %, core 1.200 times as wide as tall

The release planted one fault for each of them in a copy of the project
and its build, and each check failed with its own line:

::

    broken_chain   'FAIL  chain  5'                                        (make scan-shift)
    reset_removed  'FAIL  m_axis_tvalid unknown'                           (make reset-4state)
    no_handshake   'FAIL  low phase of'                                    (make clock-switch)
    clock_unhooked 'FAIL  clk_core reaches no register or SRAM clock pin'  (make clock-tree)
    slvt_swap      'FAIL  SLVT is'                                         (make slvt)

4. Timing models against sign-off
=================================

The model check times a trial top that holds one ``upe`` as its Liberty
model with the port budgets of each mode, and compares the worst slack of
each port group with flat timing of sign-off's own netlist and parasitics.
The table below was made against the slack check of ``make record`` on the
same layout (ps, model minus sign-off in the gap columns):

::

    Mode    Corner Group    Setup model  sign-off    Gap  Hold model  sign-off    Gap
    func_a  ss     ingress         40.8      32.8   +8.0         5.0      10.1   -5.1
    func_a  ss     egress         160.9     153.1   +7.7        38.0      53.2  -15.2
    func_a  ss     refill          63.4      64.0   -0.6        24.5      34.2   -9.7
    func_a  ss     ring          5190.8    5190.1   +0.7        17.0      20.2   -3.2
    func_a  ff     ingress        238.9     231.0   +7.9        -2.4       3.5   -5.9
    func_a  ff     egress         313.0     305.3   +7.7        14.4      26.3  -11.9
    func_a  ff     refill         302.7     297.5   +5.1        -0.7       8.6   -9.3
    func_a  ff     ring          5424.6    5423.4   +1.2        -0.0       2.7   -2.7
    func_b  ss     ingress        346.2     344.8   +1.4        12.5      10.1   +2.4
    func_b  ss     egress         466.3     450.6  +15.8        45.5      53.2   -7.8
    func_b  ss     refill         398.8     406.0   -7.2        32.0      34.2   -2.3
    func_b  ss     ring          5190.8    5190.1   +0.7        17.0      20.2   -3.2
    func_b  ff     ingress        544.9     543.0   +1.8         4.4       3.5   +0.9
    func_b  ff     egress         601.9     587.3  +14.6        21.2      26.3   -5.1
    func_b  ff     refill         638.6     639.5   -0.9         6.1       8.6   -2.5
    func_b  ff     ring          5424.6    5423.4   +1.2        -0.0       2.7   -2.7

16 of the 32 figures lie more than 5 ps apart, so the check fails. The
router writes its models without the 5 % OCV derates of the constraints
(models written with and without them were equal), and a single check arc
cannot carry the late data and early clock parts that sign-off derates
apart. OpenROAD's writer leaves the derates out as well and gives clk_core,
whose only pin lies inside the block, no arcs. The miss stands in
``signoff/pending`` under ``check-models``. The release's own run of the check, against the release sign-off, gave
the same table.

The check was seen to fail on a model whose ingress inputs lost their hold
arcs (``make check-models-test``):
``FAIL  func_a ss ingress: no hold arc at 1182 inputs, first s_axis_tdata[0]``.
It has no release fault, because a fault must pass on a clean copy first.

5. Against signoff-02
=====================

The figures of the first signed-off layout (signoff-02, commit ``76c848c``)
and of release 1.0 are compared below.

=================================== ================ ================
Figure                              signoff-02       release-1.0
=================================== ================ ================
setup, func_a SS                    +39.0 ps         +32.9 ps
setup, func_b SS                    +351 ps          +344.9 ps
setup, shift SS                     +535 ps          +535.8 ps
hold, worst (FF)                    +1.8 ps          +1.97 ps
hold buffers                        8,794            885
delay cells                         0                1,438
placed cells, no taps or fill       65,707           59,327
cell area                           12,012 um2       11,476 um2
power, workload at SS               131.2 mW         130.0 mW
static drop, VDD and VSS            2.27 %, 2.19 %   2.27 %, 2.19 %
clk_core skew / insertion, func_a   43.5 / 245.8 ps  42.9 / 245.6 ps
clk_core skew / insertion, func_b   not measured     42.9 / 245.6 ps
clk_core skew / insertion, shift    not measured     42.9 / 245.7 ps
wire length                         807,707 um       820,934 um
SLVT share                          5.6 %            4.7 %
=================================== ================ ================

The worst func_a setup path runs from ``s_axis_tuser[18]`` to
``u_ingress.pending``. Why it lost 6 ps against signoff-02 was not
analysed; it keeps 32.9 ps of margin.

6. Hand-off views
=================

``make handoff-views`` wrote the folder below (``build/handoff/``). The
views were built at ``55766db``, and the manifest was written again at
``571b519``, whose layout inputs are the same.

::

    # upe hand-off views, built from commit 571b519d24cbf1320f8913b36d1d9c85dd755259
    # database build/upe/eco.odb
    c1e1e0f7dd48ea561b40faa1e51d83b1ecf30aee428726b43aa9b5b266c32300  upe.gds
    bd21dc5126507b23f18f38fc4195c6256baa1e6455a1847e53c504d957b0562b  upe.lef
    02508f835cd286cc78818a7e27b706746b21c44e931b01183efdc50117d1bb0d  upe.spef
    05905d76092eac58b118d65b185fc6850a53a22aac8c55b98f3a061cbd35648d  upe.v
    248f8d4cc14a38979f1aeac61306087ac82770188c766c5ccd73cb4970169527  upe_clock_switch.h
    6d4ddbbcce2b74a3ae6217b24cb1ce289aa0f79a3251dd04c68d24d2a7834105  upe_func_a.sdc
    2d85cafdb0814d76a64cbf8aa8b11b7127c3b74bdbc91c9b93e26af3e6c203d6  upe_func_a_ff.lib
    2136a8905404818ce987476029bc7154a10a55e53b7adcd65302a56c9afc242e  upe_func_a_ss.lib
    67c255756677d1bbb9dd7501591cdfffbbd503c54bde42a318aa75486a8f0059  upe_func_a_tt.lib
    7fbea4e709d1126707e6931e2e9ca68202530c6da47efd269335befe1ecef76a  upe_func_b.sdc
    429ffd874670a92a1ed28331fc85312a1f4757fc29bbbe1cab9941ef2c8cffdc  upe_func_b_ff.lib
    d07811a9391b9ef15aff3cfb71595b9697ebf81444d45e9eb0598c7846126a25  upe_func_b_ss.lib
    627fc73aa2fae95dfc48ca04b4fb5fc6ee3574cfcd2a61ee63a520d0ead509d6  upe_func_b_tt.lib
    f730b897a44627e000356a4e3fa32b80c8aa39e03d3a90cdf7e659ff81d6ccc8  upe_shift.sdc

The LEF check loaded the abstract in a trial top with the kit's LEFs, found
2,726 signal pins on their edges and layers, M1 to M7 blocked, VDD and VSS
pins on M8 and M9, and each of the 165 bump places on an M9 pin shape. The
stand-alone constraints read back in the open timer to the project's slack
(func_a setup 32.83 and hold 10.09 ps at SS, func_b 344.83 and 10.09 ps,
shift 535.76 and 10.09 ps) without any file of the sign-off installation.

7. Not checked
==============

The record run left out the constraint checks (sdc, constrained,
exceptions), whose figures were kept from signoff-02 and compared in this
release. DRC ran on 88 of the die's 437 windows, the SRAMs are black boxes
in DRC and LVS, LVS extracts no device, and SRAM timing is typical only.
The timing models carry no OCV (section 4).
