Top die round the larger partitions
===================================

The partition's new outline (158.112 x 220.320 um, runs/partition-outline.rst) redraws the die
from the floorplan script's rule: two partitions tall with 4.86 um channels to the edges and 9.72
um between them, 1.1 tall to wide. The die is 418.284 x 460.080 um (192,443 um2 against the goal
of 194,000 um2) and the spine 90.072 um wide.

The first route of the new die, with the partitions' views of commit b541f99, met timing (setup
+33.2 ps, hold +8.5 ps at FF) but left 13 router markers on the north edge::

    violation type: Metal Spacing
        srcs: net:fill_in_data[186] net:VDD
        bbox = (200.1840, 459.9240) - (200.2320, 459.9730) on Layer M5

The north and south M5 pins stand every 0.096 um across the spine, and some now stood over the
ends of the spine's M5 straps (VDD at x 200.1 um, 0.12 um wide, ending at y 459.924 um). The
router could not come down to them on M5 and jogged on M4, where the rest of the markers are (end
of line, minimum area). The pins now skip every place within 0.18 um of a strap's centre.

The larger spine also meets 66 of the die's 30 um squares, against 47 before, and with two copies
of each group the spares came to 255.1 um2, 3.68% of the routed cells, outside the floorplan
check's 2.5% to 3.5%. The groups lost their NAND3 and NOR3, which B0 does not take.

==================================  ================  ===============  ================
figure                              first route        pins clear of    spares trimmed
                                                       straps           (commit of this
                                                                        record's change)
==================================  ================  ===============  ================
setup WNS at placement              +88.6 ps           -                -
routed setup WNS, SS                +32.0 ps           +33.2 ps         +15.9 ps
routed hold WNS, FF                 +8.5 ps            +8.5 ps          +8.2 ps
router markers                      13                 0                0
spare cells                         -                  3.68%            3.14%, 66 groups
flat timing, setup SS / hold FF     -                  -                +15.9 / +7.9 ps,
                                                                        0 unconstrained
==================================  ================  ===============  ================

Each run was ``make LEVEL=khulna_spm views gds``, about 7 minutes on 4 threads.
