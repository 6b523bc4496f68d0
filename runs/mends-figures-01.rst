.. ===========================================================================
.. runs/mends-figures-01.rst : integration notes' figures of the handed-off layouts
.. ===========================================================================

======================================================================
mends-figures-01: integration notes' figures of the handed-off layouts
======================================================================

1. Reading
==========

``make LEVEL=<design> notes-figures`` ran at commit ``16da82b`` for
``upe``, ``upe8`` and ``upe8c`` on the layouts of run ``mends-01``, each
held to its recorded digests first, and on the outputs of run
``mends-signoff-01``: the whole sign-off's report and drop tables, the own
checks that ran after it, the hand-off views and the timing model check.
It runs no tool and changes nothing. The integration notes take their
figures of the layouts from these lines and from the records of the two
runs.

``make LEVEL=<design> notes-figures-test`` stopped, as it must, on a copy
of each design's outputs whose model check log lacked its verdict line:

::

    notes_figures: no passing model check in build/upe8/tests/notes/checks/models/check_models.log

The same copy with the log restored printed the same lines as the reading
below.

The clock insertion is the shortest and longest clock tree path of each
timing model at the smallest input slew, rise or fall. In func_a every
clk_b path, and in func_b every clk_a path and the shortest clk_b path,
end at the source clock's own flip-flops (the handshake of its gate in the
clock mux and its power-on reset synchronizer). Where the longest func_a
clk_a path equals the longest func_b clk_a path (``upe`` and ``upe8c`` at
SS), it ends at those flip-flops too. The core is read from the rows of
the layout, and the pitch of a pin edge is the mean over its span. The
router's model figures compare each port's slack with the model as the
router writes it against the block's. The worst hold of a port group is
the block's, at sign-off's drivers and loads (specification) and at a
``BUFx2_ASAP7_75t_L`` driver with 10 fF (BUFx2_10fF). The pulse width
figure is the model's minus sign-off's.

2. ``upe8``
===========

