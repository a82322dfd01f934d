Throughput with stores and forwarded writes in other rows of one bank
=====================================================================

The ``shared_banks`` run kept a partition's own stores and the forwarded writes it takes in the
same even banks, but never in the same bank within the cycles in which a store was still pending.
Two traffics that do put them there were added to the bench. In both, partition p stores to page
4p (subscribers p and p+1) and takes the forwarded writes of page 4(p-1), so a forwarded write and
the pending stores of its bank always stand in different rows.

* Paired banks: in cycle n core 0 stores in bank 2 ((n/2) mod 7) with full strobes, so each even
  bank takes the stores of two consecutive cycles, and cores 1 to 3 load banks 2 ((n+c) mod 8)+1.
  The forwarded write merges four or five even banks away from the store of its cycle.
* Random banks: four random distinct banks a cycle, one store from a random core and three loads,
  clear of that cycle's forwarded write and of the second cycles of partial writes. A partial
  store also keeps clear of the next cycle's forwarded write, which its second cycle meets.

``shared_banks`` gained one paired phase and nine random phases (full, partial and mixed strobes,
seeds 101 to 103), each of 1,500 cycles, and fails on a refused or late request and on a phase
below 4 accesses, 1 forwarded write out and 1 in per partition and cycle. The workload run
measures the paired pattern and the random one with 70% full stores beside its split and stepped
patterns, and reports the lowest of the four as ``accesses_per_cycle``,
``forwarded_out_per_cycle`` and ``forwarded_in_per_cycle``, which sign-off's goals read.

A first version of the random pattern kept the banks clear of the cycle's forwarded write and of
both second cycles only. With a scratch copy of the RTL in which rule 2 searched the pending table
for the bank and row of the head, partial and mixed phases still lost 3.76 to 3.98 accesses. A
trace of partition 0 showed a partial store of cycle 10,085 in bank 9, whose second cycle met the
forwarded write of partition 3's store of cycle 10,077 in the same bank. The pattern now also keeps
a partial store clear of the next cycle's forwarded write, and every phase then reached 4.000 on
that copy.

Before the mend
---------------

On the RTL of commit 754a929 a forwarded write waited at its bank head while the oldest pending
store of its bank, in any row, held an older token. The first failing lines of ``make
LEVEL=khulna_spm bench_sim BENCH_TEST=shared_banks`` (bench of commit a8f7c6c)::

    ERROR 5276.8 ns cycle 6482: core 12 store of cycle 6482 not accepted in its cycle
    ERROR 5278.4 ns cycle 6484: core 4 store of cycle 6484 not accepted in its cycle
    ERROR 5278.4 ns cycle 6484: core 12 store of cycle 6480 answered in its cycle 4, not 3
    INFO 6714.3 ns cycle 8248: shared banks, stores paired in each bank: 3.875 accesses, 0.875 forwarded out and 0.875 in per partition and cycle
    BENCH FAIL
    FATAL: tb/tb_khulna_spm.sv:103: 20382 errors

Sign-off's bench check in Verilator (``signoff run signoff/khulna_spm.toml --only design,bench``)
failed ``run/test=shared_banks`` on the same first line and read ``bench_accesses_per_cycle=3.875
bench_forwarded_out_per_cycle=0.875 bench_forwarded_in_per_cycle=0.875``. ``make b0_bench`` gave
the same figures on B0's RTL, where no queue reached three writes, and failed at ``shared_banks``.

After the mend
--------------

Commit 678add6 holds a forwarded write only while a pending store of its own bank and row has an
older known token. With it merged, every phase of both traffics reaches 4.000 accesses, 1.000
forwarded writes out and 1.000 in, with no request refused or late, on A0 and on B0, and every
copy settles. Figures per partition and cycle, accesses and forwarded writes out (forwarded writes
in are equal to out in every phase); the simulator's random phases draw other numbers than
Verilator's:

==========================================  ==============  ==============  ==============
phase                                       A0 before       B0 before       A0 and B0 after
==========================================  ==============  ==============  ==============
paired, full strobes                        3.875 / 0.875   3.875 / 0.875   4.000 / 1.000
random, full strobes, seeds 101 to 103      3.997 to 4.000  the same        4.000 / 1.000
                                            / 0.999 to 1
random, partial strobes                     3.622 to 3.719  the same        4.000 / 1.000
                                            / 0.907 to 0.931
