Release run of rule 2 per bank: one make signoff on a clean checkout
===================================================================

Commit b857ee9 (rule 2 per bank of commits 3e6e18a and ec09a81, the shared-bank workload and runs,
``scan_en`` timed in ``shift``, the top's grid within M7, the partitions' clock lag of commit
aae69ae, and the records and documents since) was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_RECORD=1`` ran there from 23:56 on 23 December to 04:21 on
24 December, 4 h 25 min. The script runs the steps as before (runs/signoff-sixth.rst). Beside it ran,
at times, sign-off's bench, coverage and mutant checks of both levels (two threads each), the
pictures of both levels and, from 01:44 to 01:59, a CI run on a clean clone, which was stopped to
give the release run the cores. The load reached 21 on 15 cores, so the times below are longer
than an idle machine gives.

=============================  ======================  ========  ==============================
step                           result                  time      note
=============================  ======================  ========  ==============================
partition layout               pass                    643 s
top layout                     pass                    758 s
B0 of both levels              pass                    1,828 s   ECOs, proofs, XOR, bench runs
partition sign-off             SIGNOFF PASS            3,722 s   28 passed, 6 not applicable
top sign-off                   SIGNOFF PASS            8,006 s   29 passed, 5 not applicable
B0 partition sign-off          SIGNOFF PASS            4,058 s   29 passed, 5 not applicable
B0 top sign-off                SIGNOFF PASS            7,471 s   30 passed, 4 not applicable
own checks, 16 steps           pass                    about     flow gates, equivalence,
                                                       32 min    floorplan, SLVT, spares, scan,
                                                                 reset, flat timing, bad inputs
=============================  ======================  ========  ==============================

The flow's figures of this clean build equal those of the working build of the same files: the
partition's finish report reads setup +9.52 ps at SS and hold +5.29 ps at FF, the top's
+11.55 ps and +11.30 ps, and flat timing +9.29 ps and +10.04 ps with no unconstrained end.

The top's sign-off, last lines::

    PASS  drc          3 of 3 items passed, 6464 s
            note: the deck ran on 395 of the die's 1974 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 7205 s
            note: static, with ideal supplies: VDD over its 41 pin shapes on M7; VSS over its 41 pin shapes on M7
    PASS  routing      6 of 6 items passed, 7629 s
    PASS  clocks       16 of 16 items passed, 8001 s
    PASS  sdc          21 of 21 items passed, 8006 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS khulna_spm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition and the two B0 runs ended::

    SIGNOFF PASS spm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spm_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS khulna_spm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed in each run, since this clone had the locked limits beside it, which now
bound the supply layers (M5 for the partition, M7 for the top). The record check was not
applicable because the runs wrote their figures to runs/signoff.csv (SIGNOFF_RECORD=1).

===================================  ==========  ==========  ==========  ==========
figure (sign-off report)             partition   top         B0          B0 top
                                                             partition
===================================  ==========  ==========  ==========  ==========
setup slack, SS                      +8.9 ps     +5.8 ps     +9.0 ps     +5.8 ps
hold slack, FF                       +8.7 ps     +10.5 ps    +9.1 ps     +10.5 ps
clock-pin slew, TT                   29.9 ps     28.2 ps     29.9 ps     28.2 ps
port registers from the mean         13.5 ps     30.5 ps     13.4 ps     30.5 ps
static drop, worse rail              0.27%       0.63%       0.27%       0.63%
power on the workload, TT            141.9 mW    618.8 mW    141.9 mW    618.8 mW
mutants, all / control               27 / 20     27 / 20     27 / 20     27 / 20
layout rule check                    pass, 74    pass, 395   pass, 74    pass, 395
                                     windows     windows     windows     windows
===================================  ==========  ==========  ==========  ==========

The static drops of the two levels add to 0.90%, the top's now fed at its M7 pins. The top's
port registers lie up to 30.5 ps from the mean (12.9 ps in release 1.1), inside the 40.7 ps of
the limit; the partitions' clock lag moved the tree.

Mutant survivors of these draws: partition 10, 12 and 24; top 3, 21 and 26; B0 partition 10, 12 and
24; B0 top 3, 21 and 26. Partition 24 and top 21 are new with the per-bank copies. The races run has
since gained a retire-pair phase that catches both, and sign-off's function checks on that bench
(commit 41be56c) reach 28 of 30 at each level (runs/mutants.rst).

What this run did not cover: the partition's rule check drew 74 of its 368 windows and the top's
395 of its 1,974, as sign-off draws them, and the study of further draws (runs/partition-drc-draws.rst)
was not repeated on this partition.
