Mutant check: from 21 and 23 to 26 and 28 of 30
===============================================

The first mutant runs of sign-off, on the bench of eleven runs that passed at both levels,
caught 21 of 30 mutants at the partition and 23 of 30 at the top, against a bar of 26; the
control draws passed (18 and 19 of 20, bar 14). The survivors lay in the ordering logic::

    rtl/spm_pkg.sv:39: 'distance != '0' stuck at 1 ... in the logic of g_bank[3].u_bank.head_wait
    rtl/spm_bank.sv:151: g_bank[15].u_bank.queue_token_q[31] inverted ...
    rtl/spm_pending.sv:176: u_part2.u_pending.strb_q[31] inverted in 'merge_strb[b] | strb_q[e]'
    rtl/spm_sequencer.sv:61: bit 1 ... stuck at 1 in 'head_dest[i] & taken' ... u_sequencer.chain_stamp

The bench reached the wait and retire rules only in the few cycles that the model replays set
up, so a wrong token compare or a wrong held queue entry rarely changed a port.
``message_cases`` and ``merge_cases`` gained a closing phase of 16 rounds in which every
partition, on every bank, queues a neighbour's full store behind up to three older writes under
load traffic, adds partial local stores and a newer neighbour store, and holds the bank past
the hold-off or frees it just as the newer store queues; ``latency`` probes every pair of
source and destination. No design fault turned up.

=============================  ========  =========
check                          before    after
=============================  ========  =========
spm_partition, all (bar 26)    21        26
spm_partition, control (14)    18        18
khulna_spm, all (bar 26)       23        28
khulna_spm, control (14)       19        19
bench, eleven runs, Verilator  5.0 s     8.0 s
=============================  ========  =========

The survivors left change nothing at the ports, by these arguments, which were reasoned and
not proved: a token compare stuck at "not equal" differs only for equal tokens, and a pending
entry's token never meets its own store; bit 10 of a token difference matters only at exactly
1,024 tokens, beyond the specification's bound on token age; a token-return candidate is wrong
for one cycle in which no newer write can be at a bank head; under the write-enable mutant a partial store's first cycle
writes the unmerged word, which nobody reads before the merged word replaces it; the
distribution register never holds its value. The partition's count sits exactly at the bar, and
some of the new targets are caught in only about half of the hand-made trials, so a change of
the draw can drop it below.

Survivors of the partition's check of 21 December
-------------------------------------------------

Sign-off's mutant check on ``spm_partition`` passed with six survivors on commit 65f0269. Each
was applied by hand to a scratch copy of the RTL under ``build/``, only inside ``u_part0`` as
sign-off does, and the testbench was built on that copy in Verilator. Three now fail a new phase
of the bench, one is proved equal to the partition as written, and two are left open.

========  =====================================================  ==================  ==============
survivor  change                                                 answer              outcome
========  =====================================================  ==================  ==============
3         bank 3, ``distance != '0`` stuck at 1 in the wait      none                open, argued
9         bit 8 of the returned token stuck at 1 in a head       none                open, argued
          candidate
15        bank 0, the full-strobe term of ``sram_we`` stuck at   ``reset_fabric``    caught
          1, so a partial core store writes in its first cycle
29        bit 51 of the distribution register set while it       ``make              proved equal
          holds                                                  mutant_proof``
107       bank 14, ``!forward_apply`` stuck at 1 in the queue    ``latency``         caught
          push, so a bypassed write is also queued
110       ``store_push`` inverted in the store round robin       ``races``           caught
========  =====================================================  ==================  ==============

Survivor 110 moves the store candidate's round robin only when its store is not taken. While
every core of a partition has a store waiting for one bank, one core then keeps the bank until
its stores run out. ``races`` ends with a phase of 32 trials in which two to four cores of
every partition each queue six stores to one bank, full or partial. Each store is answered a
fixed time after its grant, so the answers give the grant order, and the interface
specification (Requests that meet) requires a waiting core to be granted before any other core
gets the bank twice::

    ERROR 4028.9 ns cycle 4949: partition 0 bank 0: a store of one core granted twice while a store of another core waited

The phase keeps to stores to one bank, because the real RTL does not meet that sentence in a
wider case. In a scratch run of the simulator, one core loaded bank 5 in every cycle, a second
kept stores to bank 5 waiting and a third stored now and then to bank 7. Over 40 trials the
loading core got bank 5 twice while a store waited 16 times, in cycles in which the store
candidate had moved to the third core. Without the third core's stores it did not happen.
Whether a store that is not the candidate counts as waiting is not settled, and the case is not
in the bench.

