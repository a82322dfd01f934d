Khulna-SPM integration
======================

The chip carries four instances of ``khulna_spm``, one per cluster of 16 DSP
cores. Each is delivered as a hard block with its four ``spm_partition``
instances inside. The block is a rectangle, 1.1 tall to 1 wide, with the core
ports on its west and east edges, the fill bus entering at the north edge and
leaving at the south edge through the central spine, and the ring, clocks,
resets and scan ports on the south edge at the spine. As placed it measures
418.284 x 460.080 um. The core ports are on M4, each level with the
partition pin that it feeds and buffered by one ``BUFx2`` in rows of the
4.86 um edge channel. The north and south
ports are on M5 within the spine (x 164.106 to 254.178 um), clear of the
spine's M5 supply straps. The specification gives its function, sizes and
timing, and the interface specification its ports and registers.

Clocks
------

The chip provides ``clk`` and ``ring_clk`` at the frequencies of the clock
table in the specification (Clocks, resets and modes), in both ``func`` and
``shift``. ``ring_clk`` has no phase relation to ``clk``, and the block makes
no assumption about one. ``clk`` must keep running while ``ring_rst_n`` is
asserted.

The block's port budgets count from the mean arrival of ``clk`` at its port
registers, not from its clock pin. The chip's clock tree must therefore balance
the block's ``clk`` pin with the block's own insertion delay, which its timing
model carries, so that the chip's registers facing the core and fill ports see
the same mean arrival.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - source
     - requirement
   * - ``rst_n``
     - chip reset of the fabric
     - asserted asynchronously, released in any cycle, low for at least 4
       ``clk`` cycles
   * - ``ring_rst_n``
     - chip reset of the ring master's domain
     - asserted asynchronously, released in any cycle, low for at least 4
       ``ring_clk`` cycles
   * - ``fill_rst_n``
     - the owner of the fill bus
     - synchronous to ``clk``, the same reset as the owner's own end of the
       bus

All three are held inactive in ``shift``. Each may be asserted alone. What each
does, and its latency, is given under Reset of one domain alone in the
specification. Software must write all 256 subscriber entries after power-up and
before the first store to the window. The SRAMs keep their contents through
every reset.

Port budgets
------------

The chip may use the following share of the cycle outside the block, counted
from the mean clock arrival at the block's port registers. Budgets assume a
driver equal to ``BUFx2_ASAP7_75t_R`` at every input and 10 fF on every
output. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``core_*``
     - ``clk``
     - 325 ps
     - 325 ps
   * - ``fill_*``, including ``fill_rst_n``
     - ``clk``
     - 365 ps
     - 365 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 8 ns
     - 8 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock (``ring_clk`` for chain 10, else ``clk``)
     - 40% of the period
     - 40% of the period
   * - ``scan_en``, timed in ``shift`` and held at 0 in ``func``
     - ``clk`` and ``ring_clk``
     - 40% of the period, after which the top's spine takes 10% and the
       partitions' enable trees the other half, less the setup uncertainty
     -
   * - ``rst_n``, ``ring_rst_n``
     - none
     - reach the synchronizers within one ``clk`` period
     -

Through-bus
-----------

The DMA-to-L2 fill bus and its credit return belong to the fill bus's owner,
not to the block. The block only carries them across the spine in three
register stages each way, whose count the owner fixed. The bus has no ready,
so the owner's credits are its only flow control. The block neither changes
nor drops a beat or a credit, and a fabric reset does not touch the bus. The
owner resets the stages with ``fill_rst_n`` and must present no beat or credit
in the cycle before it falls, while it is low, or in the cycle after it rises.
The data stages are clock-gated by valid, so data is meaningful only where its
valid is 1.

Ring master
-----------

The ring master sits outside the block on ``ring_clk``. Its duties are these:

* Send commands with reply, refused and reserved bits 0, at most one frame a
  cycle.
* Send every command that comes back with reply 1 and refused 1 again. It was
  not carried out.
* Frames may be sent back to back. A reply waits for the first empty slot at
  its station's input, so while a reply is outstanding the master must leave
  ``ring_in`` empty from time to time.
* Treat a command that comes back with reply 0 as addressed to a station that
  does not exist.
* Allow longer than the idle-fabric reply time of the interface specification
  while the fabric carries traffic or is in reset, because a subscriber write
  waits for the lookups to drain and every command waits out a fabric reset.
* After a ring reset, send again every command whose reply has not arrived.
  Commands are idempotent, so this is always safe.
* After adding a partition to a page's subscriber list, fill that partition's
  copy of the page once the reply has arrived. The write does not copy data.

Scan
----

