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

![Placed top level: four partitions in the corners, the spine between them](doc/pictures/khulna_spm_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## Targets

Figures come from commit d1af087 unless the row says otherwise. "CI flow" is `scripts/ci`
at that commit; "make flow" is `make LEVEL=<level> gds views` at that commit (the stages after
placement, outside CI). Figures that rest on the SRAMs' typical-only timing view, or on default
switching activity, are estimates.

| target | limit | spm_partition | khulna_spm | from |
|---|---|---|---|---|
| clock `clk` | 813.8 ps | 813.8 ps | 813.8 ps | constraints |
| setup WNS after placement, SS, scan flops, OCV, uncertainty | no worse than -40 ps | +33.5 ps | +60.8 ps | CI flow |
| setup WNS routed, SS, extracted | 0 ps | +10.8 ps | +57.4 ps | make flow |
| hold WNS routed, extracted, worse of SS and FF | 0 ps | +10.0 ps | **-17.2 ps** (FF, 1,333 ends) | make flow |
| router DRC markers | 0 | **4** | 0 | make flow |
| port registers from the mean clock arrival | 40.7 ps | 7.1 ps | 14.1 ps | make flow |
| SLVT share of cells | 25% | 10.1% | 4.2% | CI flow |
| utilization (cells and macros over core) | 62% | 62.4% at the floorplan, 68.0% placed | spine only | CI flow |
| aspect, tall to wide | partition 1.4, die 1.1 | 1.393 | 1.0999 | CI flow |
| channels | 10 um | - | 4.86 um to the edges, 9.72 um between partitions | CI flow |
| placed cells (planned about 68,000 a partition) | - | 62,815 and 4,218 taps | 35,039 in the spine, and taps | CI flow |
| spare cells | about 3% of cell area | 3.3% (51 groups) | 2.9% (47 groups) | CI flow |
| static IR drop, estimate at SS before the clock tree | 1% / 2% | 0.46% | 1.44% (spine cells only) | CI flow |
| accesses per partition and cycle | at least 4 | 4.000 | | bench `workload` |
| forwarded writes out / in per partition and cycle | at least 1 | 1.000 / 1.000 | | bench `workload` |
| forward latency, worst of full and partial stores | at most 11 cycles | 11 | | bench `latency` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 18 | 28 / 19 | CI flow |
| RTL lines / branches covered | 90% / 90% | passed | 99.4% / 99.3% | sign-off coverage at commit f013305 |

## Status

Closed: the specification, interface tables and review table; the two protocol models with
their counterexamples; the RTL of both levels at 16 banks; the self-checking bench (eleven
runs, all passing in Verilator and the simulator) with the four throughput and latency figures
met; sign-off's design, bench and mutant checks at both levels; the flow of both levels
through detailed placement at full size with setup inside 5% of the period, the floorplan,
SLVT and equivalence checks and sign-off's early checks, all in CI.

Open (nothing is signed off):

- The partition's first whole sign-off run (runs/signoff-partition-first.rst) passed 26 checks,
  among them slack (setup +28.8 ps, hold +8.5 ps), LVS, DRC, gatesim, power and drop, and
  failed routing (4 M4 spacing markers) and record; the top has had no whole run.
- The full sign-off has not passed at either level. Clock tree, routing, GDS and views run
  through make at both levels but not in CI. The partition leaves 4 router markers (M4 spacing
  where stacked north banks abut). The top misses hold by up to 17.2 ps at FF on the
  partitions' core port inputs, which the top cannot repair in its 5 um channels; the
  partition needs about 30 ps more hold margin at those inputs. The partitions' clock arrives
  13 to 31 ps late against the top's registers.
- The partition's write data to the far banks meets setup with routed wires only after repair
  (+10.8 ps); the RTL keeps the store select and the down-link data fan-out in one cycle.
- The top's GDS lacks the SRAM layouts (the kit ships none for fakeram), and the top has no LEF
  or timing view of its own yet.
- Coverage is not in CI, RTL freeze is not declared, and the spare-cell listing per level after
  routing, the scan shift simulation, flat timing across the levels and the four-state reset
  simulation are not written.
- The token window's full stall is not reached from the ports (the bench fills the window to 41
  of 64 at most), and the bench sees a missing drain before a subscriber write only through the
  status flag, not through the copies' data.
- The partition's mutant count sits exactly at the bar (26 of 30); the four survivors were
  argued, not proved, to change nothing at the ports (runs/mutants.rst).
- B0 (the metal-only stepping) has not started.

## Running it

| command | what it does |
|---|---|
| `scripts/ci` | the test command: sign-off's design, bench and mutant checks at both levels, the flow of both levels through placement, the floorplan and Vt checks, equivalence, and sign-off's early checks on each placed DEF |
| `make LEVEL=spm_partition place abstract` | the partition from RTL through detailed placement, and its abstract (LEF, SS, TT and FF timing views) |
| `make LEVEL=khulna_spm place` | the top through detailed placement against the partition's abstract |
| `make LEVEL=<level> check equivalence` | the floorplan and SLVT checks, and the equivalence proof of the level's last netlist |
| `make -C model` | the two protocol models and their seven counterexample variants (outside CI, about 7 minutes) |
| `signoff run signoff/<level>.toml` | sign-off of a level |

`build/` may be a link to a folder elsewhere; make redoes a stage when the content of its
inputs changes.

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
| `tb/` | the top-level testbench, its reference model, SRAM models for simulation, and `tb/pending` |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC by clock and interface, with a file for each mode |
| `flow/` | the stage scripts of each level and the common procedures |
| `scripts/` | own checks and scripts (floorplan check, SLVT share, GDS merge, pictures, CI) |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and the record of each run that decided something |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
| `tools/` | the tool layer |
