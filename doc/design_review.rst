Design review
=============

The plan was reviewed by reading, against the requirements, before any design
work. The reviewers worked concrete cases through it and recomputed its
budgets. A second review of the revised plan found four more cases. Each row
gives the failing case, its severity, the fix or the reason for none, the test
or run that covers it, and its result.

Bench runs are named as in the testbench. Every run passes on the RTL in
Verilator with seed 1 and in the simulator with seeds 1 to 3, and sign-off's
bench check passed at both levels. Model runs are those of ``make model``, and
both models pass. Flow runs are the make flow of a level through routing, GDS
and views, and run records are named by their titles. CI runs the flow of both
levels through detailed routing and fails on negative slack or router faults
that the list of sign-off misses does not hold. It also runs the equivalence
proof of each routed level, sign-off's early checks, the function checks and
the project's own checks, and leaves sign-off's layout checks to
``make signoff``. One ``make signoff`` on a clean checkout of commit 6e19ab0
(release 1.3) gave SIGNOFF PASS at both levels in both revisions.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - A store to bank 0 is followed by loads to bank 0 in every cycle. The
       pending entry retired only when the merge owned the bank, so it never
       retired. Its token aged past 2047 and a later forwarded write to the
       same word compared as older and was dropped, and a fifth store to the
       bank hung.
     - fatal
     - The pending head retires without a bank access once its token is known
       and the watermark has passed it (rule 1 as later corrected).
     - bench run long_stream (a remote store to the word after more than
       4,096 tokens), ``make model`` merge
     - long_stream passes, merge model fails without the rule and passes with
       it
   * - 2
     - Stride-8 stores put every store in one bank. Four pending entries per
       bank, each living about 9 cycles, admitted 0.44 stores a cycle against
       a target of one.
     - serious
     - One pending table of 16 entries per partition without data, an
       up-link queue of 8 entries with the data, one store granted per cycle.
     - bench run workload, with all stores of a partition in one bank
     - workload passes
   * - 3
     - Partitions 0 and 1 write disjoint halves of one word. A pending entry
       masked the whole older forwarded write, so partition 1 lost partition
       0's bytes.
     - serious
     - Masking is per byte, only where a matching pending entry has that
       byte's strobe set.
     - bench run races (disjoint partial stores from two partitions to one
       word), ``make model`` messages
     - races passes, messages model finds no error
   * - 4
     - A bank queue fills under a stream of stores from another partition. A
       ready registered on both sides of the link stopped the top two or three
       cycles late and the input register overwrote writes in flight.
     - fatal
     - Both links run on credits, and each receiver's input buffer covers the
       credit round trip.
     - bench run backpressure, with the scoreboard checking every write
     - backpressure passes
   * - 5
     - A one-byte store entered the pending queue in its write cycle, so every
       later stage moved by one and the remote write ended in cycle 12.
     - fatal
     - Every store enters the pending table and the up-link queue in its grant
       cycle, an empty forwarded queue is bypassed, and the token return runs
       one cycle ahead of the down-link.
     - bench run latency, which reports ``forward_latency_cycles`` for full and
       partial stores
     - latency passes with ``forward_latency_cycles`` = 11, full stores
       written in cycle 10 and partial stores in cycle 11
   * - 6
     - Core 0 on the west edge requests bank 7 at the east end of the south
       row. Port register, round robin, bank accept and grant back came to
       about 930 ps at LVT against 813.8 ps.
     - serious
     - Core port registers and port crossbar at the partition's centre, and a
       bank accept registered one cycle ahead.
     - placed and routed timing of the partition at the slow corner
     - In the routed build of commit b541f99 the core-accept registers keep
       at least +59.5 ps (bank 6), and the level meets setup by 16.4 ps at SS
       and hold by 10.1 ps at FF with no router marker (Partition outline at
       62% routed, and its layout rule faults). Sign-off of that build gave
       +14.1 ps and +9.5 ps. The figures rest on the SRAMs' typical-only
       timing view and are estimates.
   * - 7
     - M6 runs east to west, so about 1,170 nets just north of the centre need
       north-south tracks against 1,312 M7 tracks in the spine, less power.
     - serious
     - North-south bundles use M7 across the spine and over the partitions'
       inner strips, and M5 inside the spine.
     - the top's global route, with its congestion map committed
     - The top on the redrawn die routes through make with no router marker,
       meets setup by 15.9 ps at SS and hold by 8.2 ps at FF, and flat timing
       of both levels gives +15.9 ps and +7.9 ps (Top die round the larger
       partitions). A first route left 13 markers where north edge pins stood
       over the ends of the spine's M5 straps, and the pins now skip those
       places. The committed congestion map is of the die before it was
       redrawn.
   * - 8
     - A fabric reset while the DMA streams fill beats reset the through-bus
       stages, losing up to three beats and three credit returns, so the bus
       owner leaked credits until it stopped.
     - serious
     - The through-bus is reset only by its owner's ``fill_rst_n``.
     - bench runs reset_fabric and reset_ring_fill, which check every fill beat and
       credit
     - both pass
   * - 9
     - A spare status bit reads 0 in A0, so synthesis leaves no capture bit.
       Change b with one spare flip-flop set a flag that the ring still read as
       0.
     - serious
     - Change b uses two spare flip-flops on the status register's clock leaf
       (flag and capture bit), the existing strobes, and spare gates at the
       ring station, with spare groups placed at both.
     - bench run ring on the B0 RTL, reading the flag after a window stall,
       bench run window, which fills the window from the ports, and the
       equivalence proof of the B0 layout
     - B0 not built yet. The spare groups at the status register and its
       station are placed. On A0 the window run reads the window full with a
       head waiting.
   * - 10
     - A response register on partition 0's west edge is clocked about 395 ps
       after the clock port, which leaves too little of the 325 ps output
       budget.
     - not a fault
     - No change. Port budgets count from the mean clock arrival at the port
       registers, which must lie within 40.7 ps of that mean.
     - sign-off clock check at both levels
     - Sign-off's clocks check passed at the partition in its whole runs,
       the latest on the build of commit b541f99. At the top the timing audit
       with patience 10 ended in 91 minutes on the build of commit 3e9b389
       and passed sdc, constrained and exceptions. On the build of commit
       6e735e5 the top's clocks check passed in its whole run, with the port
       registers within 14.3 ps of the mean and a clock-pin slew of 31.7 ps
       at TT.

