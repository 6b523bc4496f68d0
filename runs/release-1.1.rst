.. ===========================================================================
.. runs/release-1.1.rst : release 1.1, timing models with the block's OCV
.. ===========================================================================

==================================================
release-1.1: timing models with the block's OCV
==================================================

1. Run
======

The repository was cloned at commit ``6a99fe9`` into an empty folder, and
``make release`` was run at 8 threads with an empty ``build/``. It took
110 minutes: about 30 for synthesis, layout, the ECO stage and the hand-off
views, 77 for the whole sign-off under the release bars, and 14 for the own
checks and the model check. The layout inputs did not change since
release 1.0. The ECO database came out equal byte for byte to that of
release-1.0, the LEF, netlist, constraints and firmware header have the
checksums of release 1.0, and the GDS and SPEF differ from them only in
their dates. The figures recorded for release 1.0 (``runs/signoff.csv``)
therefore stand, and sign-off compared all 19 of them. The picture of the
ECO database is the one of release 1.0, byte for byte.

.. image:: release-1.0.png
   :width: 600

2. Verdict
==========

The whole sign-off passed under the release bars, with six own-check faults
caught and the figures within the record:

::

    PASS  lvs          7 of 7 items passed, 438 s
    PASS  equiv        6 of 6 items passed, 617 s
    PASS  slack        72 of 72 items passed, 772 s
    PASS  ir           2 of 2 items passed, 1905 s
    PASS  drc          3 of 3 items passed, 2171 s
    PASS  clocks       24 of 24 items passed, 3810 s
    PASS  faults       6 of 6 items passed, 408 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=11476 wire_length_um=8.2093e+05 power_mw=130 period_ns=1
             setup_slack_ns=0.032866 hold_slack_ns=0.001972 timed_endpoints=1.3545e+05 ...
    SIGNOFF PASS upe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing stands in ``signoff/pending`` any more.

3. Own checks
=============

The own checks passed on the routed netlist and layout, with the figures of
release 1.0 (scan shift through 32 chains, control outputs known after
release, clk_core phases of 500 ps through A to B to A, clk_core skew 42.9 ps
and insertion 245.6, 245.6 and 245.7 ps in func_a, func_b and shift, SLVT
4.7 % of 59,327 cells). The model check passed (section 5). Sign-off
planted one fault for each own check in a copy of the project and its
build, and each check failed with its own line:

::

    broken_chain    'FAIL  chain  5'                                        (make scan-shift)
    reset_removed   'FAIL  m_axis_tvalid unknown'                           (make reset-4state)
    no_handshake    'FAIL  low phase of'                                    (make clock-switch)
    clock_unhooked  'FAIL  clk_core reaches no register or SRAM clock pin'  (make clock-tree)
    slvt_swap       'FAIL  SLVT is'                                         (make slvt)
    no_ingress_hold 'FAIL  func_a ss ingress: no hold arc at'               (make check-models)

The new fault removes the hold arcs of the ingress inputs from the func_a
model at SS. Its command checks that model alone, without a sign-off report,
because sign-off has written none while its faults run, and it passed on the
clean copy first.

4. Diagnosis of the release 1.0 models
======================================

``make diagnose-models`` times one port of each group in func_a at SS and
FF three times, in the open timer with sign-off's netlist, parasitics and
constraints: the block with the 5 % derates, the block without them, and the
router's model as written, in the trial top of the model check. Each path is
split into launch, data, capture clock, library check and reconvergence
credit in ``build/handoff_work/diagnosis/paths.txt``. The slacks are
summarized below, with the cost of the derates on the block's path and 5 %
of the parts that lie inside the model (data and capture clock of an input,
launch clock and data of an output):