Survivor 107 applies a write that reaches an idle bank through the bypass and also queues it,
so the bank applies it a second time one cycle later. The pending entries mask the second copy
as they masked the first, so no byte goes wrong, but the next forwarded write to the bank waits
a cycle behind the copy. ``latency`` gained 64 pairs, one for each bank of each destination: a
full store and a partial store from one core to two words of one bank in consecutive cycles.
The bank applies the full write in its own arrival cycle, so the partial write meets an idle
bank, and its probe in cycle 10 must return the new value (Forward latency)::

    ERROR 10339.0 ns cycle 12701: partial store from partition 3 to word 0x03e, a cycle behind a full store to its bank, not yet written at partition 0 when probed in cycle 10

Survivor 15 writes a partial core store's unmerged word in the store's first bank cycle. In
normal operation the write-back of the second cycle replaces it before any access can read
it, because the model returns the old word in a write cycle. A fabric reset that acts at the
end of the first cycle leaves the unmerged word behind, with the store's data in the bytes
that it does not strobe. ``reset_fabric`` ends with 96 trials: every partition makes a partial
store whose data is the complement of the stored word, and the fabric reset falls at one of six
offsets around the grant. The store may land or be lost (Reset of one domain alone), but the
load after the reset must return the old value in every byte that the store does not strobe::

    ERROR 8861.6 ns cycle 10886: load by core 0 at word 0x030 byte 0 returned b1, legal values 4e (copy)

Survivor 29 changes the distribution register only in cycles after one without a take, and in
those cycles no bank has ``dist_valid`` and none reads the data. The data still reaches the write
data pins of the idle banks, and the equivalence checker of the flow compares macros at every
pin, so it reports the mutant as different there (the notes on the tools quote it).
``make mutant_proof`` proves it equal to the partition as written at every port instead. It
applies ``tests/mutants/mutant_dist_hold.sed`` to a copy of ``spm_dn_dist.sv``, flattens both
partitions in Yosys, pairs every signal of the same name, and proves the pairs by induction over
up to three cycles. The bank macro is replaced by its pins as a read or write uses them: the
enable, the row while enabled and the word while written, which are proved equal. Its read word
is an input shared by both designs, which is sound because two macros with one start state that
see the same accesses read the same words. The data of the distribution register and of each
bank's head, read-modify-write register and macro write port may differ
(``tests/mutants/mutant_dist_hold.free``), and every other pair, all ports included, must be
proved. The proof took 27 minutes on one thread::

    Found 13568 $equiv cells in equiv:
      Of those cells 13568 are proven and 0 are unproven.
      Equivalence successfully proven!
    mutant_proof: equal at the ports

The induction assumes the pairs equal in the cycles before the one that it proves, so it rests
on the pairs being equal in the first cycles from a common start. They are, for the same reason
as in the step: the register differs only after a cycle without a take, and no bank reads it
then. That base is argued, not proved by the script.
``MUTANT_EDIT=tests/mutants/mutant_dist_load.sed`` sets the bit in the loaded data as well, which
every distributed write then carries, and the target fails after 40 minutes at bit 51 of every
bank queue entry, 64 pairs in all::

    Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$23495: \g_bank[3].u_bank.queue_wdata_q_gold [51] \g_bank[3].u_bank.queue_wdata_q_gate [51]
    Found a total of 64 unproven $equiv cells.
    mutant_proof: not proved

Survivors 3 and 9 are equivalent only in the fabric that the top builds, and no test at the
ports can reach them. Survivor 3 makes bank 3 wait when the forwarded head's token equals the
pending head's token. A forwarded write comes from another partition and carries its own
stamp, and live tokens stay within 2,047 of each other (Bounds on token age), so the two tokens
never meet. Survivor 9 sets bit 8 of the pending head's token, so that it reads up to 256
newer, in the one cycle after the entry learns its token. Only a forwarded write newer than the
store could then skip its wait, and the token return is recorded two cycles before any such
write can reach a merge (Store and load pipeline). With the partition's inputs free, both
mutants can change its ports, so a proof of the partition alone cannot succeed, and a proof
would need the top's stamping and token-return timing as constraints on those inputs. That was
not attempted. All eleven runs pass on survivor 3 and on survivor 9 in each of the three head
candidates, in Verilator.

=================================  =========  =========
bench                              before     after
=================================  =========  =========
``races`` cycles                   4,160      6,154
``latency`` cycles                 11,287     13,252
``reset_fabric`` cycles            6,792      12,948
eleven runs in sign-off's bench    8.0 s      8.9 s
=================================  =========  =========

``signoff run signoff/spm_partition.toml --only bench -j 2`` passes on the real RTL with the new
phases (14 of 14 items, bench_forward_latency_cycles 11). In the simulator the eleven runs pass
on the real RTL, the three new phases fail on their mutants with the same lines (other times or
bytes where the random draw differs), and the bench as it was passes on all three.