random, mixed strobes                       3.878 to 3.904  the same        4.000 / 1.000
                                            / 0.971 to 0.976
stepped, full, partial and mixed strobes    4.000 / 1.000   4.000 / 1.000   4.000 / 1.000
workload, paired                            3.875 / 0.875   3.875 / 0.875   4.000 / 1.000
workload, random (70% full)                 3.926 / 0.983   3.926 / 0.983   4.000 / 1.000
workload, lowest of four patterns           3.875 / 0.875   3.875 / 0.875   4.000 / 1.000
==========================================  ==============  ==============  ==============

Before the mend the paired phase had 744 requests refused and 1,116 answered late, all in
partitions 1 and 3, and the random phases 0 to 25 late with full strobes, 2,281 to 3,022 with
partial and 790 to 953 with mixed. In Verilator the random phases read 3.995 to 3.999 with full
strobes, 3.679 to 3.728 with partial and 3.844 to 3.879 with mixed.

Chains of pending stores
------------------------

Four traffics held forwarded writes with a chain of pending stores whose second store per link
stood in the next link's bank but another row, and the mend let those writes through:

* the window run read a largest window of 3 and failed (``the token window never read full in 8
  reads, largest 3``);
* B0's ``stall`` and ``stall_resets`` reported no window stall in 20 reads
  (``stall: status 00000003: no window stall reported``);
* the head-token and slot-token trials of B0's ``queue`` run no longer held their older write,
  and the run passed the case ``b0_bench_queue_slot_tokens_written_every_cycle``;
* the token-age phase of ``merge_cases`` read a largest pending-head age of 34 on the RTL without
  the bank rule in ``make token_age_study``, against 1,043 before.

In each, the writes of a link now go to one word, and the store that holds them goes to that word
(pages 71, 41 and 0x21 have partition 3 or 1 as their only subscriber, so the other partitions'
writes go there alone). A probe of the sequencer and of partition 3's pending table, in a copy of
the bench outside the repository, read the figures below. In the slot-token trials a core of the
partition also loads the bank in every cycle: rule 2 no longer reads the queue-head token, so a
slot token overwritten by a newer one shows only when the write keeps the head for its hold-off
while the local store retires.

=============================================  ==================  ==================  ==================
figure                                         before the mend     after the mend,     after the mend,
                                                                   old traffic         new traffic
=============================================  ==================  ==================  ==================
window run, ``window_held``, full reads        64, 8 of 8          3, 0 of 8           64, 8 of 8
window run, links retire one every             9 cycles            -                   9 cycles
window run, full after the last link           42 to 61 cycles     -                   42 to 61 cycles
B0 ``stall``, window full after the last link  42 to 61 cycles     -                   42 to 61 cycles
B0 ``stall`` and ``stall_resets``, bit 24      after 1 read        not in 20 reads     after 1 read
B0 one-source phase, cycles with lookup 2's    13, none            -                   12, none (bursts
head alone waiting, with another head                                                  of 10, 9 and 12
                                                                                       give 9, 6 and 1)
token-age study, A0 / without the rule / B0    -                   8 / 34 / 7          8 / 1,043 / 7
=============================================  ==================  ==================  ==================

``make b0_bench`` passes all three B0 runs and A0's twelve runs on B0's RTL, and ``make
b0_bench_a0`` fails the three B0 runs on A0's RTL. The slot-token case fails the queue run again
(256 errors). The two head-token cases did not at first: rule 2 counts the older entries, and
where the queue-head token is still compared (the retire rule and the bank priority) a token one
lower gives the same answer, so only the pending table's assertion ``older_marks_exact`` fired,
and the run ended with BENCH PASS, which ``make bad_inputs`` read as a pass. A bench run and the B0
case run now fail on any line that starts with ERROR, an assertion of the RTL included, and both
head-token cases fail the queue run on that assertion. With that, every case under
``tests/cases`` whose name starts with ``bench_`` or ``b0_bench_`` was run by its own make line and
failed with the check's own message (six ``races`` and ``ring`` cases, seven queue-run cases); the
twelve A0 runs pass again on the RTL of commit 6358b54 with the bench of this record, in 37 s of
the simulator's time together.

The mend also moved the bank priority's compare into ``queue_before_pending`` and
``dist_before_pending``, so three bench cases changed nothing or left a syntax error. They now
edit the new terms and fail ``races`` again.
