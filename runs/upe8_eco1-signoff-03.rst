.. ===========================================================================
.. runs/upe8_eco1-signoff-03.rst : ECO 1 of upe8 signed off from an empty build folder, after release 3.0
.. ===========================================================================

=================================================================================
upe8_eco1-signoff-03: ECO 1 of upe8 from an empty build folder, after release 3.0
=================================================================================

1. Run
======

The new user's path of ``upe8_eco1-signoff-02`` was run again after
release 3.0, so that its logs could be read: the repository was cloned at
commit ``c211d72`` into an empty folder, and ``make LEVEL=upe8_eco1 signoff
NUM_CORES=8`` was run there with an empty ``build/``, an empty ``HOME`` and
no shared folder. It ended with exit status 0 after 59 minutes, from
15:47:29 to 16:46:23, beside a CI run for most of that time.

============================= ======== ==================================================
Step                          End      Content
============================= ======== ==================================================
``upe8`` (nested make)        15:53:01 synthesis and layout of ``upe8`` through its ECO
                                       stage, held to ``runs/layout-upe8.sha256``
ECO stage of ``upe8_eco1``    16:00:30 copy, synthesis of the patched sources, cones,
                                       patch, route, timing
whole sign-off                16:45:49 ``signoff run -j 8 signoff/upe8_eco1.toml``
own checks                    16:46:23 scan shift, reset, clock switch, clock tree, SLVT
============================= ======== ==================================================

The ECO's target found ``build/upe8/eco.odb`` missing and built it first
(``make --no-print-directory LEVEL=upe8 NUM_CORES=8 eco``), then checked it
before taking its copy:

::

    build/upe8/eco.odb: OK
    build/upe8/eco.def: OK
    build/upe8/eco.v: OK
    build/upe8/eco.gds: OK

The ECO's own layout, checked afterwards in the same clone with
``python3 scripts/layout_digest.py --check runs/layout-upe8_eco1.sha256``:

::

    build/upe8_eco1/eco.odb: OK
    build/upe8_eco1/eco.def: OK
    build/upe8_eco1/eco.v: OK
    build/upe8_eco1/eco.gds: OK

2. Verdict
==========

::

    PASS  frozen       7 of 7 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  slack        72 of 72 items passed, 466 s
    PASS  bench        18 of 18 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 1357 s
    PASS  sdc          32 of 32 items passed, 2552 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       6 faults are planted only at a release; no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS upe8_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The goals read ``cells_added 88 (at most 88)``, ``cells_removed 15 (at
most 15)``, ``cells_moved 0 (at most 0)`` and ``nets_rerouted 249 (at most
249)``. Lock is not applicable without a shared folder, and faults outside
a release. The own checks passed: scan shift through 32 chains, control
outputs known after reset (RTL and netlist), clock switch phases of at
least 500 ps, ``clk_core`` skew 39.1 ps and insertion 257.1 to 257.2 ps
over 22,038 sinks, SLVT 6.5 % of 63,494 cells. The figures equal those of
``release-3.0`` for ``upe8_eco1``.
