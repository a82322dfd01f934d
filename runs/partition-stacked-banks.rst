Router markers where north banks are stacked
============================================

The partition's routes at commit d1af087 and after it end with four M4 spacing markers, one in
each of the first four columns, where the second north bank abuts the one above it::

    violation type: Metal Spacing
        srcs: net:_011084_ inst:g_bank[0].u_bank.u_sram.u_macro
        bbox = (17.5600, 164.2320) - (17.5840, 164.2800) on Layer M4

The marker spans the space between the lower bank's first read pin (``rd_out[0]``, whose top edge
lies 0.048 um under the bank's own edge once the bank is turned R180) and the upper bank's
obstruction, which covers the whole macro on M1 to M4. The technology LEF asks 0.072 um on M4
from metal wider than 0.025 um, so the pin itself breaks the rule wherever two such banks abut.
The router can't mend it.

Three changes to the stacking were tried on the partition as built at this commit, with the
core inputs' 35 ps hold margin in every run. Each ran the make flow of the partition in a copy of
the tree, to global route or beyond.

======================================  ==============  ==================  ===========  =======
run                                     global route    WNS at global route  routed WNS   markers
                                        overflow        before / after                     
                                                        repair (ps)
======================================  ==============  ==================  ===========  =======
banks abut (as committed)               0               -81.2 / +2.2        +9.2         4
lower bank 4 M4 tracks (0.192 um) down  47 on 32 edges  not reached         not routed   -
lower bank in the south orientation     47 on 27 edges  not reached         not routed   -
lower bank 1 track down, gap closed to  0               -167.8 / -41.9      stopped      29 to 36
routing on M2 and on M4 above the pin                                                    in repair
======================================  ==============  ==================  ===========  =======

A gap of four tracks left a strip of free M4 and M2 tracks across each bank column, which the
global router took as a way across the column, and the overflow lay on the middle channel's pin
edges around y 164 um. The south orientation puts the lower bank's address and control pins at its
top, far from the band, and the middle channel overflowed along its whole north half. The third
run closed the one-track gap to routing: it routed globally without overflow, but setup on global
routes fell to -41.9 ps on the write data to bank 13, below the 5% gate, and a second repair round
took it to -89.3 ps. With the gate opened to 6% for the trial, detailed routing still left 29 to 36
markers in its repair rounds, and the run was stopped.

The write data to the far banks decides the partition's timing in every run, and small changes to
the macros' places move it by tens of ps (Write data to the far banks, in the specification). The
abutting stack is therefore kept, and the four markers stay listed in signoff/pending as a miss of
the layout rule check after these three attempts. A fix would move the write data's fan-out
rather than the banks.
