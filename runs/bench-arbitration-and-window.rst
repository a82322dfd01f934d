Bank waits under mixed traffic and the token window from the ports
==================================================================

Two questions about the A0 RTL were settled with the testbench: how long a core request can wait
for its bank when the store candidate moves between cores, and whether port traffic can fill the
token window at its full size of 64. Neither needed a change of the RTL. The figures are from the
simulator and were the same in sign-off's Verilator run
(``signoff run signoff/khulna_spm.toml --only bench -j 4``, 16 of 16 items)::

    figures: ... bench_bank_wait_load_cycles=7 bench_bank_wait_store_cycles=3
             bench_window_one_bank=54 bench_window_held=64

Bank waits
----------

A partition grants one store a cycle, and the port crossbar picks the store candidate a cycle
ahead by round robin over the cores whose head is a store. A store takes part in its bank's round
robin only while it is the candidate. When the candidate passes to a core that stores to another
bank, a core that loads the first bank in every cycle is granted it again and again while the
first store waits, which the interface's round-robin sentence did not allow for.

The longest waits were worked out by an exhaustive search over a cycle model of one bank: the
core-accept register, the forwarded queue with its occupancy and hold-off count, the
read-modify-write cycle and the round robin, with any requests of three other cores (one store a
cycle among them) and any forwarded arrivals that the distributor's room check allows. The model
has 3,832 reachable states. A load is granted at the latest 19 cycles after it reaches the head of
its port, and the candidate 16 cycles after it becomes the candidate. The worst load waits behind
three partial stores of other cores, with partial forwarded writes arriving in every cycle that
the room check leaves free. A second search over the candidate's round robin, with every
candidacy lasting at most those 16 cycles and the other cores getting new stores at any time,
gives 115 cycles for a store. Without forwarded writes the figures are 7 and 4. The interface
specification now gives 19, 16 and 115 cycles (Bank waits), while the pending table and the
up-link queue have room and no forwarded write is held by rule 2.

``races`` ends with a phase of 16 trials in which three partitions each have one core loading
bank x in every cycle, a second storing to it every other cycle, a third storing to bank y every
fourth cycle and a fourth loading bank y in every cycle. One of the three forwards its stores to
the fourth partition, whose cores load the two banks that take them. The bench reads each grant
two cycles before its answer and checks every request of the phase against the interface's
figures. It fails if a load waits while another core of its partition is granted its bank twice,
and if no store does, so that the phase shows the case it was written for.

=========================================  ==========
figure, ``races`` mixed-traffic phase      value
=========================================  ==========
longest load wait                          7 cycles
longest store wait                         3 cycles
stores that waited while another core      557
got their bank twice
loads that did                             0
=========================================  ==========

A first version of the phase forwarded every partition's stores into the next partition's loaded
banks, while that partition stored too. Loads then waited up to 46 cycles and stores up to 49. A
trace of partition 0, bank 0 showed the cause: the bank's queue was full and its head waited for a
pending store under rule 2 for 15 cycles, so that neither the cores nor the forwarded write used
the bank::

    DBG 7091 p0 b0 ok=0 rmw=0 lvl=1111 wc=2 hv=1 hw=1 fa=0 cv=0 ...
    ...
    DBG 7104 p0 b0 ok=0 rmw=0 lvl=1111 wc=15 hv=1 hw=1 fa=0 cv=0 ...
    DBG 7105 p0 b0 ok=0 rmw=0 lvl=1111 wc=16 hv=1 hw=0 fa=1 cv=0 ...

That follows the bank arbitration rule as written, so the interface states it as the exception to
the figures. In a scratch copy of the RTL in which the bank lets cores in while its head is held
(``forward_priority`` gated with ``!head_wait``), loads in the same traffic waited at most 7
cycles. Stores still waited up to 26 cycles there, every time while the pending table was full.
The specification lists this among its open points, and A0 keeps the rule.

Token window
------------

The new run ``window`` fills the window from the ports. Its first part is the case as it was put:
partition 3's cores load bank 5 in every cycle, every store of partition 0 goes to that bank of
partition 3, and partitions 1 and 2 store at full rate to pages of their own. The window peaked at
54. The bank queue of partition 3 fills, a full queue has
priority over the loads, and the bank then takes a partial forwarded write every three cycles (a
full one every two, by the cycle model), so FIFO 3 moves on and the down-link never runs out of
credit for long. Partition 0 stamps about 0.33 tokens a cycle behind FIFO 3 and the two others
about 1 each, and an entry spends about 24 cycles in FIFO 3, which gives a window in the fifties.
Variants with a third or half of partition 0's stores going to partition 3, or with partition 3
storing to its own pages, reached 58 to 63, and one reached 64 for two cycles in 2,500.

In the second part partition 3's first core also stores to bank 7, which its fourth core loads in
every cycle, and one store of partition 0 in three goes to bank 7 of partition 3. A forwarded write
waits at bank 7 for its hold-off, partition 3's own stores stay pending behind it (rule 1), rule 2
holds the newer writes at the head of the full queue of bank 5, and the down-link to partition 3
runs out of credit. The run reads the status register through the ring while the traffic runs and
fails unless a read shows bit 7 set with an occupancy of 64. It also fails on bit 24, which reads
0 in A0.

=================================================  ===========  ===========
figure, ``window``                                 first part   second part
=================================================  ===========  ===========
largest occupancy read                             54           64
status reads with the window full                  0 of 8       10 of 12
cycles with the window full (scratch monitor)      0            987
of these with a head waiting unstamped             0            960
=================================================  ===========  ===========

The sequencer counts the pops of the last cycle one cycle late, so it already holds heads back
while the occupancy reads 61 to 63. The monitor counted 1,071 cycles in which no head could be
stamped for want of room in the second part. The counts of the scratch monitor came from a copy of
the bench with hierarchical references under ``build/``, which the project's bench does not use.

Not checked
-----------

Neither search is in the repository, and the 115-cycle figure rests on the second one, which takes
each candidacy's bound from the first. The bound on how long rule 2 can keep a bank's cores out is
not worked out. The window run has not been run on the B0 RTL, where it should also set status
bit 24.
