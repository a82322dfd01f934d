Khulna-SPM interface
====================

The block is seen through the ports of ``khulna_spm``, the ports of each
``spm_partition``, the register ring and the status register. Every output at
both levels comes straight from a register, and no input reaches an output
through logic alone. Signals are active high unless their name ends in ``_n``.
Core ``4p+c`` of the top is core ``c`` of partition ``p``, and a bus of the
top carries core ``i`` at ``[i*W +: W]`` for an element width ``W``. Widths are
given at ``NUM_BANKS`` = 16, where ``AW`` = 12. Cycle behaviour, resets and
ordering are given in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 7 14 12 12 31

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_req_valid``
     - in
     - 16
     - ``clk``
     - west, east
     - request present
   * - ``core_req_ready``
     - out
     - 16
     - ``clk``
     - west, east
     - a request presented in this cycle is accepted at its closing edge
   * - ``core_req_write``
     - in
     - 16
     - ``clk``
     - west, east
     - 1 for a store, 0 for a load
   * - ``core_req_addr``
     - in
     - 16 x ``AW``
     - ``clk``
     - west, east
     - word address in the window
   * - ``core_req_wdata``
     - in
     - 16 x 64
     - ``clk``
     - west, east
     - store data
   * - ``core_req_strb``
     - in
     - 16 x 8
     - ``clk``
     - west, east
     - byte strobes of a store, ignored for a load
   * - ``core_rsp_valid``
     - out
     - 16
     - ``clk``
     - west, east
     - one-cycle response
   * - ``core_rsp_rdata``
     - out
     - 16 x 64
     - ``clk``
     - west, east
     - load data, 0 for a store
   * - ``fill_in_valid``, ``fill_in_data``, ``fill_in_side``
     - in
     - 1, 512, 64
     - ``clk``
     - north
     - fill beat from the DMA side
   * - ``fill_credit_out``
     - out
     - 16
     - ``clk``
     - north
     - credit return towards the DMA side
   * - ``fill_out_valid``, ``fill_out_data``, ``fill_out_side``
     - out
     - 1, 512, 64
     - ``clk``
     - south
     - fill beat three cycles after it entered
   * - ``fill_credit_in``
     - in
     - 16
     - ``clk``
     - south
     - credit return from the L2 side
   * - ``fill_rst_n``
     - in
     - 1
     - ``clk``
     - south
     - reset of the through-bus, owned by the fill bus
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - south
     - ring frame from the master
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - south
     - ring frame back to the master
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     -
     - south, at the spine
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - asynchronous assertion
     - south, at the spine
     - fabric and ring resets
   * - ``scan_en``
     - in
     - 1
     -
     - south, at the spine
     - shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     - per chain
     - south, at the spine
     - scan chains, listed under Test in the specification

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 7 14 53

   * - port
     - dir
     - width
     - meaning
   * - ``core_req_valid``, ``core_req_ready``, ``core_req_write``
     - in, out, in
     - 4 each
     - as at the top, for the partition's four cores
   * - ``core_req_addr``, ``core_req_wdata``, ``core_req_strb``
     - in
     - 4 x ``AW``, 4 x 64, 4 x 8
     - as at the top
   * - ``core_rsp_valid``, ``core_rsp_rdata``
     - out
     - 4, 4 x 64
     - as at the top
   * - ``up_valid``
     - out
     - 1
     - one store to the top
   * - ``up_data``
     - out
     - 88
     - up-link word
   * - ``up_credit``
     - in
     - 1
     - one entry freed in the top's lookup input buffer
   * - ``dn_valid``
     - in
     - 1
     - one forwarded write from the top
   * - ``dn_data``
     - in
     - 96
     - down-link word
   * - ``dn_credit``
     - out
     - 1
     - one entry freed in the partition's down-link input buffer
   * - ``dn_wmark``
     - in
     - 12
     - delivery watermark, valid in every cycle
   * - ``ret_valid``, ``ret_token``, ``ret_tag``
     - in
     - 1, 12, 4
     - token return for the pending entry ``ret_tag``
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous active-low reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains on ``clk``

All partition ports are on ``clk``. Their budgets are derived under Clocking
in the specification.

Core port protocol
------------------

