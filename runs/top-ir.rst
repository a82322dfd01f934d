Static drop of the top over the partitions
==========================================

The top's second sign-off failed its static drop check on both rails, with the worst node at the
middle of a partition::

    fail drop/VDD: 4.9937 % (at most 2), 35 mV at u_part1 (315.612, 325.632)
    fail drop/VSS: 4.4399 % (at most 2), 31.1 mV at u_part0 (79.512, 325.632)

The spine's own cells dropped at most 0.82% in that run, and the partition's own check read 0.30%
on VDD and 0.33% on VSS.

Cause
-----

The drop analysis (OpenROAD's analyze_power_grid, which sign-off runs) gives a hardened block one
node for each supply pin, at the instance's centre, and draws the block's whole current from it.
That node is tied without resistance to one node at the middle of each rectangle of the pin. A
partition publishes its 48 M5 straps of each net as rectangles 205 um long, so each partition's
0.2 A enters the top's grid at the straps' middles, all on the partition's middle row, and crowds
into the few M6 straps and M6 to M7 vias there. In the sign-off's current file, the M5 to M6 vias
of u_part2 carry 51% of its current in the M6 strap across its middle row (108.9 um) and 87% in
that strap and its two neighbours, and the M6 to M7 vias on that strap carry up to 8.1 mA each.
Cutting each strap of the abstract into two halves moved the current to the quarter rows, which
confirms the model. In silicon the current enters the straps at every M6 crossing along them.

Fix
---

The partition publishes each M5 supply strap as pieces 5.4 um long, centred on the strap's
middle, the two end pieces taking the remainder. The straps themselves do not change. The
partition's grid script rebuilds the pins after pdngen (setting ``pin_piece``), and the partition
must make that change for the fix to take effect. The top's partitions get a grid of their own with
M6 pairs (0.288 um, 0.096 um apart) at the same 5.4 um pitch, placed from the abstract's straps so
that a VDD and a VSS strap cross the middle of every piece in every orientation. The core grid's M6
stays off the partitions. M7 to M9 are unchanged. The partitions' grid has a halo of 1.08 um east and
west, because without it the spine's M6 ends and the partitions' M6 ends met the same M7 strap and
the router's check found 312 V6 cut spacing faults there.

Across a piece boundary pdngen can place no full via. On the A0 grid, whose M6 is not aligned to
the pieces, it left 11,448 lines in its failed-via report. On the new grid every crossing over the
partitions has a full via of 16 cut-equivalents (14,592 of them). Over the partitions the grid
takes the same M6 tracks as before, one VDD and VSS pair every 5.4 um, and the spine keeps its own
M5 and M6.

Experiments
-----------

All figures are from analyze_power_grid in OpenROAD on DEF, fed at the top's M9 pins at 0.7 V,
with the layer and via resistances of the platform's setRC.tcl and the grid script's values for M8
and M9. Each partition draws 139.6 mW (0.1994 A, the sum of its M5 to M6 via currents in the
sign-off's current file), each 256x32 SRAM 2 mW, and the top's cells share the remaining 39.6 mW of
the 606 mW by area. The timer's switching activity is set to zero so that only these powers count.
On the A0 layout this setup reads 4.92% VDD and 4.44% VSS at the partitions and 0.77% VDD at the
spine's cells. Grids were built by the flow's pdn stage, or by variants of its grid commands, on
the A0 floorplan. In these runs the tap cells carry the top's 39.6 mW, so only the partitions'
figures count.

"Lumped" is the partition as sign-off models it. "Along the straps" replaces each partition by its
straps and fixed current sinks every 2.16 um along them, which is how the current enters in
silicon, apart from the uneven draw of the banks. Both give the worst node of the partitions.

=====================================================  ===========  ==================  =======  =======
top grid over the partitions                           M5 pins      partition model     VDD %    VSS %
=====================================================  ===========  ==================  =======  =======
A0 (M6 5.4, M7 to M9 10.8 um, die wide)                whole        lumped              4.92     4.44
A0                                                     halves       lumped              2.81     -
A0                                                     5.4 um       lumped              0.24     0.21
M6 2.7, M7 5.4 um                                      whole        lumped              2.77     2.60
M6 2.7, M7 to M9 5.4 um                                whole        lumped              2.26     2.37
M6 2.7 um fed directly, nothing above                  whole        lumped              1.47     1.71
M6 0.768 um fed directly, nothing above                whole        lumped              0.31     0.59
M6 0.768 um over the partitions, M7 to M9 5.4 um       whole        lumped              1.20     1.16
A0                                                     -            along the straps    0.42     0.30
new (M6 pairs on the pieces)                           whole        lumped              4.21     2.97
new                                                    pieces       lumped              0.21     0.16
new                                                    -            along the straps    0.71     0.58
=====================================================  ===========  ==================  =======  =======

With whole straps, none of the grids of ordinary density that were tried met 2%. Doubling the
density of every layer left 2.26% and 2.37%, and the M5 to M6 step near the middle row alone costs
1.5 to 1.7% at an M6 pitch of 2.7 um. The top alone reached 1.2% with M6 paved over the partitions
(straps 0.288 um with gaps of 0.096 um, which no wire fits) and M7 to M9 at twice their pitch. That
metal follows where the abstract puts the pins rather than where the current is. With the current drawn along the
straps, the A0 grid already holds the partitions to 0.42%. The new grid reads 0.71% there, because
its M6 pairs start up to 5.2 um from a strap's end where the A0 grid happened to cross nearer.

Before and after, on the routed A0 layout with its grid replaced by the new one and the top's cells
drawing their share:

==============================================  ==================  ==================
figure                                          A0 grid, whole      new grid, pieces
==============================================  ==================  ==================
VDD, partitions' terminals                      4.92%               0.21%
VSS, partitions' terminals                      4.44%               0.16%
VDD, top's own cells                            0.77%               0.43%
VSS, top's own cells                            0.39%               0.36%
VDD, top plus partition (0.30%)                 5.22%               0.73%
VSS, top plus partition (0.33%)                 4.77%               0.69%
==============================================  ==================  ==================

The partition's own drop does not change with the pieces, since its check feeds it over the same
M5 area. The same analysis of the routed partition with whole straps and with pieces gave node
voltages within 1 uV.

Not checked
-----------

* No sign-off ran on the new grid, and the top was not placed and routed again on it. Its M6
  over the partitions has the same density as before. The spine's M6 no longer runs into the
  partitions and stops at least 1.08 um short of them.
* The layout rule deck saw no part of the new grid. The router's check of the grid stage found the
  same 2,483 opens of unrouted signal nets as on the A0 grid stage and nothing else.
* The partition's floorplan at 156 x 219 um. The top's grid takes its straps from the abstract and
  stops with an error if they are not centred in the block, as mirrored copies need.
* The sign-off's VSS figure for the top's own cells is 0.57%, at a lookup SRAM, against 0.39%
  here. Sign-off adds the SRAM's Liberty power to its 2 mW.
* Current density, which sign-off does not judge. The M6 to M7 vias over the partitions now carry
  0.39 mA on average and 0.78 mA at most, against up to 8.1 mA (VDD) and 12.8 mA (VSS) before.

Sign-off of the new grid
------------------------

Sign-off's ir check on the top of commit 08029b6, in the whole run of runs/signoff-top-third.rst,
read 0.58% on VDD and 0.72% on VSS, against 4.99% and 4.44% on the build of commit dac0b45. With
the partition's own 0.25% (its whole run on the build of commit b541f99) the levels add to 0.83%
and 0.97%, under 3%.
