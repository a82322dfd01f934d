Partition sign-off on the routed-area outline
=============================================

Two whole runs of ``signoff run signoff/spm_partition.toml -j 8`` were made on the partition of
the new outline (runs/partition-outline.rst). The first, on the build of commit b541f99, passed 27
checks and failed two on bookkeeping alone::

    FAIL  routing      5 of 6 items passed
          fail pending/*: nothing fails under the pending row spm_partition:routing: remove the row
    FAIL  record       16 of 19 items passed
          fail core_area_um2: 34117, recorded as 30228 (within 605)

The pending row went, and the second run, on the build with the supply pins in 5.4 um pieces
(commit b541f99, whose layout is that of b541f99 but for the pin shapes), wrote its figures with
``--record``::

    SIGNOFF PASS spm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ===================  ===================
figure                                  build of 09df935     build of b541f99
======================================  ===================  ===================
verdict                                 OPEN (routing)       PASS
setup WNS, worst mode and corner        +6.6 ps              +14.1 ps (SS)
hold WNS                                +9.3 ps              +9.5 ps (FF)
router markers                          4                    0
die area                                30,905 um2           34,835 um2
utilization of the core                 70.2%                62.1%
static drop                             0.33%                0.25%
power on the workload, TT               139.4 mW             139.3 mW
clock skew / port registers from mean   -                    18.7 ps / 10.0 ps
rule check windows                      63 of 315            74 of 368, 0 errors
coverage, lines / branches              100% / 100%          100% / 100%
mutants, all / control                  27 of 30 / 20 of 20  27 of 30 / 20 of 20
run time                                55 minutes           43 minutes
======================================  ===================  ===================

The power and the drop rest on the SRAMs' own figures and default activity outside the workload,
and the paths into the SRAMs on their typical-only timing view, so those figures are estimates.

The rule check drew 74 of the die's 368 windows of 10 um in each run, the same 74 with the same
seed. 118 windows hold a bank's edge, and each run drew 18 of them. Which windows a draw takes is
the command's choice, and the draws with further seeds are listed in runs/partition-drc-draws.rst
as far as they were made.

The same build passed the flow gate, the floorplan check (62.1%), the SLVT share (11.9%), the
spare-cell listing (3.34%, 57 groups), the scan shift of both chains, the four-state reset
simulation and the equivalence proof of the routed netlist.
