Release run of the core port buffers: one make signoff on a clean checkout
==========================================================================

Commit 4505289 (the core port buffers of commit 65ea15b, B0's change b beside its register of
commit 411ee60, and the records since) was cloned into an empty folder with an empty build folder
beside a copy of the locked limits, and ``make signoff SIGNOFF_RECORD=1`` ran there from 07:43 to
09:24 on 23 December, 1 h 41 min. The script runs the steps as before (runs/signoff-sixth.rst):
the partition's layout, then the top's layout beside the partition's sign-off, B0 once the top's
layout was done, the top's sign-off and B0's partition sign-off side by side, and B0's top last,
with the own checks once B0 was built. One rule-check draw of the partition (three cores) ran beside
it from 07:49.

=============================  ======================  ========  ==============================
step                           result                  time      note
=============================  ======================  ========  ==============================
partition layout               pass                    226 s
top layout                     pass                    288 s
B0 of both levels              pass                    699 s     ECOs, proofs, XOR, bench runs
partition sign-off             SIGNOFF PASS            1,328 s   28 passed, 6 not applicable
top sign-off                   SIGNOFF PASS            3,281 s   29 passed, 5 not applicable
B0 partition sign-off          SIGNOFF PASS            1,464 s   29 passed, 5 not applicable
B0 top sign-off                SIGNOFF PASS            3,247 s   30 passed, 4 not applicable
own checks, 16 steps           pass                    about     flow gates, equivalence,
                                                       13 min    floorplan, SLVT, spares, scan,
                                                                 reset, flat timing, bad inputs
=============================  ======================  ========  ==============================

The flow's figures of this clean build equal those of the working build of the same files
(runs/top-port-buffers.rst): the partition's finish report reads setup +3.83 ps at SS and hold
+10.08 ps at FF, the top's +4.54 ps and +12.50 ps.

The top's sign-off, last lines::

    PASS  slack        39 of 39 items passed, 841 s
    PASS  electrical   13 of 13 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 2974 s
            note: the deck ran on 395 of the die's 1974 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 2998 s
    PASS  constrained  19 of 19 items passed, 2998 s
    PASS  sdc          21 of 21 items passed, 3001 s
    PASS  ir           2 of 2 items passed, 3178 s
    PASS  routing      5 of 5 items passed, 3273 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS khulna_spm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and its port-buffer item, the miss of release 1.0::

    electrical port_buffers | 0 ports meet logic with no buffer or pad between

The partition and the two B0 runs ended::

    SIGNOFF PASS spm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spm_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS khulna_spm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed in each run, since this clone had the locked limits beside it. The record
check was not applicable because the runs wrote their figures to runs/signoff.csv
(SIGNOFF_RECORD=1), which the port buffers had moved (the top's cell area by 3.3%, its core area
now counting the channel rows).

===================================  ==========  ==========  ==========  ==========
figure (sign-off report)             partition   top         B0          B0 top
                                                             partition
===================================  ==========  ==========  ==========  ==========
setup slack, SS                      +6.5 ps     +5.1 ps     +6.8 ps     +5.5 ps
hold slack, FF                       +8.9 ps     +11.8 ps    +8.7 ps     +11.8 ps
clock-pin slew, TT                   28.7 ps     31.8 ps     28.7 ps     31.8 ps
port registers from the mean         9.5 ps      12.9 ps     9.6 ps      12.9 ps
static drop, worse rail              0.24%       0.79%       0.24%       0.79%
power on the workload, TT            140.1 mW    609.7 mW    140.1 mW    609.7 mW
mutants, all / control               28 / 20     28 / 19     27 / 20     27 / 19
layout rule check                    pass, 74    pass, 395   pass, 74    pass, 395
                                     windows     windows     windows     windows
===================================  ==========  ==========  ==========  ==========

The static drops of the two levels add to 1.03%. Mutant survivors: partition 10 and 12; top 3, 26
and 90; B0 partition 10, 12 and 20; B0 top 3, 22, 26 and 90 (runs/mutants.rst). B0's top reached
27 of 30 with B0's own queue, stall and reset runs counted; by the design's bench alone, which is
what binds at a release, it caught 25 of 30 (83.3%, against 85%).

Not done in this run: the partition's rule check drew its default 74 windows only; the other draws
on this layout are in runs/partition-drc-draws.rst.
