.. ===========================================================================
.. eco/README.rst : changes carried after a freeze
.. ===========================================================================

==========
ECO folder
==========

1. Use
======

The RTL in ``rtl/`` is the function of ``upe`` and ``upe8``. The changes
that ``upe8`` took after its freeze are kept here as patches, applied in
order to a copy of ``rtl/``, ``model/`` and ``tb/`` inside the build folder
of revision C (``upe8c``, ``sources.mk``), which is built in full by the
flow on ``upe8``'s outline with the spare cells (``flow/levels/upe8c.mk``).
Revision C therefore carries every change below, and the RTL fixes that
every design shares stand in ``rtl/`` itself.

============================ ==================================================
File                         Content
============================ ==================================================
``sources.mk``               patched copy of ``rtl/``, ``model/`` and ``tb/`` in
                             ``build/upe8c/src`` (``make upe8c-sources``)
``upe8_eco1.patch``          ECO 1 of ``upe8``: reflective QoS and ``REVISION``
``upe8b.patch``              revision B of ``upe8``, on top of ECO 1: the
                             revision tie wrapper ``upe_revision_ties`` in the
                             ring node (``REVISION`` 2), and the bench and
                             model reading the expected value from the
                             design description
``upe8b1.patch``             revision B1 of ``upe8``, on top of revision B:
                             ``SOURCE_SPREAD`` (bit 8 of ``OUTER_TTL``),
                             ``REVISION`` 3, the model and the bench's
                             ``source_spread`` run
``upe8c.patch``              revision C of ``upe8``, on top of revision B1:
                             ``REVISION`` 4
``bench.mk``                 bench runs of ECO 1, revision B and revision B1
                             on their patched and on the earlier RTL
``layout.mk``                functional ECO stage, hand-off additions and
                             picture
``metal.mk``                 metal-only ECO stage on a copy of revision B's
                             database, mapping plot and path reads
============================ ==================================================

ECO 1 (``upe8_eco1``), a functional ECO on ``upe8``'s database, revision B
(``upe8b``), a full build, and revision B1 (``upe8b1``), a metal-only ECO
on revision B's database, were made and signed off on the RTL before its
fixes at clock and reset boundaries, and their layouts need that RTL.
``bench.mk``, ``layout.mk``, ``metal.mk`` and their scripts
(``flow/eco_patch.tcl``, ``flow/eco_metal*.tcl``, ``scripts/eco_cones.py``,
``scripts/eco_wires.py``) are therefore outside the build and CI. They run
at commit ``0d9a460``, whose ``Makefile`` declares those designs, and
sections 2 and 3 describe them as they run there.

2. Carrying a change
====================

At commit ``0d9a460`` a functional ECO is carried in the steps below. ECO 1 of ``upe8`` serves as the
example, and its figures stand in ``runs/upe8_eco1-01.rst``.

1. Write the change against the frozen sources, RTL, reference model and
   bench together, and save it as ``eco/<design>.patch`` for ``patch -p1``
   from the project's root (``diff -ruN`` of two copies, without dates).
   ``upe8_eco1.patch`` changes ``upe_header_build``, ``upe_ring_node``, the
   model and the bench, which gains the ``rqi_revision`` run
   (``tb/README.rst``, section 2.3).
2. Add the design description (``designs/<design>.json``), which names the
   patched copy under ``build/<design>/src``, and the design to
   ``ECO_PATCHES`` in ``sources.mk``. In the ``Makefile``, the design gets
   its description, its ``LEVEL_TOP`` (the frozen level) and its layout
   record.
3. Give the change a bench run that fails with its own lines on the released
   RTL and passes on the patched RTL, and run both in CI (``bench.mk``,
   ``make ci-eco``).
