.. ===========================================================================
.. runs/cts-03.rst : hold endpoints classed, chains along the tree
.. ===========================================================================

=================================================
cts-03: hold endpoints classed, chains along tree
=================================================

1. Run
======

The route-02 layout had 8,794 hold buffers, 7,015 added after the tree and
1,779 after global routing. Before changing anything, the tree of route-02
was rebuilt (the flow is repeatable at 8 threads and gave the same 7,015)
and its database before repair (``build/upe/cts_tree.odb``) was classed by
``flow/hold_classes.tcl``. Each hold endpoint under 0 ps is put in one
class: a scan hop within one leaf net, a scan hop between leaf nets of one
clock branch (the mux or one clock gate), a scan hop between branches, a
functional path, or a port path by interface. Skew is the capture clock's
late arrival minus the launch clock's early arrival, as the timer used it.
Parasitics are estimated from placement, as the repair sees them.

2. Diagnosis
============

The fast corner alone and the flow's two-corner session read the same ends
(2,291 and 2,289), so no generated clock mixed the corners here and the
repair was not driven by a second corner:

::

    class              endpoints   worst (ps) mean skew (ps)  max skew (ps)
    scan_same_leaf             0          0.0            0.0            0.0
    scan_other_leaf            2         -2.8            4.1            9.1
    scan_other_branch        987        -16.5            5.6           15.6
    functional               532        -30.1            6.7           14.7
    port_ingress             468        -33.4            0.0            0.0
    port_refill              267        -35.9            0.0            0.0
    port_scan                 35        -49.5            0.0            0.0
    total                   2291

No hop within a leaf net failed. Nearly all failing scan hops went from one
clock branch to another, because the chains were stitched by location at
global placement, before any clock gate had a tree. A gated branch arrives
some 5 to 15 ps after an ungated one beside it, and a QN-to-SI hop has no
logic to cover that. Of the functional ends (514 once the chains are
ordered), 352 are the delay line's register stages, 70 the SRAM write data
(the SRAM view asks for a long hold) and 37 the merge tails. The port ends are ingress and refill inputs whose budget
has 0 ps of minimum delay at the mean arrival, while their capture
registers sit behind clock gates. The router's timer credits no shared clock
path on these port paths (about 10 ps at the ingress, see route-02), so it
reads them more pessimistic than sign-off.

Each end took about three buffers, since hold repair could use only
BUFx2 and larger (the ``*xp*`` bar also held the delay cells), and it kept
padding ends that already met.

3. Fix
======

Three changes went into the flow:

- After the tree, each chain is ordered along it (``flow/scan_order.tcl``).
  The core chains take whole leaf groups in order of their centroid across
  the die, so each keeps a stripe of the die and 674 flip-flops. Inside a
  chain the groups run down the west half and up the east half, and the
  flip-flops of a group follow a nearest-neighbour walk. 20,460 of the
  21,185 hops now stay within one leaf net. The scan output buffer follows
  the new last flip-flop, and the new order is written to
  ``build/upe/scan_chains.txt``.
- Hold repair may use HB1xp67 to HB4xp67, which stay barred for every other
  repair (``flow/hold_cells.tcl``, also used at global routing).
- Hold repair pads no end that meets (``-hold_missed_only``), because the
  ports are read pessimistic and any residue is closed by the ECO stage on
  sign-off's parasitics.

On the ordered tree the scan hops that fail fell from 989 to 33:

::

    class              endpoints   worst (ps) mean skew (ps)  max skew (ps)
    scan_other_branch         33        -13.3            5.5           12.9
    functional               514        -29.8            6.7           13.6
    port_ingress             468        -33.4            0.0            0.0
    port_refill              267        -35.9            0.0            0.0
    port_scan                 36        -46.8            0.0            0.0
    total                   1318

4. Result
=========

The counts below are from the placed and routed netlists of route-02 and
route-03 (hold cells are the instances named ``hold*``; delay cells are
HB1xp67 to HB4xp67).

=============================== ============ ============
Figure                          route-02     route-03
=============================== ============ ============
hold ends after the tree        2,286        1,044
hold cells after the tree       7,015        1,639
hold cells at global routing    1,779        505
hold cells, all                 8,794        2,144
of which delay cells            0            1,259
placed cells, no taps or fill   65,707       59,148
=============================== ============ ============

What still holds the count is real by the constraints: about 770 port ends
with 0 ps of minimum input delay and 514 functional ends, two thirds of
them the delay line's direct register-to-register stages.

5. Not checked
==============

The classes are read on placement estimates, before routing. A scan hop
between branches is not told apart by the kind of branch (two clock gates,
or a gate and the ungated tree).
