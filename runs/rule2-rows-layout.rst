Layout of A0 with rule 2 per bank and row, and the core-accept reserve
======================================================================

Rule 2 per bank let a forwarded write wait for an older pending store of its bank in any row.
An entry of another row never changes how the write is applied under rule 3, so a traffic whose
stores take each even bank for two consecutive cycles lost an eighth of the rate
(runs/bench-shared-rows.rst). The RTL now holds a forwarded write only while a pending store of
its own bank and row is older. The layout of release 1.2 also kept only +38.3 ps of setup at SS on
the worst core-accept register (bank 3), under the 40 ps that B0's change a takes from them.

This record follows the RTL and layout through to the layout of commit 6358b54. Figures are the
flow's finish reports (setup at SS, hold at FF, extracted), the finish stage's bank report
(``finish_banks.rpt``: worst core-accept register and SRAM input per bank) and the own checks.

RTL
---

* Per-slot counts (commit 678add6): each pending entry kept a mark per queue slot of its bank,
  and the bank compared them with the pending head. Synthesized area 19,108 um2 (release 1.2:
  18,954), and the floorplan's aim took the next width and height steps: 35,369 um2 of die
  against the 35,000 limit, and a top die of 196,056 um2. The top's spare check also failed, 16
  squares of 30 um without a group. Routed, the partition read +4.1 ps / +10.1 ps and its worst
  core-accept register +51.0 ps; the outline was not kept.
* Per-entry counts (commit e1db3d5): each entry counts the older writes queued in its bank, so
  the 256 rank compares of the per-slot marks go. Synthesized area 18,984 um2, and the partition
  keeps its core of 156.384 x 218.160 um (die 34,835 um2).
* Tree compare of tokens (commit e4d17fd): ``token_older`` took the sign of a 12-bit
  subtraction, which synthesis built as a ripple of majority gates on the core-accept paths. The
  top bit's XOR with a compare of the lower 11 bits gives the same answer for every pair of
  tokens (enumerated) and synthesizes as a tree. Synthesized area 19,231 um2: an aim of 63.2%
  took the next core step again, and the aim of 63.4% keeps the old core.

Layout runs of the partition
----------------------------

.. list-table::
   :header-rows: 1

   * - run (commit of the flow)
     - setup (ps)
     - hold (ps)
     - worst core-accept register (ps)
     - outcome
   * - per-slot counts (678add6)
     - +4.1
     - +10.1
     - +51.0
     - die over its limit
   * - per-entry counts, no register region (e1db3d5)
     - -60.5 at the route stage's gate (-132.9 on global routes before repair)
     - -
     - -
     - stopped
   * - register region kept through legalization
     - -114 at placement
     - -
     - -
     - stopped
   * - register region for global placement only
     - +3.2
     - +5.1
     - +35.4 (bank 6, ripple compare)
     - region kept
   * - tree compare, aim 63.4% (fd42189)
     - +2.5
     - +10.1
     - +57.0 (bank 15)
     - top -15.4
   * - core inputs' later arrival in setup repair (6358b54)
     - +0.8
     - +10.1
     - +62.4 (bank 6)
     - kept

Distribution register. It drives the SRAM write data of every bank through the bypass, and the
placer left it beside the link strip, up to 224 um from the far banks. With the per-entry
counts those paths (``dist_wdata_q`` to banks 0, 2 and 3) stopped the route stage's gate at
-60.5 ps. A placement region at the centre of the banks' ``wd_in[0]`` pins, given to global
placement and removed after it, brought them in. Kept through legalization, the region held
the repair's buffers out of the register's neighbourhood and placement lost 114 ps.

Core-accept registers. With the region the worst register read +35.4 ps: at bank 6 the path ran
from ``head_token_q`` to ``core_ok_q`` through twelve majority gates of the subtraction, with 42
ps of clock skew against it. The tree compare took it to +57.0 ps at bank 15. The partition
then met, but the top read -15.4 ps at the partitions' ``core_req_valid[1]`` pins, four ends,
on the store-candidate select with 43 loads behind the second input. The partition's ECO stage
allows for the core inputs' later arrival at the top (the top's OCV and port buffer, 40 ps later
than the budget) only by taking hold buffers off; it found -10.4 ps and left -37.4 ps. Setup
repair at the tree and on global routes now aims at that later arrival, while hold repair and
the reports keep the budget of the SDC. The ECO stage then starts at -4.5 ps against the later
arrival (+35.5 ps against the budget), the partition's worst setup end is an up-link output
with a hold buffer (+0.8 ps), and the worst core-accept register reads +62.4 ps at bank 6.

The layout
----------

Rebuilt from the committed files of commit 9658a28 (the bench merged on the RTL and flow of
commit 6358b54) with ``make LEVEL=spm_partition views gds`` (16 minutes) and
``make LEVEL=khulna_spm views gds`` (11 minutes), which gave the same figures as the build of
commit 6358b54:

==========================================  ==========================  ==========================
figure                                      spm_partition               khulna_spm
==========================================  ==========================  ==========================
setup WNS at SS, flow                       +0.84 ps                    +17.51 ps
hold WNS at FF, flow                        +10.05 ps                   +11.98 ps
``scan_en`` in ``shift``, setup / hold      see finish_timing.rpt       +4,428.95 / +12.58 ps
worst core-accept register at SS            +62.4 ps (bank 6)           -
==========================================  ==========================  ==========================

Own checks on that build: the floorplan checks (0 of 30 and 0 of 37 targets missed), utilization
0.637 and aspect 1.395 of the partition, die 418.284 x 460.080 um; SLVT 19.9% of the partition's
cells and 6.5% of the top's; spare cells 3.17% in 57 groups and 2.96% in 98 groups, no 30 um
square without one; the flow gates pass. ``make LEVEL=khulna_spm flat_timing``: setup +7.90 ps
at SS, hold +2.25 ps at FF in both modes, 0 unconstrained ends. The flat hold end is ``scan_out``
of a partition, from a spare flip-flop on the chain, against the output's minimum delay.

B0 on that A0
-------------

``make b0`` made changes a and b again on these databases. Two of the new wires were long:

* Change a's AND2 of bank 11 stood 54 um from the flip-flop of the queue's third occupancy bit,
  whose output also steers the distribution register's load, and that path missed setup by 11.0
  ps (``dist_wdata``). Where the gate stands more than 20 um from the flip-flop, a spare BUFx2
  beside the flip-flop now drives the wire.
* Change b took the fabric reset register's output to the status group about 200 um away, and
  the register's own paths into the crossbar (``u_xbar`` watermark) missed by 21.8 ps. A spare
  BUFx2 beside the register and one near the middle now repeat it.

With both (commit cb1f267): partition setup +0.84 ps at SS and hold +10.05 ps at FF, the worst
core-accept register after change a +22.6 ps (bank 5), 24 spare gates (16 AND2, 8 BUFx2); top
+17.66 / +11.98 ps, 17 gates and 2 flip-flops. The equivalence proofs find each B0 netlist equal
to the patched RTL and not equal to A0's; the XOR below M1 reads 0 differences on 15 layers at
both levels, and 225 on the case with a moved spare. ``make b0_bench`` passes B0's three runs and
A0's twelve on the B0 RTL, and ``make b0_bench_a0`` fails B0's three on A0's RTL.