Two budgets close with little margin and stay as risks for the designers: the
bank merge and token stamping after the subscriber read. Both are checked in
placed timing, and neither is among the worst paths of its level after
placement or in the trial routes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 11
     - A forwarded write F to word W is held in partition 0's bank queue by
       core accesses. A local store S to W is stamped after F and retires once
       the watermark passes it, although F is still queued. F then overwrites S
       in partition 0 only, and the copies differ for good.
     - fatal
     - A pending entry retires only when, in addition, no older forwarded write
       is held in the down-link path or its bank's queue. Rule 2 no longer
       claims that the entry retires at once.
     - bench run races (this sequence as a directed test), ``make model``
       merge
     - races passes, both models fail without the rule (the merge model also
       when only the bank queue is checked) and pass with it
   * - 12
     - The ring had no backpressure. Two subscriber writes sent in successive
       ring cycles reached a station that was still in its handshake, and the
       second was lost or changed the held data. A read reply could also meet a
       following frame at the ring output.
     - serious
     - A busy station passes a command on with the refused bit, and the master
       sends it again. A reply waits in its station for an empty slot.
     - bench run ring (back-to-back frames to one station, replies against
       following frames)
     - ring passes, 28 refusals in its back-to-back burst
   * - 13
     - Store A is looked up with the old subscriber list and waits at the
       sequencer. A ring write adds a partition, and store B to the same word
       is looked up with the new list and stamped first. The added partition
       keeps B while the others end with the newer A.
     - fatal
     - A subscriber write stops new lookups, waits until every store already
       looked up has been stamped, writes all four replicas in one cycle and
       lets lookups resume.
     - bench run ring (a subscriber write while stores to the page are in
       flight), ``make model`` messages
     - ring passes, messages model fails without the drain and passes with it
   * - 14
     - Clearing the B0 flag needs the written bit held stable on ``ring_clk``
       while the request crosses. If no spare flip-flop sits on the status
       station's ``ring_clk`` leaf, change b cannot be made without changing
       the clock tree.
     - serious
     - At least one spare scan flip-flop sits on the status station's
       ``ring_clk`` leaf in A0, counted in change b's budget.
     - the top's placement, the spare-cell listing of each level after
       routing, checked before A0 is frozen, then the B0 ring run and
       equivalence proof
     - Placed: two spare flip-flops on the status station's ``ring_clk`` net
       and three on the status register's ``clk`` net. The listing after
       routing is not made, and B0 is not built.

