Rule check draws of the partition
=================================

Sign-off's rule check of the partition runs the flow's deck on 74 of the die's 368 windows of
about 10 um, which its seed chooses. 118 windows hold an edge of a bank (the pin edge, or the top
or bottom edge). Which windows a draw took was read from the window layouts it left, each window
placed by the middle of its V1 shapes, and set against the bank places in the floorplan report.
Every draw ran on the partition's build of commit b541f99.

==================================================  ======  =================  =========================
command                                             result  bank-edge windows  bank-edge windows so far
==================================================  ======  =================  =========================
``signoff run signoff/spm_partition.toml``          pass    18                 18 of 118
(whole run, default seed)
``--only drc --seed 2 -j 3``                        pass    19                 30 of 118
``--only drc --seed 3 -j 3``                        pass    16                 39 of 118
==================================================  ======  =================  =========================

No draw found a marker beyond the stock rules (37,109 and 36,146 stock markers in the second and
third). The third draw's layouts placed 73 distinct windows, one window's V1 shapes lying across
a window line. Each draw takes about 40 minutes on three cores, so the 79 bank-edge windows that
no draw has taken would need about 20 further draws at this rate. They stay open.

Draws on the build of this session
----------------------------------

The same layout (the partition's GDS did not change since commit b541f99) was drawn again on a
build folder made from empty, by its whole run and by ``--only drc --seed N -j 3`` for seeds 2 to
8. Seeds 2 and 3 counted the same stock markers as before (37,109 and 36,146), so they drew the
same windows. The windows are now placed by ``scripts/drc_windows.py``, by the middle of their V4
shapes, which the grid puts in every window, or else of their V1 shapes. Windows over a bank hold
no V1 shapes, and the earlier count placed a few of them by their neighbours', which is why seeds
2 and 3 count 28 and 38 here against 30 and 39 above. Every draw passed, with no marker beyond the
stock rules.

==========================================  ======  =================  =========================
command                                     result  bank-edge windows  bank-edge windows so far
==========================================  ======  =================  =========================
whole run, default seed                     pass    16                 16 of 118
``--seed 2``                                pass    19                 28 of 118
``--seed 3``                                pass    16                 38 of 118
``--seed 4``                                pass    9                  40 of 118
``--seed 5``                                pass    21                 49 of 118
``--seed 6``                                pass    16                 52 of 118
``--seed 7``                                pass    16                 53 of 118
``--seed 8``                                pass    18                 56 of 118
==========================================  ======  =================  =========================

Each draw took 15 to 19 minutes on three cores, two or three of them side by side.
``scripts/drc_windows.py --floorplan build/spm_partition/reports/floorplan.rpt`` with the draws'
``drc`` folders wrote the counts, and lists the 62 windows not drawn.

The draws do not take windows evenly. Over the first six, the rows of windows at the middle of the
die, where the logic lies, were drawn 13 to 16 times each, and the two rows at the die's top and
bottom edges, which hold the outer edges of the banks, 2 to 4 times. The bank-edge windows left
are mostly there, so that they would need tens of further draws at this rate. They stay open.

Draws on the layout of the bank rule
------------------------------------

The partition's layout changed with the bank rule and the link-register strip (build of commit
31f1154, the layout of release 1.0), so the draws were made again on it: the release run's whole
run with the default seed, and ``signoff run signoff/spm_partition.toml --only drc --seed N -j 3``
for seeds 2 to 26, five side by side, each in 14 to 20 minutes. Every draw passed, with 35,000 to
37,000 markers in the rules that stock blocks break too and none beyond them.

==========================================  ======  =================  =========================
command                                     result  bank-edge windows  bank-edge windows so far
==========================================  ======  =================  =========================
whole run, default seed (release run)       pass    17                 17 of 118
``--seed 2``                                pass    19                 29 of 118
``--seed 3``                                pass    14                 38 of 118
``--seed 4``                                pass    9                  41 of 118
``--seed 5``                                pass    19                 50 of 118
``--seed 6``                                pass    17                 54 of 118
``--seed 7``                                pass    17                 56 of 118
``--seed 8``                                pass    17                 59 of 118
``--seed 9``                                pass    15                 64 of 118
``--seed 10``                               pass    19                 67 of 118
``--seed 11``                               pass    16                 69 of 118
``--seed 12``                               pass    14                 70 of 118
``--seed 13``                               pass    21                 72 of 118
``--seed 14``                               pass    18                 72 of 118
``--seed 15``                               pass    14                 72 of 118
``--seed 16``                               pass    17                 75 of 118
``--seed 17``                               pass    15                 75 of 118
``--seed 18``                               pass    24                 76 of 118
``--seed 19``                               pass    17                 77 of 118
``--seed 20``                               pass    20                 78 of 118
``--seed 21``                               pass    16                 80 of 118
``--seed 22``                               pass    15                 81 of 118
``--seed 23``                               pass    18                 82 of 118
``--seed 24``                               pass    15                 83 of 118
``--seed 25``                               pass    16                 83 of 118
``--seed 26``                               pass    18                 84 of 118
==========================================  ======  =================  =========================