Sign-off's bench, coverage, gatesim and mutant checks then ran again on the partition with these
phases and with assertions held off until the resets have acted (``signoff run
signoff/spm_partition.toml --only bench,coverage,mutants,gatesim -j 3``, on the build of commit
09df935). All four passed: lines and branches 100%, and the mutants 27 of 30 over all modules
and 20 of 20 in control logic, where the bars are 26 and 14. The survivors left are 3, 9 and 29.
Still open are a proof of survivors 3 and 9 and of the base of the induction for survivor 29.

The top's survivors and the partition's 3 and 9
-----------------------------------------------

Sign-off's mutant check ran again at both levels on the bench of twelve runs, with the
mixed-traffic phase of ``races`` and the new ``window`` run (Bank waits under mixed traffic and the
token window from the ports)::

    signoff run signoff/khulna_spm.toml --only mutants -j 4 --out build/so_mut_top
    signoff run signoff/spm_partition.toml --only mutants -j 4 --out build/so_mut_part

Both passed with the survivors that they had before. The draw follows the RTL's text, which did
not change, so the same mutants were drawn, and no new test caught any of the five.

================================  =================  =================
check                             before             after
================================  =================  =================
khulna_spm, all (bar 26)          28, survivors 3,   28, survivors 3,
                                  26                 26
khulna_spm, control (bar 14)      19, survivor 90    19, survivor 90
spm_partition, all (bar 26)       27, survivors 3,   27, survivors 3,
                                  9, 29              9, 29
spm_partition, control (bar 14)   20                 20
bench, twelve runs, Verilator     8.9 s (eleven)     11.0 s
================================  =================  =================

Each survivor changes a port only under a condition that the fabric never produces, so no test at
the ports can catch it:

===================  ==========================================  ====================================
survivor             change                                      differs only when
===================  ==========================================  ====================================
top 3                bit 10 of the token difference in the wait  a forwarded head is exactly 1,024
                     of partition 1, bank 14, stuck at 0         tokens newer than the known pending
                                                                 head
top 26, partition 3  ``distance != '0`` stuck at 1 in the wait   a forwarded head carries the pending
                     of partition 3, bank 4 (partition: bank 3)  head's own token
top 90               bit 3 of ``second`` inverted where the      an entry retires alone while the
                     returned flag of the second head candidate  next learns its token, or an entry
                     is read in partition 3                      eight further learns its token first
partition 9          bit 8 of the returned token stuck at 1 in   the cycle after an entry learns its
                     a head candidate                            token, for a forwarded write between
                                                                 the true and the changed token
===================  ==========================================  ====================================

The arguments, with what the twelve runs reached, counted in a scratch copy of the bench with
hierarchical monitors under ``build/``:

* Top 26 and partition 3. Tokens are unique over 4,096 stamps, and live tokens stay within 2,047
  of each other (Bounds on token age), so a forwarded write never carries a pending store's
  token. The smallest distance between a known pending head and a bank head was 1.
* Top 3. A pending entry is passed by at most 64 tokens while a write older than it is still in
  its destination FIFO, and then waits only for the older writes already in its partition, which
  the specification bounds at about 976 tokens. A forwarded write 1,024 tokens newer therefore
  never meets it. The largest distance was 57.
* Top 90. Tokens come back in store order, so an entry eight places further never learns its
  token before the next head, and the mutant can only hold the head's known flag low for one
  cycle after the token return. A write stamped in the same cycle as the returned token or later
  reaches a bank head two cycles after the return at the earliest (Store and load pipeline). The
  flag changed in 957 cycles and no newer write was at a head of partition 3 in the next cycle.
  The shortest gap from a token return to a newer write at a head was the two cycles, in
  ``message_cases`` and ``merge_cases``.
* Partition 9. The changed token lasts the same one cycle, with the same lead of the token return.
  Up to 6,342 such cycles occurred, none with a newer write at a head.

All twelve runs also pass with each of these mutants applied to every partition, or every bank,
of a scratch copy of the RTL in the simulator (top 90 both with the flag alone and with the token
select as well).

No proof was made. ``make mutant_proof`` pairs the signals of the partition as written and of the
mutant and proves the pairs by induction from any state in which they are equal. With the
partition's inputs free, each of these mutants changes its ports (an equal token on the down-link,
a token return out of order, a forwarded write in the cycle after its return), so the proof of the
partition alone cannot close. At the top the induction also starts from states that the fabric
never reaches, with colliding or unordered tokens. A proof would need the fabric's token rules
(unique live tokens, returns in store order, the two-cycle lead of the token return) as invariants
proved over the whole top, which was not attempted.

Reachability of the five survivors' conditions
----------------------------------------------