::

    Corner Group   Check Port               Block   No derates  Model   Derates  5 % inside  Model - block
                                             (ps)   (ps)        (ps)    cost     the model   (ps)
    SS     ingress setup s_axis_tuser[18]     32.83     72.30    34.94     39.5       35.4       +2.1
    SS     ingress hold  s_axis_tdata[2]      10.09     33.19    12.34     23.1       20.1       +2.2
    SS     egress  setup m_axis_tvalid       168.55    182.91   195.63     14.4       31.1      +27.1
    SS     egress  hold  m_axis_tdata[677]    81.36     86.07    98.63      4.7       20.4      +17.3
    SS     refill  setup refill_slot[11]      64.05    104.13    57.29     40.1       36.1       -6.8
    SS     refill  hold  refill_op            34.24     59.81    32.07     25.6       22.6       -2.2
    SS     ring    setup ring_out_data[6]   5555.48   5562.36  5564.93      6.9       11.0       +9.5
    SS     ring    hold  ring_node_id[1]      20.22     30.84    19.40     10.6        6.8       -0.8
    FF     ingress setup s_axis_tuser[18]    231.04    254.88   233.09     23.8       21.3       +2.1
    FF     ingress hold  s_axis_tdata[2]       3.46     17.40     4.39     13.9       11.9       +0.9
    FF     egress  setup m_axis_tvalid       312.07    319.59   326.21      7.5       17.4      +14.1
    FF     egress  hold  m_axis_tdata[677]    40.26     42.80    50.93      2.5       11.9      +10.7
    FF     refill  setup refill_slot[11]     297.55    320.38   296.76     22.8       20.3       -0.8
    FF     refill  hold  refill_op             8.59     23.96     6.35     15.4       13.3       -2.2
    FF     ring    setup ring_out_data[6]   5626.54   5630.04  5631.44      3.5        6.0       +4.9
    FF     ring    hold  ring_node_id[1]       2.77      9.14     2.12      6.4        4.0       -0.6

At the inputs (the ingress and refill rows, and ``ring_node_id``) the
model reads within 2.2 ps of the derated block, except ``refill_slot[11]``
setup at SS, where it reads 6.8 ps pessimistic. At the outputs it reads
better by 4.9 to 27.1 ps at SS and FF, which is about the cost of the
derates on the launch clock and data, so 5 % of the late and early parts
accounts for the gap there. The derates cost 39.5 ps on the worst ingress
setup path at SS: 16.7 ps on the reference register's launch clock, 20.2 ps
on the data and 15.2 ps on the capture clock, less 12.7 ps of added
reconvergence credit at the clock mux.

The release 1.0 record said that models written with and without the
derates were equal. That held for the clock-to-output arcs only. The router
wrote the func_a model at SS again with every derate set to 1.0, and the
tables compare as follows (``flow/model_compare.py arcs``):

::

    Arc type               Side   Table               Same  Changed
    hold_rising            late   fall_constraint        0     1392
    hold_rising            late   rise_constraint        0     1392
    max_clock_tree_path    late   cell_fall              3        0
    max_clock_tree_path    late   cell_rise              3        0
    min_clock_tree_path    late   cell_fall              3        0
    min_clock_tree_path    late   cell_rise              3        0
    min_pulse_width        late   fall_constraint        0        3
    min_pulse_width        late   rise_constraint        0        3
    minimum_period         late   fall_constraint        0        3
    minimum_period         late   rise_constraint        0        3
    rising_edge            early  cell_fall           1326        0
    rising_edge            early  cell_rise           1326        0
    rising_edge            early  fall_transition     1326        0
    rising_edge            early  rise_transition     1326        0
    rising_edge            late   cell_fall           1326        0
    rising_edge            late   cell_rise           1326        0
    rising_edge            late   fall_transition     1326        0
    rising_edge            late   rise_transition     1326        0
    setup_rising           late   fall_constraint        0     1392
    setup_rising           late   rise_constraint        0     1398

Every setup, hold, minimum period and pulse width table moved with the
derates, and no clock-to-output table, early or late, and no clock tree
table did. A run by hand with derates of 0.5 and 1.5 on the release 1.0
layout gave the same split. The
router therefore applies the derates to the checks of its model and takes
its delay arcs from underated delays. A single check arc can carry them
because it is one number against the clock pin. The clock-to-output arcs are
sums of the launch clock and the data path, and they come out as in timing
without derates.

