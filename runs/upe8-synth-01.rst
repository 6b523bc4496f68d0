.. ===========================================================================
.. runs/upe8-synth-01.rst : upe8 synthesis, outline and floorplan drop
.. ===========================================================================

====================================================
upe8-synth-01: synthesis, outline and floorplan drop
====================================================

1. Run
======

The current RTL was synthesized at 8 banks as ``upe8``
(``make LEVEL=upe8 synth``, top ``rtl/upe8.sv`` written from ``rtl/upe.sv``).
The floorplan stage then derived the outline by the specification's rule,
with no outline given, and the drop was estimated on the detailed placement
of that outline before it was fixed in ``flow/levels/upe8.mk``.

2. Synthesis
============

The netlist has 53,139 cells, 22,376 of them registers, with 3.6 % SLVT.
Synthesis's own layout estimate met 1.0 GHz with 4 ps to spare, its latest
path running from ``s_axis_tuser[17]`` to ``u_ingress.pending``, as at
7 banks. The counts by unit stand in section 12.1 of the specification.
The same scripts gave the 7-bank netlist byte for byte equal to release
1.1's (``make netlist-checksum``).

3. Outline
==========

The floorplan log gives the derivation below. Flip-flops are counted at
the size of their scan twins.

::

    Floorplan: cells 11214.6 um2 (22340 flip-flops at scan size), macros 11938.1 um2
    Floorplan: 52 % of core, core 231.174 x 192.780 um (ratio 1.199), die 233.334 x 194.940 um
    Macros: 8 banks in 4 columns, 12.17 um between groups, address table at x 108.31

The die is 233.334 x 194.940 um (45,486.1 um2), about 9 % larger than
``upe``'s 41,558.7 um2. The floorplan check passed at the floorplan and at
global placement, with its bank and pin counts taken from the design.

::

    PASS  utilization            52.4 % of a 231.2 x 192.8 um core (floorplan)
    PASS  pins                   2726 ports on their edges and layers (140 top, 1183 right, 220 bottom, 1183 left), 15 buses in bit order
    PASS  macro orientation      8 facing pairs and 17 SRAMs with 8.0 um channels, rows as planned
    PASS  north gap              140 pins in the 37.1 um gap of the north row
    PASS  clock mux              clk_core root within 5.0 um of the die centre

4. Bump phase and drop
======================

Sign-off's drop needs the routed netlist and its workload, so the outline
was judged by ``make drop-estimate``: the detailed placement, cells at the
timer's power at SS with its default activity, every SRAM at 4 mW, and
each rail fed at the bump points that ``flow/bumps.tcl`` writes. The same
script was run on release 1.0's placement of ``upe`` for comparison. The
worst drop at any SRAM is given below in mV.

============================================ ======== ======== ===========
Layout                                       VDD      VSS      Total power
============================================ ======== ======== ===========
upe, release 1.0 placement                   8.07     6.20     73.0 mW
upe8, bumps at phase -10 um, M7 centred      6.62     12.38    80.5 mW
upe8, phase -5.13 um, M7 with the bumps      7.56     8.14     80.3 mW
============================================ ======== ======== ===========

With the pattern centred, the VDD strap fed by a bump lay 21.2 um from the
corner SRAMs. Moving the bumps alone by 10 um brought both rails within
11.2 um, but the M7 straps, still centred, then left the VSS strap beside
the south-west SRAM, whose VSS drop rose to 12.4 mV. The M7 straps now
follow the bump phase, and the phase of -5.13 um starts the whole pattern
from the west core edge exactly as in ``upe``. A VDD and a VSS M7 strap then
cross every corner SRAM, and the M9 straps pass 16.1 and 2.1 um from the
west ones and 1.6 and 6.4 um from the east ones.

The estimate reads lower than sign-off, whose workload draws more cell
power. Scaled by release 1.0's ratio of sign-off to estimate at the worst
SRAM (14.3 to 8.07 mV on VDD, 13.8 to 6.05 mV on VSS at the address table),
the derivative would reach about 13.4 mV (2.1 %) on VDD and 18.6 mV (2.9 %)
on VSS, under the 18.9 mV limit with little to spare. The outline was
fixed as derived. Sign-off's drop on the routed layout is in run
``upe8-signoff-01``.

5. Not checked
==============

The drop estimate uses default activity, not the workload, and its scaling
by release 1.0's ratio is an assumption. The phase was chosen by strap
distance, not by a sweep of drop runs.
