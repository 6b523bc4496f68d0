.. ===========================================================================
.. runs/upe8-route-01.rst : upe8 routing, GDS and ECO stage
.. ===========================================================================

==========================================
upe8-route-01: routing, GDS and ECO stage
==========================================

1. Run
======

The clock-tree database of run ``upe8-place-01`` was routed globally and in
detail, filled and streamed to GDS, and the ECO stage then timed it in
every mode and corner as sign-off does and repaired it
(``make LEVEL=upe8 global_route route final eco``, 8 threads,
12.5 minutes).

.. image:: upe8-route-01-small.png
   :width: 600

The picture shows the two macro rows with bank 7 at the north-east site,
the north gap over the address table with its pins, the ingress table at
the west and the merge at the east of the band between the rows.

2. Routing
==========

Global routing ended with no gcell edge short of tracks. It used 29.6 % of
the M2 to M7 resource, against 29.4 % in ``upe``, with 1,305 tracks of
local overflow that detailed routing absorbed (251 in ``upe``). Detailed
routing left no violation.

::

    Overflow: 1305 tracks on 1291 gcell edges, 0 edges short of tracks.
    Tightest area (157.3, 79.8) (159.6, 82.1) um: 108% of what detailed routing can fill; 0.4% of the die is above 100%.
    Total wirelength: 1055876 um

The router read func_a setup at +13.8 ps after routing and hold at
-9.7 ps at FF.

3. ECO stage
============

The ECO stage found 267 hold ends and no setup end, slew or capacitance
violation, repaired them with delay cells on the routed database and
routed the changed nets again without a violation. Its timing after the
repair, in ps:

::

    mode     corner     setup in      hold in    setup out     hold out
    func_a   slow         +37.91        +5.33       +37.91       +11.41
    func_a   typ         +159.22        +1.40      +159.29        +5.76
    func_a   fast        +227.90        -5.87      +227.90        +1.98
    func_b   slow        +349.91        +5.33      +349.91       +11.41
    shift    slow        +522.23        +5.33      +522.23       +11.41
    shift    fast        +713.98        -5.87      +713.98        +1.98
    after the ECO: 0 failing ends, 0 slew or capacitance violations

The routed block has 63,421 cells without taps or fill, with 6.5 % SLVT.

4. Not checked
==============

The router's own hold figure is not sign-off's (``tools/README.rst``,
section 3). DRC and LVS beyond the router's are left to sign-off, run
``upe8-signoff-01``.