::

    die               233.334 x 194.940 um (45,486.1 um2), origin at 0, 0
    core              231.174 x 192.780 um from the rows, inside the die by 1.080, 1.080, 1.080 and 1.080 um (west, south, east, north)
    macros            9 fakeram_256x64 at y 1.104 um
    macros            8 fakeram_256x64 at y 151.824 um
    clock mux         5 fixed cells in row y 97.47 um, x 115.13 to 118.21 um
    pins, west        1183 on M4, M6, centres y 45.13 to 149.82 um, mean pitch 0.089 um, on one layer 0.177 um with 0.128 to 0.192 um between pins
    pins, east        1183 on M4, M6, centres y 45.13 to 149.82 um, mean pitch 0.089 um, on one layer 0.177 um with 0.128 to 0.192 um between pins
    pins, south       220 on M5, M7, centres x 95.63 to 137.68 um, mean pitch 0.192 um, on one layer 0.384 um with 0.384 to 0.384 um between pins
    pins, north       140 on M5, M7, centres x 103.31 to 130.00 um, mean pitch 0.192 um, on one layer 0.384 um with 0.384 to 0.384 um between pins
    clock pins        centres x 116.36 to 116.94 um
    placed cells      63,330 without taps or fill
    clk_core tree     func_a: skew 43.7 ps, insertion 266.3 ps
    clk_core tree     func_b: skew 43.7 ps, insertion 266.3 ps
    clk_core tree     shift: skew 43.7 ps, insertion 266.4 ps
    clock switch      shortest clk_core phase 500 ps high, 500 ps low, 0 zero-width pulses
    scan shift        32 chains, 0 failed
    scan chains       0 to 29: 710
    scan chains       30: 692
    scan chains       31: 336
    clock insertion   func_a clk_a    SS 294.1 to 380.7, FF 180.1 to 233.1 ps
    clock insertion   func_a clk_b    SS 29.0 to 34.2, FF 19.9 to 21.6 ps
    clock insertion   func_a clk_ring SS 60.8 to 73.5, FF 39.7 to 46.2 ps
    clock insertion   func_b clk_a    SS 313.5 to 371.3, FF 192.4 to 203.3 ps
    clock insertion   func_b clk_b    SS 29.0 to 378.8, FF 19.9 to 229.6 ps
    clock insertion   func_b clk_ring SS 60.8 to 73.5, FF 39.7 to 46.2 ps
    router's model    func_a ss clk_a minimum period 472.6 ps, as written
    router's model    input ports, slack as written minus the block's: -13.3 to +12.0 ps
    router's model    output ports, slack as written minus the block's: +4.4 to +35.8 ps
    model check       func_a ss: largest gap 2.3 ps, worst block hold of a port group +5.1 ps (scan) at specification, +10.1 ps (ingress) at BUFx2_10fF
    model check       func_a tt: largest gap 1.6 ps, worst block hold of a port group +5.3 ps (ingress) at specification, +9.3 ps (ring) at BUFx2_10fF
    model check       func_a ff: largest gap 0.6 ps, worst block hold of a port group +3.2 ps (ingress) at specification, +2.9 ps (ring) at BUFx2_10fF
    model check       func_b ss: largest gap 1.8 ps, worst block hold of a port group +5.1 ps (scan) at specification, +10.1 ps (ingress) at BUFx2_10fF
    model check       func_b tt: largest gap 1.4 ps, worst block hold of a port group +5.3 ps (ingress) at specification, +9.3 ps (ring) at BUFx2_10fF
    model check       func_b ff: largest gap 0.6 ps, worst block hold of a port group +3.2 ps (ingress) at specification, +2.9 ps (ring) at BUFx2_10fF
    model check       largest gap 2.3 ps
    clock pin         func_a ss clk_a    minimum period 915.6 ps, pulse width model - sign-off -51.4 ps
    clock pin         func_a ss clk_ring minimum period 1257.3 ps, pulse width model - sign-off -13.1 ps
    clock pin         func_a tt clk_a    minimum period 723.1 ps, pulse width model - sign-off -42.6 ps
    clock pin         func_a tt clk_ring minimum period 970.4 ps, pulse width model - sign-off -9.9 ps
    clock pin         func_a ff clk_a    minimum period 624.0 ps, pulse width model - sign-off -33.6 ps
    clock pin         func_a ff clk_ring minimum period 811.0 ps, pulse width model - sign-off -7.7 ps
    clock pin         func_b ss clk_b    minimum period 933.6 ps, pulse width model - sign-off -55.8 ps
    clock pin         func_b ss clk_ring minimum period 1257.3 ps, pulse width model - sign-off -13.1 ps
    clock pin         func_b tt clk_b    minimum period 741.1 ps, pulse width model - sign-off -41.8 ps
    clock pin         func_b tt clk_ring minimum period 970.4 ps, pulse width model - sign-off -9.9 ps
    clock pin         func_b ff clk_b    minimum period 642.0 ps, pulse width model - sign-off -33.1 ps
    clock pin         func_b ff clk_ring minimum period 811.0 ps, pulse width model - sign-off -7.7 ps
    reset pins        func_a ss: maximum delay slack 891.9 ps
    reset pins        func_a tt: maximum delay slack 923.8 ps
    reset pins        func_a ff: maximum delay slack 938.6 ps
    reset pins        func_b ss: maximum delay slack 891.9 ps
    reset pins        func_b tt: maximum delay slack 923.8 ps
    reset pins        func_b ff: maximum delay slack 938.6 ps
    power             workload 145.9 mW, SRAM 115.5 mW, leakage 3.6 mW
    static drop       VDD 2.17 % (13.7 mV) at u_banks.u_bank[4].u_static.u_macro, x 9.4, y 173.0 um
    static drop       VSS 2.30 % (14.5 mV) at u_banks.u_bank[3].u_dynamic.u_macro, x 223.9, y 21.9 um
    DRC               the deck ran on 96 of the die's 480 windows; --seed draws others, 0 violations

3. ``upe``
==========

