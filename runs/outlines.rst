Outlines at RTL freeze
======================

``make outline`` read the routed DEFs of both levels, built through make from the files of
commit 09df935, and gave the outlines that 62% utilization and the aspect ratios (partition
1.4, die 1.1, tall to wide) give from the measured areas. Standard-cell area counts every
placed cell but the fillers, taps and spares included.

==========================================  ==================  ==================
figure                                      from routed areas   as built
==========================================  ==================  ==================
partition standard cells                    9,973.0 um2         -
partition SRAMs (16)                        11,235.8 um2        -
partition core at 62%                       34,207.8 um2        30,228 um2
partition outline                           156.3 x 218.8 um    149.0 x 207.4 um
top standard cells                          7,098.2 um2         -
top SRAMs (4)                               1,404.5 um2         -
top logic at 62%                            13,714.1 um2        -
die, four partitions and top logic          150,545.1 um2       171,380 um2
die outline                                 369.9 x 406.9 um    394.7 x 434.2 um
==========================================  ==================  ==================

The partition was sized from its synthesized area, and its cells grew by repair, the clock tree
and hold buffers to 68% of the core after placement. At 62% from the routed area its core would
be 7.3 um wider and 11.4 um taller. The die as built is larger than the sum, because it also
holds the edge channels and the spine between the partitions. The partition was not
resized for this record. Its routed layout meets timing at the built outline, and the four
router markers listed in signoff/pending are the only rule misses; a new outline would take a
new floorplan and route of both levels.