A request is accepted at a ``clk`` edge where ``core_req_valid`` and
``core_req_ready`` are both 1, and that edge ends cycle 0 of the request. A core
may change or withdraw a request that has not been accepted. ``core_req_ready``
is a register output and does not depend on ``core_req_valid`` in the same
cycle. Each port holds up to two requests, each from its handshake to its
grant, so a core can issue in every cycle while its requests are granted.
Outside a fabric reset, ``core_req_ready`` is 1 exactly while the port holds
fewer than two requests. Once the reset has acted, it stays 0 until it rises at
the reset's end (Reset of one domain alone in the specification).

Every accepted request gets exactly one response, ``core_rsp_valid`` high for
one cycle, in the order of acceptance per core. A load returns the word read
from the local copy. A store returns 0. Responses have no backpressure.

A store with all strobes 1 is a full store, and any other store is partial and
is read-modify-write. A store with all strobes 0 is accepted and answered and
changes no byte in any copy.

Bank waits
~~~~~~~~~~

A request waits at the head of its core port until its bank grants it. The
wait runs from the first cycle in which the request is at the head, the later
of the cycle after its handshake and the cycle after the grant of the request
ahead of it, to its grant. The grant falls two cycles before the response, so the wait can
be read at the ports.

A load takes part in its bank's round robin in every cycle of its wait. A
partition grants one store a cycle, and a store takes part only while it is the
partition's store candidate. The candidate is chosen one cycle ahead by round
robin over the cores whose head is a store, starting after the core whose store
was granted last, so it also moves to a core earlier in that order as soon as
that core has a store at its head. No other core of the partition is granted a
bank twice while a load or the candidate waits for it, and a store counts as
waiting only while it is the candidate and the pending table and the up-link
queue have room. At other times, other cores can be granted its bank any
number of times. After a fabric reset the store candidate's round robin and
each bank's start after core 0.

The longest waits hold while the pending table and the up-link queue have room,
no forwarded write of the partition waits at the head of a bank queue for a
pending store (rule 2 in Ordering of the specification), and the oldest pending
store of the partition does not wait for a forwarded write in the request's
bank.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - request
     - longest wait
   * - load
     - 19 cycles
   * - store, from the cycle in which it is the candidate
     - 16 cycles
   * - store
     - 115 cycles

A load waits for at most three grants to other cores, a partial store holding
the bank for two cycles. Between them the bank takes forwarded writes, a partial
one for two cycles, in each cycle that follows one which started with its queue
full or with three writes queued and a fourth in the distribution register, and
while its head is past the hold-off. The candidate waits in the same way behind
loads only. A store that is not the candidate waits while the stores of other
cores are candidates, and each other core's store is granted at most once before
it. The figure for a store allows every one of those candidacies its 16 cycles,
including those cut short when a core earlier in the order gets a store.

A forwarded write that rule 2 holds at the head of a full queue, or past its
hold-off, keeps the bank's cores out until it is applied (Bank arbitration in
the specification), so their wait then lasts as long as the pending store that
holds the write.

While the oldest pending store of the partition belongs to a bank and waits
for an older forwarded write queued there, that bank takes no core access
either, so that the store can retire. Each such write is applied within two
cycles of reaching the head of the queue, and a queue holds four, so the wait
this adds is short unless older writes keep arriving for the same bank.

In B0 a request to a bank also waits while that bank's forwarded queue holds
three or more writes. The bank takes no core access in a cycle that follows a
cycle which started with three or more writes queued, so once the queue
reaches three no core is granted the bank for at least two cycles, and for as
long as forwarded writes keep the queue at three. The core's later requests
wait behind the waiting one, and ``core_req_ready`` falls once both of the
port's slots are held. Every accepted request is still answered once the queue
drains below three. The queue is not visible at the ports. Its writes come
from stores of other partitions to the bank's words, and each arrives ten
cycles after its store's handshake when the fabric is otherwise idle.

Link formats
------------

