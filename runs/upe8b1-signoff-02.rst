.. ===========================================================================
.. runs/upe8b1-signoff-02.rst : whole sign-off of revision B1
.. ===========================================================================

================================================
upe8b1-signoff-02: whole sign-off of revision B1
================================================

1. Run
======

In the main checkout at commit ``cdc638f``, on the layout of ``upe8b1-01``
(held to ``runs/layout-upe8b1.sha256`` by ``make LEVEL=upe8b1
release-views``, which also wrote the hand-off views and held the LEF's
2,728 pins to ``upe8``'s), ``make LEVEL=upe8b1 release-signoff
NUM_CORES=8`` ran the whole sign-off under the release bars in func_a,
func_b and shift at SS, TT and FF. It took 80 minutes and ended:

.. code-block:: text

   FAIL  faults       6 of 7 items passed, 1584 s
           fail spare_removed: the command exited with 0 and did not print 'FAIL  reach  band:'
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL upe8b1 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Every other check passed: lock, placement, size, grid, structure, design,
``frozen`` (18 of 18, with the note ``layer/M1: frozen.except allows 60
changes``), equiv, macros, LVS, crossings, bench, parasitics, electrical,
corners, slack (72 of 72), coverage, power, routing, rtl, IR (2.30 % on
the worse rail), gatesim, DRC, mutants, exceptions, clocks, constrained,
sdc, goals (9 of 9: no cell added, removed, resized or moved, 66 nets
rerouted) and record (19 of 19 figures within the record).

2. The failed fault
===================

The fault ``spare_removed`` removes the full spare cluster nearest the
middle of the die from ``build/upe8b1/eco.def`` in a copy of the project,
and ``make LEVEL=upe8b1 spare-check`` must then fail on the reach. The
copy holds no file over 1 MB that the fault does not name, so the database
was missing, and the spare check's rule for the mapping table, which
depended on the database, built the layout again in the copy, over the
damaged DEF, and the check passed. Commit ``f560bbe`` gives the mapping
table a rule of its own that only checks that it is there. The faults
check has not been run again with that fix: a run with ``--only faults``
under ``--release`` is refused by the sign-off command, and no time was
left for another whole run.

3. Not checked
==============

* The model check of ``upe8b1``'s hand-off views (``make release-checks``)
  was not run.
* Release 3.1 was not made, so this is not a release run from a clean
  checkout.
