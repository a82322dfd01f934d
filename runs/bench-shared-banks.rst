Throughput with shared banks
============================

The workload run gave neighbouring partitions opposite halves of the banks, so no bank ever took
both a partition's own stores and the forwarded writes it received, and the throughput figures
came only from that case. The bench gained a run, ``shared_banks``, in which each partition stores
to its own page (subscribers p and p+1) in bank 2(n mod 7) in every cycle n while its other three
cores load odd banks. The forwarded write that a partition takes then merges in an even bank that
no core uses in that cycle, so four core accesses, one forwarded write out and one in per
partition and cycle should all be served. The run has three phases of 1,500 cycles (full, partial
and mixed stores). Every request is shown in its own cycle only and withdrawn when refused, and
the run fails on a refused request, on an answer outside cycle 3 and on a phase below the rates
of the Throughput section. The workload run now also runs the mixed phase, and its throughput
figures are the lower of its two patterns.

Both runs were made on the RTL of commit 64007fc with the bench of commit f70e7c2, in the
simulator (``make LEVEL=khulna_spm bench_sim BENCH_TEST=<run>``) and in sign-off's Verilator run
(``signoff run signoff/khulna_spm.toml --only design,bench -j 2``). B0 is that RTL with both
patches of eco/, run in the simulator. Figures are per partition and cycle, over cycles 32 to
1,500 of each phase.

=====================================  ==================  ==================  ==================
pattern                                A0, simulator       A0, Verilator       B0, simulator
=====================================  ==================  ==================  ==================
shared banks, full stores              3.701 / 0.701       3.701 / 0.701       3.590 / 0.590
shared banks, partial stores           3.686 / 0.686       3.686 / 0.686       3.632 / 0.632
shared banks, mixed stores             3.691 / 0.691       3.693 / 0.693       3.639 / 0.639
workload, split banks                  4.000 / 1.000       4.000 / 1.000       4.000 / 1.000
workload, shared banks (70% full)      3.688 / 0.688       3.689 / 0.689       3.605 / 0.605
=====================================  ==================  ==================  ==================

The first figure is core accesses and the second forwarded writes out, which equals forwarded
writes in in every phase. Only core 0's stores are refused. The loads of cores 1 to 3 are all
accepted in their cycle and answered in cycle 3, and every copy settles correctly after each
phase. On A0 the first refusal comes in bench cycle 1,103, about 800 cycles into the full phase,
after the stores of cycle 1,101 were answered in their cycle 5. The refusals differ between
partitions (in the full phase about 280 stores for partitions 0 and 2 and about 600 for
partitions 1 and 3), so the run prints each partition's counts as well.

``shared_banks`` fails on A0 and B0, as the rate with shared banks is not sustained by the RTL.
``workload`` still passes, since it judges the rates only through sign-off's throughput goals,
which now read 3.689 accesses and 0.689 forwarded writes against 4 and 1. The other ten runs pass
on A0 as before, and A0's other runs pass on B0 (``make b0_bench``, which therefore fails at
``shared_banks``). Sign-off allows twelve bench runs, so ``reset_ring`` and ``reset_fill`` were
joined into one run, ``reset_ring_fill``, which applies the two resets one after the other.
Coverage, mutants and gate-level runs were not repeated on the changed bench.

After the mend
--------------

The cause was rule 2, which held a forwarded write at its bank head while the partition's oldest
pending store, in whatever bank, had an older token. Writes queued in the other banks then waited
for each hand-off from a merge to the next table head, the pending table filled and the store
candidate waited. Commits 3e6e18a and ec09a81 hold a write only behind the oldest pending store of
its own bank, whose known bit and token the pending table keeps in a register per bank, searched
again for the banks of the retiring entries. The same runs on the RTL of commit ce2b43b, in the
simulator, A0 and B0 alike (``make b0_bench`` runs A0's bench on the B0 RTL):

=====================================  ==================  ==================
pattern                                A0                  B0
=====================================  ==================  ==================
shared banks, full stores              4.000 / 1.000       4.000 / 1.000
shared banks, partial stores           4.000 / 1.000       4.000 / 1.000
shared banks, mixed stores             4.000 / 1.000       4.000 / 1.000
workload, split banks                  4.000 / 1.000       4.000 / 1.000
workload, shared banks (70% full)      4.000 / 1.000       4.000 / 1.000
=====================================  ==================  ==================

Every run of both benches passes on both RTLs. The change moved three conditions that other runs
had reached through the old rule: the token window run's chain, B0's stall runs and the token-age
phase, each of which holds writes behind a chain of pending stores. The window and stall runs now
give each link a second store in the next link's bank, so that rule 2 holds that link's writes.
