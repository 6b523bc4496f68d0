.. ===========================================================================
.. runs/README.rst : table of implementation runs
.. ===========================================================================

===============
Run records
===============

Every run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Timing is func_a at
the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and 30 ps of uncertainty,
read by ``flow/report_timing.tcl``. Before the clock tree the clocks are
ideal and the wires are estimated from placement. A dash means that the
figure does not exist at that stage.

========= ======================= ======== ======== ====== ======== ===== ============================
Run       Stage reached           WNS (ps) TNS (ps) Hold   Overflow  DRC   Area (cells + macros, um2)
========= ======================= ======== ======== ====== ======== ===== ============================
place-01  detailed placement      -114.0   -803.2   \-     \-        \-    12,059 + 11,938
place-02  detailed placement      +21.8    0.0      \-     \-        \-    11,038 + 10,534
========= ======================= ======== ======== ====== ======== ===== ============================

The pictures are written by ``make place`` (``flow/picture.tcl``) into
``build/upe/place.png`` and reduced for this folder with ImageMagick
(``convert place.png -resize 1000x -strip -colors 64``).