The mutant netlists that sign-off draws for the two levels (``signoff run signoff/khulna_spm.toml
--only mutants --out build/mutant_reach/signoff_top``, and the same for ``spm_partition``, each
stopped once its netlist was written) locate the five changed cells exactly. Two of them differ from
the table above. Top 90 changes only the known flag of the second head candidate, because the
token select reads the returned flag through a select tree of its own, which is unchanged.
Partition 9 sets bit 8 in the token of the third head candidate, which the head takes when two
entries retire.

Each condition below is the case in which the changed cell makes a register or a bank's wait take
another value:

=============  ========================================  =============================================
survivor       changed cell                              condition
=============  ========================================  =============================================
top 3          ``u_part1.g_bank[14]``, bit 10 of the     the head is valid, the pending head is known,
               distance stuck at 0 in the nonzero test   and head token minus pending token is 1,024
               of the wait
top 26         ``u_part3.g_bank[4]``, nonzero test of    the head is valid, the pending head is known,
               the wait stuck at 1                       and the two tokens are equal
partition 3    ``u_part0.g_bank[3]``, as top 26          as top 26
top 90         ``u_part3.u_pending``, bit 3 of           one entry retires alone, a token return is
               ``second`` inverted where the known flag  recorded for ``second`` or ``second ^ 8``, and
               of the second candidate reads             ``second`` has no token. In the next cycle a
               ``returned``                              valid head of a bank is newer than the pending
                                                         head token
partition 9    ``u_part0.u_pending``, bit 8 of the       two entries retire, the third learns its
               returned token stuck at 1 in the third    token, and bit 8 of that token is 0. In the
               candidate                                 next cycle a valid head lies 1 to 256 tokens
                                                         after the pending token, or 2,048 to 2,303
=============  ========================================  =============================================

The conditions are the ``condition`` outputs of ``tests/mutants/reach_top3.sv`` and its siblings.
From a common start, the mutant and the design as written take the same states up to the first
cycle in which the condition holds. While the states are equal, the changed cell's output differs
only in the case named, and it reaches a register only through the wait of its bank, which counts
only while the head is valid, or through the head's known flag or token, which feed only the
waits and are loaded again in every cycle from candidates that do not read them. If the condition
never holds from reset, the mutant therefore equals the design at every port in every cycle.

``make mutant_reach MUTANT=top26`` runs ``scripts/mutant_reach``, which builds the whole top in
Yosys and checks that the condition never holds after a reset. The bank and subscriber macros keep
only their pins, with free read data. The ring's hold into the lookups is a free input, because
``ring_clk`` is asynchronous to ``clk``. Every register starts free, the fabric reset is held for
the first eight cycles and is free after them, and all other inputs are free. ``REACH_ENGINE=pdr``
(the default) asks ABC's ``pdr`` for a proof, and ``REACH_ENGINE=bmc:32`` searches the first 32
cycles with ``bmc3``. The target passes only on a proof by ``pdr``, and a search that finds nothing
still fails, with exit code 3. ``REACH_OUTPUT=occurs`` checks a condition that the fabric does
produce instead, a distance of 1 for the bank survivors and the local event alone for top 90 and
partition 9, and the target must then fail.

Top 3 does occur, and a bench case catches it. The pending table retires in store order, and a
pending store waits for the older forwarded writes at the head of its bank. A chain of pending
stores of partition 1 in banks 0 to 13 was built, each behind three forwarded writes from partition
0 that are newer than the store before it. These writes wait by rule 2 (Rules) until that store
retires, and three cores then load their bank in every cycle, so that each is held for the
hold-off. Each link took about 37 cycles, while partitions 0, 2 and 3 stamped three stores a cycle
to pages of their own. A store from partition 0 to bank 14, stamped exactly 1,024 tokens after the
fourteenth pending store, then waited at the head of bank 14 for the pending stores older than it,
the last of which writes the same word. The mutant lets it go ahead while the fourteenth is the
pending head, so that the later pending store masks all its bytes. The case ran in a scratch copy
of the testbench under ``build/mutant_reach/chain/``, with the mutant applied by a parameter to
bank 14 of ``u_part1`` alone, in Verilator. Its aim counts accepted stores, so the same case works
without looking inside the design. On the design as written it passes::

    INFO 1774.9 ns cycle 2180: partition 1 bank 14: forwarded head 1079, known pending head 55, distance 1024
    INFO 1799.3 ns cycle 2210: largest known pending head age 1025, cycles at distance 1024: 22
    BENCH PASS

and on the mutant the forwarded write is dropped at partition 1::

    ERROR 2037.8 ns cycle 2503: age chain: word 0x10e byte 0 differs between subscribers 0 (eb) and 1 (30)
    BENCH FAIL