Timed over every port with zero budgets (``flow/handoff_ports.tcl``), the
model of func_a at SS compares with the block as below (ps, model minus
block, a positive figure reads better in the model):

::

    Group    Ports   Check  Figures       model - block, derates          model - block, none
                                         min   median      max        min   median      max
    egress   input   hold         2       -7.6     -7.4     -7.2      -28.4    -28.3    -28.2
    egress   input   setup        2        2.0      2.1      2.2      -27.7    -27.4    -27.2
    egress   output  hold      2364       13.1     22.8     26.1       -7.7      1.5      1.9
    egress   output  setup     2364       21.9     24.3     27.1       -4.4     -3.9     -3.0
    ingress  input   hold      2364      -13.5      0.1      9.5      -37.7    -22.7    -13.6
    ingress  input   setup     2364      -10.8     -0.7      2.5      -35.9    -23.2    -16.9
    ingress  output  hold         2       27.3     27.4     27.5        1.3      1.5      1.7
    ingress  output  setup        2       28.1     28.1     28.1       -4.2     -4.0     -3.8
    refill   input   hold       284       -8.8     -2.4     -1.2      -32.3    -25.5    -24.3
    refill   input   setup      284       -6.8      2.3      2.6      -42.8    -20.2    -18.7
    refill   output  hold       156       22.5     23.6     32.1        1.0      1.5      1.8
    refill   output  setup      156       18.4     19.5     30.2       -4.2     -3.8     -3.7
    ring     input   hold        70      -12.2     -1.8     -0.8      -20.8     -9.9     -7.4
    ring     input   setup       70       -9.1      0.6      0.7      -26.0     -8.9     -7.6
    ring     output  hold        66        9.7      9.9     10.8        0.3      0.4      0.4
    ring     output  setup       66        8.2      8.5      9.5       -1.6     -1.6     -1.5

The inputs sit at a median within 0.7 ps of the derated block, with a
spread of -13.5 to +9.5 ps at the ingress hold checks, and the outputs at
a median 1.5 ps (hold) to 4.0 ps (setup, pessimistic) from the block without
derates. What is left at single inputs was not traced further, and the
correction below takes it out with the rest. The old check
counted the reference register's arrival from the block's clock pin, whose
arrival in the trial top (a lumped pin with no wire) is 5 to 8 ps earlier
than in the block, which moved every input figure by that much in release
1.0.

5. Models with the block's OCV
==============================

Of the methods considered, a late and an early model with scaled cell and
wire delays would have needed copies of the kit's libraries for clock and
data cells apart, and a derate on the model instance cannot move the checks
and the delay arcs differently. The models are therefore corrected arc by
arc. The block and the router's model in the trial top are timed with every
port budget at zero and sign-off's drivers, loads and derates, and each
setup, hold and clock-to-output table of a port is moved by the difference
of the two slacks at that port, check and edge (``flow/handoff_shift.py``),
which keeps the tables' slew and load dependence. For the outputs the
difference is the cost of the derates, and for the inputs the small rest.
The largest corrections were:

::

    upe_func_a_ss.lib  +32.14 ps  refill_ready hold_rise
    upe_func_a_tt.lib  +23.80 ps  refill_ready hold_fall
    upe_func_a_ff.lib  +18.78 ps  refill_ready hold_fall
    upe_func_b_ss.lib  +32.34 ps  refill_rsp_valid setup_rise
    upe_func_b_tt.lib  +22.91 ps  refill_rsp_valid setup_fall
    upe_func_b_ff.lib  +18.29 ps  refill_rsp_valid setup_fall

Timed again with zero budgets, the corrected func_a model at SS equalled the
block at every port to 0.006 ps. The correction fails on a slack table that
lacks a port of the other (``FAIL  the two slack tables list different
ports``).

