Khulna-SPM specification
========================

Khulna-SPM keeps four copies of a shared memory window consistent by write
update. It serves 16 DSP cores. Each of the four partitions serves four cores and
holds its own copy of the window in single-port SRAM banks. A store from a core
updates its partition's copy at once. The top then reads the subscriber list of
the store's page, stamps the store with an ordering token and multicasts it to
the other subscribing partitions. Every bank applies local and forwarded writes
so that each byte of every copy ends with the value of the write that holds the
latest token.

The block is built in two levels. ``spm_partition`` is hardened once and placed
four times (``u_part0`` to ``u_part3``). ``khulna_spm`` is the top. It holds the
partitions, the subscriber lists, the token sequencer, the crossbar, the
register ring, the status register and the through-bus pipeline of the DMA
fill bus. Both levels are closed on ASAP7 at the slow corner (SS, 0.63 V,
100 C), with hold also checked at the fast corner (FF). The ports, link
formats and registers are given in the interface specification.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - name
     - value
     - meaning
   * - ``NUM_BANKS``
     - 16 (a power of two, 4 to 16)
     - banks per partition, a parameter of both levels, set by its default
       so that the top instantiates the partition without an override
   * - ``BANK_W``
     - log2(``NUM_BANKS``) = 4
     - bank select bits
   * - ``AW``
     - ``BANK_W`` + 8 = 12
     - word address bits
   * - rows per bank
     - 256
     - one SRAM of 256 words of 64 bits (2 KiB)
   * - word
     - 64 bits, 8 byte strobes
     -
   * - token
     - 12 bits
     - serial-number compare, see Ordering

Bank ``b`` holds the words whose address modulo ``NUM_BANKS`` is ``b``. The
bank is ``addr[BANK_W-1:0]`` and the row is ``addr[AW-1:BANK_W]``. A page is one
row across all banks, so the 256 rows are the 256 pages of the subscriber
lists. At 16 banks a copy of the window is 32 KiB. The throughput target needs
at least five banks, because four core accesses and one forwarded write must
land in distinct banks in the same cycle. The requirements plan 8 banks and
accept 4 to 16. Trial synthesis showed that 16 banks bring a partition nearest
to the size that the requirements give for it once placement has added its
buffers, taps and spare cells.

Memory model
~~~~~~~~~~~~

Loads always read the local copy. A store is visible to loads of its own
partition that are granted after it. Every copy of a byte ends with the value
of the store that carries the latest token among the stores that wrote that
byte. The fabric orders writes per word only. Two stores of one core to
different words can be seen by another partition in either order, because the
banks apply their queues independently. Adding a partition to a page's
subscriber list does not copy the page to it. Software fills the new copy after
the reply to the subscriber write.

Once stores stop, no copy changes later than 1,778 cycles after the response to
the last store. A partition then has at most 129 forwarded writes to apply, 72
in its own down-link path and 57 in the top (8 in its destination FIFO, one in
its down-link register and up to 16 from each other partition's stores not yet
stamped), so the count of Bounds on token age gives 3 x 2 x 129 + 4 x 16 = 838
cycles until its last pending entry retires and 102 more until its last write
is applied. Before that a store can wait up to 838 cycles to be stamped, while
another partition drains its full destination FIFO by the same count. The bound
is worked out by hand, like those on token age.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - mode ``func``
     - mode ``shift``
     - relation
   * - ``clk``
     - 1228.8 MHz (813.8 ps), ten times the 122.88 Msps sample rate
     - 100 MHz (10 ns)
     - reference for every core, link, fill and status path
   * - ``ring_clk``
     - 50 MHz (20 ns)
     - 100 MHz (10 ns)
     - asynchronous to ``clk`` in both modes

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks in both
modes. In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift``,
``rst_n`` and ``ring_rst_n`` are held inactive by case analysis and ``scan_en``
is left free, so that its paths to every scan flip-flop and clock-gate test
enable are timed at the shift frequency. Capture between shifts runs at the
shift frequency. The partitions see only ``clk``.

Reset structure
~~~~~~~~~~~~~~~

Each domain has its own active-low reset. ``rst_n`` (the fabric) and
``ring_rst_n`` (the ring) are asserted asynchronously at the top port and
released through ``spm_reset_sync``, two flip-flops with asynchronous reset.
Each synchronizer drives a pipelined tree of plain registers, and every other
register has a synchronous reset or none, because the ASAP7 scan flip-flops
have no asynchronous reset. Each partition receives its ``rst_n`` registered
from the top's tree and registers it once more. ``fill_rst_n`` belongs to the
owner of the fill bus, is synchronous to ``clk``, and is registered once inside
``spm_fill_pipe``. It resets nothing else. The SRAMs keep their contents through
every reset.

``rst_n`` and ``ring_rst_n`` must be held low for at least 4 cycles of their own
clock. Because the partitions take the fabric reset one cycle after the top,
both levels are in reset together for at least three cycles. Nothing is waiting
to cross a link when the top leaves reset, so the skew of one cycle loses no
credit.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from the first edge of the domain's clock at which the
reset is sampled low (assertion) or high (release). That edge is edge 0, and
cycle n starts at edge n.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - reset
     - acts
     - ends
     - effect
   * - ``rst_n``
     - From cycle 5 on every ``core_req_ready`` and ``core_rsp_valid`` is 0,
       and both stay 0 while ``rst_n`` is low.
     - ``core_req_ready`` rises in cycle 15 at the latest. A request in the
       first cycle with ready high is served normally.
     - Clears the core ports, queues, pending tables, lookup pipelines,
       destination FIFOs, credits (back to their initial counts), the
       sequencer (next token 0) and the status register. The ring and the
       through-bus go on.
   * - ``ring_rst_n``
     - From cycle 3 on ``ring_out_valid`` is 0 and frames at ``ring_in`` are
       dropped, for as long as ``ring_rst_n`` is low.
     - Frames at ``ring_in`` from cycle 7 on are handled normally, and earlier
       ones may be dropped. A station whose ``clk`` side is still finishing a
       command refuses commands until it is done.
     - Clears the ring stations and the ``ring_clk`` side of their
       handshakes. The fabric goes on with the subscriber lists as they are.
   * - ``fill_rst_n``
     - From cycle 1 on ``fill_out_valid`` and ``fill_credit_out`` are 0 while
       it stays low.
     - Beats and credits presented from cycle 1 on are delivered.
     - Clears the valid and credit stages only. The fabric and the ring go on.

A request not yet answered when the fabric reset acts may get no response, and
none is answered after the reset. Words written by stores that had not reached
every subscriber when the reset acted may differ between the copies, and
software must rewrite them. Beats and credits presented while ``fill_rst_n`` is
low, or in cycle 0 of its release, may be dropped. In cycle 0 of its assertion,
the beat and credits presented three cycles earlier still leave, and those
presented in the two cycles after them are dropped. The owner of the bus resets
its own end with the same signal and sends none in these cycles.

Ring commands across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ring command is idempotent. A subscriber write writes the same entry again,
a clear writes zeros again, and a read has no effect. The handshake of the
ring stations (see Register ring) is built so that a reset of either side
leaves each command carried out at most once per handshake.

* Fabric reset alone. The ``clk`` side of each station returns to idle with its
  acknowledge low. A station that still holds its request sees the command
  carried out after the fabric reset ends, and then replies as usual. A status
  read therefore returns the state after the reset. A command carried out just
  before the reset may be carried out again, with the same result. A station
  that had already seen the acknowledge completes normally.
* Ring reset alone. The stations drop their commands and requests and send no
  reply. A command in flight is carried out once or not at all. The ``clk``
  side finishes every command that it has seen. A subscriber write that is
  still waiting for lookups to drain is written once they have drained, after
  the ring reset if need be, and lookups stay stopped until then. After release
  a station refuses commands until its ``clk`` side is idle, which can be
  long after the release when a write waits for the drain. The ring master
  treats every command in flight as lost and sends it again.

This relies on ``clk`` running while ``ring_rst_n`` is low, so that the
``clk`` side sees the request fall long before the station leaves reset.

Store and load pipeline
-----------------------

Cycle 0 is the cycle at whose closing edge a core's request handshake
completes at its port. The table shows a request without contention. Each
action is captured at the clock edge that ends the cycle listed.

.. list-table::
   :header-rows: 1
   :widths: 7 18 25 25 25

   * - cycle
     - place
     - full store
     - partial store
     - load
   * - 0
     - source core port
     - request registered
     - request registered
     - request registered
   * - 1
     - source bank
     - grant, SRAM write, pending entry and up-link queue entry pushed
     - grant, SRAM read, pending entry and up-link queue entry pushed
     - grant, SRAM read
   * - 2
     - source partition
     - response register, up-link output register
     - byte merge and SRAM write, response register, up-link output register
     - response register loaded with the read data
   * - 3
     - top
     - lookup input register, which drives the subscriber SRAM address
     - as full store
     - core sees the response
   * - 4
     - top
     - subscriber SRAM read
     - as full store
     -
   * - 5
     - top
     - subscriber entry registered
     - as full store
     -
   * - 6
     - top
     - token stamped, destination FIFO written, token return registered
     - as full store
     -
   * - 7
     - top and source partition
     - destination FIFO popped into the down-link output register, token
       return input register
     - as full store
     -
   * - 8
     - destination partition, source partition
     - down-link input register, pending entry learns its token
     - as full store
     -
   * - 9
     - destination partition
     - distribution register, which selects the bank, through the bypass of
       the empty input buffer
     - as full store
     -
   * - 10
     - destination bank
     - merge and SRAM write, through the bypass of the empty queue
     - merge and SRAM read
     -
   * - 11
     - destination bank
     -
     - byte merge and SRAM write
     -

Every response, to a store or a load, is seen in cycle 3 without contention.
The distribution register is the one stage that the latency limit leaves room
for, taken so that the fan-out to 16 banks does not share a cycle with the
merge. It puts the
partial store's remote write in cycle 11, at the limit, so the down-link path
can take no further stage. The token return is recorded in the source's pending
table two cycles before any write stamped in the same or a later cycle can
reach a merge. The token return path must stay at least one cycle shorter than
the down-link path from the sequencer to the merge. A stage may be added to the
down-link path within the latency limit, but never to the token return, because
a forwarded write that meets a pending entry still without its token is masked
by it and dropped, although it may be the newer write.

Forward latency
~~~~~~~~~~~~~~~

