Outlines from the routed areas
==============================

``make outline`` reads the routed DEFs of both levels and gives the outlines that 62%
utilization and the aspect ratios (partition 1.4, die 1.1, tall to wide) give from the measured
areas. Standard-cell area counts every placed cell but the fillers, taps and spares included.
The die is drawn round the partitions as built: two partitions tall in each column, with the
floorplan's channels of 4.86 um to the die edges and 9.72 um between them, and as wide as the
aspect ratio then allows. The spine between the two columns holds the top's logic.

The figures below are from the builds of commit 08029b6 (partition as of commit b541f99).

=============================================  =====================
figure                                         value
=============================================  =====================
partition standard cells, routed               9,956.1 um2
partition SRAMs (16)                           11,235.8 um2
partition core at 62%                          34,180.5 um2
partition core outline at 1.4                  156.3 x 218.8 um
partition core as built                        156.4 x 218.2 um
partition outline as built                     158.1 x 220.3 um
top standard cells, routed                     6,935.5 um2
top SRAMs (4)                                  1,404.5 um2
top logic at 62%                               13,451.5 um2
die from the partitions and channels at 1.1    418.3 x 460.1 um
die area                                       192,430.6 um2
spine between the partition columns            92.3 x 460.1 um
spine area over top logic at 62%               3.2
die as built                                   418.3 x 460.1 um
=============================================  =====================

The record of RTL freeze gave a die of 369.9 x 406.9 um from the sum of the areas. That sum has
no room for the channels or the spine's shape: a column of two partitions 218.8 um tall with its
channels is already 457 um, so a die of that area could not hold them. The partition's routed
core fills 62.1% (runs/partition-outline.rst), and the die's 192,443 um2 as built lies within the
goal of 194,000 um2.