The trial top now reads each model as the chip is told to
(``doc/integration.rst`` section 2.2): one library for both analyses, the
top's own cells and nets under the 5 % derates, and the model's delays kept
out of them. Its budgets count from the clock edge at the top's port, as
sign-off's count from the edge at the block's port. The check compares
each group with flat timing of the hand-off netlist and parasitics under
sign-off's constraints, which equals sign-off's own record at SS and FF to
0.1 ps. At TT the flat session takes a register next to sign-off's as the
reference of the budgets, at the same mean arrival but 1.04 ps apart in its
late arrival, and the check allows that difference when it compares with
sign-off's record. The second operating point drives every input with a
``BUFx2_ASAP7_75t_L`` and loads every output with 10 fF, in both the block
and the top. The release's run of the check gave:

::

    Mode    Corner Point         Group    Setup model     block    Gap  Hold model     block    Gap
    func_a  ss     specification ingress         32.8      32.8   -0.0        10.1      10.1   +0.0
    func_a  ss     specification egress         153.1     153.1   -0.0        53.2      53.2   +0.0
    func_a  ss     specification refill          64.0      64.0   +0.0        34.2      34.2   +0.0
    func_a  ss     specification ring          5190.1    5190.1   -0.0        20.2      20.2   +0.0
    func_a  ss     BUFx2_10fF    ingress         23.2      23.5   -0.3        18.7      17.9   +0.8
    func_a  ss     BUFx2_10fF    egress         148.1     148.6   -0.5        57.5      56.6   +0.9
    func_a  ss     BUFx2_10fF    refill          48.7      49.1   -0.4        39.7      39.0   +0.7
    func_a  ss     BUFx2_10fF    ring          5185.7    5185.8   -0.1        20.1      19.9   +0.2
    func_a  tt     specification ingress        159.9     159.9   -0.0         8.2       8.2   -0.0
    func_a  tt     specification egress         253.2     253.2   -0.0        35.8      35.8   -0.0
    func_a  tt     specification refill         216.2     216.2   -0.0        19.5      19.5   -0.0
    func_a  tt     specification ring          5341.6    5341.6   +0.0         8.2       8.2   -0.0
    func_a  tt     BUFx2_10fF    ingress        154.3     154.5   -0.1        18.0      16.2   +1.8
    func_a  tt     BUFx2_10fF    egress         249.6     249.8   -0.2        38.9      38.4   +0.4
    func_a  tt     BUFx2_10fF    refill         206.7     206.7   -0.0        23.6      23.3   +0.3
    func_a  tt     BUFx2_10fF    ring          5338.8    5338.7   +0.1         8.5       8.5   +0.0
    func_a  ff     specification ingress        231.0     231.0   -0.0         3.5       3.5   +0.0
    func_a  ff     specification egress         305.3     305.3   -0.0        26.3      26.3   +0.0
    func_a  ff     specification refill         297.6     297.5   +0.0         8.6       8.6   -0.0
    func_a  ff     specification ring          5423.4    5423.4   -0.0         2.7       2.7   +0.0
    func_a  ff     BUFx2_10fF    ingress        227.2     227.0   +0.2         9.8       9.0   +0.8
    func_a  ff     BUFx2_10fF    egress         298.2     298.3   -0.1        28.1      28.4   -0.3
    func_a  ff     BUFx2_10fF    refill         291.9     291.9   +0.1        11.0      11.5   -0.4
    func_a  ff     BUFx2_10fF    ring          5421.4    5421.3   +0.0         3.0       3.1   -0.1
    func_b  ss     specification ingress        344.8     344.8   -0.0        10.1      10.1   -0.0
    func_b  ss     specification egress         450.6     450.6   +0.0        53.2      53.2   -0.0
    func_b  ss     specification refill         406.0     406.0   +0.0        34.2      34.2   -0.0
    func_b  ss     specification ring          5190.1    5190.1   -0.0        20.2      20.2   +0.0
    func_b  ss     BUFx2_10fF    ingress        335.5     335.5   -0.0        18.4      17.9   +0.5
    func_b  ss     BUFx2_10fF    egress         438.0     436.7   +1.3        57.1      56.6   +0.6
    func_b  ss     BUFx2_10fF    refill         390.9     391.1   -0.2        39.4      39.0   +0.4
    func_b  ss     BUFx2_10fF    ring          5185.7    5185.8   -0.1        20.1      19.9   +0.2
    func_b  tt     specification ingress        471.9     471.9   -0.0         8.2       8.2   -0.0
    func_b  tt     specification egress         542.4     542.4   +0.0        35.8      35.8   +0.0
    func_b  tt     specification refill         558.2     558.2   -0.0        19.5      19.5   -0.0
    func_b  tt     specification ring          5341.6    5341.6   +0.0         8.2       8.2   -0.0
    func_b  tt     BUFx2_10fF    ingress        466.4     466.5   -0.0        17.9      16.2   +1.7
    func_b  tt     BUFx2_10fF    egress         534.4     533.5   +0.9        38.8      38.4   +0.3
    func_b  tt     BUFx2_10fF    refill         548.8     548.7   +0.1        23.5      23.3   +0.2
    func_b  tt     BUFx2_10fF    ring          5338.8    5338.7   +0.1         8.5       8.5   +0.0
    func_b  ff     specification ingress        543.0     543.0   +0.0         3.5       3.5   -0.0
    func_b  ff     specification egress         587.3     587.3   -0.0        26.3      26.3   +0.0
    func_b  ff     specification refill         639.6     639.5   +0.0         8.6       8.6   +0.0
    func_b  ff     specification ring          5423.4    5423.4   -0.0         2.7       2.7   +0.0
    func_b  ff     BUFx2_10fF    ingress        539.0     539.0   +0.1        10.1       9.0   +1.1
    func_b  ff     BUFx2_10fF    egress         580.4     580.3   +0.1        28.4      28.4   +0.0
    func_b  ff     BUFx2_10fF    refill         633.7     633.9   -0.1        11.4      11.5   -0.1
    func_b  ff     BUFx2_10fF    ring          5421.4    5421.3   +0.0         3.0       3.1   -0.1

    PASS  timing models: 6 models at 2 operating points, setup and hold of 4 port groups within 5.0 ps of the block

