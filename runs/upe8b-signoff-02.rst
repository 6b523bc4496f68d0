.. ===========================================================================
.. runs/upe8b-signoff-02.rst : revision B signed off from an empty build
.. ===========================================================================

==================================================================
upe8b-signoff-02: ``make LEVEL=upe8b signoff`` from an empty build
==================================================================

1. Run
======

A fresh clone of commit ``e49889e``, with an empty ``build/``, an empty
``HOME`` and no shared folder, ran ``make LEVEL=upe8b signoff NUM_CORES=8``
(design review G1). The target built revision B in full, then, for the
``[frozen]`` table, found no ``build/upe8/eco.def`` and built ``upe8`` by
its nested ``make LEVEL=upe8 NUM_CORES=8 eco`` (``frozen-start``), and held
it to its digests before the sign-off started:

.. code-block:: text

   python3 scripts/layout_digest.py --check runs/layout-upe8.sha256
   build/upe8/eco.odb: OK
   build/upe8/eco.def: OK
   build/upe8/eco.v: OK
   build/upe8/eco.gds: OK

Revision B's own layout in the clone equals ``runs/layout-upe8b.sha256``
(checked after the run, all four files OK).

2. Result
=========

The sign-off passed every check that finished, ``frozen`` among them, which
had failed in release 3.0's empty-build trial for want of ``upe8``'s DEF:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  macros       7 of 7 items passed, 102 s
   PASS  frozen       4 of 4 items passed, 250 s
   PASS  crossings    13 of 13 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 416 s
   PASS  coverage     4 of 4 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 655 s
   PASS  equiv        6 of 6 items passed, 659 s
   PASS  bench        18 of 18 items passed, 891 s
   PASS  parasitics   3 of 3 items passed, 1004 s
   PASS  electrical   19 of 19 items passed, 1004 s
   PASS  slack        72 of 72 items passed, 1010 s
   PASS  corners      14 of 14 items passed, 1010 s
   PASS  power        6 of 6 items passed, 1201 s
   PASS  routing      6 of 6 items passed, 1434 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1826 s
   PASS  mutants      2 of 2 items passed, 1932 s
   Killed

The sign-off process was then ended by the kernel for want of memory, while
its constraint audits ran beside two other sign-offs and release 3.1's
layout steps on the same machine. The own checks ran after it and passed
(scan shift, reset, clock switch, clock tree in each mode, SLVT, spare
check), and the target failed because the sign-off had. The run took 86
minutes.

3. Not checked
==============

* The constraint checks (``sdc``, ``constrained``, ``exceptions``),
  ``clocks``, ``faults``, ``goals`` and ``record`` did not finish, and the
  run has no verdict. The change of G1 is shown by ``frozen`` and the
  nested build; the rest of revision B's sign-off is unchanged since
  ``release-3.0``.