The forward latency of a store is the cycle, counted from its cycle 0, at whose
closing edge the word is written in a remote bank.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - store
     - expected
     - limit
     - first returning probe
     - latency run
   * - full
     - 10
     - 11
     - 10
     - 10
   * - partial
     - 11
     - 11
     - 10
     - 11

At the ports the figure is found with one probing load per trial, to the same
word at a remote partition, with no other traffic. The column of the first
returning probe gives the handshake cycle of the first probe that returns the
new value, and the latency run column the bank write cycle that the run
reports. A probe that
handshakes one cycle earlier wins the bank, because cores have priority, and
returns the old value. For a partial store the probe in cycle 10 is held off by
the write cycle of the read-modify-write, so the bank write cycle is the probe
cycle plus one. A probe in every cycle would starve the forwarded write for up
to its hold-off time, so the latency run must not use one. The run reports the
largest bank write cycle over full and partial stores as
``forward_latency_cycles``.

Throughput
~~~~~~~~~~

Per partition and cycle the fabric sustains four core accesses to distinct
banks, one forwarded write out and one forwarded write in. A partition grants
at most one store per cycle, because the up-link carries one. In the sustained
workload (three loads and one store per partition and cycle, every store
forwarded to one other partition) a partition uses five of its banks per
cycle, or seven when the store and the forwarded write are both partial. The
rate holds while each page has two subscribers, also where a partition's own
stores and the forwarded writes it takes share banks, because a forwarded write
waits only for older pending stores of its own bank and row (rule 2). A store to a page
with four subscribers takes three destination FIFOs, so such stores are stamped
at one a cycle for the whole block.

The workload run measures four patterns and reports the lowest figure of each
rate. In the first, neighbouring partitions use opposite halves of the banks,
so no bank takes both stores and forwarded writes of one partition. In the
other three, partition p stores to a page whose subscribers are p and p+1 and
loads three other banks, so its stores and the forwarded writes it takes share
banks. A request whose handshake completes in cycle n uses its bank in cycle
n+1, where the forwarded write of partition p-1's store from cycle n-9 merges.

* Stepped: the store goes to bank 2 (n mod 7) and the loads to three odd banks.
* Paired: the store goes to bank 2 ((n/2) mod 7), so each even bank takes the
  stores of two consecutive cycles, and the forwarded write merges four or five
  even banks away.
* Random: four random distinct banks a cycle, one store from a random core and
  three loads, clear of the bank of that cycle's forwarded write and of the
  second cycles of partial writes. A partial store's own second cycle is also
  kept clear of the next forwarded write.

The workload run takes 70% full stores in the stepped and random patterns and
full stores in the paired one. The ``shared_banks`` run holds the stepped
pattern with full, partial and mixed strobes, the paired pattern with full
strobes, and the random pattern with each kind of strobe for three seeds. It
fails on a request that is refused or answered outside its cycle 3 and on any
phase below the target.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - workload run, lowest of its four patterns, per partition and cycle
     - target
     - RTL
     - placed netlist
   * - core accesses
     - 4
     - 4.000
     - not run
   * - forwarded writes out
     - 1
     - 1.000
     - not run
   * - forwarded writes in
     - 1
     - 1.000
     - not run

Ordering
--------

Tokens
~~~~~~

Token ``a`` is older than token ``b`` when ``(b - a) mod 4096`` lies in 1 to
2047. The token window is the next token minus the oldest token not yet popped
into a down-link register, for any destination. The window is full at 64
tokens.

The sequencer looks at the heads of the four lookup units each cycle, in a
rotating priority order. It stamps a head when none of the head's destinations
has been taken by an earlier head in the same cycle, every destination FIFO it
needs has space at the start of the cycle, and the window is not full. A pop
in the same cycle does not make room. Stamps in one cycle take
consecutive tokens in priority order. The destinations are the subscriber mask
without the source's own bit. A store with no destination still gets a token
and a token return. Each source is stamped in its own store order. Because each
destination FIFO takes at most one write a cycle, delivery in token order
follows from FIFO order.

The watermark sent to partition ``q`` is a token ``W`` such that every write to
``q`` with a token older than ``W`` has been sent on its down-link in the same
cycle or earlier. It is the oldest token still in FIFO ``q``, or else the next
token to be stamped, both taken from registers, so that no path runs from the
stamping logic into it. It is registered in step with the down-link data, and
the partition registers it again together with its down-link input register.
The retire logic uses only that copy in the partition. A watermark used one
cycle earlier would pass a write that has not yet entered the partition.

The window fills only while a destination FIFO keeps an old write for many
cycles. Loads in every cycle at the one bank that takes every forwarded write
to a partition do not do that, because a full bank queue has priority over
them. The bank then takes a forwarded write every two cycles, or every three
for partial writes, and FIFO ``q`` moves on, so with two other sources
stamping at full rate the window reached 54 in the window run. It fills when
rule 2 holds the head of a full bank queue, so that the down-link to that
partition runs out of credit. In the window run partition 3 keeps a pending
store in each of its 16 banks, one link every six cycles, each behind four
partial writes of the other partitions to one word of that bank. Rule 2 holds a
write only for a store to its own bank and row, so each link also stores to the
word of the next link's writes ahead of them. That second store retires after
the link's own store, which is ahead of it in the table, so the links retire one
after the other, one every nine cycles. Newer writes to the word of the last
link's store wait behind it, and the other partitions' stores fill the window.
It is full from 42 to 61 cycles after the last link in each of the run's eight
rounds and read 64 in 8 of 8 reads (window run, with the retirements and the
full cycles read inside the design by a probe in a copy of the bench).

Bounds on token age
~~~~~~~~~~~~~~~~~~~

Serial comparison holds only while every live token is within 2,047 of every
other. A token is live while its forwarded write has not been applied or its
pending entry has not retired. The bounds below are worked out by hand from the
depths of the RTL and are not model-checked.

The window bounds the tokens held in the top. Once the next token is 64 ahead
of a token, every write older than it has been sent, and the two registers of
the watermark add at most 12 tokens. A token is therefore passed by the
watermark of every partition by the time it is 76 tokens old.

A pending entry waits for the older forwarded writes in the input path and in
its own bank queue (rule 1). While it is the head, rule 2 holds none of these
writes, because they are older than it, and its bank gives them priority over
the cores (Bank arbitration). Once an entry has been passed, every forwarded
write older than it is in the partition: at most 8 in the input path (input
register, input buffer and distribution register) and 4 in each of the 16 bank
queues, 72 in all. While the head waits, one of these writes leaves the input
path or is applied at least every three cycles, because a queue that a write
meets in the distribution register is either not full or takes no core
access. The entries up to and including the passed one therefore retire within
3 x 2 x 72 = 432 cycles, plus 4 registered cycles for each of at most 16
retirements, 496 cycles in all. The other three partitions stamp at most 3
tokens a cycle, one each, and the partition itself at most 32 (its 16 entries
and 16 that refill them), so a known pending token stays within
76 + 3 x 496 + 32 = 1,596 tokens of the next token.

A forwarded write waits under rule 2 only for pending entries older than
itself, which have all been passed when it is sent and retire within 496 cycles
by the same count. It then waits for at most 8 writes ahead of it in the input
path, 3 cycles each, and 3 in its queue, each held off at most 17 cycles and
applied in 2, and takes 2 cycles itself, 102 cycles after the pending entries.
A forwarded write thereby stays within 76 + 3 x (496 + 102) + 32 = 1,902
tokens of the next token. Both bounds lie under 2,047.

Without the bank's priority for the write that the pending head waits for, each
entry of a chain of pending stores waits for up to four older writes in its
bank, which loads keep at the head for the full hold-off in turn. The first goes
at once, because its hold-off has run out while rule 2 held it, and each of the
others waits up to 17 cycles and takes 2, about 60 cycles a link. Rule 2 holds a
write only for an older entry of its own bank and row, so a chain whose links
retire one after the other needs two entries a link, the link's own store and a
store to the next link's bank and row stamped ahead of that link's writes. The 16 entries hold at
most 8 links, so a known pending token stays within about
76 + 3 x 8 x 60 + 32 = 1,548 tokens of the next token even without the rule.

The token-age phase at the end of the bench's ``merge_cases`` run builds such a
chain of 8 links in partition 1, each behind four partial writes, with a last
store to word 0x10e in the sixteenth entry, and aims a write of partition 0 at
that word 2,100 tokens after that store. A store still pending by then would
make the write compare as older, and the merge would mask it under that store's
strobes, so the two copies of the word would differ. The phase passes on the
RTL without the rule as well, and the rule itself is checked from the ports at
every bank in the ``races`` run, which fails without it.

``make token_age_study`` runs the phase on the RTL with and without the rule and
on B0's, and reads the largest age of a known pending head inside the design:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - RTL (``make token_age_study``, commit 9658a28)
     - bench
     - largest age of a known pending head
   * - A0
     - passes
     - 8
   * - A0 without the bank rule
     - passes
     - 1,043
   * - B0
     - passes
     - 7

Pending table
~~~~~~~~~~~~~

Each partition keeps one pending table of its own stores, in store order. An
entry holds the bank, row, byte strobes, token and a token-known bit. It is
pushed in the store's grant cycle and learns its token from the token return
through ``ret_tag``. The store's data is held only in the up-link queue until
the up-link takes it. A pending entry with no token yet counts as newer than
any forwarded write, because its token will be newer than every token already
stamped.

For rule 2 the table marks, as a forwarded write enters the distribution
register, the entries with a known token older than the write's, on the table
as it stands after that cycle. A write in the bypass uses the mark itself. For
queued writes each entry counts the writes in its bank's queue that are older
than the entry. A new entry starts from the number of writes queued in its
bank, a write that joins the queue adds one to every entry of the bank that
its mark leaves out, and a pop takes one off where the count is not zero.
Because the queue is in token order, its head is newer than the entry exactly
when the count is zero. The token return stays ahead of the data (Store and
load pipeline), so no entry learns a token older than a write that is already
in the partition. Assertions in the pending table check that order, the store
order of token returns, and each count and mark against the tokens.
The registered token and bank of the table's head serve the bank priority of
Bank arbitration.

Rules
~~~~~