The largest difference is 1.8 ps (func_a TT ingress hold at the second
point). The gaps against release 1.0, whose check ran at the first point at
SS and FF only, are:

::

    Mode    Corner Point         Group    Setup gap 1.0  Setup gap 1.1  Hold gap 1.0  Hold gap 1.1
    func_a  ss     specification ingress           +8.0           -0.0          -5.1          +0.0
    func_a  ss     specification egress            +7.7           -0.0         -15.2          +0.0
    func_a  ss     specification refill            -0.6           +0.0          -9.7          +0.0
    func_a  ss     specification ring              +0.7           -0.0          -3.2          +0.0
    func_a  ss     BUFx2_10fF    ingress              -           -0.3             -          +0.8
    func_a  ss     BUFx2_10fF    egress               -           -0.5             -          +0.9
    func_a  ss     BUFx2_10fF    refill               -           -0.4             -          +0.7
    func_a  ss     BUFx2_10fF    ring                 -           -0.1             -          +0.2
    func_a  tt     specification ingress              -           -0.0             -          -0.0
    func_a  tt     specification egress               -           -0.0             -          -0.0
    func_a  tt     specification refill               -           -0.0             -          -0.0
    func_a  tt     specification ring                 -           +0.0             -          -0.0
    func_a  tt     BUFx2_10fF    ingress              -           -0.1             -          +1.8
    func_a  tt     BUFx2_10fF    egress               -           -0.2             -          +0.4
    func_a  tt     BUFx2_10fF    refill               -           -0.0             -          +0.3
    func_a  tt     BUFx2_10fF    ring                 -           +0.1             -          +0.0
    func_a  ff     specification ingress           +7.9           -0.0          -5.9          +0.0
    func_a  ff     specification egress            +7.7           -0.0         -11.9          +0.0
    func_a  ff     specification refill            +5.1           +0.0          -9.3          -0.0
    func_a  ff     specification ring              +1.2           -0.0          -2.7          +0.0
    func_a  ff     BUFx2_10fF    ingress              -           +0.2             -          +0.8
    func_a  ff     BUFx2_10fF    egress               -           -0.1             -          -0.3
    func_a  ff     BUFx2_10fF    refill               -           +0.1             -          -0.4
    func_a  ff     BUFx2_10fF    ring                 -           +0.0             -          -0.1
    func_b  ss     specification ingress           +1.4           -0.0          +2.4          -0.0
    func_b  ss     specification egress           +15.8           +0.0          -7.8          -0.0
    func_b  ss     specification refill            -7.2           +0.0          -2.3          -0.0
    func_b  ss     specification ring              +0.7           -0.0          -3.2          +0.0
    func_b  ss     BUFx2_10fF    ingress              -           -0.0             -          +0.5
    func_b  ss     BUFx2_10fF    egress               -           +1.3             -          +0.6
    func_b  ss     BUFx2_10fF    refill               -           -0.2             -          +0.4
    func_b  ss     BUFx2_10fF    ring                 -           -0.1             -          +0.2
    func_b  tt     specification ingress              -           -0.0             -          -0.0
    func_b  tt     specification egress               -           +0.0             -          +0.0
    func_b  tt     specification refill               -           -0.0             -          -0.0
    func_b  tt     specification ring                 -           +0.0             -          -0.0
    func_b  tt     BUFx2_10fF    ingress              -           -0.0             -          +1.7
    func_b  tt     BUFx2_10fF    egress               -           +0.9             -          +0.3
    func_b  tt     BUFx2_10fF    refill               -           +0.1             -          +0.2
    func_b  tt     BUFx2_10fF    ring                 -           +0.1             -          +0.0
    func_b  ff     specification ingress           +1.8           +0.0          +0.9          -0.0
    func_b  ff     specification egress           +14.6           -0.0          -5.1          +0.0
    func_b  ff     specification refill            -0.9           +0.0          -2.5          +0.0
    func_b  ff     specification ring              +1.2           -0.0          -2.7          +0.0
    func_b  ff     BUFx2_10fF    ingress              -           +0.1             -          +1.1
    func_b  ff     BUFx2_10fF    egress               -           +0.1             -          +0.0
    func_b  ff     BUFx2_10fF    refill               -           -0.1             -          -0.1
    func_b  ff     BUFx2_10fF    ring                 -           +0.0             -          -0.1

