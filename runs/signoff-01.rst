.. ===========================================================================
.. runs/signoff-01.rst : first whole sign-off of the routed block
.. ===========================================================================

=============================================
signoff-01: first whole sign-off, three modes
=============================================

1. Run
======

``make signoff`` rebuilt the block from the synthesized netlist to GDS with
the fixed outline of the RTL freeze (die 223.074 x 186.300 um, core
220.914 x 184.140 um), then ran every check of the sign-off command in
func_a, func_b and shift at SS, TT and FF, and then the project's own
checks. The flow is that of route-02, and it came out with the same cells,
slack and hold figures, because the outline given to it is the one that
the floorplan hook derived before. The whole sign-off took 78 minutes at 8
threads, 65 of them in the timing group's port-path audit.

.. image:: signoff-01.png
   :width: 600

2. Result
=========

Every check passed except ``record``, which fails because
``runs/signoff.csv`` did not exist yet. A whole run with ``--record``
writes it (run signoff-02).

::

    PASS  equiv        6 of 6 items passed, 432 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  crossings    13 of 13 items passed, 528 s
    PASS  coverage     3 of 3 items passed, 759 s
    PASS  electrical   19 of 19 items passed, 811 s
    PASS  slack        72 of 72 items passed, 819 s
    PASS  rtl          6 of 6 items passed, 833 s
    PASS  power        6 of 6 items passed, 1455 s
    PASS  routing      6 of 6 items passed, 1841 s
    PASS  ir           2 of 2 items passed, 2003 s
    PASS  gatesim      22 of 22 items passed, 2015 s
    PASS  drc          3 of 3 items passed, 2341 s
    PASS  mutants      2 of 2 items passed, 2456 s
    PASS  clocks       24 of 24 items passed, 4683 s
    PASS  constrained  26 of 26 items passed, 4683 s
    PASS  sdc          32 of 32 items passed, 4687 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL upe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths of the slack check are the same in all three modes. Setup
binds on the ingress ready decision in func_a, and hold on the first
ingress register behind its input port:

::

    setup/func_a/SS  0.038985 ns, s_axis_tuser[20] to u_ingress.s_axis_tready$_SDFF_PP0_/D
    setup/func_b/SS  0.35099 ns, s_axis_tuser[20] to u_ingress.s_axis_tready$_SDFF_PP0_/D
    setup/shift/SS   0.53516 ns, u_clock_mux.enable_a_q$_DFF_PN0_/QN to u_clock_mux.u_gate_a.u_icg/ENA
    hold/func_a/FF   0.001753 ns, s_axis_tdata[0] to u_ingress.g_data[0].data_q[0]$_DFF_P_/D
    removal/func_a/FF 0.012915 ns, u_reset_power_core.release_stage2_q$_DFF_PP0_/QN to ...sync_stage2_q$_DFF_PN0_/RESETN

The drop and power figures are those of the ``workload`` run in func_a at
SS, with each SRAM counted at 4 mW:

::

    drop/VDD  2.2676 % (at most 3), 14.3 mV at u_banks.u_bank[4].u_static.u_macro (9.44, 164.352)
    drop/VSS  2.1925 % (at most 3), 13.8 mV at u_header.u_addr_table.u_macro (111.537, 21.888)
    total     131.2 mW on the run test=workload, mode func_a, corner SS

3. Figures
==========

The figures of sign-off and of the project's own checks are given below.

=================================== ====================== ===================
Figure                              Result                 Limit
=================================== ====================== ===================
setup slack, func_a / b / shift     +39.0 / +351 / +535 ps >= 0
hold worst slack, FF                +1.8 ps                >= 0
clock skew, sign-off                35.1 ps                \-
port register skew, clk_core        18.3 ps                50 ps (func_a)
clock slew, worst pin (TT)          44.6 ps                60 ps
clk_core skew, own check (SS)       43.5 ps                80 ps
clk_core insertion, own check (SS)  245.8 ps               350 ps
static drop, VDD / VSS              2.27 % / 2.19 %        3 %
power, workload at SS               131.2 mW               \-
SRAM power, 15 macros               102.0 mW               \-
leakage power                       3.3 mW                 \-
placed cells, no taps or fill       65,707                 100,000
die area                            41,558.7 um2           \-
wire length, M2 to M7               807,707 um             \-
router violations                   0                      0
DRC markers judged                  0                      0
lines / branches covered            100 % / 100 %          90 %
mutants caught, all / control       96.7 % / 90.0 %        85 % / 70 %
egress, workload                    1,024.0 Gb/s           1,024 Gb/s
first-beat latency                  8 cycles, no spread    11 cycles
scan chains flushed                 32 of 32, longest 674  \-
control outputs unknown after reset 0 of 20,000 samples    0
clk_core shortest phase at switch   500 ps high and low    500 ps
SLVT share                          5.6 %                  32 %
=================================== ====================== ===================

4. Not checked
==============

The DRC deck ran on 88 of the die's 437 windows, the sample that sign-off
draws, and 69,195 markers in 15 rules that stock blocks also break were not
judged. The SRAMs are black boxes in DRC and LVS, taken as their LEF pins,
and ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins
and extracted no device. Paths that touch an SRAM are estimates, because
its timing view is typical only, and the power of the SRAMs is only the
4 mW that the limits give and what Liberty states. Activity comes from a
run without cell delays, so glitch power is left out. The kit has no
antenna rules. The rtl check compares outputs with ``scan_en`` at 0 only,
and leaves the 32 ``scan_out`` ports out. The hold margin of 1.8 ps at the
ingress input ports is all that these ports have.
