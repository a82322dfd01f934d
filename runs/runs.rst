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
   * - first placement, four columns
     - partition
     - detailed placement
     - -77.1
     - -1,555.7
     - +6.5 (ideal clock)
     - -
     - -
     - 18,859 (synthesis)
     - partition-placed-timing
   * - CI flow of make, split columns
     - partition
     - detailed placement
     - +27.8
     - 0
     - +17.7 (ideal clock)
     - -
     - -
     - -
     - partition-placed-timing
   * - route trial, split columns
     - partition
     - detailed route
     - +11.3
     - 0
     - +10.2
     - 0
     - 15
     - -
     - partition-route-trial
   * - first placement
     - top
     - detailed placement
     - +52.6
     - 0
     - -
     - 18 (free tracks)
     - -
     - 6,375 (spine cells)
     - top-route-trial
   * - CI flow of make
     - top
     - detailed placement
     - +34.9
     - 0
     - +37.6 (ideal clock)
     - -
     - -
     - -
     - top-route-trial
   * - route trial, first copy
     - top
     - detailed route
     - +21.1
     - 0
     - -17.8 (FF)
     - 32 (free tracks)
     - 0
     - -
     - top-route-trial
   * - route trial, rebuild
     - top
     - detailed route
     - +29.8
     - 0
     - -14.2 (FF)
     - 52 (free tracks)
     - 0
     - -
     - top-route-trial
   * - make flow at d1af087, east pair apart
     - partition
     - finish, GDS, views
     - +10.8
     - 0
     - +10.0 (FF)
     - 0
     - 4
     - 8,954 cells + 11,236 macros
     - partition-route-trial
   * - make flow at d1af087
     - top
     - finish, GDS, views
     - +57.4
     - 0
     - -17.2 (FF)
     - 34 (free tracks)
     - 0
     - -
     - top-route-trial
   * - stacked north banks 4 M4 tracks apart
     - partition
     - global route
     - -
     - -
     - -
     - 47 on 32 edges
     - -
     - -
     - partition-stacked-banks
   * - lower north banks in the south orientation
     - partition
     - global route
     - -
     - -
     - -
     - 47 on 27 edges
     - -
     - -
     - partition-stacked-banks
   * - one-track gap closed to routing
     - partition
     - detailed route (stopped)
     - -41.9 (global route)
     - -74.0 (global route)
     - +9.3 (global route)
     - 0
     - 29 to 36 in repair
     - -
     - partition-stacked-banks
   * - core inputs with 35 ps hold margin, banks abutting
     - partition
     - finish, GDS, views
     - +9.2
     - 0
     - +10.1 (FF)
     - 0
     - 4
     - -
     - partition-stacked-banks
   * - top against that partition
     - top
     - finish, GDS, views
     - +0.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - -
     - signoff-top-first
   * - spares inside their squares
     - partition
     - global route (gate)
     - -63.9 (global route)
     - -
     - +9.2 (global route)
     - 0
     - -
     - -
     - partition-stacked-banks
   * - repair on global routes aims +30 ps, commit 3764590
     - partition
     - finish, GDS, views
     - +2.0
     - 0
     - +10.1 (FF)
     - 0
     - 4
     - -
     - signoff-partition-second
   * - same files on a new machine, commit 65f0269
     - partition
     - finish, GDS, views
     - +8.1
     - 0
     - +10.1 (FF)
     - 0
     - 4
     - -
     - signoff-partition-second
   * - same files on a new machine, commit 65f0269
     - top
     - finish, GDS, views
     - +16.0
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - -
     - top-balance
   * - flat timing of that build
     - top
     - flat, both levels
     - -3.3
     - -42.0
     - -10.5 (FF)
     - -
     - -
     - -
     - top-balance
   * - core inputs repaired 40 ps late from the placement on
     - partition
     - global route (gate)
     - -157.1 (global route)
     - -
     - +5.5 (global route)
     - -
     - -
     - -
     - top-balance
   * - ECO takes hold buffers off the core inputs, commit 09df935
     - partition
     - finish, GDS, views
     - +12.1
     - 0
     - +10.1 (FF)
     - 0
     - 4
     - -
     - top-balance
   * - partitions at balance, commit 09df935
     - top
     - finish, GDS, views
     - +15.5
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - -
     - top-balance
   * - through-bus leaves hung anew, three rounds
     - top
     - clock tree (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-balance
   * - through-bus clock gate hung anew, commit dac0b45
     - top
     - finish, GDS, views
     - +19.3
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - -
     - top-balance
   * - flat timing of that build
     - top
     - flat, both levels
     - +19.3
     - 0
     - +7.4 (FF)
     - -
     - -
     - -
     - top-balance
   * - spare scan enables on enable leaves, commit 3e9b389
     - top
     - finish, GDS, views
     - +13.6
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - -
     - signoff-top-second
   * - flat timing of that build
     - top
     - flat, both levels
     - +20.0
     - 0
     - +7.8 (FF)
     - -
     - -
     - -
     - signoff-top-second
   * - partition outline from the routed area, short inner columns
     - partition
     - global route (stopped at the gate)
     - -56.3
     - -95.2
     - +9.3
     - 0
     - -
     - -
     - partition-outline
   * - short columns at the core edges, commit b541f99
     - partition
     - finish, GDS, views
     - +16.4
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 21,187
     - partition-outline
   * - die redrawn round the new partitions
     - top
     - finish, GDS, views
     - +32.0
     - 0
     - +8.5 (FF)
     - 0
     - 13
     - -
     - top-outline
   * - spine edge pins clear of the M5 straps
     - top
     - finish, GDS, views
     - +33.2
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - -
     - top-outline
   * - spare groups without three-input gates
     - top
     - finish, GDS, views
     - +15.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - -
     - top-outline
   * - flat timing of that build
     - top
     - flat, both levels
     - +15.9
     - 0
     - +7.9 (FF)
     - -
     - -
     - -
     - top-outline
   * - partition supply pins in 5.4 um pieces
     - partition
     - finish, GDS, views
     - +16.4
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 21,187
     - top-ir
   * - top M6 pairs over the partitions, spare flip-flops near ungated registers, commit 08029b6
     - top
     - finish, GDS, views
     - +26.0
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - -
     - top-ir
   * - flat timing of that build
     - top
     - flat, both levels
     - +27.7
     - 0
     - +7.5 (FF)
     - -
     - -
     - -
     - top-ir
   * - B0 ECO on the build of commit 09df935
     - partition
     - ECO, GDS, views
     - +12.1
     - 0
     - +10.1 (FF)
     - -
     - 4
     - -
     - b0-eco
   * - B0 ECO on the build of commit 3e9b389
     - top
     - ECO, GDS, views
     - +10.8
     - 0
     - +7.1 (FF)
     - -
     - 0
     - -
     - b0-eco
   * - top timing audit and static drop on a fresh build of commit 08029b6
     - top
     - sign-off, parts
     - slack not judged in this run
     - -
     - -
     - -
     - not run
     - 192,443 (die)
     - signoff-top-fourth
   * - partition whole sign-off on a fresh build of commit b541f99
     - partition
     - sign-off, whole
     - +14.1
     - 0
     - +9.5 (FF)
     - -
     - 0 errors
     - 34,835 (die)
     - signoff-top-fourth
   * - top with a buffer on each SRAM clock pin, commit 6e735e5
     - top
     - finish, GDS, views
     - +13.4
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 192,444 (die)
     - signoff-fifth
   * - whole sign-off of the partition, the top and both B0s on that build
     - both
     - sign-off, whole
     - +14.1 / +19.6 (sign-off)
     - 0
     - +9.5 / +5.7 (FF)
     - -
     - 0 errors
     - 34,835 / 192,444 (die)
     - signoff-fifth
   * - partition with the bank rule, commit 10aa2bd
     - partition
     - global route (stopped by its gate)
     - -41.9 (global route)
     - -342.4
     - +8.7
     - 0
     - -
     - 35,273 (die)
     - token-age
   * - partition with the link registers beside their pins, commit 094b883
     - partition
     - finish, GDS, views
     - +15.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 35,273 (die)
     - token-age
   * - partition aimed at 62.5%, commit 31f1154
     - partition
     - finish, GDS, views
     - +3.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 34,835 (die)
     - token-age
   * - top on that partition, hold repaired at the tree and on global routes
     - top
     - finish, GDS, views
     - -12.6
     - -893.5
     - +3.1 (FF)
     - 0
     - 0
     - 192,444 (die)
     - token-age
   * - top with hold repaired on global routes alone, commit 8e74948
     - top
     - finish, GDS, views
     - +5.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 192,444 (die)
     - token-age
   * - release run: make signoff on a clean checkout of commit 986c01a
     - both
     - sign-off, whole, A0 and B0
     - +6.5 / +10.3 (sign-off)
     - 0
     - +8.9 / +7.7 (FF)
     - -
     - 0 errors
     - 34,835 / 192,444 (die)
     - signoff-sixth
   * - core port buffers in the edge channels, first build (the route stage took the spine from
       all rows)
     - top
     - sign-off slack, clocks and electrical
     - -14.2 (sign-off)
     - -
     - -5.5
     - -
     - 0
     - 192,444 (die)
     - top-port-buffers
   * - core port buffers, spine from its own rows, SDC read again on the wires, repair on
       extracted wires at a clk period 10 ps short (commit 65ea15b)
     - top
     - sign-off slack and electrical
     - +5.1 (sign-off), +4.5 (flow)
     - 0
     - +11.8 (sign-off)
     - -
     - 0
     - 192,444 (die)
     - top-port-buffers
   * - B0 on that layout, change b as before
     - top, B0
     - sign-off slack and electrical
     - -2.0 (sign-off)
     - -2.0
     - +11.8
     - -
     - 0
     - 192,444 (die)
     - top-port-buffers
   * - B0 with the room gate beside its register and the stall repeated (commit 411ee60)
     - top, B0
     - sign-off slack and electrical
     - +5.5 (sign-off), +4.9 (flow)
     - 0
     - +11.8 (sign-off)
     - -
     - 0
     - 192,444 (die)
     - top-port-buffers
   * - release run: make signoff on a clean checkout of commit 4505289
     - both
     - sign-off, whole, A0 and B0
     - +6.5 / +5.1 (sign-off)
     - 0
     - +8.9 / +11.8 (FF)
     - -
     - 0 errors
     - 34,835 / 192,444 (die)
     - signoff-seventh
   * - scan_en timed in shift mode, the top's grid within M7, SLVT core port buffers, shift
       hold repair (commits 5124806 to 86c1ac7)
     - both
     - routed, flat timing, partition sign-off slack
     - +3.8 / -2.9 (flow); flat +9.4
     - 0 / -9.6
     - +10.1 / +11.4 (FF)
     - 6 at placement, 1 in routing
     - 0
     - 34,835 / 192,444 (die)
     - scan-enable-and-top-grid
   * - rule 2 per bank, search of all sixteen banks' oldest entries (commit 3e6e18a)
     - partition
     - global route, stopped by the timing gate
     - -55.4 (after repair)
     - -281
     - +8.1
     - -
     - -
     - 36,000 outline from the larger synthesis (die)
     - bench-shared-banks
   * - rule 2 per bank, search for the retiring entries' banks only, aim 63.2% (commit ec09a81)
     - partition
     - routed, views and GDS
     - +9.5 (flow); +8.9 (sign-off slack)
     - 0
     - +5.3 (flow, FF); +8.7 (sign-off)
     - -
     - 0
     - 34,835 (die), 63.3% of the core
     - bench-shared-banks
   * - top on that partition, old grid, no clock lag
     - top
     - routed
     - -12.4 (flow), 16 core_req_valid pins
     - -111.7
     - +10.6 (FF)
     - -
     - 0
     - 192,444 (die)
     - scan-enable-and-top-grid
   * - top with a lag buffer at each partition clock pin, grid within M7 (commit aae69ae)
     - top
     - routed, views and GDS, flat timing
     - +11.6 (flow); flat +9.3
     - 0
     - +11.3 (flow, FF); flat +10.0
     - -
     - 0
     - 192,444 (die)
     - scan-enable-and-top-grid
   * - release run: make signoff on a clean checkout of commit b857ee9
     - both
     - sign-off, whole, A0 and B0
     - +8.9 / +5.8 (sign-off)
     - 0
     - +8.7 / +10.5 (FF)
     - -
     - 0 errors
     - 34,835 / 192,444 (die)
     - signoff-eighth
   * - partition, rule 2 per bank and row with per-slot counts (commit 678add6)
     - partition
     - routed
     - +4.1
     - 0
     - +10.1 (FF)
     - -
     - 0
     - 35,369 (die, over its limit)
     - rule2-rows-layout
   * - partition, per-entry counts, distribution register where the placer left it
     - partition
     - global route
     - -60.5 (route stage's gate)
     - -
     - -
     - -
     - -
     - 34,835 (die)
     - rule2-rows-layout
   * - partition, distribution register region for global placement, tree compare, aim 63.4% (commit fd42189)
     - partition
     - routed
     - +2.5
     - 0
     - +10.1 (FF)
     - -
     - 0
     - 34,835 (die)
     - rule2-rows-layout
   * - partition, setup repair with the core inputs' later arrival (commit 6358b54), and the top on it
     - both
     - routed, views and GDS, flat timing, B0
     - +0.84 / +17.51 (flow); flat +7.90
     - 0
     - +10.05 / +11.98 (flow, FF); flat +2.25
     - -
     - 0
     - 34,835 / 192,444 (die)
     - rule2-rows-layout
   * - release run: make signoff on a clean checkout of commit 6e19ab0
     - both
     - sign-off, whole, A0 and B0
     - +7.4 / +19.5 (sign-off)
     - 0
     - +9.4 / +11.9 (FF)
     - -
     - 0 errors
     - 34,835 / 192,444 (die)
     - signoff-ninth
