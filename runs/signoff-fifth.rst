Whole sign-off of both revisions on the SRAM clock buffers
==========================================================

The top's clocks check had failed on the clock slew of 15 pins, 75.0 ps at TT against 60 ps, the
worst at ``spare_tile_52_29/CLK`` (runs/signoff-top-fourth.rst). This record covers its cause and
fix, and the whole sign-off runs of A0 and B0 at both levels that followed, all on one build folder
made from empty.

Clock slew at the top: cause and fix
------------------------------------

The spare flip-flop was not the cause. On the rebuilt top of commit 008521d the tree builder had
put every spare flip-flop on a working leaf itself (``cts_spare_leaves.rpt``: moved 0). A trial
that upsized each leaf buffer holding a spare until its worst pin was under 50 ps at SS, by the
placement estimate, showed two leaves far above the rest::

    clknet_leaf_13_clk  clkbuf_leaf_13_clk  BUFx12 -> BUFx24   93.2 -> 73.9 ps
    clknet_leaf_188_clk clkbuf_leaf_188_clk BUFx8  -> BUFx24  132.4 -> 101.9 ps

Both leaves also drive the clock pin of a subscriber SRAM replica (``g_lookup[2]`` and
``g_lookup[3]``), which the flow hangs on the register tree after the tree is built. The pin has
25 fF and lies about 20 um from the leaf buffer, and ``spare_tile_52_29`` stands on that wire.
Even a BUFx24 left 102 ps, so the wire, not the driver, was the limit, and the upsizing trial was
dropped. Since commit 6e735e5 each SRAM clock pin has a BUFx8 of its own beside it, and it is the
buffer's input that is hung on the leaf which brings the SRAM nearest the mean register arrival.

===================================  ======================  ======================
figure (flow, extracted wires)       commit 08029b6          commit 6e735e5
===================================  ======================  ======================
worst clock-pin slew, TT             75.0 ps (sign-off)      33.1 ps
worst clock-pin slew, SS             not reported            47.4 ps
SRAM replicas 2 and 3 from the mean  not reported            +65.0 and +68.7 ps (SS)
setup WNS, SS                        +26.0 ps                +13.4 ps
hold WNS, FF                         +7.5 ps                 +7.0 ps
router violations                    0                       0
===================================  ======================  ======================

The worst setup path moved to the sequencer (``span_q`` to ``window_occupancy``), whose layout the
change does not touch, so the loss comes from placement and repair taking another course. The SRAM
read paths of replica 3 keep 23 ps of setup slack at SS.

A0 sign-off
-----------

``signoff run signoff/khulna_spm.toml -j 8 --record`` passed every check but one on its first run::

    PASS  clocks       16 of 16 items passed, 3004 s
    PASS  drc          3 of 3 items passed, 2851 s
            note: the deck ran on 395 of the die's 1974 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail spm_partition: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS was the same as at commit b541f99, but on this build folder no run of the
partition had judged it yet. ``signoff run signoff/spm_partition.toml -j 8 --record`` then gave
SIGNOFF PASS with 28 checks (setup +14.1 ps, hold +9.5 ps, power 139.3 mW, die 34,835 um2, the same
figures as before), and the top ran again whole.

The second whole run of the top ended in 3,150 s (53 minutes) and left only the listed tool row
open::

    OPEN  electrical   12 of 13 items passed, 704 s
            fail port_buffers: 2432 ports meet logic with no buffer or pad between [open: tool: ...]
    PASS  slack        39 of 39 items passed, 708 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 2647 s
    PASS  clocks       16 of 16 items passed, 2840 s
    PASS  sdc          21 of 21 items passed, 2844 s
    PASS  routing      5 of 5 items passed, 3150 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN khulna_spm (not signed off): 28 passed; open: electrical

===================================  =====================================
figure (sign-off report)             value
===================================  =====================================
setup slack, SS                      +19.6 ps
hold slack, FF                       +5.7 ps
clock-pin slew, TT                   31.7 ps (at most 60)
port registers from the mean         14.3 ps (at most 40.7)
static drop                          0.72% (5.0 mV)
power on the workload, TT            605.7 mW, 579.0 mW of it in blocks
rule check                           395 of 1,974 windows, 0 errors
mutants caught, all / control        93.3% / 95.0%
===================================  =====================================

The port-buffer item stays a tool row (signoff/pending). A design that would not need it puts rows
in the 4.86 um edge channels and a buffer on each of the 2,432 core ports there. That changes the
core ports' budgets and the die's channels, and was not tried in this session.

