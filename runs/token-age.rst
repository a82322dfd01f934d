Token age: a chain of pending stores, and the bank rule that ends it
=====================================================================

The specification gave 976 tokens as the largest age of a live token, but that count left out the
pending table, and the bench's token-age phase had already aged a known pending head to 1,025
tokens. This record covers the study that broke ordering from the ports, the RTL change that
followed, and the layout run that closed it again.

Cause
-----

Pending entries retire in store order, and each waits for the older forwarded writes in its own
bank queue (rule 1). A forwarded write newer than the pending head waits under rule 2. In a chain,
each entry's older writes are newer than the entry before it, so rule 2 holds them until that
entry retires, and their hold-off runs out meanwhile. The first then goes at once, but the writes
queued behind it each start a hold-off of their own, and loads at the bank every cycle keep each
of them there for 17 cycles. With four partial writes a link that came to about 50 cycles a link,
while the other three partitions stamped three tokens a cycle.

``make token_age_study`` runs the bench's token-age phase with a monitor that reads the largest
age of a known pending head against the sequencer's next token inside the design. Settings of the
phase were first varied in a scratch copy of the bench. With the phase of commit 6f073d6 (14
links, three full writes a link) the largest age was 1,121. Four partial writes a link, 15 links,
60 loads a link and one cycle between links gave 2,996 tokens, and the bench then failed::

    ERROR 3157.9 ns cycle 3879: age chain: word 0x10e byte 0 differs between subscribers 0 (60) and 1 (46)

The write aimed 3,000 tokens after entry 13 compared as older than the pending store of the same
word, which the merge then used to mask it, so partition 1 kept the older value. The same traffic
on B0's RTL of that commit reached 1,379 tokens and passed, because the queue rule lets a queue of
three or more writes drain without loads. Appending links to a running chain did not sustain it in
the trials. A store to a bank whose forwarded head has run out its hold-off is not granted until
that write leaves, so a new link can join only if its store is granted within 16 cycles of its
writes' arrival.

Fix
---

A bank now takes no core access while the pending head has a known token, belongs to this bank
and is newer than the bank's forwarded head (commit 10aa2bd). The pending table registers the
head's bank as one bit a bank, next to the head's token. The bound is derived in the
specification (Bounds on token age): 1,596 tokens for a known pending token and 1,902 for a
forwarded write, against 2,047.

===================================  =================  ==================
figure (``make token_age_study``)     without the rule   with the rule
===================================  =================  ==================
largest known pending-head age       2,996              32
bench's token-age phase              fails              passes
B0 (queue rule as well)              -                  29
===================================  =================  ==================

The bench's token-age phase now uses the settings that failed (commit 3df21cb), and the bench
case ``tests/cases/bench_head_bank_rule_removed.sed`` shows it failing without the rule. The
window run had filled the window through the same kind of hold, which the rule drained (49 of
64); its second part now builds a chain of pending stores in all 16 banks of partition 3, each
behind four partial writes, and read the window full in 8 of 8 reads. B0's stall runs had used the
old traffic too and were rebuilt in the same way.

Layout
------

The partition's flow on the changed RTL stopped at its gate on global routes (-41.9 ps, limit
-40.7 ps). The worst paths ran from ``dn_data`` to the down-link input register::

    dn_data[62] (in)                     924.16
    hold18955/Y (BUFx2_ASAP7_75t_R)      967.06
    rebuffer31/Y (BUFx2_ASAP7_75t_R)    1045.55   17.30 fF, 138.49 ps slew
    u_dn_dist.in_data_q[62]/D           1059.84   slack -41.94

A third of that register had gone 40 to 130 um west of its pins, against 24 um at most on the
build before, although nothing in the down-link had changed. The 124 registers that the link
input ports feed directly now stand in a region of 6 x 43 um beside the link pins
(commit 094b883).

=====================================  ==================  ==================
figure (flow)                          RTL change only     with the strip
=====================================  ==================  ==================
setup WNS after repair, global route   -41.9 ps            -1.1 ps
setup WNS routed, SS                   -                   +15.3 ps
hold WNS routed, FF                    -                   +10.1 ps
core-accept slack, worst bank          -                   +41.1 ps
port registers from the mean, SS       -                   7.8 ps
top setup / hold, flat timing          -                   +18.5 / +8.0 ps
=====================================  ==================  ==================

The smaller netlist change left the partition's die one width step too wide (35,273 um2 at 61.9%
against the outline goal of 35,000 um2), so the floorplan now aims at 62.5% and takes the step of
34,835 um2 again (commit 31f1154): routed setup +3.8 ps at SS, hold +10.1 ps at FF, core-accept
slack 50.4 ps or more, 62.8% of the core filled. The top on that partition missed setup by
12.6 ps at SS on 287 endpoints, nearly all through-bus inputs. Each carried nine hold buffers that
the repair at the tree had put in on placement estimates, and the routed top then kept 80 ps of
hold slack at FF on them. With hold repaired on global routes alone (commit 8e74948) the top met
setup by +5.3 ps and hold by +8.9 ps, and flat timing read +14.3 and +8.1 ps.

The bench also gained a check of the rule at every bank (commit 986c01a): in the races run an
older forwarded write must show in loads by cycle 21 while a newer local store waits for it, and
the bank must keep granting loads while a newer write waits under rule 2. The partition's mutant
check had let three mutants of the rule survive (25 of 30 caught); with the check it caught them.

Rule 2 per bank
---------------

Once a forwarded write waited only for an older pending store of its own bank (commit 3e6e18a),
the phase no longer built its chain. A link's partial writes went to a bank with no older entry,
so all 15 links drained side by side, and ``make token_age_study`` read 12 8 12 12 on A0,
12 36 12 12 on A0 without the bank rule (bench passes) and 12 7 12 12 on B0. The bench case
without the rule then passed ``merge_cases``.

Each link except the last now also stores to the next link's bank just ahead of that link's
writes, as the window run does, so that rule 2 holds those writes until the link's own store has
retired (commit 98a7563). That takes two entries a link, so the 16 entries hold 8 links and the
last store to word 0x10e. In scratch runs 9 links reached 1,175, with the last stores waiting in
their core port for an entry, so that the chain held only while the first links drained in time,
and 12 links reached 80, because the late stores were stamped after the writes that they were to
hold. The aimed write now goes 2,100 tokens after the last store.

==========================================  ==============  ==============
figure (``make token_age_study``)            before          commit 98a7563
==========================================  ==============  ==============
A0, largest known pending-head age           8               8
A0 without the bank rule                     36, passes      1,043, passes
B0                                           7               7
==========================================  ==============  ==============

Without the rule a link lasts at most about 60 cycles, since its first write goes at once after
its hold-off has run out and each of the other three waits 17 cycles and takes 2. Eight links
give about 480 cycles, under 1,550 tokens with the window and the partition's own stamps, so no
chain that the 16 entries can hold reaches 2,047 under rule 2 per bank, and the phase passes
without the rule. The bench case without the rule now runs the ``races`` run in
``make bad_inputs`` (commit 007dec5), whose bank-rule phase fails at all 64 banks (64 errors)::

    ERROR 12221.8 ns cycle 15014: partition 0 bank 0: older write from partition 1 first read in cycle 30, beyond 21, so loads kept it out of the bank that the pending store waited on

Not run: a chain fed while it drains, with fillers from the start, which could add the 80 cycles
in which the chain is stamped but stays bound by the 16 entries.

Not done: the bound is worked out by hand and not model-checked, and the study's traffic is the
bench's own phase, not a search over traffic.