The block has 11 scan chains, partition ``p`` on chains ``2p`` and ``2p+1``, the
top's ``clk`` chains on 8 and 9, and its ``ring_clk`` chain on 10. Chains 0 to
9 shift on ``clk`` and chain 10 on ``ring_clk``, both at 100 MHz with
``scan_en`` at 1. The flip-flops of the two reset synchronizers are not on a
chain. Capture runs at the shift frequency, and the block offers no at-speed
test. The chain lengths after placement are given in the specification
(Test).

Power
-----

The block takes VDD and VSS on its M7 straps, 0.544 um wide every 10.8 um over
the whole die, which are its supply pins, with M7 as its top supply layer. Its
static IR drop limit of 3% of the supply is used inside the block, from those
pins down, so the chip grid's own drop is outside it.

Views
-----

Both revisions, A0 and B0, are handed over. The partition's views are those
with which the top is built and timed.

Both levels are signed off in both revisions: SIGNOFF PASS for the
partition and the top of A0 and of B0 in the release run of commit 6e19ab0
(release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - the layout of each level, and the merged block with the partitions'
       layout in it
   * - LEF
     - abstract of each level. The partition's is 158.112 x 220.320 um, with
       its signal pins on M4 on the sides given under Partition placement in
       the specification, its VDD and VSS pins as M5 straps over the whole
       partition in pieces 5.4 um long, and M1 to M5 blocked. The block's is
       418.284 x 460.080 um.
   * - Liberty
     - timing model of each level at the slow (SS), typical (TT) and fast
       (FF) corners, each corner written in a session of its own, with
       ``scan_en`` free so that its setup and hold arcs serve ``shift``
   * - netlist
     - routed Verilog netlist of each level, with the scan chains stitched
   * - SPEF
     - parasitics of each level at the slow, typical and fast corners, from
       the ordinary extraction, which stops on an open or a short, so that no
       view is written from a layout with either
   * - SDC
     - constraints of each level as its views are timed, and the ``func`` and
       ``shift`` mode files
   * - ECO scripts
     - the two B0 changes, as scripts on A0's routed database
   * - spare cells
     - the spare cells of each level, and those used by B0

The SRAM models have a typical timing view only, so every timing figure that
rests on them, including the Liberty arcs through the bank and subscriber
SRAMs, is an estimate.

Each revision's views of a level stand in its own build folder under the same
file names, A0's in ``build/LEVEL`` and B0's in ``build/LEVEL_b0``, where
``LEVEL`` is ``spm_partition`` or ``khulna_spm``. ``make LEVEL=LEVEL views gds``
builds A0's, and ``make LEVEL=LEVEL b0_handoff`` B0's from the ECO database,
each Liberty corner in a session of its own. B0's top is built and timed with
B0's partition views. ``make b0`` builds both levels of B0 in order, with their
equivalence proofs, the XOR of their layers below M1 against A0 and the bench
runs.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - view
     - partition
     - top
   * - GDS
     - ``final.gds``
     - ``final.gds``, with the partition's GDS of the same revision
   * - LEF
     - ``abstract/spm_partition.lef``
     - ``abstract/khulna_spm.lef``
   * - Liberty
     - ``abstract/spm_partition_CORNER.lib``
     - ``abstract/khulna_spm_CORNER.lib``
   * - netlist
     - ``final.v``
     - ``final.v``
   * - SPEF
     - ``abstract/spm_partition_CORNER.spef``
     - ``abstract/khulna_spm_CORNER.spef``
   * - SDC
     - ``abstract/spm_partition.sdc``
     - ``abstract/khulna_spm_CORNER.sdc``
   * - spare cells
     - ``reports/spare_cells.rpt``, and in B0 ``reports/b0_spares.rpt``
     - as for the partition

``CORNER`` is ``slow``, ``typ`` or ``fast``.

Differences between A0 and B0
-----------------------------

B0 changes metal and vias only. Both revisions have the same outline, ports,
pins and layers below M1, and each level's LEF is the same in both. Two
behaviours differ at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - B0 against A0
   * - ``core_req_ready``
     - A request to a bank also waits while that bank's forwarded queue holds
       three or more writes, so ready can fall where A0 keeps it high. A steady
       stream of forwarded writes into one bank holds the requests to that bank
       for as long as it lasts (Core port protocol in the interface
       specification).
   * - ``ring_out_data``
     - Bit 24 of a status read is the stall flag, which reads 0 in A0, and a
       status write with bit 24 set clears it.

The timing models differ only by the wiring of the changes. The worst setup
slack of the top at the slow corner is 13.6 ps in A0 and 10.8 ps in B0, both
from the routed databases.