::

    die               223.074 x 186.300 um (41,558.7 um2), origin at 0, 0
    core              220.914 x 184.140 um from the rows, inside the die by 1.080, 1.080, 1.080 and 1.080 um (west, south, east, north)
    macros            9 fakeram_256x64 at y 1.104 um
    macros            6 fakeram_256x64 at y 143.184 um
    clock mux         5 fixed cells in row y 93.15 um, x 110.00 to 113.08 um
    pins, west        1183 on M4, M6, centres y 45.13 to 141.18 um, mean pitch 0.081 um, on one layer 0.163 um with 0.128 to 0.192 um between pins
    pins, east        1183 on M4, M6, centres y 45.13 to 141.18 um, mean pitch 0.081 um, on one layer 0.163 um with 0.128 to 0.192 um between pins
    pins, south       220 on M5, M7, centres x 90.49 to 132.56 um, mean pitch 0.192 um, on one layer 0.384 um with 0.384 to 0.384 um between pins
    pins, north       140 on M5, M7, centres x 98.17 to 124.88 um, mean pitch 0.192 um, on one layer 0.384 um with 0.384 to 0.384 um between pins
    clock pins        centres x 111.23 to 111.82 um
    placed cells      57,532 without taps or fill
    clk_core tree     func_a: skew 38.4 ps, insertion 245.8 ps
    clk_core tree     func_b: skew 38.4 ps, insertion 245.8 ps
    clk_core tree     shift: skew 38.4 ps, insertion 245.9 ps
    clock switch      shortest clk_core phase 500 ps high, 500 ps low, 0 zero-width pulses
    scan shift        32 chains, 0 failed
    scan chains       0 to 29: 674
    scan chains       30: 661
    scan chains       31: 336
    clock insertion   func_a clk_a    SS 271.8 to 353.3, FF 165.2 to 215.9 ps
    clock insertion   func_a clk_b    SS 28.5 to 33.7, FF 19.5 to 21.1 ps
    clock insertion   func_a clk_ring SS 59.3 to 71.6, FF 38.2 to 44.6 ps
    clock insertion   func_b clk_a    SS 298.1 to 353.3, FF 182.8 to 193.1 ps
    clock insertion   func_b clk_b    SS 28.5 to 351.1, FF 19.5 to 213.3 ps
    clock insertion   func_b clk_ring SS 59.3 to 71.6, FF 38.2 to 44.6 ps
    router's model    func_a ss clk_a minimum period 457.7 ps, as written
    router's model    input ports, slack as written minus the block's: -22.1 to +13.1 ps
    router's model    output ports, slack as written minus the block's: +4.5 to +33.0 ps
    model check       func_a ss: largest gap 1.3 ps, worst block hold of a port group +7.3 ps (ingress) at specification, +9.5 ps (scan) at BUFx2_10fF
    model check       func_a tt: largest gap 1.1 ps, worst block hold of a port group +4.2 ps (ingress) at specification, +8.9 ps (scan) at BUFx2_10fF
    model check       func_a ff: largest gap 0.6 ps, worst block hold of a port group +2.2 ps (scan) at specification, +3.8 ps (ring) at BUFx2_10fF
    model check       func_b ss: largest gap 1.3 ps, worst block hold of a port group +7.3 ps (ingress) at specification, +9.5 ps (scan) at BUFx2_10fF
    model check       func_b tt: largest gap 1.0 ps, worst block hold of a port group +4.2 ps (ingress) at specification, +8.9 ps (scan) at BUFx2_10fF
    model check       func_b ff: largest gap 0.6 ps, worst block hold of a port group +2.2 ps (scan) at specification, +3.8 ps (ring) at BUFx2_10fF
    model check       largest gap 1.3 ps
    clock pin         func_a ss clk_a    minimum period 911.5 ps, pulse width model - sign-off -48.9 ps
    clock pin         func_a ss clk_ring minimum period 1431.3 ps, pulse width model - sign-off -13.3 ps
    clock pin         func_a tt clk_a    minimum period 734.8 ps, pulse width model - sign-off -40.1 ps
    clock pin         func_a tt clk_ring minimum period 1093.3 ps, pulse width model - sign-off -9.9 ps
    clock pin         func_a ff clk_a    minimum period 646.5 ps, pulse width model - sign-off -38.5 ps
    clock pin         func_a ff clk_ring minimum period 900.4 ps, pulse width model - sign-off -7.2 ps
    clock pin         func_b ss clk_b    minimum period 929.5 ps, pulse width model - sign-off -52.2 ps
    clock pin         func_b ss clk_ring minimum period 1431.3 ps, pulse width model - sign-off -13.3 ps
    clock pin         func_b tt clk_b    minimum period 752.8 ps, pulse width model - sign-off -39.6 ps
    clock pin         func_b tt clk_ring minimum period 1093.3 ps, pulse width model - sign-off -9.9 ps
    clock pin         func_b ff clk_b    minimum period 664.5 ps, pulse width model - sign-off -38.2 ps
    clock pin         func_b ff clk_ring minimum period 900.4 ps, pulse width model - sign-off -7.2 ps
    reset pins        func_a ss: maximum delay slack 902.7 ps
    reset pins        func_a tt: maximum delay slack 930.7 ps
    reset pins        func_a ff: maximum delay slack 944.1 ps
    reset pins        func_b ss: maximum delay slack 902.7 ps
    reset pins        func_b tt: maximum delay slack 930.7 ps
    reset pins        func_b ff: maximum delay slack 944.1 ps
    power             workload 129.7 mW, SRAM 101.9 mW, leakage 3.2 mW
    static drop       VDD 2.27 % (14.3 mV) at u_banks.u_bank[4].u_static.u_macro, x 9.4, y 164.4 um
    static drop       VSS 2.19 % (13.8 mV) at u_header.u_addr_table.u_macro, x 111.5, y 21.9 um
    DRC               the deck ran on 88 of the die's 437 windows; --seed draws others, 0 violations