Two traps of the open timer were found on the way. A driving cell set after
the constraints had asked for an arrival did not reach clk_core, so the
block took the second point's driver on its data inputs only, and the check
now sets the driver ahead of the constraints. A load set after that point
did not reach the port nets' reduced parasitics, which sign-off avoids by
reading the parasitics again behind the constraints, and the check now does
the same.

6. func_a setup against signoff-02
==================================

func_a setup fell from +39.0 ps in signoff-02 to +32.9 ps in release-1.0.
``scripts/compare_paths.tcl`` timed both layouts flat with the same
commands (the signoff-02 layout from its slack run, whose figures equal
the record) and compared the paths stage by stage. The worst path moved.
That of signoff-02, ``s_axis_tuser[20]`` to ``u_ingress.s_axis_tready``,
lost 0.7 ps. The worst path of release-1.0, ``s_axis_tuser[18]`` to
``u_ingress.pending``, had +43.5 ps in signoff-02 and lost 10.7 ps:

::

    Stage                             signoff-02   release-1.0   Change
    reference clock arrival, late     350.39       351.07        +0.68
    port net and driver               12.88        11.01         -1.87
    data path, port to D              403.02       414.22        +11.20
    capture clock at CLK              289.06       288.76        -0.30
    reconvergence credit              18.28        18.25         -0.03
    library setup time                17.54        17.89         +0.35
    slack                             +43.50       +32.83        -10.67

