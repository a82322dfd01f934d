# Khulna-SPM

Khulna-SPM is the shared-window write-update fabric of a 6G baseband DSP cluster. Four
partitions each serve four DSP cores and hold one copy of a 32 KiB shared window in sixteen
single-port SRAM banks. A store updates its own partition's copy at once, then goes to the
top, which looks up the page's subscribers, stamps an ordering token and multicasts the
write to the other subscribing partitions, where every bank merges local and forwarded
writes so that all copies end with the write of the latest token. The top also holds the
register ring (subscriber lists and status, on its own 50 MHz clock) and a three-stage
through-bus of the DMA fill bus. The design is built in two levels on ASAP7 at 1228.8 MHz
(813.8 ps): `spm_partition`, hardened once and placed four times, and the top `khulna_spm`.

![Routed top level: four partitions in the corners, the spine between them](doc/pictures/khulna_spm_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Release 1.3

Release 1.3 is commit 6e19ab0, tagged `v1.3`. One `make signoff SIGNOFF_RECORD=1` on a clean
checkout of that commit, with the locked limits beside it, built both levels of A0 and B0 from the
committed files and signed them off in 4 h 46 min (runs/signoff-ninth.rst):

| level | A0 | B0 |
|---|---|---|
| `spm_partition` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed (the frozen check as well) |
| `khulna_spm` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed (the frozen check as well) |

Every own check of that run passed (flow gates, equivalence proofs, floorplan, SLVT, spare-cell,
scan shift, reset and flat timing checks, and each of the 47 bad inputs failed as it should), as
did B0's proofs, XOR and bench runs. The run recorded its figures in runs/signoff.csv.
signoff/pending is empty. Against release 1.2 it holds rule 2 per bank and row, which sustains the
update rate where a bank takes the stores of two consecutive cycles or random banks with partial
strobes; the bench's paired, random, newer-head and newer-entry traffic; a new partition layout
that gives the core-accept registers their reserve for B0's change a; and B0's changes made again
on that layout with spare buffers on two long wires.

The commits after 6e19ab0 add this run's record and its figures to the documents, and change no
design, flow or check file.

Release 1.2 (commit b857ee9, tag `v1.2`, runs/signoff-eighth.rst), release 1.1 (commit 4505289,
tag `v1.1`, runs/signoff-seventh.rst) and release 1.0 (commit 986c01a, tag `v1.0`,
runs/signoff-sixth.rst) came before.

## Targets

A0 is the RTL and layout of the current commit, B0 the ECO that `make b0` makes on A0's routed
databases. Rows marked "release 1.3" come from that release run's sign-off reports on commit
6e19ab0 (runs/signoff-ninth.rst); the flow's figures, own checks and B0's figures come from the
same run, whose clean build gave the figures of the working build of commit 9658a28 (the RTL and
flow of commit 6358b54) and of commit cb1f267 for B0 (runs/rule2-rows-layout.rst); bench figures
come from the bench run as named. Figures that rest on the SRAMs'
typical-only timing view, or on their own power figures, are estimates. Bold marks a miss.

| target | limit | spm_partition | khulna_spm | from |
|---|---|---|---|---|
| sign-off verdict, A0 | SIGNOFF PASS | SIGNOFF PASS (release 1.3) | SIGNOFF PASS (release 1.3) | release run |
| sign-off verdict, B0 | SIGNOFF PASS | SIGNOFF PASS (release 1.3) | SIGNOFF PASS (release 1.3) | release run |
| clock `clk` | 813.8 ps | 813.8 ps | 813.8 ps | constraints |
| setup WNS routed, SS, extracted | 0 ps | +0.84 ps (flow); +7.4 ps (sign-off, release 1.3) | +17.51 ps (flow); +19.5 ps (sign-off, release 1.3) | finish report, sign-off slack |
| hold WNS routed, FF, extracted | 0 ps | +10.05 ps (flow); +9.4 ps (sign-off, release 1.3) | +11.98 ps (flow); +11.9 ps (sign-off, release 1.3) | finish report, sign-off slack |
| B0 setup / hold | 0 ps | +0.84 / +10.05 ps (flow); +7.0 / +9.2 ps (sign-off, release 1.3) | +17.66 / +11.98 ps (flow); +19.2 / +11.9 ps (sign-off, release 1.3) | `b0_timing.rpt`, sign-off slack |
| flat timing of the top, both modes | 0 ps, no unconstrained end | | setup +7.90 ps at SS, hold +2.25 ps at FF, 0 unconstrained | `make flat_timing` |
| `scan_en` in `shift` at 100 MHz: chip 40%, spine 10%, partition the rest | 0 ps | setup +4,489 ps at SS, hold +33.8 ps at FF (flow) | setup +4,429 ps, hold +12.6 ps (flow); flat +4,350 / +2.25 ps (mode's worst hold) | finish report, `make flat_timing` |
| core-accept registers, setup at SS | 40 ps (for B0's change a) | +62.4 ps at the worst bank, 6 (A0); +22.6 ps after change a (bank 5) | | `finish_banks.rpt`, `b0_accept_paths.rpt` |
| clock-pin slew at TT | 60 ps | 32.5 ps (release 1.3) | 32.5 ps (release 1.3) | sign-off clocks |
| port registers from the mean clock arrival, `func` | 40.7 ps | 7.2 ps (release 1.3) | 9.2 ps (release 1.3) | sign-off clocks |
| router markers | 0 | 0 | 0 | flow gate |
| layout rule check | no error beyond a stock block's | passed, 74 of 368 windows a draw (release 1.3, A0 and B0) | passed, 395 of 1,974 windows a draw (release 1.3, A0 and B0) | sign-off drc |
| LVS | clean | passed (release 1.3, A0, B0) | passed (release 1.3, A0, B0) | sign-off lvs |
| static drop, each level | partition 1%, top 2%, sum 3% | 0.25% (release 1.3) | 0.65% worst rail (4.6 mV), fed at its M7 pins; with the partition 0.90% (release 1.3) | sign-off ir |
| supply layers | partition M1 to M5, top M1 to M7 | M1, M2, M5 (pins on M5) | M1, M2, M5 to M7 (pins on M7) | sign-off routing (`top_supply_layer`), `make check` |
| power on the workload, TT | - | 143.9 mW (release 1.3) | 628.9 mW with the four partitions (release 1.3) | sign-off power |
| SLVT share of cells | 25% | 19.9% | 6.5% | `make check` |
| utilization of the routed core (cells and SRAMs) | 62% (check: 60% to 64%) | 63.7% | spine only | `make check` |
| die area | 35,000 / 194,000 um2 | 34,835 um2 (158.1 x 220.3 um) | 192,444 um2 (418.3 x 460.1 um) | `make check` |
| aspect, tall to wide | partition 1.4, die 1.1 | 1.395 | 1.0999 | `make check` |
| channels | at most 10 um | - | 4.86 um to the edges, 9.72 um between partitions | `make check` |
| spare cells | about 3% of cell area, a group in every 30 um square | 3.17%, 57 groups | 2.96%, 98 groups (32 of them in the edge channels) | `make spare_cells` |
| accesses per partition and cycle, lowest of the split, stepped, paired and random patterns | at least 4 | 4.000 (B0 4.000; 3.875 before rule 2 by row) | | bench `workload`, `shared_banks` |
| forwarded writes out / in per partition and cycle, lowest of the four | at least 1 | 1.000 / 1.000 (B0 the same; 0.875 before) | | bench `workload`, `shared_banks` |
| forward latency, worst of full and partial stores | at most 11 cycles | 11 | | bench `latency` |
| longest bank wait of a load / a store under mixed traffic | at most 19 / 115 cycles | 7 / 3 (B0: 10 / 3) | | bench `races` |
| token window filled from the ports | 64 | 64 in 8 of 8 reads (B0: 64, and in B0's stall runs) | | bench `window` |
| largest age of a known pending token | under 2,047 (derived bound 1,596) | 8 in the chain's partition, 12 in the others (without the bank rule 1,043; B0 7) | | `make token_age_study` |
| RTL lines / branches covered | 90% / 90% | 100% / 100% (release 1.3) | 99.7% / 99.6% (release 1.3) | sign-off coverage |
| mutants caught of 30 all / of 20 control | 26 / 14 | 29 / 20, B0 29 / 20 (release 1.3) | 29 / 20, B0 29 / 20 (release 1.3) | sign-off mutants |
| scan shift through every chain | all chains | 2 of 2 | 11 of 11 | `make scan_shift` |
| control outputs known after reset, four states | none unknown | 0 of 1,708 samples | 0 of 9,683 samples | `make reset_sim` |
| B0: equivalence of the ECO netlist to the patched RTL / to A0's RTL | equal / not equal | equal / not equal | equal / not equal | `make b0` |
| B0: XOR of the layers below M1 against A0 | 0 differences | 0 on 15 layers (a moved spare: 225) | 0 on 15 layers, partitions included | `make b0` |
| B0: spare cells used | under 30 gates a change | 16 AND2, 8 BUFx2 | 17 gates (2 of them BUFx2), 2 flip-flops | `reports/b0_spares.rpt` |

## Status

The RTL last changed at commit e4d17fd, for rule 2 per bank and row (commits 678add6, e1db3d5
and e4d17fd; runs/bench-shared-rows.rst), the partition's layout at commits fd42189 and 6358b54,
and the top's layout at commit aae69ae (runs/rule2-rows-layout.rst). B0's changes last changed at
commit cb1f267 (spare buffers on two long wires), and their patches' bench parts at commit
9658a28. Every ECO script of release 1.2 is still used by the new layout; their versions of
release 1.2 are those of commit b857ee9.

Closed: the specification, interface tables and review table; the two protocol models; the RTL of
both levels; the self-checking bench, which ends a failed run with a non-zero exit code, bounds
every bank wait under mixed traffic, checks the bank rule at each of the 64 banks, fills the token
window to its stall from the ports, and ages a chain of pending stores in its token-age
phase; the bound on token age, derived in the specification; the partition's outline from its
routed area and the die round it; the top's supply through the partition's pin pieces; the top's
clock tree; the core port buffers in rows of the top's edge channels; the whole sign-off of both
levels in both revisions, SIGNOFF PASS at each, from one `make signoff` on a clean checkout
(release 1.3); the update rate of the Throughput section with
shared banks, also where a bank takes a partition's stores of two consecutive cycles or random
banks, measured by the workload run that feeds sign-off's goals; the 40 ps of setup that B0's
change a takes from the core-accept registers; `scan_en` timed in `shift` at both levels and across
the boundary; the top's grid within its layers; both levels streamed to GDS and written out as hand-off views (LEF,
Liberty at SS, TT and FF, each corner in a session of its own, netlist, SPEF from the ordinary
extraction, SDC) by make; flat timing, the scan shift simulation, the four-state reset
simulation, the spare-cell listing, the floorplan and SLVT checks and the flow gate, each
seen to fail on its bad inputs (`make bad_inputs`); B0's patches, ECO scripts, proofs, XOR and
bench runs, with A0's whole bench run on the B0 RTL as well.

Open (signoff/pending is empty; these are the weaknesses that remain):

- The partition's rule check draws 74 of its 368 windows a run. The draws on the layout of
  release 1.1 took 102 of the 118 windows that hold a bank edge (runs/partition-drc-draws.rst);
  that study has not been repeated on this release's partition, whose banks stand where they
  stood.
- The top's GDS lacks the SRAM layouts (the kit ships none for fakeram), and LVS and DRC take
  the SRAMs as their LEF pins.
- A forwarded write that rule 2 holds at the head of a full bank queue keeps that bank's cores
  out, although it cannot use the bank either, and the bank rule keeps them out while the pending
  head waits for an older write there; the bank waits of the interface specification exclude
  both cases. Under B0's queue rule a steady stream of forwarded writes into one bank holds that
  bank's core accesses for as long as it lasts (Open points and B0 stepping, in the Khulna-SPM
  specification).
- The bound on token age (1,596 tokens for a pending entry, 1,902 for a forwarded write, against
  2,047) is worked out by hand and not model-checked, and the token-age study runs the bench's own
  chain, not a search over traffic (runs/token-age.rst).
- Mutant survivors, argued and not proved: in release 1.3, sign-off's mutant check caught 29 of 30
  at the partition (survivor 11) and 29 of 30 at the top (survivor 24), control 20 of 20 at both,
  and the same at B0, with the same survivors. 11 (a head candidate's token one cycle wrong) and 24 (an odd queue-head token one
  lower) change no port by the reasons in runs/bench-survivors.rst, and 24 shows only in the
  pending table's assertion, which sign-off's mutant runs leave out. On the bench of commit
  9658a28 the draws also left 0, 2 and 109, which the races run's newer-head and newer-entry
  phases now catch. Earlier survivors are in runs/mutants.rst.
- With rule 2 per bank, no chain of pending stores that the table can hold ages a token past
  the serial-compare range, so the token-age phase no longer breaks ordering without the bank
  rule (largest age 1,043 then), and the case without the bank rule is caught by the races run's
  bank-rule phase instead (runs/token-age.rst).
- Flat timing of the top keeps +2.25 ps of hold at FF, at a partition's `scan_out` from a spare
  flip-flop on the chain against the output's minimum delay: under the 4 to 6 ps by which flat
  hold inside a block can read worse than the block alone.
- B0's own queue, stall and reset runs count in sign-off's mutant check of B0 (29 of 30 at the
  partition and 29 of 30 at the top in release 1.3). By the design's bench alone, as `signoff run --release` counts,
  B0's top caught 25 of 30 in release 1.1 (bar 85%); that count was not repeated for this release.
- In B0, four of A0's bench checks that a destination FIFO filled, or that a subscriber write
  waited, are notes, since the queue rule keeps that traffic from reaching them.
- The bench sees a missing drain before a subscriber write only through the status flag. The
  scan shift simulation is no test of the capture paths, and there is no ATPG.

## Running it

| command | what it does |
|---|---|
| `scripts/ci` | the test command: sign-off's design, bench, coverage and mutant checks at both levels; the flow of both levels through detailed routing, views and GDS; the flow gate (negative slack or router faults that signoff/pending does not list), the floorplan, SLVT, spare-cell, scan shift, reset and flat timing checks; the equivalence proof of each routed netlist; sign-off's early checks on each placed DEF; and every own check on its bad inputs. Sign-off's layout checks are left to `make signoff` |
| `make signoff` | every level of A0 and B0 from the committed files to GDS, the whole sign-off of each, and the own checks, independent steps side by side (outside CI; 4 h 46 min for release 1.3, 4 h 25 min for release 1.2 on a loaded machine); `SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv` |
| `make LEVEL=<level> views gds` | a level from RTL through routing, its hand-off views and its GDS; the top needs the partition's views |
| `make LEVEL=<level> flow_gate` | the gate on the routed level's slack and router faults |
| `make LEVEL=<level> check` | the floorplan check on the routed DEF and the SLVT share |
| `make LEVEL=<level> spare_cells` | the spare-cell listing of the routed level, in `reports/spare_cells.rpt` |
| `make LEVEL=<level> scan_shift reset_sim` | the scan shift simulation through every chain and the four-state reset simulation of the routed netlist |
| `make LEVEL=khulna_spm flat_timing` | flat timing of the top with the partitions' netlists and SPEFs, both modes, SS and FF |
| `make LEVEL=<level> equivalence FINAL_NETLIST=build/<level>/final.v` | the equivalence proof of the routed netlist |
| `make bad_inputs` | every own check on its bad inputs from `tests/cases/` |
| `make b0` | B0 of both levels from A0's routed databases: the ECO, hand-off views and GDS, the equivalence proofs against the patched and A0's RTL, the XOR below M1 with its bad case, and the bench runs |
| `make LEVEL=khulna_spm bench_sim BENCH_TEST=<run>` | one bench run in the simulator, on a copy of the RTL (`BENCH_EDIT` applies a sed script to it) |
| `make token_age_study` | the bench's token-age phase on the RTL of A0, of A0 without the bank rule and of B0, with the largest pending-head age read inside the design |
| `make mutant_proof` | the proof that the partition's surviving mutant 29 changes no port (about 30 minutes) |
| `make mutant_reach MUTANT=<survivor>` | the search for a survivor's condition from reset in the whole top (`REACH_ENGINE=pdr` or `bmc:DEPTH`; `REACH_OUTPUT=occurs` must fail) |
| `make outline` | the outlines that the utilization and aspect targets give from the routed areas |
| `make LEVEL=<level> pictures` | the layout pictures and the congestion map in `doc/pictures/` |
| `make -C model` | the two protocol models, five variants that must pass and twelve counterexample variants (outside CI, about 11 minutes) |
| `signoff run signoff/<level>.toml` | sign-off of a level; the top's needs the partition's whole run in `build/signoff/spm_partition` (B0: `spm_partition_b0`) |
| `scripts/drc_windows.py --floorplan build/spm_partition/reports/floorplan.rpt <drc folders>` | the bank-edge windows that the partition's rule-check draws took (`--save` keeps each draw's list in its `windows.txt`, which is read once the window layouts are gone) |

`build/` may be a link to a folder elsewhere; make redoes a stage when the content of its
inputs changes, and a rebuild from the same files gives the same layout. `.ci/run` on a clean
clone of commit 6e19ab0 (release 1.3) passed 11 of 11 steps in 53 min 2 s, beside the release run
(runs/signoff-ninth.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off, configured in `signoff/`),
the synthesis, layout, equivalence and simulation tools named in [tools/](tools/README.rst)
with their versions, Verilator 5 (the bench in sign-off), OpenROAD and KLayout (pictures and
the GDS merge), ImageMagick (`make pictures` only), Python 3 with its standard library, and rumur with a C compiler for the
protocol models. The ASAP7 kit is taken from the flow's platform folder and is not copied.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, its reference model, SRAM models, and the scan and reset benches |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC by clock and interface, with a file for each mode |
| `flow/` | the stage scripts of each level and the common procedures |
| `scripts/` | own checks and scripts (floorplan, SLVT, spare cells, flat timing, outlines, GDS merge, pictures, CI) |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and the record of each run that decided something |
| `eco/` | B0's patches to the RTL and bench, and its ECO script of each level |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `tests/studies/` | the bench patch of the token-age study |
| `tools/` | the tool layer |