The case now ends the bench's ``merge_cases`` run, without the monitors of the scratch copy, since
sign-off allows at most twelve runs. In the simulator (``make LEVEL=khulna_spm bench_sim
BENCH_TEST=merge_cases``) it passes on the RTL
as written, and on a copy with the mutant in bank 14 of ``u_part1`` alone it fails::

    ERROR 41877.5 ns cycle 51446: age chain: word 0x10e byte 0 differs between subscribers 0 (9d) and 1 (e5)
    BENCH FAIL

The case also shows that the bound in the specification (Bounds on token age) is too low. A known
pending head reached 1,025 tokens above, and 1,229 with fifteen links, against the 976 given
there, because the waits of the chained entries add up in series. Each link adds about 110
tokens, so the sixteen entries of the pending table allow about 1,700 tokens with three stores a
cycle. That figure is an estimate from this construction, not a bound, and it leaves little margin
below the 2,047 that serial comparison needs. The specification's bound has to be derived again.

The four other survivors were not reached. Top 26 and partition 3 need a forwarded write and a
known pending store with the same token, which takes 4,096 tokens, or a pending store more than
2,047 tokens old, which stops it retiring until the count wraps. Top 90 needs a forwarded head more
than 2,048 tokens older than a token just returned, since a write stamped in or after the cycle of
that token reaches a head two cycles after the return at the earliest (Store and load pipeline).
Partition 9 needs a forwarded head 1,793 to 2,048 tokens older than a token just returned, which is
the nearest to the estimate above.

The runs below ran on the RTL of commit 9fba806, one thread each. The first runs cut the ring's
hold with Yosys's ``expose``, which left the readers of other names of the same net connected, so
they were repeated with cut points, and the table gives the repeated runs. Depth counts the frames
that ``pdr`` opened or ``bmc3`` cleared, and for the bench case the cycle of the first hit. A
search counts cycles from the start, the first eight of them in reset, and the searches of the
conditions stopped at their limit in the frame after the last one cleared. The build of the bench
took another five minutes. The condition of top 3 was not given to ``pdr``, since it first occurs
about 1,900 cycles after the reset, far beyond what either engine reaches. ABC's ``dprove`` ran by
hand, with its own time limits, on the AIG that the ``pdr`` run of the return order wrote.

============  ===============================  ===========  ======  ========  ======================
survivor      property                         engine       depth   time      verdict
============  ===============================  ===========  ======  ========  ======================
top 3         condition                        bench case   2,180   1 s       occurs, mutant caught
top 26        condition                        ``pdr``      15      30 min    time-out, undecided
top 26        condition                        ``bmc3``     31      25 min    none in 31 cycles
partition 3   condition                        ``pdr``      15      30 min    time-out, undecided
partition 3   condition                        ``bmc3``     31      25 min    none in 31 cycles
top 90        condition                        ``pdr``      15      30 min    time-out, undecided
top 90        condition                        ``bmc3``     30      25 min    none in 30 cycles
top 90        no return to ``second ^ 8``      ``pdr``      25      50 min    time-out, undecided
              while ``second`` has no token
top 90        the same                         ``dprove``   25      84 s      undecided, own limits
partition 9   condition                        ``pdr``      16      30 min    time-out, undecided
partition 9   condition                        ``bmc3``     30      25 min    none in 30 cycles
none          the sequencer stamps only a      ``pdr``      0       84 s      proved
              valid lookup head
none          only a live entry with its       ``pdr``      0       82 s      proved
              token passes
each of five  ``occurs``                       ``bmc3``     24-27   2-8 min   counterexample, as it
                                                                              must
top 90        ``occurs`` of the return order   ``bmc3``     23      14 s      counterexample, as it
                                                                              must
============  ===============================  ===========  ======  ========  ======================

The whole top gives ``pdr`` about 17,600 latches and 289,000 AND gates. The invariant that would
exclude the conditions is a bound on token age, which counts cycles across the chain of pending
stores, the hold-off counters and the stamp rate, and ``pdr`` found none in 30 minutes.

Half of the top 90 condition needs a token return to ``second ^ 8`` while ``second`` has no token,
which returns in store order exclude without any token value. The other half, a return to
``second`` itself, rests on the two-cycle lead of the token return and on the token age. The return
order (``MUTANT=top90_order``) is checked on the top with the pending table's pass decision, the
banks' grants to the cores and the sequencer's stamps cut to free inputs, which leaves 282 latches.
Two of the cuts are constrained, and each constraint is proved on the whole top as written: a stamp
only of a valid lookup head (``MUTANT=sequencer_stamp``) and a pass only of a live entry with its
token (``MUTANT=pending_passed``). The order itself needs an invariant that ties every tag in the
up-link queue, the lookup buffers and the return registers to the order of the pending table, and
neither engine found it. No proof on reduced parameters was tried, because every condition turns on
token distances near the full width.

