.. ===========================================================================
.. runs/cts-02.rst : SRAM clocks by arrival
.. ===========================================================================

===================================
cts-02: SRAM clock taps by arrival
===================================

1. Run
======

The tree of cts-01 was built again with a hold margin of 5 ps. Each SRAM was
hung through one buffer on the tree net within 40 um whose arrival, plus an
assumed 20 ps for the buffer, came closest to the mean arrival of the
flip-flops.

2. Result
=========

The hold buffers fell to 9,926, but the skew rose to 95.0 ps. Half of the
SRAMs landed close to the mean, and the other half from 57 to 74 ps late:

::

    Clock: u_banks.u_bank\[0\].u_dynamic.u_macro ... through 2 buffers, +2.6 ps from the mean
    Clock: u_banks.u_bank\[5\].u_static.u_macro ... through 1 buffers, +68.5 ps from the mean
    Clock: u_banks.u_bank\[6\].u_static.u_macro ... through 1 buffers, +74.1 ps from the mean

3. Diagnosis and fix
====================

Within 40 um of most SRAMs only leaf nets of the ungated tree were found,
which already arrive at the mean. A buffer, its wire and the 25 fF clock pin
of the SRAM added 55 to 70 ps, not 20. A chain can only add delay, so the
tap must be early enough. For route-01 each SRAM takes the latest tree net
within 60 um whose driver switches at least 35 ps before the mean, and
buffers are added in front of the pin while it is still more than 12 ps
early. All 15 SRAMs then came within -4.5 to +29 ps of the mean, inside the
spread of the flip-flops.

4. Not checked
==============

Routing, func_b and shift timing, and sign-off were not run on this tree.
