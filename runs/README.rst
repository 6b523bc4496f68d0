.. ===========================================================================
.. runs/README.rst : table of implementation runs
.. ===========================================================================

===============
Run records
===============

Every run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Timing is func_a at
the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and 30 ps of uncertainty,
read by ``flow/report_timing.tcl``, and hold is read at the fast corner
(FF, 0.77 V, 25 C) in a session of its own. Before the clock tree the clocks
are ideal and the wires are estimated from placement. Behind the tree the
clocks are propagated, and routed wires are extracted. WNS is the worst
slack, so a met run shows a positive figure. Overflow counts the global
routing edges that are short of tracks. A dash means that the figure does
not exist at that stage.

=========== ================== ======== ======== ========= ======== === ==========================
Run         Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (cells + macros, um2)
=========== ================== ======== ======== ========= ======== === ==========================
place-01    detailed placement -114.0   -803.2   \-        \-       \-  12,059 + 11,938
place-02    detailed placement +21.8    0.0      \-        \-       \-  11,038 + 10,534
cts-01      clock tree         +2.3     0.0      +6.0      \-       \-  12,319 + 10,534
cts-02      clock tree         +2.7     0.0      +5.4      \-       \-  12,046 + 10,534
route-01    GDS                +8.9     0.0      -1.0      0        0   11,972 + 10,534
route-02    GDS                +17.6    0.0      -7.8      0        0   12,012 + 10,534
signoff-01  whole sign-off     +17.6    0.0      -7.8      0        0   12,012 + 10,534
signoff-02  whole sign-off     +17.6    0.0      -7.8      0        0   12,012 + 10,534
cts-03      clock tree         \-       \-       \-        \-       \-  hold endpoint classes
route-03    GDS                +10.8    0.0      -6.7      0        0   11,466 + 10,534
eco-01      ECO on route-03    +32.9    0.0      +2.0      \-       0   11,476 + 10,534
release-1.0 whole sign-off     +32.9    0.0      +2.0      0        0   11,476 + 10,534
release-1.1 whole sign-off     +32.9    0.0      +2.0      0        0   11,476 + 10,534
levels-01   ECO, both levels   +32.9    0.0      +2.0      0        0   11,476 + 10,534
release-2.0 whole sign-off     +32.9    0.0      +2.0      0        0   11,476 + 10,534
release-2.1 whole sign-off     +32.9    0.0      +2.0      0        0   11,476 + 10,534
release-3.0 whole sign-off     +32.9    0.0      +2.0      0        0   11,476 + 10,534
=========== ================== ======== ======== ========= ======== === ==========================

The derivative ``upe8`` (8 banks, 17 SRAMs) has runs of its own, read the
same way.

================ ================== ======== ======== ========= ======== === ==========================
Run              Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (cells + macros, um2)
================ ================== ======== ======== ========= ======== === ==========================
upe8-synth-01    floorplan, drop    \-       \-       \-        \-       \-  11,215 + 11,938 at scan size
upe8-place-01    clock tree         +9.6     0.0      -0.7      \-       \-  12,187 + 11,938
upe8-route-01    ECO after GDS      +37.9    0.0      +2.0      0        0   12,275 + 11,938
upe8-signoff-01  whole sign-off     +37.9    0.0      +2.0      0        0   12,291 + 11,938
release-2.0      whole sign-off     +37.9    0.0      +2.0      0        0   12,291 + 11,938
release-2.1      whole sign-off     +37.9    0.0      +2.0      0        0   12,291 + 11,938
release-3.0      whole sign-off     +37.9    0.0      +2.0      0        0   12,291 + 11,938
================ ================== ======== ======== ========= ======== === ==========================

ECO 1 of ``upe8`` (``upe8_eco1``) was made on a copy of release 2.0's
database, read the same way.