1. The head of the pending table retires when its token is known, the
   watermark has passed it, and no forwarded write with an older token is held
   anywhere in the partition's down-link path. That path runs from the
   down-link input register through the input buffer and the distribution
   register to the entry's own bank queue and its bypass, and a write leaves it
   in the cycle in which it is merged. Because that path is in token order, it is enough to compare with
   the oldest write of the input register and buffer and with the head of the
   entry's bank queue. Up to two entries retire a cycle, the second under the
   same conditions. Retiring needs no bank access.
2. A forwarded write at the head of its bank queue (or in the bypass) waits
   while a pending entry of its own bank and row has a known token older than
   its own. That entry retires under rule 1 once it is the head of the
   pending table, the watermark has passed it and the older forwarded writes
   ahead of it have been applied. Entries ahead of it in the table are older
   still, and the writes they wait for are older than they are, so none of
   those writes waits for an entry either and the wait ends.
3. The forwarded write is then applied with each byte strobe cleared where any
   pending entry of the same bank and row has that byte's strobe set. Every
   remaining entry is newer or not yet stamped, so no token compare is needed.
   A write whose strobes are all cleared is dropped without a bank access, a
   full write is written in one cycle, and a partial write is
   read-modify-write over two cycles.

The merge, the retirement and the token return all act on the state at the
start of the cycle, so the merge sees the pending table before that cycle's
retirement and token write. A forwarded write held by rule 2 goes ahead in the
cycle after the entry retires.

Rule 1 waits for the down-link path because the watermark passes a token when
the write is sent, not when it is applied. A write held in its bank queue by
core accesses is older than a local store stamped after it, and the local entry
must stay to mask it. Without that wait the forwarded write would later
overwrite the newer local store in this copy only.

Bank arbitration
~~~~~~~~~~~~~~~~

Cores of the partition share a bank by round robin. Cores have priority over
forwarded writes, except that a bank takes no core access in a cycle that
follows one which started with its forwarded queue full, or with three writes
queued and a fourth in the distribution register for the bank. Nor does it take
one after its queue head has spent 16 cycles at the head, until that write has
left the queue. A bank also takes no core access while the head of the pending
table has a known token, belongs to this bank and is newer than the bank's
forwarded head, because the pending head waits for that write under rule 1.
Without this rule a chain of pending stores could sit out the hold-off once for
every queued write (Bounds on token age). The bank registers one cycle ahead
whether it will take a core access, which keeps the merge out of the grant loop.
With that register and the second cycle of a read-modify-write, a head waits at
most 17 cycles. A store waits in its core port while the pending table or the
up-link queue is full, and a partial access holds its bank for two cycles. In B0
a bank also takes no core access in a cycle that follows a cycle which started
with three or more writes in its queue (Change a).

Subscriber lists
----------------

A subscriber entry is 32 bits. Bits 3 to 0 are the partition mask, and the
source's own bit is ignored when a store is looked up. The other bits are stored
and read back but do not steer the fabric. Each lookup unit holds a replica of
all 256 entries for its own source partition.

A ring write of a subscriber entry goes through these steps on ``clk``:

1. New lookups stop in all four lookup units.
2. The write waits until every store already looked up has been stamped, that is
   until the lookup pipelines and the sequencer inputs are empty.
3. The entry is written into all four replicas in one cycle.
4. Lookups resume.

The drain step keeps token order consistent with lookup order across the change.
Without it a store looked up with the old list could be stamped after a store
looked up with the new list, and a partition added by the change would keep the
older value. Status bit 20 records that a write had to wait for at least one
store. A ring read of an entry reads replica 0 in one SRAM cycle, and lookups of
source 0 pause for that cycle.

A subscriber write therefore takes effect between two tokens. Every store
stamped before it goes to the partitions of the old list, and every store
stamped after it to those of the new list. A partition removed by the write
still receives the stores looked up before it.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - count
     - job and size
   * - ``spm_core_port``
     - 4
     - request register and skid (two requests), response register
   * - ``spm_port_xbar``
     - 1
     - requests to banks with round robin per bank, responses back to cores,
       one store grant per cycle
   * - ``spm_bank``
     - ``NUM_BANKS``
     - core-accept register, forwarded queue (4 entries, with a thermometer
       occupancy register of one bit per entry), head wait counter, merge,
       byte merge, SRAM wrapper
   * - ``spm_pending``
     - 1
     - pending table (16 entries, tag = index), token return, retirement
   * - ``spm_uplink``
     - 1
     - up-link queue (8 entries with data), output register, credit counter
   * - ``spm_dn_dist``
     - 1
     - down-link input register, input buffer (one entry per down-link
       credit), credit return, watermark and oldest held token to the pending
       table

The bank is the hardest unit. Its merge (token compare, select and queue pop)
must close in one cycle beside the macro, and a partial write loops from the
SRAM's read data through the byte merge to its write data in one cycle. Where
the heads of the queues are known a cycle ahead, their token compares are
registered then.

The grant loop (core port register, round robin, bank accept, grant back to the
port register) is the partition's longest path. The core port registers and the
port crossbar therefore sit at the partition's centre, and the bank's accept is
a register, so that no merge logic lies in the loop.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - count
     - job and size
   * - ``spm_lookup``
     - 4
     - lookup input buffer of one source partition (one entry per up-link
       credit), subscriber SRAM replica, entry register, credit return
   * - ``spm_sequencer``
     - 1
     - rotating priority, token stamping, window, token returns
   * - ``spm_xbar``
     - 1
     - four destination FIFOs (8 entries), down-link output registers,
       watermarks, down-link credit counters
   * - ``spm_ring``
     - 1
     - two ring stations and their handshakes to ``clk``
   * - ``spm_status``
     - 1
     - status register and its capture register
   * - ``spm_fill_pipe``
     - 1
     - three through-bus stages north to south, credit return south to north

Token stamping after the subscriber read was estimated at 720 to 790 ps at
LVT. After placement the top's longest paths are instead the destination FIFO
full flags and the window occupancy (Tight paths). The sequencer registers,
one cycle ahead, which destination FIFOs will have space and whether the
window will be full.

Register ring
-------------

The ring is a chain of stations on ``ring_clk``, from ``ring_in`` to
``ring_out``. Station 0 holds the subscriber lists and station 1 the status
register. Each station is one register stage, so a frame that passes takes two
``ring_clk`` cycles from ``ring_in`` to ``ring_out``. The frame format and what
the master sees are given in the interface specification.

A station that takes a command holds it in its command register and runs a
four-phase handshake with ``clk`` through ``spm_sync`` on each side.

1. The station raises its request and holds the command unchanged while the
   request is high.
2. The ``clk`` side sees the request, carries out the command once and raises
   its acknowledge. Once it has seen the request it finishes the command, even
   if the request falls meanwhile.
3. The station sees the acknowledge, forms the reply and lowers the request.
4. The ``clk`` side sees the request low and lowers the acknowledge.

The ``clk`` side also keeps a busy flag, set when it sees the request and
cleared when it lowers the acknowledge, which reaches the station through its
own ``spm_sync``. The station is busy from taking a command until its reply has
left and it sees both the acknowledge and the busy flag low, and it refuses
commands while busy. A ring reset clears the station but not its ``clk`` side,
so the busy flag keeps the station from taking a new command until the ``clk``
side has finished the one it had seen. Without it, the acknowledge of that
command would complete the new one.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - station
     - command
     - ``clk`` side action
   * - 0
     - write
     - the drain and write of Subscriber lists
   * - 0
     - read
     - reads replica 0 into the entry register, which holds it for the reply
   * - 1
     - read
     - loads the status word into the capture register, which holds it while
       the acknowledge crosses
   * - 1
     - write
     - one clear strobe, which clears every sticky flag whose written bit is 1

The held command crosses as data that is stable while the request is high. Its
path to ``clk`` is bounded by a maximum delay of one ``clk`` period and has no
hold check.

Through-bus
-----------

The DMA-to-L2 fill bus crosses the block from north to south in the spine. Its
valid, 512 data bits and 64 sideband bits pass three ``clk`` register stages,
and the 16-bit credit return passes three stages from south to north, so each
direction has a latency of three cycles. The bus has no ready. Its stage count
is fixed by its owner. Only the valid and credit stages are reset, by
``fill_rst_n`` alone. Each data stage is clock-gated by the valid entering it.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - wrapper
     - contains
     - note
   * - ``spm_bank_sram``
     - ``fakeram_256x64``
     - bank SRAM, 16.72 x 42 um
   * - ``spm_sub_sram``
     - ``fakeram7_256x32``
     - subscriber replica, 8.36 x 42 um
   * - ``spm_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - test enable tied to ``scan_en``
   * - ``spm_sync``
     - two flip-flops, parameter ``WIDTH``
     - scan flip-flops like any other register
   * - ``spm_reset_sync``
     - two flip-flops with asynchronous reset
     - not on a scan chain

The kit's behavioural SRAM models OR the written data into the old word. The
project's simulations use models with a plain write, in which a write cycle also
returns the old word. The read data is undefined after a cycle without a read,
so the RTL never uses it then. The fakeram Liberty has a typical view only, so
every figure that rests on it is an estimate.

Floorplan
---------

Sizes
~~~~~

The plan sized the partition from an estimate of 68,000 cells of 0.17 um2 and
eight macros. The outline of record is sized from synthesis at 16 banks
instead. Scan, spare cells, the clock tree and repair grow the synthesized
standard cells by a factor of 1.31, the ratio of routed to synthesized cell
area in the build of commit 09df935 (9,973 over 7,614 um2), so the core is
sized for the cells as routed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - quantity
     - plan estimate, 8 banks
     - outline of record, 16 banks
   * - standard cells
     - 68,000 x 0.17 um2 = 11,560 um2
     - 7,614 um2 synthesized x 1.31 = 9,974 um2
   * - macros
     - 8 x 16.72 x 42 um = 5,618 um2
     - 16 x 16.72 x 42 um = 11,236 um2
   * - core area at 62% utilization
     - 17,178 / 0.62 = 27,706 um2
     - 21,210 / 0.62 = 34,210 um2
   * - core, 1.4 tall to 1 wide
     - sqrt(27,706 / 1.4) = 140.7 um wide, 196.9 um tall
     - sqrt(34,210 / 1.4) = 156.3 um wide, 218.8 um tall