Proved are only the two constraints above. None of the five survivors is proved equal. Top 3 is
caught by the token-age phase of ``merge_cases``. Top 26, partition 3, top 90 and
partition 9 stay survivors, argued and not proved, and their arguments now rest on a bound on
token age that is still to be derived, because the one in the specification does not hold.

Survivors after the bank rule
-----------------------------

The bank rule changed the RTL of the partition, so sign-off drew new mutants there. On the build of
commit 986c01a the partition's first draw let five survive (25 of 30 caught, 83.3% against 85%).
Three of them disabled or distorted the rule at one bank: its ``pending_head_known`` term stuck at
0 at bank 12, its token compare inverted at bank 2, and its sign test stuck at bank 3, so that it
also fired for an older pending head. The races run now checks the rule at all 64 banks from the
ports, and each of the three sed cases ``tests/cases/bench_bank_rule_*.sed`` fails it. The draw of
the whole run then caught 28 of 30, and 20 of 20 in control logic. Two survive:

- Partition 10 sets bit 8 of a returned token where it feeds the pending head's register in the
  cycle of the return. In that cycle the table already holds the true token, and the wrong head
  token lasts one cycle. A write newer than the entry reaches a merge two cycles after its token
  return at the earliest (Store and load pipeline), so in that cycle the banks see only older
  writes. For those the flipped bit changes a wait by one cycle but no data, unless the write were
  1,792 tokens older, which Bounds on token age excludes. A trial phase of 72 races at the
  earliest alignment, with tokens whose bit 8 was clear, all passed with the mutant in a scratch
  run, and a monitor showed newer writes reaching the distribution register two cycles after the
  return, never one. The phase killed nothing and was not kept. Argued, not proved.
- Partition 12 makes ``head_wait`` true also when the pending head's token equals the forwarded
  head's. A forwarded write never carries a token of a store pending in its own partition, because
  a store is not forwarded to its source, so the tokens are never equal. Argued as top 26 is, not
  proved.

In the release run (runs/signoff-sixth.rst) the draws were: partition 28 of 30 (survivors 10 and
12, above), top 28 of 30 and 19 of 20 (survivors 3, 26 and 90, as before), B0 partition 27 of 30
(10, 12 and 20) and B0 top 27 of 30 and 19 of 20 (3, 22, 26 and 90). Two are new draws of B0:
partition 20 writes a bank queue entry of bank 9 in every cycle, not only on a push, and top 22
holds bit 0 of a bank's registered queue-head token at 0 when the queue pops with two or more
writes queued. B0's queue run has since gained a phase for each (Verification of B0, in the
specification). Sed cases that make each change at every bank (one for each queue slot for
partition 20) all fail the queue run (``tests/cases/b0_bench_*.sed``, run by ``make bad_inputs``),
and in scratch runs each of the 64 single-instance mutants of each kind failed it too. Sign-off's
mutant check runs A0's bench on the B0 RTL, not B0's own bench, so on the build of commit b435f06
it still let partition 20 survive (27 of 30, with 10 and 12) and top 22 (27 of 30 and 19 of 20,
with 3, 26 and 90).

B0's survivors 20 and 22 answered by the queue run
--------------------------------------------------

In the release run of commit 4505289 (runs/signoff-seventh.rst) B0's draws again let partition 20
and top 22 survive, with B0's own queue, stall and reset runs counted. The queue run's phases for
them had been checked only against sed cases that change every bank, and against hand-made copies
that did not make sign-off's change. The logs that sign-off keeps (``mutants/runs/20.log`` and
``22.log``) show the queue run passing on both.

- Top 22, as sign-off draws it, clears bit 0 of the value that the queue-head token register
  loads, on a load from the distribution register as well as on a pop, at bank 7 of partition 2.
  A scratch copy of the RTL outside the repository, with that change at one bank, in Verilator with
  sign-off's options, passed the queue run; with bit 0 lost only on a pop it failed. The trace of
  that bank showed why: in the head-token trial the write ahead of the remote write had an odd
  token one above the pending store that held it, so the changed head let it go early, and the
  remote write then reached an empty queue and kept its true token.
- Partition 20 loads the token of one slot of bank 9's queue in every cycle, and nothing else of
  that slot. The queue-slot phase gives every store a word of its own, so a wrong token in a
  queued write never changed a byte.

The queue run was changed twice (eco/change_a.patch, which adds the bench):

- In the head-token trial a store to another bank is now stamped between the held write and the
  local store, so that the held write's token is even.