In case 14 A0's status station already keeps all 32 written bits, because the
reply to a write echoes the written data. The spare flip-flop is kept so that
change b does not depend on that. What remains to check is that the clock tree
leaves the spare flip-flops on the leaves of the status station and the status
register, which the listing of each level after routing shows.

Found by the bench
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 15
     - Partition 1 holds 15 pending stores, each behind four partial
       forwarded writes to its bank that loads keep waiting. Rule 2 holds each
       link's writes for the store before it, and then the hold-off keeps
       them at the head one after the other, about 50 cycles a link, while
       the other partitions stamp three tokens a cycle. A known pending token
       aged to 2,996 tokens, and a forwarded write 3,000 tokens newer than one
       of the stores compared as older and was merged under a pending store's
       strobes, so the copies of the word differed.
     - fatal
     - A bank takes no core access while the pending head belongs to it and
       waits for its forwarded head (Bank arbitration). The bound is derived
       in Bounds on token age: 1,596 tokens for a pending entry and 1,902
       for a forwarded write.
     - bench runs races (its bank-rule phase) and merge_cases (its token-age
       phase), the bench case that removes the rule, ``make token_age_study``
     - races passes, and fails without the rule; with rule 2 per bank the
       largest pending-head age is 8 with the rule and 1,043 without it

Found by sign-off
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 16
     - The plan ran each core port across the edge channel straight to its
       partition pin and kept the top's rows to the spine. Sign-off reads a
       hardened block's pin as logic, so all 2,432 core ports met logic with
       no buffer between, at the top of both revisions.
     - serious
     - A ``BUFx2`` on every core port, in rows of its edge channel, held there
       by a placement region (Core port buffers in the specification).
     - sign-off's electrical check of the top; the floorplan check, which
       fails on a renamed port buffer
     - electrical passes at the top in A0 and B0
       (runs/top-port-buffers.rst)

Found after release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 17
     - Each partition stores in bank 2 (n mod 7) in cycle n, its page has two
       subscribers, and its other cores load three odd banks. Rule 2 held a
       forwarded write while the partition's oldest pending store, in any
       bank, had an older token, so the writes of every bank waited for each
       hand-off from a merge to the next table head. The pending table
       filled and the rate fell to 3.71 accesses and 0.71 forwarded writes
       per partition and cycle (B0 3.59).
     - serious
     - Rule 2 per bank. A forwarded write waits only for the oldest pending
       store of its own bank, of which the pending table keeps a registered
       copy per bank. Both protocol models take two banks and the rule.
     - bench run shared_banks (full, partial and mixed strobes), the
       workload run's shared-bank pattern, ``make model``
     - 4.000 and 1.000 in every phase on A0 and B0; both models pass and
       their counterexample variants fail (runs/bench-shared-banks.rst)
   * - 18
     - The workload run gave neighbouring partitions opposite halves of the
       banks, so the throughput goals of sign-off never saw case 17.
     - moderate
     - The run measures a shared-bank pattern as well and reports the lower
       figure of both.
     - sign-off's goals on the workload run
     - 4.000 and 1.000 in both patterns
   * - 19
     - Both modes held ``scan_en`` by case analysis, so its tree to every
       scan flip-flop and clock-gate test enable, and the budgets of the
       chip and the partition on it, were timed in no mode.
     - moderate
     - ``shift`` leaves ``scan_en`` free at both levels. The chip takes 40%
       of the shift period, the spine 10%, the partition the rest.
     - sign-off's slack in ``shift``, the finish reports, flat timing
     - met at both levels and flat (runs/scan-enable-and-top-grid.rst)
   * - 20
     - The top's grid ran M8 and M9 straps with its supply pins on M9,
       above the top's layers M1 to M7, and its floorplan check left supply
       shapes out.
     - moderate
     - The grid ends on M7, whose straps are the supply pins. The check
       counts supply shapes as the partition's does.
     - sign-off's supply-layer limit, the floorplan check and its bad input
     - met (runs/scan-enable-and-top-grid.rst)