The core is snapped to 156.384 x 218.160 um (steps of 0.432 um across and
2.16 um up), an aspect of 1.395. Margins of 0.864 um east and west and 1.08 um
north and south make the partition outline 158.112 x 220.320 um (34,835 um2,
against the goal of 35,000 um2), which is the outline of its LEF view. Since
the bank rule of Bank arbitration and the per-bank copies of the pending table
the synthesized netlist is larger, and an aim of 62% would take a wider step
(35,369 um2 at 62.6%), so the floorplan aims at 63.4% and keeps this outline.
As routed (build of commit 6358b54, release 1.3), the cells and SRAMs fill
63.7% of the core. The floorplan check reads the routed DEF and
holds this figure to 60 to 64%. The earlier outline, sized from the
synthesized area alone, filled 70.2% once routed.

The die is drawn round four partitions of that outline and their channels,
because a die of the summed areas has no room for the channels and the
spine's shape. The figures of the next table are those of the routed top.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - top quantity
     - routed value
   * - die height
     - 4.86 + 220.32 + 9.72 + 220.32 + 4.86 = 460.080 um (1,704 rows)
   * - die width, 1.1 tall to 1 wide
     - 460.080 / 1.1 = 418.25 um, snapped to 418.284 um
   * - die area
     - 192,443 um2, against the goal of 194,000 um2
   * - channels
     - 4.86 um from each partition to the die edge, 9.72 um between the north
       and south partitions
   * - spine width
     - 90.072 um of rows (x 164.106 to 254.178 um), 1.134 um clear of the
       partitions on either side
   * - spine area
     - 90.072 x 460.080 = 41,440 um2
   * - top cells in the spine
     - 7,224 um2 with taps and spares, 17.4% of the spine's area
   * - edge channel rows
     - 3.564 um wide, x 0.216 to 3.780 um and 414.504 to 418.068 um, 1,689
       rows each side, 3,249 um2 in all
   * - top cells in the channel rows
     - 385 um2: 2,432 core port buffers (177 um2), 32 spare groups (160
       cells) and taps, 11.9% of the rows' area
   * - subscriber SRAMs
     - 4 x 8.36 x 42 um = 1,404 um2, in the spine

The channels are within the limit of 10 um. The spine holds the top's logic.
Its low fill leaves room for the through-bus and link repeaters. Each edge
channel holds a band of rows from 0.216 um off the die edge to the partitions'
halo, for the core port buffers alone (Core port buffers).

Core port buffers
~~~~~~~~~~~~~~~~~

Every core port meets one SLVT ``BUFx2`` in the rows of its edge channel, whose
other side meets the partition pin, so that the top's ports are buffered at
the top like its north and south ports. The partition buffers the pin again
inside. A buffer starts at its port's height, and the channel rows form an
exclusive placement region whose group holds the port buffers and the
channel's spare groups, so that no other cell enters them; in the routed top
every port buffer lies within 1.7 um along the edge of its port. Both nets of
a port buffer are kept from repair, and neither is routed as a link. The
plan of record made the spine the top's only placement region and ran each
core port straight to its partition pin; sign-off counts a hardened block's
pin as logic, so that every core port then missed its port-buffer item. The
buffer and the channel's wire share the 25 ps that the partition's core
budget leaves beyond the top's (Partition port budgets). One M5 strap pair
of the spine's pattern falls in each channel's rows (centred at x 0.300 and
0.492 um west, 416.100 and 416.292 um east) and feeds their rails; the floorplan
stops with an error if the pattern puts any other number there.

Partition placement
~~~~~~~~~~~~~~~~~~~

Each partition stands 4.86 um in from the two die edges at its corner.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - instance
     - corner
     - orientation
     - core ports, link pins
   * - ``u_part0``
     - north-west
     - R0
     - west edge, east edge south half
   * - ``u_part1``
     - north-east
     - MY
     - east edge, west edge south half
   * - ``u_part2``
     - south-west
     - MX
     - west edge, east edge north half
   * - ``u_part3``
     - south-east
     - R180
     - east edge, west edge north half

In its own R0 view a partition has its 608 core port pins on the west edge, in
the band of about 130 um between the west column's two banks (core 0
northmost), and its 224 link, token return, clock, reset and scan pins on the
east edge, in the southern half of the band between the east column's banks,
all on M4. The four orientations put every partition's core ports on the die's
west or east edge and its link pins on the edge that faces the spine, in the
half nearer the die's centre. The top's core ports stand on the die edge
straight across the channel from the partition pins that they feed.

Partition interior
~~~~~~~~~~~~~~~~~~

A bank macro has its signal pins on one of its long edges (M4), with the clock,
enable and address pins at one end. In the R0 view the 16 macros stand
unturned in six columns of 2, 3, 3, 3, 3 and 2 banks from west to east (banks
0 and 1 in the first column, 2 to 4 in the second, and so on to banks 14 and
15 in the sixth). The columns form three pairs, each a third of the core wide,
and the pin edges of each pair face one channel between them. The second and
third columns stand back to back, and so do the fourth and fifth. Every column
stacks its banks from the north and south edges. A three-bank column puts two
banks at the north edge and one at the south edge, and a two-bank column one
at each edge, so a band of about 90 um free of banks (218.16 - 3 x 42 -
2.16 um) runs across the whole core. North macros are in R180 (pins east) or
MX (pins west), and south macros in MY or R0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - value
   * - width of a column pair
     - 156.384 / 3 = 52.128 um
   * - keep-out around a macro
     - 1.08 um
   * - stacked banks
     - 2.16 um apart (two keep-outs)
   * - back-to-back columns
     - at least one keep-out apart
   * - M5 straps inside a bank's pin edge
     - none within 0.3 um
   * - bank pins
     - on M4 tracks, each bank moved inwards to reach them
   * - core port pins
     - 4 x 152 = 608 on M4, one per track, between the west column's banks
   * - link, token return, clock, reset and scan pins
     - 224 on M4, one per track, between the east column's banks

Each column slides by whole sites towards the channel that its pins face, until
no M5 strap lies within 0.3 um inside its pin edge. A bank's M4 supply bars
start 0.048 um inside its pin edge, so a strap within 0.3 um of that edge puts
the M4 pad of a strap via 31 nm from the wire that enters the pin, where M4
needs 40 nm. Stacked banks stand two keep-outs apart because the lower bank's
first read pin lies 0.048 um under its own edge, and an abutting bank above it
broke the M4 spacing of 0.072 um from wide metal. The columns of two banks
stand at the core's west and east edges, where a short column's empty slot
opens onto its own channel and the core edge. A short inner column left a
pocket behind the next column's banks, which placement filled with their
write-data logic, and the write data to bank 9 then missed by 56.3 ps after
repair on global routes (run record Partition outline at 62% routed, and its
layout rule faults).

The band holds the core port registers and the port crossbar at its middle,
and the pending table, the up-link queue and the down-link input buffer
towards the east edge. The channels were meant for the bank controllers, but
placement keeps most bank logic in the band beside the crossbar, so the write
data wires run from the band into the channels. In the routed partition the
SRAM inputs keep at least +26.3 ps (bank 8) and the core-accept registers
+50.4 ps (bank 5), on the build of commit 31f1154 (Tight paths).

The registers that the link input ports feed directly (124)
stand in a region 6 um wide beside the link pins on the east edge, which keeps
other cells out. Left to the placer, a third of the down-link input register
once went 40 to 130 um from its pins, and its input paths missed by 42 ps on
global routes.

This arrangement was chosen over two others, whose trials are given in the
run record Partition bank arrangement at 16 banks. Four columns of four banks
walled off horizontal routing. Each column blocks M2 and M4 over most of the
core height, so every wire between a channel and the core ports or another
channel had to pass one band of 37.2 um, and global route overflowed on about
a quarter of the die. Banks turned by 90 degrees into rows along the north and
south edges routed globally without overflow, but detailed routing could not
reach any of their 2,224 signal pins, which lay off their tracks or were shut
in by fixed metal once the banks were aligned to the power straps. In the six
split columns every bank pin lies on an M4 track and every SRAM supply bar
meets a strap.

Spine and layers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - layer
     - direction
     - use
   * - M1, M2
     - rails
     - standard-cell power at both levels
   * - M2 to M5
     - alternating
     - partition signals, top signals in the spine
   * - M4
     - east-west
     - partition pins, top core port pins
   * - M5
     - north-south
     - partition power straps and supply pins, and inside the spine the top's
       power straps, north-south bundles and north and south pins
   * - M6
     - east-west
     - top only, the eight update links from the partitions' pins into the
       spine, and supply pairs every 5.4 um over the whole die
   * - M7
     - north-south
     - top only, north-south bundles across the spine and over the partitions'
       inner strips, and power straps over the whole die, which are the top's
       supply pins
   * - M8, M9
     - east-west, north-south
     - not used by the block

The inner strip of a partition is the 20 um along its spine edge. The top
owns M6 and M7 there. Elsewhere over the partitions these layers carry only
the top's power grid.

Just north of the centre about 1,170 nets (an estimate from the RTL) cross
north to south: the through-bus
(577 forward and 16 credit bits), the two north down-links with their
watermarks, the two north token returns, the lookup outputs of the two north
partitions to the sequencer, the subscriber writes to the north replicas, and
control.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - track supply just north of the centre
     - derivation
   * - M7 in the spine and inner strips
     - (90.072 + 2 x 20) / 0.064 = 2,032 tracks
   * - M5 in the spine
     - 90.072 / 0.048 = 1,876 tracks
   * - usable after power, taking 10% of each
     - 0.9 x (2,032 + 1,876) = 3,517 tracks
   * - demand
     - about 1,170 nets, 33% of the usable tracks

The top's pins on the north and south edges are on M5, 0.096 um apart, and
skip every place within 0.18 um of the centre of one of the spine's M5 straps.
The router could not come down on M5 to a pin that stood over a strap's end,
and its jogs on M4 left spacing markers (run record Top die round the larger
partitions). The 593 through-bus pins at the north edge and the about 720 at
the south edge (through-bus out, credit in, ring, clocks, resets and scan) fit
within the spine's 90.072 um.

In the trial route of the top the 892 link nets between the partition pins
and the spine route on M5 and M6, and the 95 nets longer than 100 um north to
south on M5 to M7. No M6 or M7 wire lies over a partition outside the inner
strips, and M7 stays inside the spine, so the strips are spare.

Clocking
--------

Trees
~~~~~