Fields are packed with the first listed field at the most significant end.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - word
     - field
     - bits
     - meaning
   * - ``up_data``
     - tag
     - 87:84
     - index of the store's pending entry, returned in ``ret_tag``
   * -
     - addr
     - 83:72
     - word address
   * -
     - strb
     - 71:64
     - byte strobes
   * -
     - wdata
     - 63:0
     - store data
   * - ``dn_data``
     - token
     - 95:84
     - ordering token
   * -
     - addr
     - 83:72
     - word address
   * -
     - strb
     - 71:64
     - byte strobes
   * -
     - wdata
     - 63:0
     - store data

At other sizes addr takes ``AW`` bits and the fields above it move, so
``up_data`` is ``AW`` + 76 bits and ``dn_data`` ``AW`` + 84 bits wide.

Both links run on credits. The sender holds a credit counter, sends only with a
credit and gets one back for every ``*_credit`` pulse. Each pulse frees one
entry of the receiver's input buffer, which is at least as deep as the number
of credits. The up-link starts with 6 credits and the down-link with 6. Data,
valid and credit pulses are registered on both sides of the boundary. A credit
comes back four cycles after the transfer that it frees when the receiver takes
the entry at once, so 6 credits sustain one transfer a cycle with two cycles to
spare. After a fabric reset both sides return to the initial count.

``ret_valid`` carries at most one token return a cycle and needs no credit,
because the tag names an entry that is waiting for it. ``dn_wmark`` is valid in
every cycle, in step with ``dn_data``.

Register ring
-------------

Frame
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 47
     - reply
     - 0 for a command from the master, 1 for a reply or a refused command
   * - 46
     - write
     - 1 for a write, 0 for a read
   * - 45
     - refused
     - 1 when the addressed station was busy, sent as 0 by the master
   * - 44:41
     - station
     - 0 for the subscriber lists, 1 for the status register
   * - 40:33
     - index
     - page (0 to 255) at station 0, ignored and returned unchanged at
       station 1
   * - 32
     - reserved
     - sent as 0, passed unchanged, 0 in a reply that a station forms
   * - 31:0
     - data
     - write data of a command, read data or echoed write data of a reply

A frame is present in a ``ring_clk`` cycle where its ``*_valid`` is 1. Station
0 follows ``ring_in`` and station 1 follows station 0, and ``ring_out`` is
station 1's register.

What the master sees
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - frame reaching a station
     - outcome
   * - command to this station, station free
     - taken, so its slot leaves the station empty. The reply (reply 1,
       refused 0, same write, station and index) follows later.
   * - command to this station, station busy
     - passes with reply 1 and refused 1, other fields unchanged. The master
       sends it again.
   * - command to a station number other than 0 and 1
     - reaches ``ring_out`` unchanged with reply 0, which tells the master that
       no such station exists
   * - reply, or command to another station
     - passes unchanged
   * - no frame, while the station holds a reply
     - the reply is sent in that slot

A frame that passes both stations appears at ``ring_out`` two ``ring_clk``
cycles after it was at ``ring_in``. With the fabric idle and empty slots, a
reply appears within 16 ``ring_clk`` cycles of its command at ``ring_in``, and
the station takes a new command within 16 cycles of taking the last. A
subscriber write also waits for the lookups to drain, and every command waits
while the fabric is in reset.

The reply to a read of station 0 carries the entry, and to a read of station 1
the status word at the cycle of capture. The reply to a write carries the
written data.

Subscriber entry
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 3:0
     - mask
     - bit ``q`` set sends the page's stores to partition ``q``. The bit of
       the storing partition is ignored.
   * - 31:4
     - stored
     - kept and read back, no effect on the fabric

The entries survive every reset. Their contents after power-up are unknown,
and software writes all 256 entries before the first store.

Status register
~~~~~~~~~~~~~~~