Found after release 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 21
     - Each partition stores in bank 2 (⌊n/2⌋ mod 7) in cycle n, so each
       even bank takes the stores of two consecutive cycles, to a page with
       two subscribers. Rule 2 held a forwarded write while the oldest
       pending store of its bank, in any row, was older, although a store of
       another row never changes how the write is applied. The pending table
       filled and the rate fell to 3.875 accesses and 0.875 forwarded writes
       per partition and cycle; random banks with partial strobes fell to
       3.62 (A0 and B0 alike).
     - serious
     - Rule 2 per bank and row. Each pending entry counts the older writes
       queued in its bank and marks whether the write in the distribution
       register is older; the bank holds a write only for an entry of its
       row. Both protocol models take a page of three words over two banks
       and the rule.
     - bench run shared_banks (paired and random phases), the workload run's
       paired and random patterns, ``make model``
     - 4.000 and 1.000 in every phase on A0 and B0; both models pass and
       their counterexample variants fail (runs/bench-shared-rows.rst)
   * - 22
     - The window run, B0's stall runs, the queue run's head-token trials and
       the token-age phase held their chains with writes that waited for
       pending stores of other rows, so the mend let them drain.
     - moderate
     - Each link's writes and the store that holds them share one word.
     - the window, stall, queue and merge_cases runs
     - the window full in 8 of 8 reads, the stall reached in both runs
   * - 23
     - The B0 queue run's head-token cases only fired the pending table's
       assertion, and a bench run passed on BENCH PASS with the assertion's
       error printed.
     - moderate
     - A bench run fails on any error line, an RTL assertion included.
     - ``make bad_inputs``
     - both cases fail the queue run
   * - 24
     - The core-accept registers of release 1.2 kept +38.3 ps of setup at
       SS, under the 40 ps that B0's change a takes from them. The token
       compare was a ripple of majority gates on those paths, and the
       distribution register stood up to 224 um from the far banks.
     - moderate
     - The token compare as a tree, the distribution register placed at the
       centre of the banks' write-data pins, and setup repair that aims at
       the core inputs' later arrival at the top.
     - ``finish_banks.rpt``, ``b0_accept_paths.rpt``
     - +62.4 ps at bank 6 (runs/rule2-rows-layout.rst)
   * - 25
     - B0's changes made again on the new A0: change a loaded bank 11's third
       occupancy bit over 54 um and the distribution register's load missed
       setup by 11.0 ps; change b's wire from the fabric reset register to
       the status group, about 200 um, slowed the register's paths into the
       crossbar by 21.8 ps.
     - moderate
     - Spare buffers repeat both wires: beside the flip-flop where change a's
       gate stands more than 20 um away, and beside the fabric reset register
       and near the middle for change b.
     - ``b0_timing.rpt`` of each level, equivalence proofs, XOR below M1
     - met at both levels, 24 and 19 spare cells (runs/rule2-rows-layout.rst)
