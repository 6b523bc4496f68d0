.. ===========================================================================
.. runs/upe8b-signoff-01.rst : first whole sign-off of revision B of upe8
.. ===========================================================================

=========================================================
upe8b-signoff-01: first whole sign-off of revision B
=========================================================

1. Run
======

The layout of ``upe8b-01`` was signed off whole, outside a release, with
``signoff run -j 8 signoff/upe8b.toml --record --out
build/signoff/upe8b/whole`` from 10:39 to 11:27, on the sources of commit
``c3a59d3``, and its own checks were run after it with ``make LEVEL=upe8b
-k own-checks`` at commit ``8b74fbc``. The figures that ``--record`` wrote
are the ``upe8b`` rows of ``runs/signoff.csv``. The logs of this run went
with the machine that ran it; the lines below were read from them during
the run.

::

    SIGNOFF PASS upe8b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All four items of ``frozen`` passed against ``build/upe8/eco.def``:
ports, pins, pin order and outline equal ``upe8``'s. ``coverage`` passed
its four items with ``upe_revision_ties`` excluded, ``bench`` 18 of 18,
and ``equiv``, ``structure``, ``slack``, ``ir`` and the electrical checks
passed with no entry for the spares. ``faults`` and ``record`` are judged
only under ``--release``, so the faults of ``signoff/upe8b.toml`` were not
planted in this run; release 3.0 plants them.

2. Figures
==========

From ``runs/signoff.csv``, beside ``upe8``'s rows of release 2.1:

===================== =========== ===========
Figure                ``upe8``    ``upe8b``
===================== =========== ===========
setup slack (ps)      +37.9       +27.3
hold slack (ps)       +2.0        +0.2
power (mW)            145.4       146.3
synthesized cells     53,139      53,130
cell area (um2)       12,290.9    12,487.8
die area (um2)        45,486.1    45,486.1
wire length (um)      898,374     896,907
timed endpoints       142,608     143,136
latency (cycles)      8           8
egress (Gb/s)         1,024       1,024
===================== =========== ===========

The cell area grew by 196.9 um2, of which 160 um2 are the spare
clusters; the rest (hold buffers, tree and repair) was not broken down.
Power grew by 0.85 mW.

3. Own checks
=============

``make LEVEL=upe8b -k own-checks`` passed every check:

::

    scan shift        32 chains, longest 715 flip-flops
    reset             four-state reset check passed
    clock switch      phases of at least 500 ps
    clock tree        clk_core skew 45.4 ps, insertion 265.9 ps (266.0 ps in shift), 22,206 sinks
    threshold voltage SLVT 8.1 % of the cells
    utilization       54.8 %, 65,296 cells
    spare check       PASS (upe8b-01, section 4)

4. Not run
==========

The model check of the hand-off timing models (``make LEVEL=upe8b
check-models``) was started after the own checks and was cut off when the
machine stopped, before it reported. Release 3.0 ran it.
