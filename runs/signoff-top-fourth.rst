Top sign-off: the timing audit and the static drop on a fresh build
===================================================================

The partition and the top were built again from the committed files (partition as of commit
b541f99, top as of commit 08029b6) on a machine with an empty build folder. The partition's
stage reports gave the same slack as before (setup +16.35 ps at SS, hold +10.06 ps at FF, 0
router markers), and its whole sign-off, ``signoff run signoff/spm_partition.toml -j 8
--record``, again gave SIGNOFF PASS with 28 checks passed (setup +14.1 ps, hold +9.5 ps, power
139.3 mW); runs/signoff.csv holds its figures.

The top was then signed off in two parts, side by side and with nothing else on the machine:

- ``signoff run signoff/khulna_spm.toml --only clocks,sdc,constrained,exceptions,electrical -j 6``
- ``signoff run signoff/khulna_spm.toml --only ir -j 2``

The rest of the top's checks passed in the third run (runs/signoff-top-third.rst) on the same
layout; drc, whose 395 windows held no error there, was not run again.

The timing audit ended
----------------------

With patience 10 the audit ended in 2,146 s (36 minutes), against the 91 minutes of the build of
commit 3e9b389, which shared the machine with other runs::

    OPEN  electrical   12 of 13 items passed, 275 s
            fail port_buffers: 2432 ports meet logic with no buffer or pad between [open: tool: ...]
    PASS  exceptions   3 of 3 items passed, 2143 s
    FAIL  clocks       14 of 16 items passed, 2143 s
            fail slew/func/TT: 74.975 ps (at most 60), spare_tile_52_29/CLK; 15 of 9887 pins over
            fail slew/shift/TT: 74.975 ps (at most 60), spare_tile_52_29/CLK; 15 of 9887 pins over
    PASS  constrained  19 of 19 items passed, 2143 s
    PASS  sdc          21 of 21 items passed, 2146 s
    figures: timed_endpoints=46996 exceptions=8 excepted_endpoints=476 max_delays_ns=10.814

sdc, constrained and exceptions pass. The audit can finish on this machine, so it stays a check
and needs no tool row.

Clock slew of the spare flip-flops: open
----------------------------------------

The clocks check fails on the clock slew of 15 pins at TT, the worst 75.0 ps against 60 ps, at
``spare_tile_52_29/CLK``. In the routed DEF that flip-flop hangs on ``clknet_leaf_188_clk``,
beside registers of ``g_lookup[3].u_lookup``. Spare flip-flops are joined to a register leaf
after the tree is built, so the leaf buffer drives the extra pin and its wire without having been
sized for them. Keeping spare groups within 30 um of an ungated register (commit 08029b6) moved
the worst from 67.8 ps to 75.0 ps and left the count at 15: the distance alone is not the cause.
What stands next: let the tree builder take the spare flip-flops as sinks of their own, or give
each leaf that takes one a buffer sized for the added load, and judge it with this same audit.
Not tried in this session.

Static drop passes
------------------

::

    PASS  ir           2 of 2 items passed, 660 s
            note: static, with ideal supplies: VDD over its 38 pin shapes on M9; VSS over its 39 pin shapes on M9
    figures: ir_drop_pct=0.716 ir_drop_mv=5.011

The worst of the two rails is 0.72% (5.0 mV), with the partition's 0.25% a sum of 0.97%, under
the 2% of the top and the 3% of both levels. The third run's failure on this check came only from
the pending row that it read at its start.
