Release run: one make signoff on a clean checkout
=================================================

Commit 986c01a was cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_RECORD=1`` ran there from 00:22 (runs/token-age.rst covers the changes
since the fifth sign-off record). The script runs independent steps side by side: the partition's
layout, then the top's layout beside the partition's sign-off, B0 once the top's layout was done,
the top's sign-off once the partition's had passed, B0's partition sign-off beside it, and B0's top
last. The layouts of the clean build were the same as those of the working build, by the SHA-256
of each level's DEF.

=============================  ======================  ========  ==============================
step                           result                  time      note
=============================  ======================  ========  ==============================
partition layout               pass                    274 s
top layout                     pass                    300 s
B0 of both levels              pass                    792 s     ECOs, proofs, XOR, bench runs
partition sign-off             SIGNOFF PASS            1,391 s   27 passed, 7 not applicable
top sign-off                   SIGNOFF OPEN            3,307 s   27 passed, electrical open
B0 partition sign-off          SIGNOFF PASS            1,575 s   28 passed, 6 not applicable
B0 top sign-off                SIGNOFF OPEN            3,102 s   28 passed, electrical open
own checks, bad inputs         pass                    about     17 steps
                                                       15 min
=============================  ======================  ========  ==============================

The top's only open item is the listed tool row::

    OPEN  electrical   12 of 13 items passed, 732 s
            fail port_buffers: 2432 ports meet logic with no buffer or pad between [open: tool: ...]
    PASS  slack        39 of 39 items passed, 736 s
    PASS  ir           2 of 2 items passed, 1199 s
    PASS  clocks       16 of 16 items passed, 2923 s
    PASS  sdc          21 of 21 items passed, 2927 s
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  routing      5 of 5 items passed, 3307 s
    SIGNOFF OPEN khulna_spm (not signed off): 27 passed; open: electrical; not applicable: lock,
    frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare, because the clone had no copy of the locked limits beside
it. ``signoff lock`` in the working tree compares them, and so does CI. The record check was not
applicable because the run wrote its figures to runs/signoff.csv (SIGNOFF_RECORD=1), which the
RTL change and the partition's new layout had moved by more than 2% (its synthesized cells by
2.8%).

===================================  ==========  ==========  ==========  ==========
figure (sign-off report)             partition   top         B0          B0 top
                                                             partition
===================================  ==========  ==========  ==========  ==========
setup slack, SS                      +6.5 ps     +10.3 ps    +6.8 ps     +10.4 ps
hold slack, FF                       +8.9 ps     +7.7 ps     +8.7 ps     +7.7 ps
clock-pin slew, TT                   28.7 ps     35.7 ps     28.7 ps     35.7 ps
port registers from the mean         9.5 ps      23.1 ps     9.6 ps      22.9 ps
static drop                          0.24%       0.72%       0.24%       0.72%
power on the workload, TT            140.1 mW    609.3 mW    140.1 mW    609.3 mW
mutants, all / control               28 / 20     28 / 19     27 / 20     27 / 19
===================================  ==========  ==========  ==========  ==========

Not done in this run: the partition's rule check drew its default 74 windows only, and the other
draws on this layout are in runs/partition-drc-draws.rst.
