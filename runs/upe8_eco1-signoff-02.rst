.. ===========================================================================
.. runs/upe8_eco1-signoff-02.rst : sign-off of ECO 1 of upe8 from an empty build folder
.. ===========================================================================

=====================================================================
upe8_eco1-signoff-02: ECO 1 of upe8 signed off from an empty build
=====================================================================

1. Run
======

A new user's path was tried: the repository was cloned into an empty
folder, and ``make LEVEL=upe8_eco1 signoff NUM_CORES=8`` was run there with
an empty ``build/``, an empty ``HOME`` and no shared folder. Before the
change of this job, at release 2.1's commit, the same command had stopped
at once with ``No rule to make target 'build/upe8/eco.odb', needed by
'build/upe8_eco1/start.odb'``.

============ ========= ================================================================
Attempt      Commit    Result
============ ========= ================================================================
first        1843386   stopped at the ECO stage's first timing read: the flow was given
                       ``LEVEL=upe8_eco1`` and looked for ``flow/levels/upe8_eco1.mk``,
                       which does not exist, since an ECO has its frozen level's
                       settings
second       1159832   exit status 0 in 63 minutes from 08:49 to 10:12 (both attempts
                       together); ``upe8`` built, then ECO 1 and its whole sign-off
============ ========= ================================================================

After the first attempt the flow takes an ECO's frozen level as its level
(``FLOW_LEVEL`` in the Makefile). In the second attempt the ECO's target
built ``upe8``'s synthesized netlist and database by a nested make, since
they were missing, checked them against ``runs/layout-upe8.sha256`` and
only then took the copy (``eco/layout.mk``). The lines read from the run
during it:

::

    build/upe8/eco.odb: OK   build/upe8/eco.def: OK   build/upe8/eco.v: OK   build/upe8/eco.gds: OK
    build/upe8_eco1/eco.odb: OK   build/upe8_eco1/eco.def: OK   build/upe8_eco1/eco.v: OK   build/upe8_eco1/eco.gds: OK
    SIGNOFF PASS upe8_eco1: 29 passed
    own checks: all passed

With no shared folder, the lock check of the sign-off was not applicable.
The goal ``nets_rerouted`` was 249, the figure of the signed-off layout.
The logs of this run went with the machine that ran it. Release 3.0 made
the same path again: its views step of ``upe8_eco1`` runs before
``upe8``'s and builds ``upe8`` itself (``runs/release-3.0.rst``).
