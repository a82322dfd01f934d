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
layout is that of its build at commit b541f99 and the top's that of commit 08029b6, which later
commits leave as they are. Sign-off figures come from the whole runs of `signoff run` on those
builds (runs/signoff-partition-third.rst, runs/signoff-top-third.rst), and from the runs of a
fresh build of both on an empty build folder (runs/signoff-top-fourth.rst), flow figures from the
stage reports, and B0's from `make b0` on them (runs/b0-eco.rst). Figures that rest on the SRAMs'
typical-only timing view, or on their own power figures, are estimates. Bold marks a miss.

| target | limit | spm_partition | khulna_spm | from |
|---|---|---|---|---|
| sign-off verdict, A0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks | **not signed off**: every check passed in parts but clocks, which fails on the clock slew of 15 spare flip-flops (75.0 ps at TT against 60), and electrical's tool row; no whole run has ended (runs/signoff-top-third.rst, runs/signoff-top-fourth.rst) | whole run, parts |
| clock `clk` | 813.8 ps | 813.8 ps | 813.8 ps | constraints |
| setup WNS after placement, SS | no worse than -40 ps | +32.6 ps | +88.6 ps | placement report |
| setup WNS routed, SS, extracted | 0 ps | +14.1 ps (sign-off), +16.4 ps (flow) | slack check passed, 39 of 39 items (sign-off), +26.0 ps (flow) | sign-off slack, finish report |
| hold WNS routed, FF, extracted | 0 ps | +9.5 ps (sign-off), +10.1 ps (flow) | slack check passed (sign-off), +7.5 ps (flow) | sign-off slack, finish report |
| flat timing of the top, both modes | 0 ps, no unconstrained end | | setup +27.7 ps at SS, hold +7.5 ps at FF, 0 unconstrained | `make flat_timing` |
| core-accept registers, setup at SS | 40 ps (for B0's change a) | +59.5 ps at the worst bank | | finish report `finish_banks.rpt` |
| router markers | 0 | 0 | 0 | sign-off routing |
| layout rule check | no error beyond a stock block's | passed, 74 of 368 windows (18 of the 118 at bank edges) | no error, 395 of 1,974 windows (failed only on a pending row read at the run's start, since removed) | sign-off drc |
| LVS | clean | passed | passed | sign-off lvs |
| port registers from the mean clock arrival | 40.7 ps | 10.0 ps | 23.9 ps (flow report); sign-off's port-skew items passed, its clocks check failed only on slew | sign-off clocks |
| static drop, each level | partition 1%, top 2%, sum 3% | 0.25% | 0.72% worst rail (5.0 mV), passed; with the partition 0.97% | sign-off ir |
| power on the workload, TT | - | 139.3 mW (107.7 mW in the SRAMs' own figures) | check passed; the figure comes with the run's report | sign-off power |
| SLVT share of cells | 25% | 11.9% | 7.1% | `make check` |
| utilization of the routed core (cells and SRAMs) | 62% (check: 60% to 64%) | 62.1% | spine only | `make check` |
| die area | 35,000 / 194,000 um2 | 34,835 um2 (158.1 x 220.3 um) | 192,443 um2 (418.3 x 460.1 um) | sign-off goals |
| aspect, tall to wide | partition 1.4, die 1.1 | 1.395 | 1.0999 | `make check` |
| channels | at most 10 um | - | 4.86 um to the edges, 9.72 um between partitions | `make check` |
| spare cells | about 3% of cell area, a group in every 30 um square | 3.34%, 57 groups | 3.02%, 66 groups | `make spare_cells` |
| accesses per partition and cycle | at least 4 | 4.000 | | bench `workload` |
| forwarded writes out / in per partition and cycle | at least 1 | 1.000 / 1.000 | | bench `workload` |
| forward latency, worst of full and partial stores | at most 11 cycles | 11 | | bench `latency` |
| longest bank wait of a load / a store under mixed traffic | at most 19 / 115 cycles | 7 / 3 | | bench `races` |
| token window filled from the ports | 64 | 64, with a head waiting | | bench `window` |
| RTL lines / branches covered | 90% / 90% | 100% / 100% | 99.7% / 99.6% | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 20 | 28 / 19 | sign-off mutants |
| scan shift through every chain | all chains | 2 of 2 | 11 of 11 | `make scan_shift` |
| control outputs known after reset, four states | none unknown | 0 of 1,708 samples | 0 of 9,683 samples | `make reset_sim` |
| B0: equivalence of the ECO netlist to the patched RTL / to A0's RTL | equal / not equal | equal / not equal | equal / not equal | `make b0` |
| B0: XOR of the layers below M1 against A0 | 0 differences | 0 on 15 layers (a moved spare: 223) | 0 on 15 layers, partitions included | `make b0` |
| B0: spare cells used | under 30 gates a change | 16 AND2 | 14 gates, 2 flip-flops | `reports/b0_spares.rpt` |
| B0: sign-off verdict | SIGNOFF PASS | **not run whole** | **not run whole** | |

## Status

RTL freeze is declared at commit 35b3f49, the last commit that changed `rtl/`. No RTL change was
needed since: the bench cases for the bank waits and the token window pass on it. Release 1.0 is
not marked, because the top fails sign-off's clocks check and B0 has not had its whole
sign-off.

Closed: the specification, interface tables and review table; the two protocol models; the RTL of
both levels; the self-checking bench, which now also ends a failed run with a non-zero exit code,
bounds every bank wait under mixed traffic and fills the token window to its stall from the
ports; the partition's outline from its routed area (62.1%), with the banks clear of the strap
vias and of each other, the die redrawn round it, and its whole sign-off (SIGNOFF PASS); the top's
supply model through the partition's pin pieces (runs/top-ir.rst); the top's timing audit, which
ends in 36 minutes with patience 10 (runs/signoff-top-fourth.rst); the top's static drop; both levels routed, streamed to GDS and written out as
hand-off views (LEF, Liberty at SS, TT and FF, each corner in a session of its own, netlist, SPEF
from the ordinary extraction, SDC) by make; flat timing, the scan shift simulation, the
four-state reset simulation, the spare-cell listing, the floorplan, SLVT and port checks and the
flow gate at both levels, each seen to fail on its bad inputs (`make bad_inputs`); B0's patches,
ECO scripts, proofs, XOR and bench runs.

Open (signoff/pending lists each sign-off miss):

- The top is not signed off. Its timing audit now ends (36 minutes with patience 10, on an
  otherwise idle machine) and passes sdc, constrained and exceptions, and its static drop passes
  (0.72%), but the clocks check fails on the clock slew of 15 spare flip-flops, 75.0 ps at TT
  against 60 ps, which hang on register leaves that the tree was not sized for
  (runs/signoff-top-fourth.rst). The other checks passed in the third run on the same layout
  (runs/signoff-top-third.rst); no whole run of the top has ended.
- Sign-off's port-buffer item fails at the top on the 2,432 core ports that run across the edge
  channel, which has no rows, straight to partition pins that the partition buffers inside. It
  is a tool row, tried again on this build, and `make port_feedthrough` stands in for it.
- The partition's rule check draws 74 of its 368 windows a run. Three draws, all passing, took 39
  of the 118 windows that hold a bank edge; the other 79 have not been drawn
  (runs/partition-drc-draws.rst).
- The top's GDS lacks the SRAM layouts (the kit ships none for fakeram), and LVS and DRC take
  the SRAMs as their LEF pins.
- A forwarded write that rule 2 holds at the head of a full bank queue keeps that bank's cores
  out, although it cannot use the bank either; the bank waits of the interface specification
  exclude that case. Under B0's queue rule a steady stream of forwarded writes into one bank
  holds that bank's core accesses for as long as it lasts (Open points and B0 stepping, in the
  Khulna-SPM specification).
