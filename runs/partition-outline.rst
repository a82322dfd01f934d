Partition outline at 62% routed, and its layout rule faults
============================================================

The partition of commit 09df935 was sized from its synthesized area, so its cells and SRAMs
filled 62.4% of the core at the floorplan and 70.2% once routed. Its route left four M4 spacing
markers where stacked north banks abut (runs/partition-stacked-banks.rst), and sign-off's rule
check of the top found 24 M4.S.2 markers inside the partitions, 24 to 55 nm inside the west edge
of banks 14 and 15::

    M4.S.2 136.351 425.868 136.351 425.88
    M4.S.2 136.32 425.868 136.32 425.88

In the top's GDS the first is the end of the router's wire on the pin ``rd_out`` (x 136.296 to
136.320 um) and the M4 pad of a V4 via at x 136.351 um, where the partition's M5 strap crosses
the bank's first supply bar. The bank's supply bars start 0.048 um inside its pin edge, so any
strap within about 0.3 um of that edge puts such a via 31 nm from the pin's wire. The strap pitch
is 3.072 um and the banks stood at whatever x their column gave, so banks 14 and 15 were the ones
in the top's sample, and the partition's own run did not draw their windows.

Fixes
-----

All three are in the floorplan script, commit b541f99.

* The core is sized from the synthesized standard cells times 1.31, the routed-to-synthesized
  ratio of the build of commit 09df935 (9,973 over 7,614 um2), plus the SRAMs, at 62% and 1.4
  tall to wide: core 156.384 x 218.160 um, die 158.112 x 220.320 um (34,835 um2 against the goal
  of 35,000 um2). The floorplan check now reads the routed DEF and fails outside 60% to 64%.
* Stacked banks stand 2.16 um apart, two keep-outs, which the larger core makes room for. Each
  bank then slides along its row by whole sites, away from the core edge behind it, until no M5
  strap lies within 0.3 um inside its pin edge. Neighbouring columns stand back to back one keep-
  out apart.
* The two columns that hold one bank less stand at the core's west and east edges. In the first
  run below they were the two eastern columns, and the empty slot under bank 12 opened onto the
  back of bank 9's column. The placer put bank 9's write-data multiplexers there (x 105.6 um),
  and their wires ran round the bank stack to its pins on the column's west edge: an INVx1 drove
  27.9 fF with 307 ps of slew, and the write data to bank 9 missed by 56.3 ps after repair on
  global routes, below the 5% gate. At the edges the empty slot opens onto the column's own
  channel and the core edge, and the core ports' band on the west edge grows to 130 um.

The two arrangements that had been dropped earlier (four columns of four, and turned rows) are
gone from the script. runs/partition-floorplan.rst keeps their record.

Runs
----

Both ran ``make LEVEL=spm_partition views gds`` on an otherwise quiet machine, 8 threads.

==================================  =================  ==================
figure                              short inner         short edge
                                    columns             columns (b541f99)
==================================  =================  ==================
setup WNS after placement           +36.0 ps            +32.6 ps
setup WNS at global route, before   -83.3 / -56.3 ps    -34.3 / +8.8 ps
and after repair
routed setup WNS, SS                stopped at the      +16.4 ps
                                    gate
routed hold WNS, FF                 -                   +10.1 ps
router markers                      -                   0
core-accept registers, worst        -                   +59.5 ps (bank 6)
SRAM inputs, worst                  -                   +48.0 ps (bank 6)
utilization of the routed core      -                   62.1%
SLVT share                          -                   11.9%
spare cells                         -                   3.34%, 57 groups
time to GDS and views               -                   10.5 minutes
==================================  =================  ==================

The build of commit 09df935 had +12.1 ps and +10.1 ps, four router markers, +67.7 ps at the
worst core-accept register and 70.2% utilization.

Layout rule check
-----------------

``signoff run signoff/spm_partition.toml --only drc,lvs -j 4`` on the build of commit b541f99
drew 74 of the die's 368 windows of 10 um with the default seed and passed (3 of 3 items, 1,704 s),
and LVS passed. Which windows each draw takes is the command's choice, so the windows that hold a
bank's pin edge are covered only as far as the draws listed in the partition's sign-off record
reach.
