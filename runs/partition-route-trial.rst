Partition clock tree and routing, first trial
=============================================

The stages after placement were run outside make on a copy of the split-column placement (RTL
of 07:37), with 4 threads. Setup is at the slow corner, hold the worse of the slow and fast
corners, with extracted wires after the detailed route.

==============================================  =============  ========  ==========================
step                                            setup WNS      hold WNS  routing
==============================================  =============  ========  ==========================
placed, ideal clock                             +23.5 ps       -1.2 ps
clock tree, after repair                        +4.9 ps        +10.0 ps
first global route                              -59.5 ps       -5.8 ps   no overflow, 10.1% of the
                                                                         die above router capacity
repair, then a fresh global route               +2.1 ps        +8.8 ps   no overflow
detailed route (20 min, 4.2 GB) and repair      +11.3 ps       +10.2 ps  15 markers, no open
==============================================  =============  ========  ==========================

Three choices came out of it:

- **SRAM clock pins.** Each bank's clock pin now hangs on a buffer of its own, driven from the
  net that feeds the nearest leaf buffer. Hung on the leaf itself, the SRAMs were clocked 50 to
  70 ps late and hold repair needed thousands of buffers; three other hook-ups were worse.
- **Routing after repair.** Repairing on the global routes and rerouting only the changed nets
  swung between -18 and -132 ps from run to run; one repair followed by a full fresh global
  route gave +2.1 ps.
- **Extraction.** Parasitics extracted without the timing option never reached the timer: on an
  8-bank dry run hold read -9.2 ps that way and +10.1 ps with it. The finish stage extracts for
  timing, and the view stage writes the SPEF and reads it back.

Of the 15 router markers, four were spacing between the SRAMs of the east column pair, which
stood 0.02 um apart, and four were wires against an SRAM edge at y 164.28 um; six shorts and a
via spacing sat at the mouth of the middle channel and at the north edge. The floorplan now
keeps one bank halo between back-to-back columns. Port registers arrived within 7.0 ps of the
mean clock arrival (limit 40.7 ps). No global-route congestion picture was made: OpenROAD's
own global route of this database did not finish in 10 minutes. Sign-off, the KLayout DRC of
the GDS and the equivalence proof of the routed netlist were not run.

Through make
------------

The same stages then ran through make at commit d1af087 (8 threads, detailed routing on 4).
Moving both pairs of back-to-back bank columns a halo apart narrowed the west channel to
14.5 um and left 40 markers, 10 of them at that channel's mouth; moving only the east pair left
4, all M4 spacing where stacked north banks abut, and is the floorplan of record. The global
route ended with 2 edges over by one track, and the route stage now goes on below 20 such
edges. One round of setup repair on the extracted wires was kept, since a second made the
slack worse (-69 ps).

==============================  ===============  ==================  ========
stage                           setup WNS (SS)   hold WNS            markers
==============================  ===============  ==================  ========
detailed placement              +33.5 ps         +11.4 ps (ideal)
finish, extracted               +10.8 ps         +10.0 ps (FF)       4
==============================  ===============  ==================  ========

The flow took 14.6 minutes through the views, 9.6 of them in the route stage (2.8 GB).