The 34 bank-edge windows not drawn lie mostly in the bottom and top rows of windows (row 0 and
row 22 in the listing of ``scripts/drc_windows.py``), as on the earlier layout. They stay open.

Further draws, seeds 27 to 44
-----------------------------

Eighteen more draws on the same layout (the partition's GDS of the build of commit 31f1154, which
no later commit changed), ``signoff run signoff/spm_partition.toml --only drc --seed N -j 3``,
three side by side, each in about 14 minutes. Every draw passed, with 34,250 to 36,374
markers in the rules that stock blocks break too and none beyond them. Each draw's windows were
written to its folder's ``windows.txt`` by ``scripts/drc_windows.py --save`` and its window
layouts then deleted, and the count below reads those lists.

==========================================  ======  =================  =========================
command                                     result  bank-edge windows  bank-edge windows so far
==========================================  ======  =================  =========================
``--seed 27``                               pass    22                 85 of 118
``--seed 28``                               pass    18                 85 of 118
``--seed 29``                               pass    22                 86 of 118
``--seed 30``                               pass    18                 86 of 118
``--seed 31``                               pass    17                 87 of 118
``--seed 32``                               pass    17                 88 of 118
``--seed 33``                               pass    15                 89 of 118
``--seed 34``                               pass    18                 91 of 118
``--seed 35``                               pass    19                 91 of 118
``--seed 36``                               pass    11                 91 of 118
``--seed 37``                               pass    17                 92 of 118
``--seed 38``                               pass    19                 93 of 118
``--seed 39``                               pass    18                 93 of 118
``--seed 40``                               pass    22                 94 of 118
``--seed 41``                               pass    16                 94 of 118
``--seed 42``                               pass    22                 94 of 118
``--seed 43``                               pass    17                 94 of 118
``--seed 44``                               pass    18                 98 of 118
==========================================  ======  =================  =========================

The whole run and 43 further seeds have now taken 98 of the 118 bank-edge windows. The 20 not
drawn lie mostly in the bottom and top rows of windows again (as column,row: 0,0 0,4 0,22 1,1
1,4 3,0 4,0 4,18 4,22 5,0 5,18 8,1 8,22 11,18 11,22 14,1 14,20 14,21 15,18 15,22). They stay
open.

Draws beside the release run of commit 4505289
-----------------------------------------------

The partition's GDS of the release run's clean build (runs/signoff-seventh.rst) comes from the same
files as that of commit 31f1154, which no later commit changed for the partition. Twenty-five more
draws ran on it, ``signoff run signoff/spm_partition.toml --only drc --seed N -j 3``, one to four
side by side, each in 14 to 17 minutes, and ``scripts/drc_windows.py --save`` wrote each draw's
windows to its ``windows.txt``. Every draw passed, with 34,253 to 37,368 markers in the rules that
stock blocks break too and none beyond them. The count so far starts from the 98 windows of the
draws above, and the last column names the windows that a draw took first.

============================================  ======  =================  =========================  ==============
command                                       result  bank-edge windows  bank-edge windows so far   new
============================================  ======  =================  =========================  ==============
``--seed 45``                                 pass    20                 98 of 118                  -
``--seed 46``                                 pass    13                 98 of 118                  -
``--seed 47``                                 pass    19                 99 of 118                  14,20
``--seed 48``                                 pass    17                 99 of 118                  -
``--seed 49``                                 pass    20                 99 of 118                  -
``--seed 50``                                 pass    16                 99 of 118                  -
``--seed 51``                                 pass    16                 99 of 118                  -
``--seed 52``                                 pass    16                 99 of 118                  -
``--seed 53``                                 pass    14                 99 of 118                  -
``--seed 54``                                 pass    17                 99 of 118                  -
``--seed 55``                                 pass    16                 100 of 118                 11,18
``--seed 56``                                 pass    16                 101 of 118                 0,0
``--seed 100``                                pass    14                 101 of 118                 -
``--seed 101``                                pass    17                 101 of 118                 -
``--seed 102``                                pass    15                 101 of 118                 -
``--seed 103``                                pass    15                 101 of 118                 -
``--seed 104``                                pass    18                 101 of 118                 -
``--seed 105``                                pass    14                 101 of 118                 -
``--seed 106``                                pass    15                 101 of 118                 -
``--seed 200``                                pass    18                 101 of 118                 -
``--seed 201``                                pass    21                 101 of 118                 -
``--seed 202``                                pass    20                 101 of 118                 -
``--seed 300``                                pass    13                 101 of 118                 -
``--seed 301``                                pass    10                 101 of 118                 -
``--seed 302``                                pass    26                 102 of 118                 11,22
============================================  ======  =================  =========================  ==============

A whole run with the default seed and 68 further seeds have now taken 102 of the 118 bank-edge windows; the last 25
draws added four. The 16 not drawn lie in the bottom and top rows of windows and beside them (as
column,row: 0,4 0,22 1,1 1,4 3,0 4,0 4,18 4,22 5,0 5,18 8,1 8,22 14,1 14,21 15,18 15,22). They stay
open.
