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
