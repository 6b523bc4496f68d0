.. ===========================================================================
.. runs/signoff-02.rst : whole sign-off with recorded figures
.. ===========================================================================

============================================
signoff-02: whole sign-off, figures recorded
============================================

1. Run
======

The layout of signoff-01 (commit ``76c848c``, picture ``signoff-01.png``)
was signed off again as a whole with ``--record``, which wrote the main
figures to ``runs/signoff.csv``. Nothing was rebuilt between the two runs.
The run took 79 minutes at 8 threads.

2. Result
=========

Every check passed, and the verdict is a pass:

::

    PASS  slack        72 of 72 items passed, 945 s
    PASS  ir           2 of 2 items passed, 1743 s
    PASS  drc          3 of 3 items passed, 2249 s
    PASS  clocks       24 of 24 items passed, 4719 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_egress_gbps=1024 bench_latency_cycles=8 bench_backpressure_beats_per_cycle=0.8 synth_cells=50347 die_area_um2=41559 core_area_um2=40679 cell_area_um2=12012 wire_length_um=8.0771e+05 power_mw=131.16 period_ns=1 setup_slack_ns=0.038985 hold_slack_ns=0.001753 timed_endpoints=1.3545e+05 exceptions=26 excepted_endpoints=1998 max_delays_ns=12.6 latency_spread_cycles=0
    SIGNOFF PASS upe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of signoff-01. Its record gives the worst paths,
the drop and power figures and what the checks left out, which holds for
this run as well (DRC on a sample of 88 of 437 windows, SRAMs as black
boxes in DRC and LVS, typical-only SRAM timing).