The status register is read and written through station 1. A write clears every
sticky flag whose written bit is 1 and has no other effect. A flag whose set
condition holds in the cycle of a clear stays 1. A sticky flag reads 1 already
in the cycle in which its condition first holds, so a word that shows
destination FIFO ``p`` full (bit ``8+p``) also shows bit ``16+p``. Sticky flags
reset to 0 with ``rst_n``, and neither ``ring_rst_n`` nor ``fill_rst_n`` touches
them. B0's bit 24 follows the same rules.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - bits
     - field
     - kind
   * - 6:0
     - token window occupancy, 0 to 64
     - live
   * - 7
     - token window full
     - live
   * - 11:8
     - destination FIFO ``p`` full, bit ``8+p``
     - live
   * - 15:12
     - reads 0
     - spare
   * - 19:16
     - destination FIFO ``p`` has been full, bit ``16+p``
     - sticky, write 1 to clear
   * - 20
     - a subscriber write has waited for lookups to drain
     - sticky, write 1 to clear
   * - 23:21
     - reads 0
     - spare
   * - 24
     - reads 0 in A0. In B0, the sequencer has stalled on a full token window:
       a head waited while the window had no room for a stamp.
     - spare in A0, sticky and write 1 to clear in B0
   * - 31:25
     - reads 0
     - spare

Through-bus
-----------

``fill_out_valid``, ``fill_out_data`` and ``fill_out_side`` repeat
``fill_in_valid``, ``fill_in_data`` and ``fill_in_side`` three cycles later, and
``fill_credit_out`` repeats ``fill_credit_in`` three cycles later. Nothing is
changed, added or dropped outside a fill reset, and the data out is
meaningful only where its valid is 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two cores of one partition to one bank in one cycle
     - One is granted and the other waits in its port register. The order
       follows the bank's round robin, and a waiting core is granted before
       any other core of the partition is granted that bank twice. A store
       counts as waiting only while it is its partition's store candidate and
       the pending table and the up-link queue have room (Bank waits). Both
       are answered, each in its own core's order.
   * - two cores of one partition store to different banks in one cycle
     - One store is granted per cycle, the other in a later cycle. The order is
       free.
   * - a core access and a forwarded write to one bank in one cycle
     - The core access goes first, unless the cycle follows one which started
       with the forwarded queue full, or with three writes queued and a fourth
       in the distribution register for the bank, or the queue head is past
       its hold-off (rule in Ordering, Bank arbitration). In B0 the forwarded
       write also goes first in a cycle that follows a cycle which started
       with three or more writes queued.
   * - a local store and a forwarded write to one word
     - Per byte, every copy ends with the write with the later token. A
       forwarded write older than the local store, or arriving before the
       local store is stamped, is masked on the store's bytes. A newer one
       waits until the local store's pending entry retires and then writes.
       Loads of the partition see the local store until then.
   * - two partitions store to one word with overlapping strobes
     - Every copy ends with, for each shared byte, the value of the store with
       the later token. Which store gets the later token is free.
   * - two partitions store to one word with disjoint strobes
     - Every copy ends with the bytes of both stores, in either order.
   * - a store while the pending table or the up-link queue is full
     - The store waits in its core port, and the core's later requests wait
       behind it. Other cores go on. ``core_req_ready`` falls once both of
       the port's slots are held.
   * - a ring write to a page while stores to it are in flight
     - Stores looked up before the write keep the old list and are stamped
       before it. Stores looked up after use the new list. Each store goes to
       the subscribers of exactly one of the two lists.
   * - a ring read of an entry and a lookup of source 0
     - The lookup of source 0 waits one cycle.
   * - a status read against a clear by writing 1
     - Station 1 runs one command at a time, so the two are ordered by their
       arrival at the station. A read returns the flags as they stand in its
       capture cycle. A clear clears only the flags written with 1, and a flag
       set again in the clear's own cycle stays 1. B0's bit 24 behaves alike.
   * - a ring command in flight when the fabric resets
     - The command is carried out after the fabric reset ends and is answered
       as usual. A command carried out just before the reset may be carried
       out again, with the same result.
   * - a ring command in flight when the ring resets
     - The command is carried out once or not at all, and no reply comes. A
       subscriber write still waiting for lookups to drain is written after the
       ring reset once they have drained. The master sends the command again
       after the ring is out of reset.
   * - fill beats during a fabric reset
     - They pass with their credits as at any other time, because ``rst_n``
       does not reach the through-bus.
   * - frames sent back to back to one busy station
     - The first that finds the station free is taken. The others come back
       with reply 1 and refused 1 until the station is free again, and the
       master sends them again.
   * - a read reply meeting a following frame at the ring output
     - The passing frame keeps its slot. The reply waits in its station for the
       first empty slot at the station's input, so a reply never delays or
       drops another frame.