4. ``upe8c``
============

::

    die               233.334 x 194.940 um (45,486.1 um2), origin at 0, 0
    core              231.174 x 192.780 um from the rows, inside the die by 1.080, 1.080, 1.080 and 1.080 um (west, south, east, north)
    macros            9 fakeram_256x64 at y 1.104 um
    macros            8 fakeram_256x64 at y 151.824 um
    clock mux         5 fixed cells in row y 97.47 um, x 115.13 to 118.21 um
    pins, west        1183 on M4, M6, centres y 45.13 to 149.82 um, mean pitch 0.089 um, on one layer 0.177 um with 0.128 to 0.192 um between pins
    pins, east        1183 on M4, M6, centres y 45.13 to 149.82 um, mean pitch 0.089 um, on one layer 0.177 um with 0.128 to 0.192 um between pins
    pins, south       220 on M5, M7, centres x 95.63 to 137.68 um, mean pitch 0.192 um, on one layer 0.384 um with 0.384 to 0.384 um between pins
    pins, north       140 on M5, M7, centres x 103.31 to 130.00 um, mean pitch 0.192 um, on one layer 0.384 um with 0.384 to 0.384 um between pins
    clock pins        centres x 116.36 to 116.94 um
    placed cells      64,924 without taps or fill
    clk_core tree     func_a: skew 42.7 ps, insertion 243.6 ps
    clk_core tree     func_b: skew 42.7 ps, insertion 243.6 ps
    clk_core tree     shift: skew 42.7 ps, insertion 243.7 ps
    clock switch      shortest clk_core phase 500 ps high, 500 ps low, 0 zero-width pulses
    scan shift        32 chains, 0 failed
    spare flip-flops  163 SDFHx1, 4 SDFHx2, 1 SDFHx3
    spare reach       band full: 13.3 of 15.0 um
    spare reach       middle full: 12.3 of 15.0 um
    spare reach       channel gate only: 21.0 of 25.0 um
    spare reach       channel full: 32.1 of 45.0 um
    spare reach       pair gap gate only: 21.3 of 25.0 um
    spare reach       pair gap full: 18.7 of 45.0 um
    scan chains       0 to 30: 715
    scan chains       31: 336
    clock insertion   func_a clk_a    SS 276.1 to 375.2, FF 168.3 to 216.7 ps
    clock insertion   func_a clk_b    SS 28.8 to 33.7, FF 19.6 to 21.1 ps
    clock insertion   func_a clk_ring SS 60.1 to 72.0, FF 38.8 to 45.0 ps
    clock insertion   func_b clk_a    SS 317.6 to 375.2, FF 195.1 to 206.2 ps
    clock insertion   func_b clk_b    SS 28.8 to 355.1, FF 19.6 to 213.1 ps
    clock insertion   func_b clk_ring SS 60.1 to 72.0, FF 38.8 to 45.0 ps
    router's model    func_a ss clk_a minimum period 482.5 ps, as written
    router's model    input ports, slack as written minus the block's: -13.9 to +12.5 ps
    router's model    output ports, slack as written minus the block's: +4.3 to +35.2 ps
    model check       func_a ss: largest gap 2.5 ps, worst block hold of a port group +10.4 ps (ingress) at specification, +15.3 ps (ingress) at BUFx2_10fF
    model check       func_a tt: largest gap 1.4 ps, worst block hold of a port group +6.8 ps (scan) at specification, +10.0 ps (ring) at BUFx2_10fF
    model check       func_a ff: largest gap 0.6 ps, worst block hold of a port group +2.0 ps (ingress) at specification, +3.2 ps (ring) at BUFx2_10fF
    model check       func_b ss: largest gap 2.0 ps, worst block hold of a port group +10.4 ps (ingress) at specification, +15.3 ps (ingress) at BUFx2_10fF
    model check       func_b tt: largest gap 1.1 ps, worst block hold of a port group +6.8 ps (scan) at specification, +10.0 ps (ring) at BUFx2_10fF
    model check       func_b ff: largest gap 0.6 ps, worst block hold of a port group +2.0 ps (ingress) at specification, +3.2 ps (ring) at BUFx2_10fF
    model check       largest gap 2.5 ps
    clock pin         func_a ss clk_a    minimum period 892.8 ps, pulse width model - sign-off -50.4 ps
    clock pin         func_a ss clk_ring minimum period 1224.3 ps, pulse width model - sign-off -12.4 ps
    clock pin         func_a tt clk_a    minimum period 701.6 ps, pulse width model - sign-off -41.3 ps
    clock pin         func_a tt clk_ring minimum period 943.8 ps, pulse width model - sign-off -9.2 ps
    clock pin         func_a ff clk_a    minimum period 602.3 ps, pulse width model - sign-off -31.7 ps
    clock pin         func_a ff clk_ring minimum period 788.9 ps, pulse width model - sign-off -7.0 ps
    clock pin         func_b ss clk_b    minimum period 910.8 ps, pulse width model - sign-off -53.7 ps
    clock pin         func_b ss clk_ring minimum period 1224.3 ps, pulse width model - sign-off -12.4 ps
    clock pin         func_b tt clk_b    minimum period 719.6 ps, pulse width model - sign-off -40.4 ps
    clock pin         func_b tt clk_ring minimum period 943.8 ps, pulse width model - sign-off -9.2 ps
    clock pin         func_b ff clk_b    minimum period 620.3 ps, pulse width model - sign-off -31.1 ps
    clock pin         func_b ff clk_ring minimum period 788.9 ps, pulse width model - sign-off -7.0 ps
    reset pins        func_a ss: maximum delay slack 902.2 ps
    reset pins        func_a tt: maximum delay slack 931.5 ps
    reset pins        func_a ff: maximum delay slack 945.0 ps
    reset pins        func_b ss: maximum delay slack 902.2 ps
    reset pins        func_b tt: maximum delay slack 931.5 ps
    reset pins        func_b ff: maximum delay slack 945.0 ps
    power             workload 145.4 mW, SRAM 115.5 mW, leakage 3.7 mW
    static drop       VDD 2.17 % (13.7 mV) at u_banks.u_bank[4].u_static.u_macro, x 9.4, y 173.0 um
    static drop       VSS 2.32 % (14.6 mV) at u_banks.u_bank[3].u_dynamic.u_macro, x 223.9, y 21.9 um
    DRC               the deck ran on 96 of the die's 480 windows; --seed draws others, 0 violations
