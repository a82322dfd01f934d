Mutant survivors in the bank rule and the rule-2 mark
=====================================================

Sign-off's mutant check left five survivors on the bank rule's token compares, the queue-head
token, the rule-2 mark of a bypassed write and a head candidate of the pending table. Each was
applied by a sed script to a scratch copy of the RTL under ``build/``, only in the instance that
sign-off names. The copy keeps the original expression everywhere else and picks the mutant where
``$sformatf("%m")`` matches that instance. Every copy was run with ``make LEVEL=khulna_spm
bench_sim BENCH_TEST=races BENCH_EDIT=...`` in the simulator.

Cause
-----

The bank-rule phase of ``races`` sends its newer write to the row of the pending store, so rule 2
holds it and the bank has no write to give priority to. A compare that wrongly calls the newer
write older only took the bank from the loads for a cycle or two, which the phase's count of eight
answered loads did not always see. Its tokens also met a multiple of 2,048 only where the run's
store count happened to cross one, so a compare that ignores the top token bit was never wrong at
bank 11. No test placed a newer local store of a bypassed write's row in a known pending-table
entry, so a mark stuck for entry 3 of one bank went unseen, and it costs that write one cycle.

Fix
---

``races`` ends with two new phases. In the newer-head phase partition ``q ^ 2`` sends ``q`` an
older write g, ``q`` stores to another row of the same bank, and the source then sends a newer
write h to g's word, while a core of ``q`` loads that word in every cycle. The pending store waits
for g, so g must be read by cycle 21, but h gets no priority and must wait out its hold-off, so no
load may read it before cycle 29. With one older write h is compared from the distribution
register, and with two it is compared as queue head. The phase runs at every bank of every
partition, and two closing rounds at bank 11 put a multiple of 2,048 tokens between the local
stores and h, filling the gap with stores that have no destination. The newer-entry phase puts a
newer local store of a forwarded write's word in each of the 16 table entries in turn, at bank
``t + 7`` for entry ``t``, and a load in cycle 10 of the forwarded write must read it
(Forward latency).

The mutants now fail as follows::

    ERROR 35027.6 ns cycle 43031: partition 0 bank 11: newer write read in cycle 15, before its hold-off ended, so the bank held its cores off for a write that the pending store does not wait for
    ERROR 32652.4 ns cycle 40113: partition 1 bank 5: newer write read in cycle 14, before its hold-off ended, so the bank held its cores off for a write that the pending store does not wait for
    ERROR 38069.6 ns cycle 46768: partition 0 bank 10: write from partition 1 not merged by its cycle 10 while a newer local store of its word stood in table entry 3, load read xxxxxxxx48cbe3b9

On the RTL the run reads g by cycle 17 and h from cycle 29, and no forwarded write is late.
``races`` grew from 35,687 to 48,279 cycles. The twelve runs took 32 s of simulator time together
in the last pass, the sum of their ``sim.time`` files with four runs at a time (29 s in an
earlier pass). Three plain sed cases in ``tests/cases`` apply the top-bit
compare faults and the stuck mark to every instance, and ``races`` fails on each.

===============================================================  ===========  ===========
survivor in the scratch copy                                     races before races after
===============================================================  ===========  ===========
0, bank 11 queue compare stuck at "not equal", ``u_part0``       passes       fails
0, bank 11 queue compare without the top bit, ``u_part0`` to 3   passes       fails
2, ``u_part1`` bank 5 bypass compare, top bit inverted           passes       fails
24, ``u_part2`` bank 7 queue-head token loses bit 0              assertion    assertion
109, ``u_part0`` bank 10 bypass mark of entry 3 stuck at 1       passes       fails
11, ``u_part0`` returned token bit 8 stuck at 1 in candidates    passes       passes
===============================================================  ===========  ===========

Survivor 0 was tried in both readings of its report, with the whole sign expression stuck at 0
and with only the top bits dropped. The second is the weaker one, and it fails in every partition.

Still open
----------

Survivor 24 lowers an odd queue-head token by one. Every compare that reads that token, in the bank
rule and in rule 1, then changes only against a token equal to the true one or 2,047 newer. A local
store never carries a forwarded write's token, and Bounds on token age keeps live tokens within
1,902, so no port can show it. In the simulator the assertion ``older_marks_exact`` catches it,
but sign-off's mutant runs drop assertions, so it will stay a survivor there.

Survivor 11 raises the head token by 256 for the one cycle after the head learns its token. Only
a forwarded write up to 255 tokens newer, or 1,792 to 2,047 older, would then compare otherwise. By
Store and load pipeline, a write stamped with or after the store is still in the down-link input
register in that cycle, and reaches a bank's compare a cycle later at the earliest. An older write
would have to wait at a bank head for some 450 cycles of stamping at four tokens a cycle, and no
traffic of the bench comes near that. A monitor in a copy of the pending table counted, over all
twelve runs, 12,346 cycles in which the wrong head token appeared, and in none of them did the
queue head of the head's bank or a write in the distribution register compare otherwise. Neither
argument was proved.

B0's bench was rerun on the new bench: ``make b0_bench`` passes its 15 runs, ``make b0_bench_a0``
fails its three runs as expected, and each ``b0_bench_*`` case fails. The ``bench_*`` cases fail in
``races`` (``ring`` for the store answer). Sign-off's bench check in Verilator (``signoff run
signoff/khulna_spm.toml --only lock,design,bench``) passes on the final bench::

    PASS  bench        16 of 16 items passed, 131 s

The mutant check itself was not run, so the survivors' status in sign-off rests on the scratch
copies above.
