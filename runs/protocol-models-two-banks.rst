Two-bank protocol models and the size of the merge model
========================================================

Rule 2 now takes the oldest pending entry of the write's own bank instead of the pending head.
The two rules differ only when a partition has pending stores in more than one bank, so both
models were given a second bank, with one word in each bank in place of two bytes of one word.
The message model passed at once at 4,988,603 states in 67 s. The merge model, at its old size of
three local and three remote stores with a pending table of three, did not finish within the
limit of 300 s.

Cause
-----

The time of a passing merge run is mostly the liveness proof (every store can complete), which
Rumur runs on one thread after the search. With two banks and a core access to each bank a cycle,
the search ended at about 2.6 million states after 65 s, and the limit cut the run with 1.9
million of 2.6 million liveness constraints still open. The variant with the distribution
register is about 1.5 times the size of the plain model, so it needs a margin of its own.

Trials
------

Each trial ran a sed copy of ``merge.m`` with the options of ``make -C model`` and four threads,
without the time limit, at a machine load of about 9. Times are wall clock. The early watermark
column is the counterexample variant at the same size, on one thread.

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - merge model with two banks
     - states
     - time
     - early watermark
   * - 3 local + 3 remote, pending 3, one access a bank
     - about 2.6 million
     - over 300 s
     - counterexample at 1,152,377 states
   * - 3 local + 3 remote, pending 3, one access a cycle
     - 1,772,475
     - 211 s
     - not run
   * - as above, hold-off 3
     - 1,522,957
     - 224 s
     - not run
   * - 3 local + 3 remote, pending 2, one access a cycle
     - 1,014,615
     - 112 s
     - not run
   * - 3 local + 2 remote, pending 3, one access a cycle
     - 306,881
     - 36 s
     - no error
   * - 2 local + 3 remote, pending 2, one access a cycle
     - 272,487
     - 27 s
     - counterexample
   * - 2 local + 3 remote, pending 2, one access a bank
     - 387,139
     - 55 s
     - counterexample
   * - as above, with the distribution register
     - 528,983
     - 78 s
     - not run

A shorter hold-off saved little. Two remote stores are too few, because the early watermark then
gives no counterexample. Packing of the state (``--pack-state off``) changed the time of the
second row by 4%.

Result
------

The merge model keeps three remote stores and has two local stores and a pending table of two,
with one core access to each bank a cycle, at most one of them a store. Before the change,
``make -C model`` at commit 64007fc gave 1,824,153 states in 104 s for the merge model and
3,024,867 states in 165 s with the distribution register. The figures of the new models stand in
the specification (Protocol verification, Sizes and results). The merge model no longer reaches
three pending entries at once, and the specification lists what the two-bank models leave out.
The bench was not run against the new rule here.
