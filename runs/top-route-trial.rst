Top clock tree and routing, first trial
=======================================

The top's stages after placement were run outside make twice: on a copy of its placement
against the first partition abstract, and on a rebuild from the RTL against the split-column
abstract of placement (ideal partition clock). Timing is from extracted wires, one corner per
session.

=============================================  ================  ================
figure                                         first copy        rebuild
=============================================  ================  ================
clock tree: setup (SS) / hold SS, FF           +13.1 / -11.8,    +28.9 / -17.8,
                                               -19.5 ps          -19.6 ps
global route overflow                          32 edges          52 edges
routed SS: setup / hold (failing ends)         +21.1 / -3.3 ps   +29.8 / -12.9 ps
                                               (40)              (648)
routed TT: setup / hold (failing ends)         +153.3 / -8.4 ps  +148.6 / -11.9 ps
                                               (458)             (928)
routed FF: setup / hold (failing ends)         +228.2 / -17.8    +224.2 / -14.2 ps
                                               ps (1,307)        (1,287)
router markers, wiring faults, antenna         0, 0, 0           0, 0, 0
=============================================  ================  ================

The partitions' placement views gave their clock pin a load of 5,585 fF, the whole clock net
of a partition without a tree, which pushed the top's register latency to 1.1 to 2.6 ns. Until
the partitions' views carry their tree, the stages read a run-time copy of the view with that
pin at 5 fF. The tree builder balances each partition by the latency in its view; the offsets
were -7.5 to -0.2 ps at every corner, and all 1,192 clk and 143 ring_clk port registers arrived
within 6.3 ps of the mean. Hold repair first buffered the core port nets, which pulled them into
the spine and cost 846 ps of setup; those nets are now left alone by repair.

Every failing hold end is a core port input at a partition pin: the path from the port through
a 5 um channel has no cell the top can add, since no rows lie beside it, and the port's minimum
delay is 0 ps. The miss (up to 14.2 ps at FF) is about the share of the top's clock latency
that the derates take. It is left to the partition, which needs about 30 ps more hold margin at
its core inputs; it stands as an open point. The congestion map of the spine is in
doc/pictures. Sign-off and the equivalence proof of the routed netlist were not run.

Through make
------------

At commit d1af087 the top ran through make against the routed partition views and GDS (9.7
minutes). Extracted: setup +57.4 ps at SS (TNS 0), hold +17.9 ps at SS and -17.2 ps at FF with
1,333 failing ends, all core port inputs at partition pins among the worst 30; no router
marker, wiring fault or antenna violation. With the partitions' routed views, their clock now
arrives 12.6 to 21.1 ps after the mean of the top's registers at SS and 23.8 to 30.6 ps at FF,
outside the 20 ps window for two partitions at SS and all four at FF. Port registers lie within
14.1 ps of the mean.