The ``clk`` port is at the south edge at the spine. The top's tree runs north
through the spine and feeds the top's own registers and the four partition
clock pins. Each partition builds its own tree from its clock pin. The top
balances each partition's clock pin as a sink with the partition's own mean
insertion delay, taken from its timing model. The partitions' registers then
take the clock about 25 to 35 ps after the mean arrival at the top's registers,
inside the 40.7 ps window of the port registers. The core inputs' paths start
at the mean arrival and end in the partitions, and OCV on the top's tree, which
the partition alone does not see, costs them about 11 ps of setup at SS in
flat timing. The partition's ECO therefore repairs them against an arrival
40 ps later than the budget (Partition port budgets). The ``ring_clk`` tree is small and serves the two ring stations
and the ``ring_clk`` side of their synchronizers, near the south edge.

The tree builder gives leaves of their own to spare flip-flops that stand apart
from the logic. Each is then moved to the leaf of the nearest working register
on its clock, and buffers left without load are removed. At the top a spare
group takes a flip-flop only where a working register lies within 30 um of it at
placement, so that the leaf it is moved to stays near.

The top's SRAMs (the subscriber SRAM replicas) leave the tree builder, which would
clock them apart from the registers, and join the register tree once it
stands. Each SRAM clock pin (25 fF) has a BUFx8 of its own beside it, whose
input is hung on the register leaf near it that brings the SRAM nearest the mean
register arrival. Hung on a leaf directly, the pin and its 20 um of wire gave
that leaf up to 132 ps of slew at SS, and the clocks check failed on 15 pins of
two such leaves (75.0 ps against 60 ps at TT, on the build of commit 08029b6).
With the buffers the worst clock pin of the top has 33.1 ps at TT and 47.4 ps
at SS with extracted wires (build of commit 6e735e5). Subscriber SRAM replicas 2
and 3 then take the clock up to 69 ps after the mean at SS, and their read
paths keep 23 ps of setup slack.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not eat into them. The port registers of each level must
reach the clock within 40.7 ps (5% of the period) of that mean. Sign-off's
clocks check passed at the partition in its whole runs, the latest on the
build of commit b541f99. At the top the flow placed the port registers within
10.2 ps of the mean on the build of commit dac0b45. On the build of commit
08029b6 the top's clocks check passed its skew items and failed on clock slew.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every link is registered on both sides of the partition boundary. The
register-to-register path across a link has the period less the setup
uncertainty, 813.8 - 25 = 788.8 ps, and carries no logic. It is split between
the levels by the wire that each must drive.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - estimate at SS
     - partition side
     - top side
   * - register to pin, or pin to register
     - within 30 um
     - up to 100 um (centre crossbar to the pin)
   * - clock-to-output or setup
     - 50 ps or 25 ps
     - 50 ps or 25 ps
   * - buffered wire at about 1 ps per um
     - 30 ps
     - 100 ps
   * - estimated use
     - 80 ps
     - 150 ps
   * - budget
     - 200 ps
     - 588.8 ps

The partition is therefore constrained with an input and output delay of
588.8 ps on every link port (``up_*``, ``dn_*``, ``ret_*``), which leaves it
200 ps. Its core ports take the top's core port budget (Port budgets in the
integration notes) plus 25 ps for the edge channel and port buffer, that is
350 ps in and out, which leaves 438.8 ps for the 79 um from the edge to the
centre registers. The core inputs also carry a minimum input delay of -35 ps,
because inside the top the partition's registers take the clock up to about
35 ps after the top's mean arrival, from which the top's core inputs are timed,
and the top keeps the nets on both sides of its core port buffers from repair.
Hold repair before routing leaves buffers on the core inputs' setup paths, some
on nets that feed many ends, where the routed paths keep far more hold slack than that margin
needs. The partition's ECO stage times the core inputs 40 ps later than the
budget and takes out each hold buffer on a path that misses that arrival,
where the hold slack through it, less its own delay at FF, stays at least
15 ps. ``rst_n``, ``scan_in``
and ``scan_out`` are budgeted like the links.

``scan_en`` must settle at every flip-flop between the last shift edge and the
capture edge, so it is timed in ``shift`` against the 10 ns period. The chip
takes 40% of that period up to the top's port (Port budgets in the integration
notes) and the top's spine 10% from there to the partition's pin, so the
partition's input delay on ``scan_en`` is 5 ns and its enable tree has the
remaining 4,975 ps after the setup uncertainty. The partition's flow times the
tree at the functional clock as well, with one fifth of that period (162.8 ps)
outside, so that its repair builds the tree with the other nets. The top is timed with
the partition's timing model, and the project's flat timing script checks the
paths across the boundary.

Tight paths
~~~~~~~~~~~

Two paths were expected to close with little margin: the bank merge (about
810 ps at RVT, 650 ps at LVT) and token stamping after the subscriber read.
Neither is the worst path of its level after placement. SLVT cells are limited
to 25% of the cells of each level. Setup is taken at SS and hold at the worse
of SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - level and stage
     - worst setup slack
     - worst hold slack
     - SLVT share
   * - partition, placed after timing repair, build of commit b541f99
     - +32.6 ps
     -
     -
   * - partition, routed through make, same build
     - +16.4 ps
     - +10.1 ps (FF)
     - 11.9%
   * - partition, sign-off of that build
     - +14.1 ps
     - +9.5 ps
     -
   * - top, placed, first build of the redrawn die
     - +88.6 ps
     -
     -
   * - top, routed through make, spare groups trimmed
     - +15.9 ps
     - +8.2 ps (FF)
     -
   * - top, flat timing of both levels, same build
     - +15.9 ps
     - +7.9 ps (FF)
     -
   * - partition with the bank rule, routed through make, build of commit
       31f1154
     - +3.8 ps
     - +10.1 ps (FF)
     - 12.2%
   * - partition, release sign-off of that build (commit 986c01a)
     - +6.5 ps
     - +8.9 ps
     -
   * - top on that partition, routed through make, build of commit 8e74948
     - +5.3 ps
     - +8.9 ps (FF)
     - 2.8%
   * - top, flat timing of both levels, same build
     - +14.3 ps
     - +8.1 ps (FF)
     -
   * - top, release sign-off of that build
     - +10.3 ps
     - +7.7 ps
     -
   * - top with the core port buffers, routed through make, build of commit
       65ea15b
     - +4.5 ps
     - +12.5 ps (FF)
     - 8.2%
   * - top, flat timing of both levels, same build
     - +2.7 ps
     - +5.5 ps (FF)
     -
   * - top, release sign-off of that build (commit 4505289)
     - +5.1 ps
     - +11.8 ps
     -
   * - partition with rule 2 per bank, routed through make, build of commit
       b857ee9
     - +9.5 ps
     - +5.3 ps (FF)
     - 14.4%
   * - partition, release sign-off of that build
     - +8.9 ps
     - +8.7 ps
     -
   * - top with a clock lag buffer at each partition, routed through make,
       same build
     - +11.6 ps
     - +11.3 ps (FF)
     - 8.3%
   * - top, flat timing of both levels, same build
     - +9.3 ps
     - +10.0 ps (FF)
     -
   * - top, release sign-off of that build (commit b857ee9)
     - +5.8 ps
     - +10.5 ps
     -
   * - partition with rule 2 per bank and row, routed through make, build of
       commit 6358b54
     - +0.8 ps
     - +10.1 ps (FF)
     - 19.9%
   * - partition, release sign-off of that build (commit 6e19ab0)
     - +7.4 ps
     - +9.4 ps
     -
   * - top on that partition, routed through make, same build
     - +17.5 ps
     - +12.0 ps (FF)
     - 6.5%
   * - top, flat timing of both levels, same build
     - +7.9 ps
     - +2.3 ps (FF)
     -
   * - top, release sign-off of that build (commit 6e19ab0)
     - +19.5 ps
     - +11.9 ps
     -

Paths to and from the SRAMs are timed with their typical-only view at every
corner, so every figure in the table is an estimate. The worst paths of the
partition once ran from the crossbar's store select and from the distribution
register to the write data pins of the far banks, about 100 um away, where
wire and repeaters take about half the period. On the current outline the
level still needs repair on global routes, where its setup is -54.0 ps before
repair and +1.7 ps after (build of commit 6358b54). Once routed, the SRAM
inputs keep at least +47.4 ps (bank 11) and the core-accept registers +62.4 ps
(bank 6). Registering the write
data beside each bank would take that wire out of the SRAM's setup path, but
it changes the bank arbitration and is not made in A0 (Open points). The
worst paths of the top after placement are logic at the die centre, the
destination FIFO full flags and the sequencer's window occupancy. The worst
routed paths of the partition with the bank rule run from the down-link input
ports to their registers beside the pins, through up to four hold buffers. The top repairs hold once, on global routes. Repaired at the tree on
placement estimates as well, the through-bus inputs took nine hold buffers
each, 80 ps more than the routed top needed at FF, and missed setup by
12.6 ps.

Power
-----

The static drop limit is 3% per rail, shared between the levels because their
drops add: 1% inside the partition and 2% in the top. Each 256x64 macro is
taken at 3 mW (4.8 mA) and each 256x32 macro at 2 mW (3.2 mA), so a
partition's 16 macros draw 76.2 mA and the top's four 12.7 mA. Cell power
comes from the activity of the sustained workload run.

The partition grid has M1 and M2 rails and M5 straps of 0.12 um over the
whole core and the macros, VDD and VSS 0.384 um apart at a pitch of 3.072 um.
The straps join M2 and every M4 supply bar of every bank. They are the
partition's VDD and VSS pins, published as pieces 5.4 um long centred on each
strap's middle, the two end pieces taking the remainder. The straps themselves
run unbroken.

