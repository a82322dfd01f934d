Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates, 10% on the SRAMs and 25 ps of setup uncertainty; before the clock tree the
clock is ideal. Area is the placed standard-cell area with the macros. A dash means that the
stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (gcell edges)
     - DRC
     - area (um2)
     - record
   * - sizing at 4, 8, 16 banks
     - partition
     - synthesis
     - +3, +1, +2 (estimate)
     - -
     - -
     - -
     - -
     - 5,482 / 9,474 / 17,395
     - sizing
   * - four columns of four banks
     - partition
     - global route
     - -320.9
     - -
     - -
     - 30,587
     - -
     - -
     - partition-floorplan
   * - banks turned 90 degrees
     - partition
     - detailed route (stopped)
     - -150.4
     - -
     - -
     - 0
     - no pin access
     - -
     - partition-floorplan
   * - six split columns
     - partition
     - detailed route (scratch)
     - -278.1
     - -
     - -
     - 36
     - 45
     - -
     - partition-floorplan
