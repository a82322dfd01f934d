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
