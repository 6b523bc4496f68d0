.. ===========================================================================
.. runs/place-01.rst : first placement, 8 banks
.. ===========================================================================

=====================================
place-01: first placement, 8 banks
=====================================

1. Run
======

The first full synthesis (8 banks, 62,411 cells) was placed on the designed
floorplan: core 233.06 x 194.40 um at 52.4 % utilization, 17 SRAMs in facing
pairs, scan flip-flops swapped and 32 chains stitched. Detailed placement
gave 68,416 cells (12,059 um2) and 7,560 taps. The floorplan check and the
check stage after global placement passed.

2. Result
=========

Eight endpoints failed setup in func_a, all in ``u_ingress`` and all from
``s_axis_tuser``.

::

    u_ingress.pending$_SDFF_PP0_/D         944.74  1058.78  -114.04 (VIOLATED)
    u_ingress.st1_start$_SDFFE_PP0P_/D     941.86  1051.11  -109.25 (VIOLATED)
    u_ingress.s_axis_tready$_SDFF_PP0_/D   945.35  1051.79  -106.44 (VIOLATED)
    u_ingress.st1_drop$_DFF_P_/D           946.40  1048.06  -101.66 (VIOLATED)
    u_ingress.event_dropped$_SDFF_PP0_/D   952.57  1035.15   -82.58 (VIOLATED)

3. Diagnosis
============

The input arrives at 450 ps. The 2,048-entry header-size table read and the
decisions behind it took about 600 ps, against the 360 ps that the budget
gave them. Every first-beat decision (ready, pending stall, start, drop,
extra beat, drop event) was formed from the table read in the acceptance
cycle, and each one-hot select line of the read drove 128 entries. The
``order`` signal of the refill queue also reached all 4,096 table write
muxes, and the refill queue's head loaded through a long pop path.

4. Fix
======

These changes went into the next run.

- Only the next values of ``s_axis_tready`` and of the pending extra-beat
  stall stay on the table read. The start, drop and extra-beat flags are
  formed in cycle 1 from registered fields.
- Each bank has its own copy of the index decoder, so each select line drives
  16 entries.
- ``order`` reaches only the group clock-gate enables of the table. The entry
  selects come from the registered queue head.
- The refill queue is a two-entry FIFO whose entries load from the port.
- ``advance`` is kept as seven equal registers, one for each unit.
- ``NUM_BANKS`` became 7, the count nearest the planned size.

Hold, the clock tree, routing and drop were not reached in this run.
