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

The partition's figures come from its build of commit 09df935, which later commits leave as it
is, and the top's from its build of commit 3e9b389, both made by `make LEVEL=<level> views gds`.
Sign-off figures are from `signoff run` on those builds: the partition's whole run
(runs/signoff-partition-second.rst), its function checks again with the bench of commit 2ad48db
(runs/mutants.rst), the top's whole run on its build of commit dac0b45 and the top's checks
again on the build of commit 3e9b389 (runs/signoff-top-second.rst). "Placement" is the flow's
report after detailed placement. Figures that rest on the SRAMs' typical-only timing view, or on
default switching activity, are estimates. Bold marks a miss.

| target | limit | spm_partition | khulna_spm | from |
|---|---|---|---|---|
| clock `clk` | 813.8 ps | 813.8 ps | 813.8 ps | constraints |
| setup WNS after placement, SS, OCV, uncertainty | no worse than -40 ps | +35.6 ps | +76.1 ps | placement |
| setup WNS routed, SS, extracted | 0 ps | +6.6 ps (sign-off), +12.1 ps (flow) | +11.3 ps (sign-off), +13.6 ps (flow) | sign-off slack, make flow |
| hold WNS routed, extracted, worse of SS and FF | 0 ps | +9.3 ps at FF (sign-off), +10.1 ps (flow) | +7.0 ps at FF (sign-off), +7.1 ps (flow) | sign-off slack, make flow |
| flat timing of the top with both levels' netlists and SPEFs, both modes | 0 ps, no unconstrained end | | setup +20.0 ps at SS, hold +7.8 ps at FF, 0 unconstrained | `make flat_timing` |
| router DRC markers | 0 | **4** (listed open) | 0 | sign-off routing |
| layout rule check, on the windows that the check draws | no error beyond a stock block's | passed, 63 of 315 windows | **24 M4.S.2 markers**, 352 of 1,760 windows (build of commit dac0b45) | sign-off drc |
| LVS | clean | passed | passed (build of commit dac0b45) | sign-off lvs |
| port registers from the mean clock arrival | 40.7 ps | 6.6 ps | 19.4 ps; the partitions' registers +10 to +15 ps at SS, +25 to +30 ps at FF | make flow clock reports |
| SLVT share of cells | 25% | 10.1% | 1.3% | `make check` |
| utilization (cells and macros over core) | 62% | 62.4% at the floorplan, 70.2% routed | spine only | `make check`, sign-off |
| aspect, tall to wide | partition 1.4, die 1.1 | 1.393 | 1.0999 | `make check` |
| channels | 10 um | - | 4.86 um to the edges, 9.72 um between partitions | `make check` |
| spare cells | about 3% of cell area, a group in every 30 um square | 2.98%, 51 groups, 35 of 35 squares | 2.65%, 47 groups, all 45 squares outside the partitions | `make spare_cells` |
| static IR drop | 1% / 2% | 0.33% | **4.99%** at the partitions' centres, 0.82% in the spine (build of commit dac0b45) | sign-off ir |
| power on the workload, TT | - | 139.4 mW (107.5 mW in the SRAMs' own figures) | 606.0 mW, 579.6 mW of it in the partitions' and SRAMs' views (build of commit dac0b45) | sign-off power |
| accesses per partition and cycle | at least 4 | 4.000 | | bench `workload` |
| forwarded writes out / in per partition and cycle | at least 1 | 1.000 / 1.000 | | bench `workload` |
| forward latency, worst of full and partial stores | at most 11 cycles | 11 | | bench `latency` |
| RTL lines / branches covered | 90% / 90% | 100% / 100% | 99.4% / 99.3% (build of commit dac0b45) | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 20 | 28 / 19 | sign-off mutants, bench of commit 2ad48db |
| scan shift through every chain | all chains | 2 of 2 (5,612 and 5,611 flip-flops) | 11 of 11 | `make scan_shift` |
| control outputs known after reset, four states | none unknown | 0 of 1,708 samples | 0 of 9,683 samples | `make reset_sim` |

## Status

RTL freeze is declared at commit 35b3f49, the last commit that changed `rtl/`. From there an RTL
change needs a reason from a report, a review or a failing test, named in its commit message.
Coverage is part of CI. The outlines that 62% utilization and the aspect ratios give from the
routed areas are in runs/outlines.rst.

Closed: the specification, interface tables and review table; the two protocol models with
their counterexamples; the RTL of both levels at 16 banks; the self-checking bench with the four
throughput and latency figures met; both levels routed, streamed to GDS and written out as
hand-off views (LEF, Liberty at SS, TT and FF, each corner in a session of its own, netlist, SPEF
and SDC) by make; the whole sign-off of the partition in both modes, with every check passing
but routing; flat timing, the scan shift simulation through all 11 chains, the four-state reset
simulation, the spare-cell listing and the floorplan, SLVT and port checks at both levels, each
seen to fail on its bad inputs (`make bad_inputs`).

Open (nothing is signed off; signoff/pending lists each sign-off miss):

- The partition keeps 4 router markers, M4 spacing where each stacked north bank's first read
  pin lies 0.048 um under the bank above. Three changes to the stacking failed
  (runs/partition-stacked-banks.rst).
- Sign-off's layout rule check of the top found 24 M4.S.2 markers (31 nm where 40 nm is needed)
  in the 352 of its 1,760 windows that it drew, all inside partitions, 24 to 55 nm inside the west edge
  of banks 14 and 15 (partition x 131.436 um), where their M4 pins stand. The partition's own run
  drew 63 of its 315 windows and none of these, so its drc pass rests on a sample that missed a
  real fault.
- The top's static drop is 4.99% on VDD against 2%. The spine's own cells drop at most 0.82%;
  the drop map gives each partition one terminal at its centre. Denser M6 and M7 straps over the
  partitions have not been tried.
- At the top, sign-off's clocks, sdc, constrained and exceptions checks have not been judged:
  their timing audit of the 3,741 ports had not ended after an hour. CI leaves the last three
  out at the top, and flat timing fails there on an unconstrained end instead. The top's
  configuration now gives the audit patience 10; a whole run of the top with it has not been made.
- Sign-off's port-buffer item fails at the top on the 2,432 core ports that run across the edge
  channel, which has no rows, straight to partition pins that the partition buffers inside. It
  is a tool row, and `make port_feedthrough` stands in for it.
- The partition's setup margin is small: +6.6 ps at SS in sign-off, on a scan input that the
  functional mode times too, and the far banks' write data closes only after repair on global
  and extracted wires. The core inputs close at the top only because the partition's ECO
  repairs them 40 ps beyond their budget (runs/top-balance.rst).
- Hold at the top is +7.0 ps at FF in sign-off and +7.8 ps in flat timing.
- The top's GDS lacks the SRAM layouts (the kit ships none for fakeram), and LVS and DRC take
  the SRAMs as their LEF pins.
- In a scratch simulation with mixed traffic, a core that loads a bank every cycle got it twice
  while another core's store to that bank waited, when the store candidate had moved to a third
  core storing elsewhere. Whether such a store counts as waiting under the round-robin rule
  (Requests that meet, in Khulna-SPM interface) is not settled, and the bench has no such case
  (runs/mutants.rst).
- Mutant survivors: at the partition 3 and 9 are argued, not proved, to change nothing in the
  fabric, and 29 is proved equal at the ports by `make mutant_proof`, whose base case is argued;
  at the top 3, 26 and 90 are not answered.
- The bench reports a failure as BENCH FAIL and does not call `$error`, so the simulator's exit
  code does not show it; sign-off reads the last line.
- The token window's full stall is not reached from the ports (the bench fills the window to 41
  of 64 at most), and the bench sees a missing drain before a subscriber write only through the
  status flag, not through the copies' data.