The route through ``remap8218``, ``u_ingress._14636_`` and
``u_ingress._17229_`` had +74.0 ps in signoff-02. After the tree, the setup
repair of route-03 fed ``remap8218`` from ``s_axis_tuser[18]`` through an
INVx11 and a BUFx6f where signoff-02 had one INVx6 (+27.4 ps), and left
``u_ingress._17229_`` at LVT (+9.4 ps). The repair stops at its own 5 ps
margin in the router's timer, which reads these ports 22 ps low, and
route-03 ended the tree stage at +15.6 ps, so it had no reason to go on. No
delay cell or hold buffer is on either path or its nets, and the ECO
stage touched none of these cells. This is no fault, and nothing was
changed.

7. Hand-off views
=================

``make handoff-views`` wrote the folder below (``build/handoff/``):

::

    # upe hand-off views, built from commit 6a99fe90c43da2067ebec938dd34edb2dfd3649c
    # database build/upe/eco.odb
    ace24bb58f16f2aba774c5e2378713ddaa20a64d0de287c2915a24fa9fc167ed  upe.gds
    bd21dc5126507b23f18f38fc4195c6256baa1e6455a1847e53c504d957b0562b  upe.lef
    500fd7bf039495848ddd75ac3a98b2598de7290d8602e99ef4ccb707db0a51f5  upe.spef
    05905d76092eac58b118d65b185fc6850a53a22aac8c55b98f3a061cbd35648d  upe.v
    248f8d4cc14a38979f1aeac61306087ac82770188c766c5ccd73cb4970169527  upe_clock_switch.h
    6d4ddbbcce2b74a3ae6217b24cb1ce289aa0f79a3251dd04c68d24d2a7834105  upe_func_a.sdc
    7d4814294c945418b0c065f952ea706aaa5ef15b44fdb9d21522189e4d060b8a  upe_func_a_ff.lib
    21e58f5e99b907af4aaad01177b43033df10beaccf7b88d7e52ff8e8d4d7845b  upe_func_a_ss.lib
    3617c4f6a579e1fbf3928206cb29df0ddeb25d2e6fa65cc44df0e74176252e37  upe_func_a_tt.lib
    7fbea4e709d1126707e6931e2e9ca68202530c6da47efd269335befe1ecef76a  upe_func_b.sdc
    e02ba103c16bb3d678ca68db0b4c65e7b96fea06dfff6f0fde0f91c3aa9d7a88  upe_func_b_ff.lib
    f67af50d0a8a276a2c34e48cb83dd82fdeb68e9e1d33ca185e04f998e364f96e  upe_func_b_ss.lib
    5185b5701e333a6c8c8669776c84611bc677dfb32391624db17de2f38d24018d  upe_func_b_tt.lib
    f730b897a44627e000356a4e3fa32b80c8aa39e03d3a90cdf7e659ff81d6ccc8  upe_shift.sdc

The LEF check and the read-back of the stand-alone constraints passed as in
release 1.0 (func_a setup 32.83 and hold 10.09 ps at SS, func_b 344.83 and
10.09 ps, shift 535.76 and 10.09 ps).

8. Not checked
==============

The correction is fitted at the sign-off drivers and loads, where the check
then agrees by construction; the second operating point is the independent
test. The diagnosis took func_a only, one port per group and check. The
ports outside the four groups (``core_rst_n``, ``ring_rst_n``,
``test_mode``, ``scan_en`` and the scan ports) keep the router's arcs
uncorrected, and the minimum period and pulse width arcs are not checked.
No model is shipped for shift. The check's run inside sign-off compares
with flat timing only. For the worst-path analysis the repair was not
replayed, and only func_a at SS was compared. DRC ran on 88 of the die's
437 windows, the SRAMs are black boxes in DRC and LVS, LVS extracts no
device, and SRAM timing is typical only.
