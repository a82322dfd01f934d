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

## Targets

A0 is the design of this commit as built by `make LEVEL=<level> views gds`: the partition's
layout is that of its build at commit b541f99 and the top's that of commit 6e735e5, which later
commits leave as they are. B0 is built from them by `make b0` with the patches and scripts of
commit 9fba806. Every figure below comes from one build folder made from empty on those commits,
and the sign-off figures from the whole runs of `signoff run` on it (runs/signoff-fifth.rst),
flow figures from the stage reports. The bench then gained the token-age phase at the end of `merge_cases` and two B0 phases
(commits 4234c4b and fc35925), and sign-off's bench, coverage, gate-level and mutant checks ran
again on it at both levels of both revisions, all passing. Figures that rest on the SRAMs'
typical-only timing view, or on their own power figures, are estimates. Bold marks a miss.

| target | limit | spm_partition | khulna_spm | from |
|---|---|---|---|---|
| sign-off verdict, A0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks | **SIGNOFF OPEN**: 28 checks passed, electrical open on its listed tool row alone (port buffers) | whole runs |
| sign-off verdict, B0 | SIGNOFF PASS | SIGNOFF PASS, 29 checks | **SIGNOFF OPEN**: 29 checks passed, electrical open on the same tool row | whole runs |
| clock `clk` | 813.8 ps | 813.8 ps | 813.8 ps | constraints |
| setup WNS after placement, SS | no worse than -40 ps | +32.6 ps | +88.6 ps | placement report |
| setup WNS routed, SS, extracted | 0 ps | +14.1 ps (sign-off), +16.4 ps (flow) | +19.6 ps (sign-off), +13.4 ps (flow) | sign-off slack, finish report |
| hold WNS routed, FF, extracted | 0 ps | +9.5 ps (sign-off), +10.1 ps (flow) | +5.7 ps (sign-off), +7.0 ps (flow) | sign-off slack, finish report |
| B0 setup / hold, sign-off | 0 ps | +14.6 / +9.5 ps | +19.6 / +5.7 ps | sign-off slack |
| flat timing of the top, both modes | 0 ps, no unconstrained end | | setup +13.4 ps at SS, hold +7.0 ps at FF, 0 unconstrained | `make flat_timing` |
| core-accept registers, setup at SS | 40 ps (for B0's change a) | +59.5 ps at the worst bank | | finish report `finish_banks.rpt` |
| clock-pin slew at TT | 60 ps | passed | 31.7 ps | sign-off clocks |
| port registers from the mean clock arrival | 40.7 ps | 10.0 ps | 14.3 ps | sign-off clocks |
| router markers | 0 | 0 | 0 | sign-off routing |
| layout rule check | no error beyond a stock block's | passed, 74 of 368 windows a draw; eight draws took 56 of the 118 windows at bank edges | passed, 395 of 1,974 windows (A0 and B0) | sign-off drc |
| LVS | clean | passed (A0, B0) | passed (A0, B0) | sign-off lvs |
| static drop, each level | partition 1%, top 2%, sum 3% | 0.25% | 0.72% worst rail (5.0 mV); with the partition 0.97% | sign-off ir |
| power on the workload, TT | - | 139.3 mW (107.7 mW in the SRAMs' own figures) | 605.7 mW with the four partitions (579.0 mW in blocks and SRAMs) | sign-off power |
| SLVT share of cells | 25% | 11.9% | 5.4% | `make check` |
| utilization of the routed core (cells and SRAMs) | 62% (check: 60% to 64%) | 62.1% | spine only | `make check` |
| die area | 35,000 / 194,000 um2 | 34,835 um2 (158.1 x 220.3 um) | 192,444 um2 (418.3 x 460.1 um) | sign-off goals |
| aspect, tall to wide | partition 1.4, die 1.1 | 1.395 | 1.0999 | `make check` |
| channels | at most 10 um | - | 4.86 um to the edges, 9.72 um between partitions | `make check` |
| spare cells | about 3% of cell area, a group in every 30 um square | 3.34%, 57 groups | 2.99%, 66 groups | `make spare_cells` |
| accesses per partition and cycle | at least 4 | 4.000 | | bench `workload` |
| forwarded writes out / in per partition and cycle | at least 1 | 1.000 / 1.000 | | bench `workload` |
| forward latency, worst of full and partial stores | at most 11 cycles | 11 | | bench `latency` |
| longest bank wait of a load / a store under mixed traffic | at most 19 / 115 cycles | 7 / 3 (B0: 9 / 3) | | bench `races` |
| token window filled from the ports | 64 | 64, with a head waiting (B0: 59, and 64 in B0's stall run) | | bench `window` |
| RTL lines / branches covered | 90% / 90% | 100% / 100% | 99.7% / 99.6% | sign-off coverage |
| mutants caught of 30 all / of 20 control | 26 / 14 | 27 / 20 (B0: 27 / 20) | 29 / 19 (B0: 26 / 19) | sign-off mutants, bench of commit fc35925 |
| scan shift through every chain | all chains | 2 of 2 | 11 of 11 | `make scan_shift` |
| control outputs known after reset, four states | none unknown | 0 of 1,708 samples | 0 of 9,683 samples | `make reset_sim` |
| B0: equivalence of the ECO netlist to the patched RTL / to A0's RTL | equal / not equal | equal / not equal | equal / not equal | `make b0` |
| B0: XOR of the layers below M1 against A0 | 0 differences | 0 on 15 layers (a moved spare: 223) | 0 on 15 layers, partitions included | `make b0` |
| B0: spare cells used | under 30 gates a change | 16 AND2 | 16 gates, 2 flip-flops | `reports/b0_spares.rpt` |

## Status

RTL freeze is declared at commit 35b3f49, the last commit that changed `rtl/`. Release 1.0 is
not marked: every verdict above comes from the whole runs of this build, but not yet from one
`make signoff` on a clean checkout, and the top of both revisions stays open on one tool row.

Closed: the specification, interface tables and review table; the two protocol models; the RTL of
both levels; the self-checking bench, which ends a failed run with a non-zero exit code, bounds
every bank wait under mixed traffic and fills the token window to its stall from the ports; the
partition's outline from its routed area (62.1%) and the die redrawn round it; the top's supply
through the partition's pin pieces; the top's clock tree, whose SRAM clock pins now have buffers
of their own, so that the clocks check passes (runs/signoff-fifth.rst); the whole sign-off of the
partition (SIGNOFF PASS) and of the top (SIGNOFF OPEN on the tool row alone) in both revisions;
both levels streamed to GDS and written out as hand-off views (LEF, Liberty at SS, TT and FF,
each corner in a session of its own, netlist, SPEF from the ordinary extraction, SDC) by make;
flat timing, the scan shift simulation, the four-state reset simulation, the spare-cell listing,
the floorplan, SLVT and port checks and the flow gate, each seen to fail on its bad inputs (`make
bad_inputs`); B0's patches, ECO scripts, proofs, XOR and bench runs, with A0's whole bench now
run on the B0 RTL as well.

Open (signoff/pending lists each sign-off miss):

- Sign-off's port-buffer item fails at the top of both revisions on the 2,432 core ports that run
  across the edge channel, which has no rows, straight to partition pins that the partition
  buffers inside. It is a tool row, tried again on this build, and `make port_feedthrough` stands
  in for it. Rows in the edge channels with a buffer on each core port would meet the item
  without the row; that changes the core ports' budgets and was not tried.
- The partition's rule check draws 74 of its 368 windows a run. Eight draws, all passing, took
  56 of the 118 windows that hold a bank edge. The draws favour the windows over the logic, and
  those left lie mostly along the die's top and bottom edges (runs/partition-drc-draws.rst).
- The top's GDS lacks the SRAM layouts (the kit ships none for fakeram), and LVS and DRC take
  the SRAMs as their LEF pins.
- A forwarded write that rule 2 holds at the head of a full bank queue keeps that bank's cores
  out, although it cannot use the bank either; the bank waits of the interface specification
  exclude that case. Under B0's queue rule a steady stream of forwarded writes into one bank
  holds that bank's core accesses for as long as it lasts (Open points and B0 stepping, in the
  Khulna-SPM specification).
- The specification's bound on token age does not hold. The token-age phase of the bench's `merge_cases` run ages a
  known pending head to 1,025 tokens through a chain of pending stores, 1,229 were reached in a
  longer scratch run, and about 1,700 are estimated for a chain through all 16 entries, against
  the 976 given and the 2,048 that ordering needs. The largest age has not been derived (Bounds
  on token age, in the Khulna-SPM specification; runs/mutants.rst).
- Mutant survivors: A0 top 26 and 90, partition 3 and 9, and at B0's top also 0 and 3. Top 3 is
  caught at A0 by that phase, and the B0 top's survivor 6 by a new phase of B0's bench. A
  hand-made copy of the B0 top's survivor 0 fails B0's new queue phase, but sign-off's own mutant
  still survived, as did 3 at B0 (runs/signoff-fifth.rst, runs/b0-eco.rst). No proof that a survivor's condition
  is unreachable closed (`make mutant_reach`: time-outs after 15 or 16 frames, no case in the
  first 30 cycles), so they stay argued. Partition 29 is proved equal at the ports by `make
  mutant_proof`.
- In B0, A0's bench checks that a destination FIFO filled and that the token window read full
  are notes, since the queue rule keeps that traffic from reaching them; B0's own stall run
  fills the window instead.
- The bench sees a missing drain before a subscriber write only through the status flag. The
  scan shift simulation is no test of the capture paths, and there is no ATPG.

## Running it

| command | what it does |
|---|---|
| `scripts/ci` | the test command: sign-off's design, bench, coverage and mutant checks at both levels; the flow of both levels through detailed routing, views and GDS; the flow gate (negative slack or router faults that signoff/pending does not list), the floorplan, SLVT, spare-cell, scan shift, reset, port and flat timing checks; the equivalence proof of each routed netlist; sign-off's early checks on each placed DEF; and every own check on its bad inputs. Sign-off's layout checks are left to `make signoff` |
| `make signoff` | every level of A0 and B0 from the committed files to GDS, the whole sign-off of each, and the own checks (outside CI, about four hours) |
| `make LEVEL=<level> views gds` | a level from RTL through routing, its hand-off views and its GDS; the top needs the partition's views |
| `make LEVEL=<level> flow_gate` | the gate on the routed level's slack and router faults |
| `make LEVEL=<level> check` | the floorplan check on the routed DEF and the SLVT share |
| `make LEVEL=<level> spare_cells` | the spare-cell listing of the routed level, in `reports/spare_cells.rpt` |
| `make LEVEL=<level> scan_shift reset_sim` | the scan shift simulation through every chain and the four-state reset simulation of the routed netlist |
| `make LEVEL=khulna_spm flat_timing` | flat timing of the top with the partitions' netlists and SPEFs, both modes, SS and FF |
| `make LEVEL=khulna_spm port_feedthrough` | the check that each core port runs straight to one partition pin |
| `make LEVEL=<level> equivalence FINAL_NETLIST=build/<level>/final.v` | the equivalence proof of the routed netlist |
| `make bad_inputs` | every own check on its bad inputs from `tests/cases/` |
| `make b0` | B0 of both levels from A0's routed databases: the ECO, hand-off views and GDS, the equivalence proofs against the patched and A0's RTL, the XOR below M1 with its bad case, and the bench runs |
| `make LEVEL=khulna_spm bench_sim BENCH_TEST=<run>` | one bench run in the simulator, on a copy of the RTL (`BENCH_EDIT` applies a sed script to it) |
| `make mutant_proof` | the proof that the partition's surviving mutant 29 changes no port (about 30 minutes) |
| `make mutant_reach MUTANT=<survivor>` | the search for a survivor's condition from reset in the whole top (`REACH_ENGINE=pdr` or `bmc:DEPTH`; `REACH_OUTPUT=occurs` must fail) |
| `make outline` | the outlines that the utilization and aspect targets give from the routed areas |
| `make LEVEL=<level> pictures` | the layout pictures and the congestion map in `doc/pictures/` |
| `make -C model` | the two protocol models and their seven counterexample variants (outside CI, about 7 minutes) |
| `signoff run signoff/<level>.toml` | sign-off of a level; the top's needs the partition's whole run in `build/signoff/spm_partition` (B0: `spm_partition_b0`) |
| `scripts/drc_windows.py --floorplan build/spm_partition/reports/floorplan.rpt <drc folders>` | the bank-edge windows that the partition's rule-check draws took |

`build/` may be a link to a folder elsewhere; make redoes a stage when the content of its
inputs changes, and a rebuild from the same files gives the same layout. The last CI run on
record, of commit 008521d, passed in 35 minutes (2,129 s) on a clean checkout, the XOR case on a
copy of the partition's A0 GDS included.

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
| `scripts/` | own checks and scripts (floorplan, SLVT, spare cells, ports, flat timing, outlines, GDS merge, pictures, CI) |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and the record of each run that decided something |
| `eco/` | B0's patches to the RTL and bench, and its ECO script of each level |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `tools/` | the tool layer |