- The scan shift simulation checks each chain's length and polarity with a pseudo-random
  stream; it is no test of the capture paths, and there is no ATPG.
- B0 (the metal-only stepping) has not started.

## Running it

| command | what it does |
|---|---|
| `scripts/ci` | the test command: sign-off's design, bench, coverage and mutant checks at both levels; the flow of both levels through detailed routing, views and GDS; the floorplan, SLVT, spare-cell, scan shift, reset, port and flat timing checks; the equivalence proof of each routed netlist; sign-off's early checks on each placed DEF and its layout checks on each routed level (placement, macros, grid, routing, slack, and at the partition also constrained, sdc and exceptions); and every own check on its bad inputs |
| `make signoff` | every level from the committed files to GDS, the whole sign-off of each level, and the own checks (outside CI, several hours) |
| `make LEVEL=<level> views gds` | a level from RTL through routing, its hand-off views and its GDS; the top needs the partition's views |
| `make LEVEL=<level> check` | the floorplan and SLVT checks |
| `make LEVEL=<level> spare_cells` | the spare-cell listing of the routed level, in `reports/spare_cells.rpt` |
| `make LEVEL=<level> scan_shift reset_sim` | the scan shift simulation through every chain and the four-state reset simulation of the routed netlist |
| `make LEVEL=khulna_spm flat_timing` | flat timing of the top with the partitions' netlists and SPEFs, both modes, SS and FF |
| `make LEVEL=khulna_spm port_feedthrough` | the check that each core port runs straight to one partition pin |
| `make LEVEL=<level> equivalence FINAL_NETLIST=build/<level>/final.v` | the equivalence proof of the routed netlist |
| `make bad_inputs` | every own check on its bad inputs from `tests/cases/` |
| `make mutant_proof` | the proof that the partition's surviving mutant 29 changes no port (about 30 minutes; `MUTANT_EDIT=tests/mutants/mutant_dist_load.sed` must fail) |
| `make outline` | the outlines that the utilization and aspect targets give from the routed areas |
| `make LEVEL=<level> pictures` | the layout pictures and the congestion map in `doc/pictures/` |
| `make -C model` | the two protocol models and their seven counterexample variants (outside CI, about 7 minutes) |
| `signoff run signoff/<level>.toml` | sign-off of a level; the top's needs the partition's run in `build/signoff/spm_partition` |

`build/` may be a link to a folder elsewhere; make redoes a stage when the content of its
inputs changes. On this 15-core machine, shared with sign-off runs, CI's steps up to the top's
layout checks took 100 minutes at commit dac0b45, 55 of them in the partition's layout checks,
which now run beside the top's flow; the top's steps, run again by hand at commit c2f4149, took
37 minutes, and they built the top byte for byte as before.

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
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `tools/` | the tool layer |
