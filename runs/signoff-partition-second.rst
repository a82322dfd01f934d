Second whole sign-off run of the partition
==========================================

``signoff run signoff/spm_partition.toml -j 8 --record`` ran twice on the partition built
through make. The first run took the build of commit c233ae9, before the ECO took hold buffers off
the core inputs' paths. The second took the build of commit 09df935, which the later commits
leave as it is, in 55 minutes. Both ended in SIGNOFF OPEN: 26 checks passed, routing stayed open
on the four markers that signoff/pending lists, and frozen, antenna, rebuilt, levels, goals,
faults and record had nothing to judge. The record wrote runs/signoff.csv. Report lines of the
second run::

    OPEN  routing      4 of 5 items passed, 1972 s
            fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: _011084_ and
            inst:g_bank[0].u_bank.u_sram.u_macro at 17.572 164.256 um, ...
    PASS  slack        36 of 36 items passed, 1171 s
    PASS  clocks       10 of 10 items passed, 3297 s
    figures: ... cell_area_um2=9850 wire_length_um=6.153e+05 power_mw=139.43
             setup_slack_ns=0.006577 hold_slack_ns=0.00925 timed_endpoints=47564
    SIGNOFF OPEN spm_partition (not signed off): 26 passed; open: routing; not applicable:
             frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==============================  ==============================
figure                     commit c233ae9                  commit 09df935
=========================  ==============================  ==============================
setup, worst, SS           +6.5 ps                         +6.6 ps (scan_in[0] to a
                                                           distribution register's SI)
hold, worst, FF            +9.3 ps                         +9.3 ps
setup, flow, core inputs   +8.1 ps                         +34.5 ps
router markers             4                               4
power, workload            139.4 mW                        139.4 mW, 2.2 mW leakage
static IR drop             -                               0.33% (2.3 mV)
lines / branches covered   100% / 100%                     100% / 100%
mutants, all / control     -                               86.7% / 90.0%
=========================  ==============================  ==============================

Sign-off's worst setup path at SS is a scan input to a scan pin, which the functional mode
times too; the flow's own report of the same build read +12.1 ps there. The lines, branch and
mutant figures come from the second run's report. The mutant check passed with six survivors,
which stand in runs/mutants.rst. Sign-off's drc check ran its deck on 63 of the die's 315
windows, as its configuration draws them, and did not judge 32,820 markers in the nine rules
that stock blocks break too.