4. Run the ECO stage, ``make LEVEL=<design> eco`` (``layout.mk``). When
   the frozen level's database or synthesized netlist is missing, as in an
   empty ``build/``, it builds them first by a nested ``make
   LEVEL=<level> eco`` and ``synth``. It copies ``build/<level>/eco.*``
   after checking them against the level's recorded digests, synthesizes the patched sources with the released
   synthesis script, and compares the two netlists register by register,
   by a proof of the equivalence checker (``netlist_difference`` in
   ``tools/synth.mk``) and by random values (``scripts/eco_cones.py``). The
   proof is needed: random values never meet a wide compare such as a
   register address, and the first layout of ECO 1 lacked its
   ``REVISION`` path for that reason. Gates inside the instances whose RTL
   the patch touches (``ECO_CHANGED`` in ``layout.mk``) are always copied. The cones whose fan-in differs are copied
   into the database and the gates left without a load are removed
   (``flow/eco_patch.tcl``). Every start cell is locked while the new cells
   are placed into the sites of the fill that gives way, and set back to
   placed before anything is written. A new flip-flop takes the nearest leaf
   of the clock gate that the synthesized netlist puts it behind and joins
   the scan chain that passes that leaf. The changed nets are routed again,
   antennas are checked and repaired, fill is placed, and the reports, GDS,
   DEF and chain listing are written from the patched database. The stage
   then times the layout in every mode and corner as the released ECO stage
   does, and fails if an end still misses.
5. Record the layout's digests (``runs/layout-<design>.sha256``) and check
   that a rebuild from an empty folder gives them again
   (``make LEVEL=<design> layout-checksum``).
6. Sign the design off with ``signoff/<design>.toml``, which includes the
   frozen level's limits and power configuration, names the patched
   synthesized netlist and the ECO stage's DEF and GDS, and holds the
   ``[frozen]`` table. That table starts at the start DEF, keeps ports,
   pins, pin order, outline, placement and clock tree, and lists by name
   each removed cell and each added flip-flop with its reason. The
   configuration's own goals bound the cells added and removed, the start
   cells moved (none) and the nets rerouted. Every fault's build and
   command name the design's own build folder.
7. Write the hand-off views (``make LEVEL=<design> handoff``). Their LEF
   must equal the one that the frozen level handed off
   (``make LEVEL=<design> handoff-lef-check``), and the firmware header of
   the change joins the folder.

3. Metal-only change
====================

At commit ``0d9a460`` revision B1 (``upe8b1``) is declared an ECO of revision B
(``ECO_FROM.upe8b1``) of the metal kind (``ECO_KIND.upe8b1``), so the
``Makefile`` includes ``metal.mk`` in place of ``layout.mk``. Its sources are
revision B's with ``upe8b1.patch`` on top (``PATCHES.upe8b1``), and
synthesis of that copy gives the netlist that equivalence proves the
mapping against. No cell is added, removed, resized or moved. The stage
(``make LEVEL=upe8b1 eco``, ``runs/upe8b1-01.rst``) runs in the steps below.

1. Copy ``build/upe8b/eco.*``, built by a nested ``make LEVEL=upe8b eco``
   when missing and held to ``runs/layout-upe8b.sha256``, and time it.
2. Map the change onto unused spares (``flow/eco_metal.tcl``). The mapping
   table names each role with its kind and the instance or role that it is
   taken nearest to. The script moves pins between nets, writes the mapping
   that the spare check reads (``mapping.tsv``) and a table of every pin
   that joins, leaves or stays on a changed net (``changes.tsv``).
3. Cut back the wires that led only to pins that left a net, never on M6 or
   above (``scripts/eco_wires.py prune``).
4. Route in a scratch session from the cut DEF, on M2 to M5
   (``ECO_ROUTE_LAYERS``), with every other wire held as special wiring
   (``flow/eco_metal_route.tcl``). Changed nets without wire on a held
   layer are routed again whole; the others keep their wire and take a
   branch from their old pin nearest the new pin.
5. Splice the new wiring into the cut DEF and check it against the start:
   no net may change its M1 wires or its wiring on M6 and above, and no net
   outside the change table may change at all (``eco_wires.py splice`` and
   ``held``).
6. Read the spliced DEF back and stop on any open, short or spacing fault
   but the held stubs' dead ends (``flow/eco_metal_load.tcl``), then make
   the reports, the GDS, the DEF and the netlist from it, write the chain
   listing again (it must equal revision B's) and time the result.

``make LEVEL=upe8b1 eco-paths`` reads the worst paths through the merge
pins that moved, before and after, and ``make LEVEL=upe8b1 eco-picture``
draws the changed nets and the spares that joined them.

4. Repair without a functional change
=====================================

The released ECO stage (``make eco``, ``flow/eco.tcl``) repairs what the
routed database of a level still misses on sign-off's parasitics, and keeps
the layout as it is when nothing misses. It stays as released and is not
used for a functional change.
