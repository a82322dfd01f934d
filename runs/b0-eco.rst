B0 on the routed A0 databases
=============================

B0 ran on A0's routed partition of commit 09df935 and top of commit 3e9b389, the partition first
and the top with the B0 partition's views. Both ECOs kept every cell in place: sign-off's frozen
check found no change to the base layers, clock tree, pins or outline at either level, with 0
cells added, removed or moved, and 405 nets rerouted in the partition and 67 in the top.

The partition's ECO took 16 AND2, one from the spare group beside each core-accept register, and
left timing as A0 had it. The top's first ECO formed the stall in the status register's group,
170 um from the lookup units, and the long wires on the entry counts took the top to -105.4 ps::

    g_lookup[0].u_lookup.entry_count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  167.87 ps   (A0: 73.4)
    g_lookup[2].u_lookup.entry_data[180]$_DFFE_PP_/D   -105.38 slack (VIOLATED)

The counts feed the sequencer's stamp chains, the top's tightest paths, and a scan flip-flop's
output slows with every load. Gates from the group nearest the counts cut the loss to -2.5 ps;
reading each count where it has most slack, behind the inverter or buffer that it drives where the
slack is equal, gave +10.8 ps against A0's +13.6 ps.

===================================  =========  =========  ==========  ========
run                                  setup      hold (FF)  router      ECO time
===================================  =========  =========  ==========  ========
partition, A0 finish                 +12.1 ps   +10.1 ps   4 markers   -
partition, B0                        +12.1 ps   +10.1 ps   4 markers   45 s
top, A0 finish                       +13.6 ps   +7.1 ps    0           -
top, B0, stall at the status group   -105.4 ps  +7.1 ps    0           -
top, B0, gates beside the counts     -2.5 ps    +7.1 ps    0           -
top, B0, counts read by slack        +10.8 ps   +7.1 ps    0           63 s
===================================  =========  =========  ==========  ========

The four markers at the partition are A0's listed M4 spacing markers at the stacked banks. Neither
ECO left a wiring fault or an antenna violation.

The proof of the top's B0 netlist against its patched RTL first ended INCONCLUSIVE after the
search used up its share at 832 s, with either synthesis's stages as hints and with the resets
named. The checker pairs registers by name first, and the two new registers sit in spare
flip-flops under spare names. With those renamed in the proof's copy of the netlist it passed in
22 s. Against A0's RTL both levels end NOT-EQUIVALENT (62 s and 104 s), as they must.

=====================================  =================================
check                                  result
=====================================  =================================
equivalence, partition, B0 RTL         EQUIVALENT, 27 s
equivalence, top, B0 RTL               EQUIVALENT, 22 s
equivalence, either level, A0 RTL      NOT-EQUIVALENT
XOR below M1, partition                0 differences on 15 layers, 114 s
XOR below M1, top with partitions      0 differences on 15 layers, 192 s
XOR, one spare cell moved one site     222 differences, fails as it must
B0 bench, 3 runs, B0 RTL               pass
B0 bench, 3 runs, A0 RTL               every run fails, as it must
A0 bench, 9 runs, B0 RTL               pass
=====================================  =================================

Sign-off ran in parts (``--only``), each in its own folder of the build:

=========================================  ==============================================
checks                                     result
=========================================  ==============================================
partition: lock, design                    pass
partition: bench                           pass, 9 runs of A0's bench on the B0 RTL
partition: frozen, placement, goals        pass, die area 30,905 um2, no cell changed
top: frozen, placement, crossings, goals   pass but the bench goals, which that part omits
top: lock, design, bench, goals            pass but the layout goals, which that part omits
partition: coverage, with B0's bench       pass, 100.0% of lines by A0's bench alone
top: coverage, with B0's bench             pass, 99.5% of lines by A0's bench alone
=========================================  ==============================================

Crossings took the station's spare copy of bit 24 as one qualified crossing. Sign-off's bench check
runs only the design's own bench, so B0's three runs count there for coverage and mutants alone,
and ``make b0_bench`` judges them.

A0's ``message_cases`` and ``merge_cases`` fail on the B0 RTL with ``status 00000000:
destination FIFO 1 never reported full`` and ``status 00000001: destination FIFO 0 never reported
full``. Their traffic relies on the hold-off to back a FIFO up, which the queue rule now drains
first, so B0's design description left them out. Without them B0's partition caught only 23 of 30
mutants in its first whole sign-off, and since commit 9fba806 the patches turn those checks, and
the window run's check that the window read full, into notes, so that A0's whole bench runs on
the B0 RTL (runs/signoff-fifth.rst). Not run: a whole sign-off of either level,
timing in sign-off's tools, DRC and LVS of the B0 GDS, gate-level simulation of B0 (the four-state
bench runs from X show the ring's valid as X on A0's netlists as well).

B0 on the re-floorplanned A0
----------------------------

