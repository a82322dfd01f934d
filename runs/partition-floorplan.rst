Partition bank arrangement at 16 banks
======================================

Sixteen fakeram_256x64 macros (16.72 by 42 um, signal pins on one long edge on M4,
obstructions on M1 to M4) must fit a core of 147.3 by 205.2 um at 62% utilization and 1.4 to
1, with signals on M2 to M5 only. Three arrangements were placed from the same flow, each in
a scratch folder, and judged at global route and, where that passed, in detailed routing.

Four columns of four
--------------------

Two banks stacked at the north edge and two at the south edge in each of four columns, the
columns paired across two channels. Global route overflowed on 30,587 gcell edges, all
horizontal, and 24.7% of the die asked for more tracks than detailed routing can fill. The
cause is the wall height: every column blocks M2 and M4 over 168 of the 205 um, so every wire
between a channel and the core ports or the other channel shares one band of 37 um, where the
read data of all banks meets the write data going the other way. With global-route parasitics
the worst slack was -321 ps. The arrangement was dropped.

Banks turned by 90 degrees
--------------------------

Banks in rows along the north and south edges, turned so that they block only the rows they
stand in. Global route ended without overflow, and the placed slack was -22 ps. Detailed
routing stopped before its first iteration::

    [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_sram.u_macro/rd_out[0] (fakeram_256x64).

None of the 2,224 signal pins of the 16 banks could be reached: 1,807 lay off their tracks
once the banks were aligned so that their supply bars met the straps, and the others were
shut in by fixed metal. Only one supply bar in four met an M5 strap. The arrangement was
dropped.

Six split columns
-----------------

Six columns of 3, 3, 3, 3, 2 and 2 banks in their own orientations (R0, MX, MY, R180), paired
so that each pair's pin edges face one channel of about 15.6 um, each column stacked from the
north and south edges. That leaves a band of 79.2 um free of banks across the whole core
(121.2 um in the east pair), and every bank's pins sit on M4 tracks.

=====================================================  ==============  ===========  ==============
figure                                                 four columns    turned rows  split columns
=====================================================  ==============  ===========  ==============
band free of banks                                     37.2 um         64.9 um      79.2 um
supply bars on the M5 straps                           all             1 in 4       all
placed WNS, first netlist (ps)                         -140.1          -22.1        -17.0
global route overflow (gcell edges)                    30,587          0            36
die above detailed-routing capacity                    24.7%           5.7%         11.1%
WNS with global-route parasitics, first netlist (ps)   -320.9          -150.4       -278.1
placed WNS with setup repair, later netlist (ps)       not run         +30.4        +23.5
WNS with global-route parasitics, later netlist (ps)   not run         -10.7        -133.4
detailed route                                         not run         no pin       45 markers,
                                                                       reachable    every pin
                                                                                    reached
=====================================================  ==============  ===========  ==============

The split columns are the arrangement of record: they are the only one whose bank pins the
router reaches, every supply bar meets the grid, and no bank is turned. Their cost is timing
with routed wires: the worst paths run from the write-data select in the port crossbar to the
write-data pins of the far banks (15, 13, 11), and one round of setup repair on the global
routes took the worst slack from -133 to -55 ps in a scratch run. Registering the write data
beside each bank, an RTL change, takes that wire out of the SRAM setup path.

The first netlist is the RTL of 06:55 synthesized at 07:05; the later one adds the RTL fixes
to 07:37 and a setup repair after placement. Timing is at the slow corner with an ideal clock,
5% derates, 10% on the SRAMs and 25 ps of uncertainty.