- A new phase, ``slot token``, gives each bank of each partition four trials. A remote write to a
  word queues behind a write that rule 2 holds for a chain of two pending stores, with none or
  one further write between; a local partial store to the same word is stamped after it, and a
  remote write to another bank after both, which passes the distribution register while the
  queued write waits. The queued write is older than the local store, so that copy must keep the
  local bytes. The four trials put the queued write in each of the four slots, and each uses a
  word of its own, so that a later trial does not cover an earlier miss.

The scratch copy selects a mutant at run time by instance path, so that one Verilator build served
a sweep: each of the six changes (top 22 on a pop only, top 22 at every load, and partition 20 in
each of the four slots) at each of the 64 banks, 384 runs of the queue run with sign-off's
options. Every one failed the new queue run. Before the change, the queue run passed with top 22
at every load at bank 7 of partition 2 (and failed with it on a pop only), and the queue run with
the new head-token trial but without the new phase passed with partition 20 at bank 9 of
partition 0 in each of the four slots.

Two earlier forms of the new phase failed. With three cores of the partition loading the bank in
every cycle to queue the writes, the queued write drained within four cycles, before a newer
token reached the distribution register, and no slot was caught. With the held chain but one word
for all four trials of a bank, the last trial's full write covered the earlier misses, and two of
the four slots were caught.

Two sed cases make these changes at every bank, ``tests/cases/b0_bench_queue_slot_tokens_written_every_cycle.sed``
and ``b0_bench_queue_head_token_bit0_lost_at_every_load.sed``, and each fails the queue run in
the simulator (``make LEVEL=khulna_spm b0_bench_case``), with 256 and 192 errors.

Sign-off's function checks of B0 on the changed queue run, on the release build of commit 4505289
with the new eco/change_a.patch::

    signoff run signoff/khulna_spm_b0.toml --only bench,coverage,mutants -j 5 --out build/so_mut_b0top
    signoff run signoff/spm_partition_b0.toml --only bench,coverage,mutants -j 4 --out build/so_mut_b0part

Both passed, and drew the same mutants as the release run, whose RTL they share.

=================================  ====================  ====================
check                              release run           changed queue run
=================================  ====================  ====================
B0 partition, all (bar 26)         27, survivors 10,     28, survivors 10, 12
                                   12, 20
B0 partition, control (bar 14)     20                    20
B0 top, all (bar 26)               27, survivors 3, 22,  28, survivors 3, 26
                                   26
B0 top, control (bar 14)           19, survivor 90       19, survivor 90
=================================  ====================  ====================

By the design's bench alone, which is what binds at a release, the B0 top still catches 25 of 30
(83.3%, against 85%): B0's changes are caught only by B0's own bench, which sign-off counts only
outside a release.

With rule 2 per bank (commit 3e6e18a) the two pending stores in the next two banks no longer held
the write ahead of the remote write, which was applied at once, so the remote write reached an
empty queue. The head-token case on a pop, the head-token case at every load and the slot-token
case then passed the queue run. Both trials now stamp a pending store of the receiving partition
in the trial's own bank just ahead of the held write, which rule 2 holds behind it, and a second
store into the second link's bank ahead of that link's writes, so that the links retire one after
the other and the held write stays until the remote write has queued (commit 1cb6f54). In the
simulator every ``tests/cases/b0_bench_queue_*.sed`` case fails the queue run again:

=====================================================  ======
case                                                   errors
=====================================================  ======
``b0_bench_queue_head_token_bit0_lost``                64
``b0_bench_queue_head_token_bit0_lost_at_every_load``  192
``b0_bench_queue_slot0_written_every_cycle``           1,084
``b0_bench_queue_slot1_written_every_cycle``           1,173
``b0_bench_queue_slot2_written_every_cycle``           1,146
``b0_bench_queue_slot3_written_every_cycle``           1,314
``b0_bench_queue_slot_tokens_written_every_cycle``     256
=====================================================  ======

With the head-token case on a pop every one of the 16 head-token trials of each partition left a
wrong word, and with the slot-token case every one of the 64 slot-token trials of each partition.
``make b0_bench`` passed and ``make b0_bench_a0`` failed its three runs. Sign-off's mutant check was
not run on the changed queue run, and the single-instance sweep of the scratch copy was not
repeated.

Pending-table survivors 24 and 21
---------------------------------

On commit b857ee9 sign-off's mutant check let a new survivor through at each level, both in the
pending table:

- Partition 24 holds ``ready_q[head_q]`` at 0 where ``retire_two`` reads it, so at most one entry
  retires a cycle.
- Top 21 holds ``retire_two`` at 0 in the select of ``head_token_q`` of ``u_part3``. After two
  entries retire in one cycle, the registered head token is then the second retired entry's,
  while the head's known flag and bank are right. For a cycle the banks compare a forwarded head
  with an older token than the head's own.

