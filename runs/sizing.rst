Partition sizing from the first synthesis
=========================================

The partition was synthesized at the slow corner (SS, LVT and RVT logic, clock at 813.8 ps
with 25 ps of uncertainty, core ports at 325 ps) at three values of ``NUM_BANKS``, on the
first complete RTL of the partition (commit ad1fed9, with the bank count as the only
change between the three runs). The counts include the bank macros.

============  ======  =========  ==================  =======================
NUM_BANKS     cells   registers  area (um2, macros)  slack by the estimate
============  ======  =========  ==================  =======================
4             20,519  4,975      5,482.0             +3 ps
8             30,056  6,899      9,473.9             +1 ps
16            48,572  10,703     17,394.8            +2 ps
============  ======  =========  ==================  =======================

The partition is planned for about 68,000 placed cells. Placement adds well taps, hold
buffers on the macro inputs (about five on each input of each macro, from the 50 ps hold
requirement of the SRAM view), timing repair buffers and spare cells to the synthesized
count. At 8 banks that gives under 40,000 placed cells, and at 16 banks about 60,000 to
65,000, so 16 banks come nearest the planned size and ``NUM_BANKS`` is set to 16.

The choice doubles the bank macros, to 16 per partition and 68 SRAMs in all (64 banks and
4 subscriber replicas). The synthesized area at 16 banks (17,395 um2) is close to the
plan's first estimate (68,000 cells at 0.17 um2 and eight macros, 17,090 um2), so the
outline sizes of the specification hold. The macro arrangement changes, because sixteen
macros of 16.72 um in two rows of eight leave no channel on their pin edges; see the
floorplan chapter of the specification.

The placed cell count that confirms the choice is in the run table.