``make b0`` ran again on A0's partition of commit b541f99 and top of commit 08029b6. The top's ECO
first stopped with no spare for the held bit: on this A0 the station's spare flip-flops share a
ring_clk leaf with the station's frame registers but not with ``held_write[1]``, and the ECO now
takes any leaf of the station's registers (in the script as committed). It then stopped with no NAND3 left,
since the top's spare groups lost their three-input gates, and the head-waiting term is now a
tree of two-input gates (in the script as committed).

==========================================  ==================  ==================
figure                                      partition           top
==========================================  ==================  ==================
setup WNS after the ECO, SS                 +16.2 ps            +26.1 ps
hold WNS after the ECO, FF                  +10.1 ps            +7.5 ps
core-accept registers after change a        +18.2 ps (bank 6)   -
router markers, wiring faults, antennas     0, 0, 0             0, 0, 0
spare cells used                            16 AND2             14 gates, 2 flip-flops
equivalence to the patched RTL              EQUIVALENT          EQUIVALENT
equivalence to A0's RTL                     NOT-EQUIVALENT      NOT-EQUIVALENT
XOR below M1 against A0                     0 differences       0 differences
XOR, one spare cell moved one site          223 differences     -
==========================================  ==================  ==================

Change a's gate takes 41 ps of the worst core-accept register's 59.5 ps, because the spare stands
a few microns from the register and the register's input is rerouted. The whole sign-off of B0
has not been run on this A0.

Cases for the top's two open survivors
--------------------------------------

Sign-off's mutant check on the B0 top left two survivors that no argument covered. Survivor 6
drops lookup 2's head from the stall term (``window_stall``) of change b. Survivor 0 drops the
down-link path term from partition 0's retire rule, so that a pending store can retire while an
older forwarded write is still between the down-link input register and its bank. The bench as it
was printed BENCH PASS in every run on both mutants. A phase now ends the B0 run of each change and
kills its survivor.

Survivor 0 shows at the ports. In the last phase of ``queue``, partitions 1 and 2 send partial
stores to bank 2 of partition 0, which applies one every two cycles, so its queue fills and the
input buffer holds the writes behind it. A full store of partition 1 to bank 3 waits in that
buffer, and core 0 of partition 0 stores to the same word a few cycles after that store was taken,
so that its token is the newer. Under rule 1 of the specification (Ordering, Rules) the local entry
stays until the older write has reached bank 3 and been masked. On the mutant the entry retires
once the watermark has passed it, the older write then overwrites partition 0's copy alone, and
the copies differ when the bench reads them back.

Survivor 6 needs the window full while lookup 2 alone holds a head, with the flag cleared first.
The last phase of ``stall`` clears the flag and reads it clear. A short burst of the stall traffic
from partition 1 and a few stores of core 0 then leave writes held at partition 0, partition 3
stores in two short bursts that end before the window is full, and partition 2 stores to its own
pages in every cycle, so that its stamps fill the window. The counts are tuned to the cycle, which
the ports cannot confirm. A probe of the sequencer in a copy of the bench, outside the patch,
found 13 cycles with the window full and lookup 2's head alone, and none with another head, for
seeds 1 to 3, and with seed 1 also for the neighbouring counts (partition 3's late burst 5 cycles
earlier or later, 15 or 20 stores of core 0).

Each mutation was made by hand in a copy of the patched RTL, survivor 6 in the sequencer's stall
term and survivor 0 in renamed copies of the pending table and the partition that only partition 0
uses, so that the other partitions keep the real logic. Each run was made in the simulator with the
options of ``make b0_bench``::

    survivor 0, queue: ERROR 5615.4 ns cycle 6898: held path: word 0x603 byte 0 differs between subscribers 0 (7f) and 1 (f3)
    survivor 6, stall: ERROR 10633.3 ns cycle 13063: status 00010000: no stall reported with lookup 2 alone waiting

Seeds 2 and 3 give the same lines, with other bytes for survivor 0. On survivor 0,
``stall_resets`` fails with either bench, because the simulator reports the RTL's own assertion
``retire_after_older_writes`` in partition 0, while the bench prints BENCH PASS. Sign-off
simulates the mutated netlist, which keeps no assertion, so the mutant survived there.

==============  ==========  ==========  ==================  ==================
run             cycles      B0 RTL      survivor 0          survivor 6
==============  ==========  ==========  ==================  ==================
queue, before   4,883       pass        pass                pass
queue, now      6,908       pass        fail (held path)    pass
stall, before   11,500      pass        pass                pass
stall, now      13,327      pass        pass                fail (one source)
stall_resets    11,537      pass        fail (assertion)    pass
==============  ==========  ==========  ==================  ==================

With the new patches ``make b0_bench`` passes the three B0 runs and A0's 13 runs on the B0 RTL,
and ``make b0_bench_a0`` fails each B0 run on A0's RTL, as it must. Sign-off's mutant check has
not been run again with the new phases.
