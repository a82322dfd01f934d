scan_en in shift mode and the top's grid within M7
===================================================

Both levels held ``scan_en`` by case analysis in both modes, at 0 in ``func`` and at 1 in
``shift``, so the enable tree to every SE pin and clock-gate test enable was timed in no
sign-off mode and in no flat timing session. The top's grid ran M8 and M9 straps over the
whole die with its supply pins on M9, above the top's layers, and the top's floorplan check
left supply pins and special wiring out.

Changes
-------

``shift`` no longer holds ``scan_en`` at either level. The chip keeps 40% of the 10 ns
period at the top's port, now given on ``scan_en`` against ``clk`` and ``ring_clk``, the
spine takes 10%, and the partition's input delay on ``scan_en`` in ``shift`` is 5 ns, as
its sign-off port budget now says. The partition's flow SDC already left ``scan_en`` free at
the functional clock, so its views already carried the enable's setup and hold arcs (setup
171 to 233 ps, hold 164 to 210 ps at SS), and its layout and views came out byte-equal to
the build before. The top's model is now written with ``scan_en`` free as well. Both finish
stages append the worst ``scan_en`` slack in ``shift`` at SS and FF to
``finish_timing.rpt``, and the flow gate fails on a negative one.

The top's grid ends on M7, whose straps are its supply pins. The detailed placement stage's
drop analysis is fed at those pins, as sign-off feeds a level, with each partition drawing
140.1 mW and each lookup SRAM 2 mW. The floorplan check now counts every pin and the
special wiring of the top against M7.

Runs
----

Every figure below is from the flow's reports and own checks on the build of commit
86c1ac7, the partition's sign-off subset
``signoff run signoff/spm_partition.toml --only slack,sdc,constrained,exceptions -j 4 --out
build/so/part_timing``, and ``make LEVEL=khulna_spm flat_timing``. The figures before come
from the build of commit 64007fc through the top's placement, and the before drop on the
same analysis was read from its placed database.

The first top build failed its finish stage, since the functional SDC's case analysis on
``scan_en`` stays in the session through a later ``read_sdc``. The next showed one enable
pin missing hold in ``shift``, the fill pipe's reset register, which hangs on the port
buffer of ``scan_en`` itself and takes the clock 65 ps after the mean::

    u_fill_pipe.fill_reset_n$_DFF_P_/SE (SDFHx2_ASAP7_75t_L)  591.04  554.11  -36.94 (VIOLATED)

The finish stage now repairs hold in ``shift`` after the functional repair. With the
functional 10 ps margin that repair reworked other ends and left a functional path at
-13.66 ps (``u_sequencer.window_occupancy[0]``). Without a margin it took 57 hold buffers
and moved the functional figures by 0.01 ps.

The placement over the new grid moved the top's clock tree, and six ``core_req_valid`` pins
of the partitions, each reached from its port through a port buffer whose nets are kept from
repair, missed setup at SS by up to 3.95 ps. SLVT port buffers took the buffer from 30.8 to
19.4 ps, but the rebuilt tree moved the port reference 9 ps later against the partitions'
clock pins, and the same ends still miss::

    u_part0/core_req_valid[2] (spm_partition)  928.88  931.82   -2.94 (VIOLATED)

Flat timing of the same build meets them, because there the reference and the partitions'
registers share the top's tree. The miss is listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before (commit 64007fc)
     - after (commit 86c1ac7)
   * - partition, ``scan_en`` in ``shift``, setup at SS / hold at FF, flow
     - not timed
     - +4478.22 / +29.91 ps
   * - partition, sign-off slack, sdc, constrained and exceptions
     - -
     - 36, 20, 19 and 3 items passed (setup +6.5 ps, hold +8.9 ps)
   * - top, ``scan_en`` in ``shift``, setup at SS / hold at FF, flow
     - not timed
     - +4453.31 / +33.71 ps
   * - flat, ``shift``, setup at SS (``scan_en`` to ``u_part3``'s
       ``u_uplink.valid_q[4]``) / hold at FF (mode's worst)
     - not timed
     - +4590.33 / +10.08 ps, 0 unconstrained
   * - flat, ``func``, setup at SS / hold at FF
     - -
     - +9.42 / +10.08 ps, 0 unconstrained
   * - top, functional setup at SS / hold at FF, flow
     - +4.5 / +12.5 ps (release 1.1)
     - -2.94 / +11.43 ps
   * - top drop, spine's cells, VDD / VSS
     - 1.28% / 1.32% (M9 pins)
     - 1.20% / 1.14% (M7 pins)
   * - top drop, partitions' terminals, VDD / VSS
     - 0.54% / 0.53%
     - 0.34% / 0.39%
   * - global route at placement, gcell edges over capacity
     - 4, by 5 tracks
     - 6, by 6 tracks
   * - global route in the route stage
     - -
     - 1 edge, by 1 track
   * - router violations, wiring faults
     - 0, 0 (release 1.1)
     - 0, 0
   * - top floorplan check
     - supply pins and wiring left out
     - 37 of 37 targets met

In flat timing ``scan_en`` reaches ``u_part3``'s pin 859 ps after the top's port, within
the spine's 1 ns, and the partition's tree takes 397 ps more. The partitions' drop falls
because the M7 straps are fed along their length, where the current used to climb to M9. The
spine's worst nodes lie at the centre of the die (7.5 mV on VDD), which the feed moves little.
With the partition's 0.24% the levels add to 1.44% at most.

Not checked
-----------

No sign-off ran on the top, whose whole run needs the partition's, and whose timing audit
alone outlasts an hour. Its drop figures rest on cell power at SS and the partition's power
from release 1.1, not on sign-off's ir check. Sign-off reports the worst paths of each mode,
none of which starts at ``scan_en``, so its ``scan_en`` slack is known only to be no worse
than the mode's. B0 was not rebuilt on the new A0 layout of the top. Of ``make bad_inputs``,
the floorplan, flow gate and flat timing cases were run, and each failed its check. At the
top each flow gate case also shows the listed setup miss, because a case is judged with no
listed miss.

Partition clock lag
-------------------

With the partition of the per-bank rule 2, whose clock tree is about 40 ps shorter (view
latency 202 to 258 ps at SS, against 242 to 302 before), the top on the old grid missed the same
ends by 12.4 ps (``u_part0/core_req_valid[0]``, 16 ends). A top-level report of that build
showed the core outputs of the partitions at +85 ps and the links at +278 ps or more, with hold
at the core inputs +32 ps at FF. The core inputs reach the partition pins 35 ps after their
budget, through the edge channel and the port buffer, and the derates widen the gap between the
top's mean arrival, which times them, and the partitions' registers. The tree builder balances
each partition pin on its view's insertion delay only, so the clock stage now puts a
``BUFx2_ASAP7_75t_SL`` in front of each partition's clock pin, which clocks the partition's
registers about 20 ps later at SS (offsets from the top's mean after the tree +26.6 to +29.0 ps at
SS, against +13.6 to +14.8 ps without it).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - top, flow finish report
     - without the lag (commit ce2b43b's partition, old grid)
     - with the lag (grid within M7)
   * - setup at SS
     - -12.42 ps, 16 ends
     - +11.55 ps
   * - hold at FF
     - +10.61 ps
     - +11.30 ps
   * - ``scan_en`` in ``shift``, setup SS / hold FF
     - not timed
     - +4342.99 / +28.21 ps

The pending row of the miss was taken out.
