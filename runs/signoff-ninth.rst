Release run of rule 2 per bank and row: one make signoff on a clean checkout
============================================================================

Commit 6e19ab0 (rule 2 per bank and row of commits 678add6, e1db3d5 and e4d17fd, the partition's
layout of commits fd42189 and 6358b54, B0's changes with the repeaters of commit cb1f267, the bench
of commit ca93071 with the paired, random, newer-head and newer-entry phases, and the records since)
was cloned into an empty folder with an empty build folder, and ``make signoff SIGNOFF_RECORD=1``
ran there from 14:06 to 18:52 on 24 December, 4 h 46 min. The script runs the steps as before
(runs/signoff-sixth.rst). Beside it ran sign-off's early checks of both levels (two threads each,
14:18 to 14:31) on the placed DEFs of this clone, as CI runs them, both ending with their five
checks passed, and from 17:39 to 18:32 the test command, ``.ci/run``, on another clean clone of the
same commit, which passed 11 of 11 steps in 53 min 2 s. The load read between 7 and 13 on 15 cores
where it was sampled, and ran higher while the test command's partition flow ran.

=============================  ======================  ========  ==============================
step                           result                  time      note
=============================  ======================  ========  ==============================
partition layout               pass                    391 s
top layout                     pass                    474 s
B0 of both levels              pass                    1,441 s   ECOs, proofs, XOR, bench runs
partition sign-off             SIGNOFF PASS            4,020 s   28 passed, 6 not applicable
top sign-off                   SIGNOFF PASS            7,979 s   29 passed, 5 not applicable
B0 partition sign-off          SIGNOFF PASS            4,500 s   29 passed, 5 not applicable
B0 top sign-off                SIGNOFF PASS            8,241 s   30 passed, 4 not applicable
own checks, 16 steps           pass                    1,571 s   flow gates, equivalence,
                                                                 floorplan, SLVT, spares, scan,
                                                                 reset, flat timing, bad inputs
=============================  ======================  ========  ==============================

The flow's figures of this clean build equal those of the working build of the same files
(runs/rule2-rows-layout.rst): the partition's finish report reads setup +0.84 ps at SS and hold
+10.05 ps at FF, the top's +17.51 ps and +11.98 ps, and flat timing +7.90 ps and +2.25 ps with
no unconstrained end. B0 reads +0.84 / +10.05 ps at the partition and +17.66 / +11.98 ps at the
top; both ECO netlists are equal to their patched RTL and differ from A0's, and the XOR below M1
finds 0 differences on 15 layers at each level (225 on the moved-spare case). The bad-input run
ended with 47 cases, each failed as it should.

The top's sign-off, last lines::

    PASS  drc          3 of 3 items passed, 6298 s
            note: the deck ran on 395 of the die's 1974 windows; --seed draws others
            note: 185942 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 7227 s
            note: static, with ideal supplies: VDD over its 41 pin shapes on M7; VSS over its 41 pin shapes on M7
    PASS  routing      6 of 6 items passed, 7671 s
    PASS  clocks       16 of 16 items passed, 7949 s
    PASS  sdc          21 of 21 items passed, 7961 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS khulna_spm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's mutant check and the end of each other run::

    PASS  mutants      2 of 2 items passed, 2722 s
            note: survivor 11 (all): rtl/spm_pending.sv:174: u_pending.ret_token_q[8] stuck at 1 in
            'returned[index[k]] ? ret_token_q : token_q[index[k]]', in the logic of u_pending.candidate_token
    SIGNOFF PASS spm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spm_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS khulna_spm_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed in each run, since this clone had the locked limits beside it. The record
check was not applicable because the runs wrote their figures to runs/signoff.csv
(SIGNOFF_RECORD=1).

===================================  ==========  ==========  ==========  ==========
figure (sign-off report)             partition   top         B0          B0 top
                                                             partition
===================================  ==========  ==========  ==========  ==========
setup slack, SS                      +7.4 ps     +19.5 ps    +7.0 ps     +19.2 ps
hold slack, FF                       +9.4 ps     +11.9 ps    +9.2 ps     +11.9 ps
clock-pin slew, TT                   32.5 ps     32.5 ps     32.5 ps     32.4 ps
port registers from the mean,        7.2 ps      9.2 ps      7.2 ps      9.2 ps
``func``, worst corner
static drop, worse rail              0.25%       0.65%       0.25%       0.65%
power on the workload, TT            143.9 mW    628.9 mW    143.9 mW    628.9 mW
mutants, all / control               29 / 20     29 / 20     29 / 20     29 / 20
layout rule check                    pass, 74    pass, 395   pass, 74    pass, 395
                                     windows     windows     windows     windows
===================================  ==========  ==========  ==========  ==========

The static drops of the two levels add to 0.90%. The partition's setup slack at SS ends at
``dn_data[57]`` into the distribution input register, and the top's at ``fill_in_data[43]`` into
the through-bus's first stage; the top's hold at FF ends on a scan input of the through-bus.

Workload goals: every pattern of the workload run (split, shared, paired and random) and every
phase of the ``shared_banks`` run reached 4 accesses and 1 forwarded write out and in per partition
and cycle at both revisions, as sign-off's bench check read them; the forward latency was 11
cycles, the longest bank wait of a load 7 cycles in A0 and 9 in B0, and the window run filled all
64 tokens while stores were held.

Mutant survivors of these draws: partition 11, top 24, B0 partition 11, B0 top 24. Both
are argued in runs/bench-survivors.rst: 11 makes a head candidate's token one cycle wrong, which
changes no port, and 24 makes an odd queue-head token one lower, which shows only in the pending
table's assertion, which sign-off's mutant runs leave out.

What this run did not cover: the partition's rule check drew 74 of its 368 windows and the top's
395 of its 1,974, as sign-off draws them, and the study of further draws (runs/partition-drc-draws.rst)
was not repeated on this partition.