B0 sign-off
-----------

B0's partition sign-off first failed on its mutants, 23 of 30 caught against 85%. B0's design
description had left out three of A0's bench runs, and four of the survivors lay in the bank
queue's token logic, which those runs catch at A0. Commit 9fba806 carries those runs into B0
(runs/b0-eco.rst), and the second run passed::

    PASS  mutants      2 of 2 items passed, 2141 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS spm_partition_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/khulna_spm_b0.toml -j 6 --record``, with the B0 partition's views and its
passing run, ended in 3,660 s with the same single open item::

    PASS  frozen       4 of 4 items passed, 329 s
    OPEN  electrical   12 of 13 items passed, 720 s
    PASS  slack        39 of 39 items passed, 723 s
    PASS  mutants      2 of 2 items passed, 2418 s
    PASS  clocks       16 of 16 items passed, 2827 s
    PASS  drc          3 of 3 items passed, 3660 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN khulna_spm_b0 (not signed off): 29 passed; open: electrical

=====================================  ==================  ==================
figure (sign-off report)               B0 partition        B0 top
=====================================  ==================  ==================
setup slack, SS                        +14.6 ps            +19.6 ps
hold slack, FF                         +9.5 ps             +5.7 ps
static drop                            0.25%               0.72%
mutants caught, all / control          90.0% / 100%        86.7% / 95.0%
rule check errors                      0                   0
=====================================  ==================  ==================

The B0 top's mutants passed the bar with survivors 0, 3, 6, 26 and 90. Survivors 3, 26 and 90 are
those of A0 (runs/mutants.rst). Survivor 0 holds ``path_valid`` of partition 0's down-link path at
0 in the pending store's retire rule, and survivor 6 leaves lookup 2's head out of the stall flag
of change b; both were drawn at B0 only.

The bench after the whole runs
------------------------------

The bench then gained a token-age phase (commit 4234c4b as a run of its own, then at the end of
``merge_cases``, since sign-off allows at most twelve runs), which catches the A0 top's survivor
3, and B0's bench two phases for the B0 top's survivors 0 and 6 (commit fc35925). Sign-off's
bench-based checks ran again on the same layouts:

- ``signoff run signoff/khulna_spm.toml --only bench,coverage,mutants,gatesim -j 3``
- ``signoff run signoff/spm_partition.toml --only bench,coverage,mutants,gatesim -j 3``
- ``signoff run signoff/khulna_spm_b0.toml --only bench,coverage,mutants,gatesim -j 3``
- ``signoff run signoff/spm_partition_b0.toml --only bench,coverage,mutants,gatesim -j 6``

===================  ==================  ================  ================  ================
check                A0 partition        A0 top            B0 partition      B0 top
===================  ==================  ================  ================  ================
bench                16 of 16            17 of 17          16 of 16          17 of 17
gatesim              26 of 26            26 of 26          26 of 26          26 of 26
coverage, lines      100%                99.7%             100%              passed
mutants, all         90.0% (3, 9, 29)    96.7% (26)        90.0% (3, 9, 29)  86.7% (0, 3, 26)
mutants, control     100%                95.0% (90)        100%              95.0% (90)
===================  ==================  ================  ================  ================

These four runs had the case as a thirteenth run. Sign-off's design check allows twelve, so the
case was then moved to the end of ``merge_cases`` (commit 2c2d7fb), the design check passed at
both levels of both revisions, and ``signoff run signoff/khulna_spm.toml --only
bench,coverage,mutants -j 3`` gave the same result at the A0 top: bench 16 of 16 items, mutants
96.7% with survivor 26 and 90 in control logic. The other three were not run again after the move.

Survivor 3 is caught at the A0 top, and survivor 6 at the B0 top. Survivors 0 and 3 of the B0
top still survive sign-off's draw, although a hand-made copy of survivor 0 (the path term held at
0 for every pending entry of partition 0) fails the new queue phase in the simulator and in
Verilator. Sign-off changes one cell of the netlist, which may reach fewer entries than the
hand-made copy, and that was not followed up. At B0, the token-age phase runs under the queue rule,
which changes the chain's timing, so its aimed write need not meet the pending head at exactly
1,024 tokens there.

Not run
-------

The partition's rule check took further ``--seed`` draws, 2 to 8, which runs/partition-drc-draws.rst
records; 62 of the 118 windows at bank edges are still undrawn. Release 1.0 needs one ``make
signoff`` on a clean checkout, which was not run: its parts ran here one by one on one build
folder.