The top's grid has M1 and M2 rails and M5 straps in the spine and one M5 pair in
each edge channel's rows, M6 pairs every
5.4 um over the spine and the channels, and M7 straps of 0.544 um, VDD and VSS
0.544 um apart, every 10.8 um over the whole die. The M7 straps are the top's
supply pins, and no supply shape lies above M7. Over each partition the top
has M6 pairs of its own (0.288 um wide, 0.096 um apart) at the same 5.4 um
pitch, placed from the partition's view so that a VDD and a VSS strap cross
the middle of every pin piece in each orientation. Every crossing there gets a
full via. The spine's M6 stops at least 1.08 um short of the partitions,
because where its ends and the partitions' M6 ends met one M7 strap the
router found V6 cut spacing faults. The grid may take at most 10% of the M5
and M7 tracks in the spine, which the track count above assumes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - static drop
     - limit
     - result
   * - partition, sign-off of the build of commit 09df935
     - 1%
     - 0.30% VDD, 0.33% VSS
   * - partition, sign-off of the build of commit b541f99
     - 1%
     - pass
   * - top, sign-off of the build of commit dac0b45, pins as whole straps
     - 2%
     - 4.99% VDD, 4.44% VSS at the partitions' terminals, 0.82% at the
       spine's own cells
   * - top, routed layout of the earlier die with the new grid and pin
       pieces, predicted
     - 2%
     - 0.21% VDD, 0.16% VSS at the partitions' terminals, 0.43% VDD, 0.36%
       VSS at the top's own cells
   * - top, sign-off of the new grid (build of commit 08029b6)
     - 2%
     - 0.72% on the worse rail (5.0 mV), passed
   * - top, grid within M7 (build of commit 86c1ac7), the flow's analysis
       fed at the M7 pins with each partition at 140.1 mW, cells at SS
     - 2%
     - 1.20% VDD, 1.14% VSS at the spine's cells, 0.34% VDD, 0.39% VSS at
       the partitions' terminals

The drop analysis gives a hardened block one node for each supply pin, at the
block's centre, ties it without resistance to the middle of each shape of the
pin, and draws the block's whole current from it. With each strap published
whole, every partition's 0.2 A entered the top's grid at the straps' middles,
all on the partition's middle row, and crowded into the few M6 straps and M6
to M7 vias there. In silicon the current enters the straps at every M6
crossing along them, and the pin pieces spread the modelled current in the
same way. The predicted figures come from OpenROAD's analysis, which sign-off
runs, on DEF (run record Static drop of the top over the partitions). They put
the drop of both levels together at 0.73% on VDD and 0.69% on VSS. The
partition's own drop does not change with the pieces. Every drop figure rests
on SRAM power from the SRAMs' typical-only model and is an estimate.

Test
----

Every register outside the reset synchronizers is a scan flip-flop. Chains are
per clock domain, stitched by location after the first global placement. The
scan ports are declared in the RTL, whose scan outputs are tied to 0 until
stitching.

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 40

   * - level
     - chains
     - clock
     - length
   * - ``spm_partition``
     - 2
     - ``clk``
     - 5,612 and 5,611 flip-flops as routed, spares included
   * - ``khulna_spm``
     - 2
     - ``clk``
     - 4,845 flip-flops each as routed, spares included
   * - ``khulna_spm``
     - 1
     - ``ring_clk``
     - 195 flip-flops as routed, spares included

The top brings out 11 chains, with partition ``p`` on chains ``2p`` and
``2p+1``, the top's ``clk`` chains on 8 and 9, and its ``ring_clk`` chain on
10. Chains shift at 100 MHz, so the longest takes about 56 us per load. Clock
gates take ``scan_en`` on their test enable. No chain ends on the first stage
of a synchronizer, because that stage can capture an asynchronous input and
must be followed by another scan flip-flop before the scan output. The scan
flip-flop has only an inverted output, so a chain of odd length delivers its
data inverted, and the scan shift simulation through every chain takes the
parity of each chain from the stitching report.

Spare cells
-----------

Spare gates and scan flip-flops take about 3% of the cell area of each level.
Groups are placed one in every 30 um square that has room outside the macros'
keep-outs, and more beside the logic that the B0 changes touch. The squares are
counted from the lower-left corner of the partition's rows and from the top's
die corner, and each group stands at least 1 um inside its square. A group on a
strip of free rows narrower than 4 um gets a region of its own, and a group in
a fill-stage region of the spine joins that region, so that legalization keeps
it in its square. At the top the partitions count as blocks, whose squares
their own groups serve, and the spine's squares are found with the channel
rows left out. Each 30 um square of the top's channel rows gets a small group
of its own (a NAND2, a NOR2, an INV, a BUF and the tie) at the middle of the
rows that it holds, which joins the channels' placement region. The spare
flip-flops sit on the clock net of the registers beside them, and the flow
moves those that the tree builder leaves apart as given under Trees. The chains take them in by location. Every spare
input is tied low through the group's tie cell, and the tie nets are kept from
repair.

Each level has a base mix of cells, and every group of a level holds that mix
repeated the same whole number of times, at least once, chosen so that the
spare area comes nearest 3% of the cell area.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - base group
     - partition
     - top
   * - gates
     - 4 NAND2, 4 NOR2, 2 each of NAND3, NOR3, AOI21, OAI21, AOI22, AO22,
       OA22, MAJ, OAI22, AND2, OR2 and XOR2, 4 INV, 2 BUF (38)
     - 2 NAND2, 2 NOR2, one each of AOI21, OAI21, AOI22, OAI22, AND2, OR2
       and XOR2, 2 INV, one BUF (14)
   * - scan flip-flops (``SDFHx1``, LVT)
     - 4 in every group
     - 1 in a square's group with a register of the ungated clock within
       30 um, 3 at the status register, 2 at the status station
   * - tie cell
     - ``TIELOx1``
     - ``TIELOx1``

The top's groups hold no three-input gate. With them, the larger spine's
squares and two copies of the mix brought the spares to 3.68% of the routed
cells, outside the floorplan check's 2.5 to 3.5%.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - count
     - partition, routed
     - top, routed
   * - 30 um squares with room
     - every square over the core
     - every square that the spine or the channel rows meet
   * - extra groups
     - 16, one beside each bank's core-accept register
     - 2, at the status register and at its ring station
   * - repeats of the base mix
     - 1
     - 2
   * - spare groups and share of the routed cells
     - 57 groups, 3.34%
     - 66 groups in the spine and 32 in the channel rows, 3.00% (build of
       commit 65ea15b)