- Mutant survivors: at the top 3, 26 and 90, and at the partition 3 and 9, change a port only
  under token conditions that the fabric never produces. They are argued with the margins that the
  bench reaches, not proved (runs/mutants.rst). 29 is proved equal at the ports by `make
  mutant_proof`.
- The bench sees a missing drain before a subscriber write only through the status flag. The
  scan shift simulation is no test of the capture paths, and there is no ATPG.
- B0 is built by `make b0` on the A0 above, and its proofs, XOR and bench runs pass, but its
  sign-off has been run only in parts, on the earlier A0 (runs/b0-eco.rst). `make signoff` now
  runs B0's whole sign-off at both levels after A0's.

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
| `make outline` | the outlines that the utilization and aspect targets give from the routed areas |
| `make LEVEL=<level> pictures` | the layout pictures and the congestion map in `doc/pictures/` |
| `make -C model` | the two protocol models and their seven counterexample variants (outside CI, about 7 minutes) |
| `signoff run signoff/<level>.toml` | sign-off of a level; the top's needs the partition's run in `build/signoff/spm_partition` |

`build/` may be a link to a folder elsewhere; make redoes a stage when the content of its
inputs changes, and a rebuild from the same files gives the same layout. The last CI run on
record took 45 minutes (2,716 s) on a clean checkout; every step passed but the bad inputs, which
stopped on the XOR case, since CI builds no B0. That case now runs on a copy of the partition's A0 GDS; run alone here it failed as it should
(223 differences) in 15 minutes, which CI adds to its last step.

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
