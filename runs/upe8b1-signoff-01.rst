.. ===========================================================================
.. runs/upe8b1-signoff-01.rst : revision B1 signed off from an empty build
.. ===========================================================================

====================================================================
upe8b1-signoff-01: ``make LEVEL=upe8b1 signoff`` from an empty build
====================================================================

1. Runs
=======

Two fresh clones, each with an empty ``build/``, an empty ``HOME`` and no
shared folder, ran ``make LEVEL=upe8b1 signoff NUM_CORES=8``. Neither
reached a verdict, and both are recorded here.

============ ========= =============================================================
Clone        Commit    Result
============ ========= =============================================================
first        3073542   layout built, sign-off failed on missing sources, 25 minutes
second       e768400   layout built, sign-off stopped by hand after 18 minutes
============ ========= =============================================================

In both, the ECO stage found no revision B database and built it by its
nested ``make LEVEL=upe8b NUM_CORES=8 eco`` (synthesis of revision B's
patched copy, the full flow with the spare cells and the released ECO
stage), held it to ``runs/layout-upe8b.sha256`` (all four files OK) and made
the metal-only change on its copy. The layout came out equal to
``runs/layout-upe8b1.sha256`` in both clones:

.. code-block:: text

   build/upe8b1/eco.odb: OK
   build/upe8b1/eco.def: OK
   build/upe8b1/eco.v: OK
   build/upe8b1/eco.gds: OK

So the layout of ``upe8b1-01`` rebuilds equal from committed files at 8
threads, also through the nested build of revision B.

2. First clone
==============

The stage made the layout but not the patched sources of ``upe8b1`` or
their synthesized netlist, since no rule of ``eco/metal.mk`` needed them,
and the sign-off stopped on every check that reads them:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/upe8b1/src/model/upe_model.sv
   ERROR equiv        0 of 1 items passed, 76 s
           error run: files.synth: there is no file build/upe8b1/synth/upe8.v

Commit ``e768400`` makes ``eco`` of a metal-only ECO depend on the
synthesized netlist, and so on the patched copy. The checks that read only
the layout passed in that run: placement, grid, structure, ``frozen``,
macros, LVS and the own checks, the spare check among them (30 used as
mapped, 1,216 unused, revision 3).

3. Second clone
===============

With the fix, the patched copy and ``build/upe8b1/synth/upe8.v`` were made
before the sign-off, which passed placement, size, structure, grid, design,
``frozen`` (18 of 18), macros, LVS, crossings and bench. The run was then
stopped by hand, because the machine's memory was nearly full with it, the
constraint audit of another sign-off and release 3.1 running at once. The
checks that were running when it stopped report the stop
(``openroad exited with -15``) and carry no verdict. The whole sign-off of
``upe8b1`` is the one of ``release-3.1``, whose views step also builds
revision B by ``upe8b1``'s nested make from an empty ``build/``.

4. Not checked
==============

* Neither run gave a sign-off verdict, so ``make LEVEL=upe8b1 signoff``
  from an empty ``build/`` is shown to build and check everything that
  ``signoff/upe8b1.toml`` names up to the point where the second run was
  stopped, not to pass.