The sed cases ``tests/cases/bench_pending_retire_two_stuck.sed`` and
``bench_pending_head_token_second.sed`` make these changes in every partition. With either of
them all twelve runs of the bench as it was passed in the simulator, so no run had two entries
retiring together whose retirement cycle decided the cycle of anything seen at a port.

``races`` now ends with a retire-pair phase of 16 trial pairs, four for each partition ``q``.
Partition ``r`` stores ``g`` to a word of bank ``a`` and, three cycles later, ``h`` to a word of
bank ``c``. Partition ``q`` stores ``e1`` to the word of ``g`` and ``e3`` to the word of ``h``,
each a cycle after the forwarded store, and one core of ``q`` loads each of the two words in
every cycle. A partial store of a third partition just ahead of ``g`` keeps ``e1`` waiting a few
cycles longer, so that ``e3`` knows its token before ``e1`` retires (three cycles before, in a
trial traced inside the design). In the first trial of a pair a store ``e2`` to bank ``b`` is
stamped five cycles ahead of ``g`` and has retired before ``e1`` can. In the second
it is stamped between ``e1`` and ``h`` and is ready before ``e1``. Rule 1 (Rules) retires it in
the same cycle as ``e1``, and the table's registered head then holds ``e3`` with its own token
(Pending table), so bank ``c`` stops granting loads in the same cycle in both trials (Bank
arbitration). The loads must therefore first read ``h`` at the same offset from the handshake of
``g`` in both trials. They must read ``g`` by cycle 21 and ``h`` by cycle 30, before the hold-off
of the writes would have let them in, or the trial missed its case.

In the simulator, on the RTL as written, every pair read ``g`` in cycle 17 and ``h`` in cycle 21.
With either mutant, ``h`` came in cycle 22 in every second trial::

    ERROR 17527.5 ns cycle 21532: partition 0 banks 0 5 9: writes read in cycles 17 and 22 with two pending stores ready together, 17 and 21 with one, so the two did not retire in one cycle or the next head lost its token

The single-instance forms were also run, in a scratch copy under ``build/`` that adds a parameter
to the partition and sets it only at ``u_part0`` for partition 24 and at ``u_part3`` for top 21.
Each failed the four trials of its own partition and no other.

===========================================  ========================  =========
RTL of ``races`` (simulator)                 pairs unequal             errors
===========================================  ========================  =========
as written                                   0 of 16                   0
partition 24 in every partition              16 of 16                  16
top 21 in every partition                    16 of 16                  16
partition 24 at ``u_part0`` only             4 of 16, partition 0      4
top 21 at ``u_part3`` only                   4 of 16, partition 3      4
===========================================  ========================  =========

``races`` grew from 20,601 to 24,281 cycles and ran in 1.7 s in sign-off's Verilator build. The
twelve runs pass on the RTL as written, and the bench's bad inputs of ``scripts/bad_inputs`` all
fail ``ring`` or ``races`` as before, with the two new cases added there. B0's patches still apply
to the changed bench.

Sign-off's function checks then ran on commit 41be56c, one after the other::

    signoff run signoff/spm_partition.toml --only bench,coverage,mutants -j 2 --out build/so/part_mut
    signoff run signoff/khulna_spm.toml --only bench,coverage,mutants -j 2 --out build/so/top_mut

Both passed. The RTL did not change, so the draws held the same mutants 24 and 21 as before.

==============================  =====================================  ===========================
check                           ``spm_partition``                      ``khulna_spm``
==============================  =====================================  ===========================
bench                           15 of 15 items                         16 of 16 items
coverage, lines                 100%, 376 of 376                       99.7%, 762 of 764
coverage, branches              100%, 160 of 160                       99.7%, 289 of 290
mutants, all (bar 85%)          28 of 30, 93.3%                        28 of 30, 93.3%
mutants, control (bar 70%)      20 of 20                               20 of 20
new survivor caught by          ``races`` (24)                         ``races`` (21)
survivors left                  10, 12                                 3, 26
==============================  =====================================  ===========================

The partition's survivors 10 and 12 and the top's 26 are those argued above (Survivors after the
bank rule, and Reachability of the five survivors' conditions). Top 3 survives, as in the release
run. It needs a forwarded head 1,024 tokens newer than the known pending head, and with the bank
rule the specification gives a largest pending-head age of 8 in the token-age phase of
``merge_cases`` (Bounds on token age), so that phase no longer reaches it. It stays open, and no
new test for it was tried here. The
lines that the top's coverage misses are ``rtl/spm_ring.sv`` 245 and 246. ``make LEVEL=khulna_spm
b0_bench`` also passed, with A0's ``races`` on the B0 RTL reading the same cycles as on A0. B0's
own sign-off was not run.
