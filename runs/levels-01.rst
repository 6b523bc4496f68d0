.. ===========================================================================
.. runs/levels-01.rst : both levels in one checkout, upe unchanged
.. ===========================================================================

=====================================================
levels-01: both levels in one checkout, upe unchanged
=====================================================

1. Run
======

The flow, hand-off and check scripts were changed to take the level
(``make LEVEL=upe8``), and both levels were built side by side in one
checkout, each in its own build folder with the router's work folder inside
it (``build/upe/flow``, ``build/upe8/flow``). The 7-bank block was then
synthesized again and laid out from the floorplan through the ECO stage
with the changed scripts, at 6 threads (12.7 minutes), while the 8-bank
level ran its own flow at 8 threads.

2. Release 1.x unchanged
========================

The 7-bank netlist equals release 1.1's byte for byte, and the check fails
on a copy with one changed byte.

::

    $ make LEVEL=upe netlist-checksum
    build/upe/synth/upe.v: OK
    $ make LEVEL=upe netlist-checksum-test
    build/upe/synth/upe.v: FAILED

The rebuilt layout after the ECO stage equals release 1.1's: database, DEF
and netlist byte for byte, and the GDS record for record once the dates of
its library and structure records are blanked. ``runs/layout.sha256`` holds
these digests, and ``make layout-checksum`` also passed on the files of the
release 1.1 build itself.

::

    $ make LEVEL=upe layout-checksum
    build/upe/eco.odb: OK
    build/upe/eco.def: OK
    build/upe/eco.v: OK
    build/upe/eco.gds: OK
    $ make LEVEL=upe layout-checksum-test
    build/upe/eco.gds: FAILED

The ECO stage read the same slacks as in release 1.1 (func_a setup
+32.9 ps, hold +1.97 ps at FF), and the own checks passed on the rebuilt
layout with the figures of release 1.0 (skew 42.9 ps, insertion 245.6 ps,
SLVT 4.7 % of 59,327 cells, 32 chains flushed).

3. Level of the testbench
=========================

The bench takes its top and bank count from the description's defines and
stops unless the ID register reads that count. Built at 8 banks against the
7-bank top it fails at once, which ``make bench-level-test`` requires:

::

    BENCH FAIL ID reads status 0 data 55504507, so 7 context banks where the level has 8

``make level-rtl-check`` confirms that ``rtl/upe8.sv`` is what
``scripts/derive_level.py`` writes from ``rtl/upe.sv``.

The hand-off views were written again from the rebuilt layout with the
changed scripts (``make LEVEL=upe handoff-views``, 14.4 minutes, now into
``build/upe/handoff``). The LEF, netlist, constraints, firmware header
and six timing models equal release 1.1's byte for byte, and the GDS and
SPEF differ only in their dates.

4. Not checked
==============

The model check itself was not run again on these views, and the whole
sign-off of ``upe`` was not run again with the changed configuration (the
drop sources now included from ``signoff/upe.power.toml``, which holds the
same points). The derivative has no hand-off views yet.