The top's placement puts the three flip-flops of the group at the status
register on the status register's ``clk`` net and the two of the group at the
status station on that station's ``ring_clk`` net, which is on the
``ring_clk`` chain. Change b therefore finds its spare flip-flop on the
``ring_clk`` side. The clock tree turns these nets into leaves, so the
spare-cell listing of each level is taken after routing (``make spare_cells``,
in ``reports/spare_cells.rpt`` of the level's build). It gives every group with
its place, cells, clock leaf and chain, and fails on a square without a group,
a spare flip-flop off a clock leaf or a chain, or a share outside 2.5 to 4%.

B0 stepping
-----------

A0 tapes out without two changes, which B0 makes in metal only. Each change uses
under 30 spare gates, adds or moves no cell, keeps the clock tree, and is a
script on A0's routed database, proven equivalent to the changed RTL. The RTL
and bench changes are patches applied to a copy, and A0's RTL and scripts stay
as they are. At every level B0's layers below M1 match A0's. The scripts find
every cell and net by name or connection, never by place, so they run on any
routed A0 database of the same synthesis.

Change a
~~~~~~~~

In B0 a bank's core-accept register is also cleared while its forwarded queue
holds three or more writes. Because that register is loaded one cycle ahead, a
bank takes no core access in a cycle that follows a cycle which started with
three or more writes in its queue. Cores see their requests to that bank wait,
and a core's ``core_req_ready`` falls once both of its request slots hold such
requests. Three or more writes is the third bit of the bank's thermometer
occupancy register, and the scan flip-flop holding it already gives its
inverted value. Each bank therefore takes one AND2 in front of its core-accept
register, 16 gates at 16 banks, each from the spare group placed beside that
register. Using the register's present value rather than its next value keeps
the new gate off the merge path.

Once the queue reaches three, the bank applies two writes before it takes a
core access again. Forwarded writes that arrive as fast as the bank applies
them keep the queue at three, and the bank's core accesses then wait for as
long as the stream lasts. A stream of partial stores from one partition into
one bank held that bank's loads for over 4,000 cycles in a bench trial. The
rule has no bound of its own, unlike the hold-off of forwarded writes.

Change b
~~~~~~~~

In B0 status bit 24 is a sticky flag, set in every cycle in which the sequencer
has a head waiting while the window has no room for a stamp, and cleared by
writing 1 like the other sticky flags. It reads 1 already in the cycle in which
the stall first holds, and resets with ``rst_n``.

A head waits while the entry count of its lookup unit is not 0, and the window
has no room while the sequencer's register of room for the first stamp is 0.
These registers lie on the top's tightest paths, so the stall is formed from
the spare group nearest them, and each count is read where it has most setup
slack, on its flip-flop or behind an inverter or buffer that the flip-flop
drives. The gate that reads the room register stands in the group nearest it,
so that its wire loads the register's output little. Only the stall runs on to
the status register, about 160 um, repeated on the way by a spare buffer. The flag is a spare
flip-flop on the status register's ``clk`` leaf. A0 keeps bit 24 of the capture
register, which a read loads with 0, and a status read already returns that
bit. B0 reuses it: an OR2 adds the load of the flag or the stall to the
register's own hold gate.

The clear needs the written bit 24 held stable on ``ring_clk`` while the
request crosses. A0's status station keeps all 32 written bits in its command
register, because a write reply returns them. Change b nevertheless keeps its
own copy of the written bit in the spare scan flip-flop on the station's
``ring_clk`` leaf, so that the change does not rest on how synthesis shaped the
command register. A copy of the load gate of the station's held write bit, with
the frame's bit 24 in place of bit 46, loads it when the station takes a
command. The flag clears in the clear strobe while that copy is 1. The copy has
no reset, like the other held bits, and a ring reset leaves it, while the
station takes no new command until its ``clk`` side is idle.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 40

   * - change
     - spare cells used
     - gates
     - A0 provides
   * - a
     - one AND2 per bank, from the group beside its core-accept register
     - 16
     - the thermometer occupancy register of each forwarded queue and the
       core-accept register, both kept by name through synthesis, and the
       spare group beside each core-accept register
   * - b, stall
     - four NAND2, two NOR2, an AND2 and two INV from the group nearest the
       entry counts, the NAND2 that joins the room register from the group
       nearest that register, and a BUF from the group nearest the middle of
       the stall's way to the status register's group
     - 11
     - the entry count registers of the four lookup units, the inverters and
       buffers that they drive, and the sequencer's room register
   * - b, flag and capture
     - NOR2, two OR2 and two AOI21, and one flip-flop, from the status
       register's group
     - 5
     - the capture load and clear strobes, the fabric reset register, and
       capture bit 24 with its hold gate
   * - b, ring side
     - OAI22 and one flip-flop, from the status station's group
     - 1
     - the load gate of the held write bit, bit 24 of station 0's frame
       register, and the spare group with its ``ring_clk`` flip-flop

Change b uses 17 gates and two flip-flops on the layout with core port
buffers. The cells that each level used and
those that stay spare are listed by the ECO in ``reports/b0_spares.rpt`` of the
level's B0 build.

Verification of B0
~~~~~~~~~~~~~~~~~~

The patches add a bench of their own, ``tb_b0_khulna_spm``, whose runs are
these:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``queue``
     - Bursts of one to three full stores from partition 1 reach one bank of
       partition 0, whose cores load that bank in every cycle. The queue's
       level is followed from the ports, with each write arriving in cycle 10
       of its store and applied in a cycle in which no load of the bank was
       granted, as the load responses show. No core may be granted the bank in
       a cycle after one that started with three or more writes, the queue must
       reach three, and every access completes with legal data.
   * - ``stall``
     - The window stall reached from the ports, the flag read set, set again
       by the stall in the cycle of a clear, still set once the window has
       drained, left by writing 1 to every other bit, a read and a clear sent
       back to back in both orders, and the flag cleared.
   * - ``stall_resets``
     - With the flag set, the through-bus and ring resets leave it, a clear
       cut by a ring reset is carried out once or not at all, and a fabric
       reset in the middle of the stall clears it, each with an access in the
       first cycle after the reset.

The stall traffic is the chain of A0's window run (Ordering, Tokens).
Partition 3 queues a pending store in every bank, one link every six cycles,
each behind four partial writes of partitions 0 to 2 to one word of that bank.
Each link also stores to the word of the next link's writes ahead of them, so
that rule 2 holds those writes until the link's own store has retired, and the
links retire one every nine cycles. Fourteen full writes of partition 0 to the
word of the last link's store, stamped after the chain, fill that bank's queue
and the down-link path, destination FIFO 3 keeps its head, and the other cores
of partitions 0 to 2 fill the window with stores to pages of their own. In the
stall run the window is full from 42 to 61 cycles after the last link of each
round, as a probe in a copy of the bench read it. Each round starts on a ring
clock edge, so that a status read, a clear or a reset lands inside the stall.
Under change a, a queue that fills up drains at once, so traffic that only
fills one queue does not reach the stall.

The queue run then fills the queues of partition 0's banks to three and four,
four banks at a time, while the distribution register presents writes to the
other banks, each store to a word of its own, so that a queued write that is
overwritten or lost shows in the settle check. A further phase gives each bank
of each partition a local pending store with token T - 1 and a remote store to
the same word with token T. An earlier pending store of the partition to the
word of the write ahead of the remote write holds that write under rule 2, and
it retires only after two pending stores in the next two banks, which retire
one after the other. The remote write thereby becomes the queue head through a
pop with two writes queued, and it must still wait under rule 2 for the store
with T - 1. Its token is odd and the token of the write ahead is even. A head
token that loses bit 0 nevertheless does not show at the ports, because rule 2
counts the older entries, and the retire rule and the bank priority give the
same answer for a token one lower. Only the pending table's assertion
``older_marks_exact`` sees it.

A last phase gives each bank of each partition four trials in which a remote
write to a word queues behind a write held in the same way, with none or one
write between, then a local partial store to the same word, stamped after it,
and a remote write to another bank, stamped after both, which passes the
distribution register while the queued write waits. A core of the partition
loads the bank in every cycle. The queued write is the older, so the local
bytes must stay. The four trials put it in each of the four queue slots. A slot
whose token is overwritten by a newer one while it waits loses the bank's
priority for the pending head's write, so the loads keep that write at the head
while the local store retires, and the copies differ in the settle check.

The queue run ends with a forwarded write held in partition 0's input buffer
behind a full bank queue while a newer local store to the same word is
pending, which the store must not pass (rule 1 of Ordering). The stall run
ends with the flag cleared and the window filled by partition 2's stamps
alone, so that the flag must set with lookup 2 the only source waiting. In the
run 12 stall cycles have lookup 2's head alone waiting and none another head,
as the probe read it. The ports do not show this, so the counts of that phase
are tuned to it.

Every run of this bench fails on A0's RTL. A0's bench runs on the B0 RTL too,
all twelve runs, with four checks turned into notes by B0's patches, because
change a keeps their traffic from reaching the case: in ``ring``,
``message_cases`` and ``merge_cases`` a destination FIFO need not fill, and in
``message_cases`` a subscriber write need not wait for lookups. The window run
reads the window full on the B0 RTL as well, and keeps its check. Status bit
24 is no longer a spare bit there. The
equivalence proof of each B0 layout against its patched RTL closes the changes,
and the same proof against A0's RTL finds the difference.

Protocol verification
---------------------

The ordering protocol is checked by two Murphi models in ``model/``, run by the
Rumur model checker. ``make model`` generates the C
checkers, compiles them with ``-O2 -mcx16``, runs them with a limit of 300 s
each and fails on any error. It runs outside CI. Each model is also run in
variants with one rule of the protocol changed or one timing changed. A
variant listed as passing in Sizes and results must pass, and every other
variant must report its counterexample. Idle queue slots and fields are left
undefined, so that states that differ only in stale contents are not counted
twice.

Message model
~~~~~~~~~~~~~

``messages.m`` holds the protocol at the smallest size at which requests
collide. One page has three words, interleaved over two banks, so that words 0
and 2 are rows 0 and 1 of bank 0 and word 1 is bank 1. Partitions 0 and 1 each
make two single-byte stores to the same byte of a word, partition 0 to word 0
or 1 and partition 1 to word 1 or 2, and partition 2 only receives. Stores of
the two partitions therefore meet on word 1, and in bank 0 a pending store of
one row can be older than a forwarded write to the other row. The page starts
with partitions 0 and 1 subscribed, and one subscriber write may change the bit
of any partition. The model contains the local write, the pending table, the
up-link, the subscriber lookup, the sequencer, the destination FIFOs, the
watermark, the down-link with its input path, the distribution in token order
into one queue per bank, the merge with its strobe mask and rule 2, the retire
rule, the token return and the drain step of subscriber writes. Rules fire in
any order, so every interleaving of the units is covered. A message that its
receiver does not expect is an error: a token return without a waiting entry or
for an entry that has its token, a store forwarded to its own partition, or a
queue overflow.

Tokens are 3 bits wide and start two below the wrap, so that every run crosses
it. The model cannot count cycles, so its sequencer stalls when the span from
the oldest token held anywhere to the next token reaches 3. The design's bound
comes from the window and the hold-off instead (Bounds on token age).

The model checks that at quiet every copy holds, per word, the latest-token
store addressed to it, a store being addressed to exactly the partitions in the
subscriber list when it is stamped. It also checks that no forwarded write
overwrites a newer value, that serial comparison agrees with the stamping order
after the wrap, and that no state other than the finished one is stuck.

Merge model
~~~~~~~~~~~

``merge.m`` holds two banks of one partition, cycle by cycle, on the page of
the message model. Local stores write word 0 or 1, and stores from other
partitions word 1 or 2. In each cycle the environment chooses a core access to
each bank (none, a load or a single-byte store, with at most one store in all),
a store from another partition to word 1 or 2 arriving at the sequencer, the
rotating priority when a local and a remote store are both ready, and whether
another destination holds the local store back. The model contains the pending
table, the up-link and lookup delay, the sequencer with its window, the
destination FIFO, the down-link registers with credits, the watermark, the
input buffer and its distribution to the two banks, and the token return
registers. Each bank has its own queue with its bypass, read-modify-write
timing, hold-off age and registered core decision, and takes no core access
while the pending head waits for its forwarded head (Bank arbitration). The
model's timing is that of the store pipeline without the distribution register,
and a variant adds that register.

Besides the properties of the message model, it checks that the input buffer
never overflows, that the head of each bank queue waits at most one cycle
beyond the hold-off, and that from every state all stores can complete and the
pending table can empty.

Both models take the scope of rule 2 as a parameter, and by default a write
waits for the pending entries of its own bank and row. Both models also pass
when a write waits for the oldest entry of its bank in either row, or for the
pending head of any bank, which hold writes longer. A write that waits only
for the other bank's entries, only for the other row of its own bank, or not at
all is lost under a pending store's strobes. Every run also needs a state in
which a forwarded write is held by the oldest entry of its bank, in the other
row, and by no entry of its own word, and fails without one. This shows that
the bank-wide and the per-row wait differ in the states that the models reach.

Sizes and results
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - design
     - message model
     - merge model
   * - stores
     - unbounded
     - 2 + 2
     - 2 local + 3 remote
   * - banks
     - 16 of 256 words
     - 2, with 2 rows in bank 0 and 1 in bank 1
     - 2, with 2 rows in bank 0 and 1 in bank 1
   * - words stored
     - any
     - words 0 and 1 from partition 0, words 1 and 2 from partition 1
     - words 0 and 1 local, words 1 and 2 remote
   * - core accesses a cycle
     - 4 to distinct banks, 1 of them a store
     - no cycles
     - 1 a bank, 1 of them a store
   * - token width
     - 12 bits
     - 3 bits
     - 4 bits
   * - token window
     - 64
     - 3 (live span)
     - 3
   * - pending table
     - 16
     - 2
     - 2
   * - destination FIFO
     - 8
     - 1
     - 2
   * - down-link credits
     - 6
     - an input path of 2
     - 2
   * - bank queue
     - 4
     - 1
     - 2
   * - hold-off
     - 16 cycles
     - none
     - 4 cycles

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - configuration (``make -C model``, commit b20ef9e)
     - result
     - states
     - time
   * - message model
     - pass
     - 5,394,979
     - 73 s
   * - message model, rule 2 on the oldest entry of the write's bank
     - pass
     - 5,187,423
     - 72 s
   * - message model, rule 2 on the pending head of any bank
     - pass
     - 4,798,349
     - 62 s
   * - message model, retirement on the watermark only
     - counterexample
     - 32,883
     - under 1 s
   * - message model, subscriber write without the drain step
     - counterexample
     - 3,474
     - under 1 s
   * - message model, token return after the data
     - counterexample
     - 105,370
     - 3 s
   * - message model, rule 2 on the other bank's entries only
     - counterexample
     - 101,971
     - 3 s
   * - message model, rule 2 on the other row of the write's bank only
     - counterexample
     - 102,073
     - 3 s
   * - merge model
     - pass
     - 414,465
     - 49 s
   * - merge model, with the distribution register
     - pass
     - 568,267
     - 75 s
   * - merge model, rule 2 on the oldest entry of the write's bank
     - pass
     - 413,658
     - 48 s
   * - merge model, rule 2 on the pending head of any bank
     - pass
     - 410,632
     - 52 s
   * - merge model, retirement on the watermark only
     - counterexample
     - 247,693
     - 13 s
   * - merge model, retirement checks the bank queue only
     - counterexample
     - 241,014
     - 12 s
   * - merge model, one more token return register
     - counterexample
     - 307,021
     - 19 s
   * - merge model, watermark used one cycle early
     - counterexample
     - 240,061
     - 15 s
   * - merge model without rule 2
     - counterexample
     - 195,802
     - 11 s
   * - merge model, rule 2 on the other bank's entries only
     - counterexample
     - 193,842
     - 12 s
   * - merge model, rule 2 on the other row of the write's bank only
     - counterexample
     - 195,007
     - 12 s

Passing runs use four threads. Counterexample runs use one, so that the trace
is a shortest one, and the state count is the number explored up to the error.
Most of the time of a passing merge run goes to the liveness proof, which runs
on one thread. The whole run took 11 min 14 s at a machine load of about 10.
With three local stores and a pending table of three, the merge model with two
banks did not finish within the limit (run record Two-bank protocol models and
the size of the merge model), so it has two of each. With two remote stores the
early watermark gives no counterexample, so it keeps three.

Each kind of store writes two of the three words, so that it has as many
choices as it had with one word per bank. In trial runs before commit 9090aa0,
the merge model with every store free to write any of four words (two rows in
each bank) reached 11.4 million states and was still in its liveness proof
after 900 s. The message model with partition 0 free to store to all three
words passed at 11.5 million states in 153 s, which would have doubled the time
of its three passing runs. No counterexample needs a collision on the same word
of bank 0, because word 1 gives it in bank 1.

Rules that the counterexamples give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A pending entry retires only when no older forwarded write is in the
  partition's down-link path (rule 1). Checking the bank queue alone is not
  enough, because the older write can still be in the input register or the
  input buffer when the entry's token and the watermark arrive.
* A forwarded write waits for the pending entries of its own bank and row
  (rule 2). A write newer than a pending store of its word that is merged
  before the store retires has its bytes cleared by that store's strobes
  (rule 3), so the copy keeps the older value. The pending entries of other
  rows and other banks never clear its bytes. Waiting for them as well, as the
  oldest entry of the bank or the pending head would have it, is safe but
  holds the write longer.
* The token return stays at least one cycle ahead of the data (Store and load
  pipeline). One more register on the token return lets a write stamped in the
  same cycle meet an entry without a token, which masks it although the write
  is newer. One more register on the down-link path passes.
* The retire logic uses the watermark registered in the partition together
  with the down-link input register (Tokens).
* A subscriber write waits until every store already looked up has been
  stamped (Subscriber lists).

Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer of the models had to settle points that the ordering rules left
open. Each is now part of this specification.

* The subscriber list that counts for a store is the one in force when the
  store is stamped, so a subscriber write takes effect between two tokens.
* The watermark is computed from registers and registered twice, at the top
  and in the partition.
* Merge, retirement and token return act on the state at the start of the
  cycle. Rule 2 in each bank reads the pending entries of the write's bank
  and row as they stand at the start of the cycle.
* A bank takes its write from its queue head, else from the head of the input
  path (the input buffer head, else the input register) when that write is for
  this bank. One write leaves the input buffer stage per cycle, and exactly one
  credit is returned for it, registered in the partition and again at the top
  before the counter counts it.
* The input path hands its head only to that write's own bank, in token
  order, so a write for a full queue holds the writes behind it for other
  banks.
* The core priority for the next cycle is registered, which with the second
  cycle of a read-modify-write lets a head wait one cycle beyond the hold-off.
* Destination FIFO space for stamping is taken from the count at the start of
  the cycle.
* A local store is visible from its grant. A forwarded read-modify-write takes
  its mask in its first cycle and holds the bank in the next.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out loads as data checks (a load only occupies the bank),
full-word stores, and strobe masking between the bytes of one word, because
every store writes the same byte of its word. They also leave out more than two
banks, a second row in bank 1, stores of two partitions to one word of bank 0,
more than one page, the round robin among a
partition's cores (the merge model offers at most one access to each bank a
cycle) and the subscriber SRAM read by the ring. The merge model has as many
local stores as pending entries, so a store never waits for a full pending
table. The message model returns down-link credits at once and treats the
up-link queue and the lookup input buffer as one queue. The merge model keeps
the other destinations of a local store out of the token window. Neither model
covers resets, the ring handshake or the through-bus, which the reset and ring
bench runs cover. The token span of the full-size design is not model-checked
and rests on Bounds on token age.

