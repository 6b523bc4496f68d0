.. ===========================================================================
.. eco/README.rst : changes applied to the frozen layout
.. ===========================================================================

==========
ECO folder
==========

1. Use
======

A change that is asked for after the freeze is kept here as a patch, and
the frozen design's RTL and scripts stay as they are, so that ``make``
still rebuilds the frozen database. The folder holds no patch yet.

2. Steps
========

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs whatever the routed
database still misses on sign-off's parasitics. For a later change it is
run on a copy of the frozen database, in a build folder of its own:

1. Copy ``build/upe/eco.odb`` and ``eco.def`` (or ``final.*``) to the new
   folder.
2. For a functional change, apply the RTL patch from this folder to a copy
   of the sources, synthesize it, and bring the changed cones into the
   copied database. For a metal-only change, make the edit on the copied
   database.
3. Run ``make eco ECO_INPUT=<copy without extension>`` with ``BUILD`` set
   to the new folder, which times the copy as sign-off does, repairs hold,
   setup and limits, and routes incrementally.
4. Sign the result off with a configuration of its own that includes the
   same limits and a ``[frozen]`` table.