==================== ================== ======== ======== ========= ======== === ==========================
Run                  Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (cells + macros, um2)
==================== ================== ======== ======== ========= ======== === ==========================
upe8_eco1-01         ECO stage          +36.6    0.0      +1.6      \-       0   12,298 + 11,938
upe8_eco1-signoff-01 whole sign-off     +36.6    0.0      +1.7      0        0   12,298 + 11,938
release-2.1          whole sign-off     +36.6    0.0      +1.7      0        0   12,298 + 11,938
upe8_eco1-signoff-02 whole sign-off     +36.6    0.0      +1.7      0        0   12,298 + 11,938
release-3.0          whole sign-off     +36.6    0.0      +1.7      0        0   12,298 + 11,938
upe8_eco1-signoff-03 whole sign-off     +36.6    0.0      +1.7      0        0   12,298 + 11,938
==================== ================== ======== ======== ========= ======== === ==========================

``upe8_eco1-signoff-02`` and ``-03`` built ``upe8`` and the ECO from an
empty build folder and signed it off; the first attempt of ``-02`` stopped
at the ECO's timing read. Its layout's digests equal ``upe8_eco1-01``'s, so its figures are
that layout's.

Revision B of ``upe8`` (``upe8b``: ECO 1's function, spare cells and
revision ties) is a full build on ``upe8``'s outline, read the same way.

==================== ================== ======== ======== ========= ======== === ==========================
Run                  Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (cells + macros, um2)
==================== ================== ======== ======== ========= ======== === ==========================
upe8b-01             ECO after GDS      +27.3    0.0      +0.2      \-       \-  12,488 + 11,938
upe8b-signoff-01     whole sign-off     +27.3    0.0      +0.2      0        0   12,488 + 11,938
release-3.0          whole sign-off     +27.3    0.0      +0.2      0        0   12,488 + 11,938
==================== ================== ======== ======== ========= ======== === ==========================

Revision B1 of ``upe8`` (``upe8b1``: ``SOURCE_SPREAD`` and ``REVISION`` 3)
is a metal-only change on revision B's database, read the same way. Its
cells and their area are revision B's.

==================== ================== ======== ======== ========= ======== === ==========================
Run                  Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (cells + macros, um2)
==================== ================== ======== ======== ========= ======== === ==========================
upe8b1-01            ECO after GDS      +26.3    0.0      +0.2      \-       \-  12,488 + 11,938
==================== ================== ======== ======== ========= ======== === ==========================

The RTL with its mends at clock and reset boundaries was built again in
full for ``upe``, ``upe8`` and revision C of ``upe8`` (``upe8c``: revision
B1's function with ``REVISION`` 4), read the same way.

======================= ================== ======== ======== ========= ======== === ==========================
Run                     Stage reached      WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (cells + macros, um2)
======================= ================== ======== ======== ========= ======== === ==========================
mends-01, upe           ECO after GDS      +37.2    0.0      +1.6      0        0   11,398 + 10,534
mends-01, upe8          ECO after GDS      +33.8    0.0      +1.9      0        0   12,278 + 11,938
mends-01, upe8c         ECO after GDS      +38.2    0.0      +1.7      0        0   12,421 + 11,938
mends-signoff-01, upe   whole sign-off     +37.2    0.0      +1.6      0        0   11,398 + 10,534
mends-signoff-01, upe8  whole sign-off     +33.8    0.0      +1.9      0        0   12,278 + 11,938
mends-signoff-01, upe8c whole sign-off     +38.2    0.0      +1.7      0        0   12,421 + 11,938
======================= ================== ======== ======== ========= ======== === ==========================

``mends-figures-01`` records the figures of the integration notes that
``make notes-figures`` read from these layouts and their sign-off outputs.

``upe8-place-01`` read -29.2 ps at detailed placement, before the tree.
``levels-01`` rebuilt the 7-bank layout with the scripts that take the
level, equal to release 1.1's.

In signoff-01 and signoff-02 the sign-off command read +39.0 ps of setup slack and +1.8 ps
of hold slack on the same layout. The route-02 record explains the
difference. The eco-01 figures are those of the ECO stage's own timing,
which reads the layout as sign-off does, so its setup and hold equal
sign-off's. From release-1.0 on, the figures are sign-off's. release-1.1
rebuilt the layout of release-1.0 equal byte for byte and changed the
timing models only. release-2.0 built both levels from one clean run, each
layout equal to its recorded one, and signed off both.

The pictures are written by ``make place``, ``make route`` and ``make final``
(``flow/picture.tcl``) into ``build/LEVEL/`` and reduced for this folder with
ImageMagick (``convert final.png -resize 1000x -strip -colors 64``).