Counterexamples as tests
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - counterexample
     - sequence at the ports
     - test
   * - retirement on the watermark only, or on the bank queue only
     - Core 4 (partition 1) stores byte 0 of a word in cycle 0 and core 0
       (partition 0) stores it in cycle 1, so that partition 1's store is
       stamped first. Cores 1 to 3 load the same bank back to back until the
       hold-off lets the forwarded write in. After quiet, loads from cores 0
       and 4 must both return partition 0's byte. A variant has single loads
       in cycles 9 and 10 only.
     - races
   * - rule 2 without a wait, on the other bank's entries only, or on the
       other row of the write's bank only
     - A core of partition q loads a word in every cycle. A remote partition
       stores the full word, a core of q stores its low half a few cycles
       later, and the remote partition stores the word again, stamped after
       the local store. The last load must return the second remote word.
     - races (bank-rule phase)
   * - subscriber write without the drain step
     - A store waits at the sequencer behind a full destination FIFO while a
       ring write adds partition 2. A second store to the word, sent after the
       ring reply, must end in all three copies, and status bit 20 must be
       set.
     - ring
   * - token return one register late
     - Cores 0 and 4 store byte 0 of one word in the same cycle with no other
       traffic, repeated with the rotating priority at each of its positions.
       After quiet partitions 0 and 1 must agree.
     - races
   * - watermark used one cycle early
     - Needs a credit stall on the down-link with six writes in flight, which
       is hard to reach at full size.
     - merge_cases as a stress replay (an older write held in FIFO 0 without
       down-link credit, then the same byte stored locally), and the assertion
       ``retire_after_older_writes`` in ``spm_pending``, active in every run,
       that no forwarded write older than a retiring pending entry is in the
       down-link path or the entry's bank queue

Open points
-----------

These points are open in A0 as it stands.

* Write data to the far banks. The routed partition meets setup by 3.8 ps in
  the make flow and by 6.5 ps in sign-off (build of commit 31f1154), but at
  global route it stands at -49.8 ps before repair and +1.4 ps after, so it
  closes only after repair on global and extracted wires (Tight paths). Small changes to the placement
  move the write data to the far banks by tens of ps on global routes, so the
  repair there aims 30 ps above zero. Registering the write data beside each
  bank would make a bank busy in the cycle after every store and change the
  bank arbitration, so A0 is frozen without it.
* Core port timing at the partition pins. The partition's core inputs carry
  35 ps of hold margin and are repaired 40 ps beyond their setup budget
  (Partition port budgets). With both, and with the top's core port buffers
  (Core port buffers), flat timing of the top meets setup by 2.7 ps at SS and
  hold by 5.5 ps at FF (build of commit 65ea15b). Before the partition's ECO
  it missed setup by 3.3 ps at the core inputs and hold by 10.5 ps at the
  top's outputs.
* M4 spacing at the banks' pin edges. Sign-off's layout rule check of the top
  found M4 spaces of 31 nm, where 40 nm is needed, 24 to 55 nm inside the west
  edge of banks 14 and 15 of each partition, where a strap via stood beside
  the wire into a pin. The banks now stand clear of the straps (Partition
  interior). The check draws 74 of the partition's 368 windows a run, and on
  the layout of commit 31f1154 its draws have taken 102 of the 118 windows that
  hold a bank edge, all passing, so the pin edges are covered only as far as
  those draws reach. The top's check draws 395 of its 1,974 windows a run and
  has found no error in them.
* Static drop at the top. Sign-off found 4.99% on VDD at the partitions'
  terminals against the 2% budget, from the way the analysis feeds a block
  (Power). The pin pieces and the top's M6 pairs over the partitions are
  predicted to bring it to 0.21%; sign-off of the new grid read 0.72% on the
  worse rail, which passes.

* Cores behind a held forwarded write. A bank takes no core access while the
  head of its full queue waits for a pending store (rule 2), although that
  write cannot use the bank either. With forwarded writes into banks that the
  cores load in every cycle while the same partition stores, loads waited up
  to 46 cycles in a trial of the simulator. Letting cores in while the head is
  held brought that to 7 cycles in the same trial. No bound is worked out on
  how long rule 2 can keep a bank's cores out, and the bank waits of the
  interface specification leave this case out. A0 keeps the rule as written.
* Window occupancy one cycle late. The sequencer counts the pops of the last
  cycle one cycle late, so it already holds heads back while the occupancy
  reads 61 to 63. In the window run no head could be stamped for want of room
  in 1,071 cycles, against 987 cycles with the window at 64.
* Bank waits from searches. The longest waits of the interface specification
  (19, 16 and 115 cycles) come from exhaustive searches over cycle models of
  one bank and of the store candidate's round robin, which are not in the
  repository. The 115 cycles rest on the second search, which takes each
  candidacy's bound from the first. The bench reached 7 and 3 cycles.
* Mutant survivors. Survivors 3, 26 and 90 of the top and 3 and 9 of the
  partition change a port only under token conditions that the fabric never
  produces, and are argued with the margins that the bench reaches, not
  proved. A proof would need the fabric's token rules (unique live tokens,
  returns in store order, the two-cycle lead of the token return) as
  invariants over the whole top. Survivor 29 of the partition is proved equal
  at its ports by induction, whose base is argued.
* Ring reset during a subscriber write. A station also waits for the busy
  flag of its ``clk`` side (Register ring). A simulation of ``spm_ring`` alone
  shows that a read sent after a ring reset of four ``ring_clk`` cycles is
  refused until the drain ends and then returns the right entry. The
  top-level testbench has no case that holds the drain across a ring reset,
  because that needs a sequencer stall of about 100 ``clk`` cycles.
