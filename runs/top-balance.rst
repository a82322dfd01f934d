Flat timing, the core inputs and the top's clock balance
========================================================

The files of commit 65f0269, built again through make on a new machine, gave the same layouts as
before: the partition met setup by 8.1 ps at SS and hold by 10.1 ps at FF with 4 router markers,
and the top, with two buffers in front of each partition's clock pin, met setup by 16.0 ps and hold
by 4.3 ps. Flat timing of that build across both levels failed in both modes::

    flat func slow setup_wns -3.29 setup_tns -41.97 setup_failing 29 hold_wns 12.42 ...
    flat func fast setup_wns 198.36 ... hold_wns -10.53 hold_tns -10.68 hold_failing 2

    Startpoint: core_req_valid[13] (input port clocked by clk)
    Endpoint: u_part3/g_port[1].u_port.skid_wdata_q[36]$_DFFE_PP_
       553.98 ^ u_part3/u_dn_dist.in_data_q[20]$_DFF_P_/CLK   (the mean arrival, late)
       ...
        -3.29   slack (VIOLATED)
    Startpoint: spare_tile_15_33   Endpoint: scan_out[8]   -10.53 slack (VIOLATED)

Causes:

- Flat timing takes the mean over every register of both levels, and the partitions' registers
  outnumber the top's four to one. With the partitions clocked about 80 ps after the top's own
  registers, that mean moved late, and the top's outputs, timed from it, missed hold.
- The core inputs' paths launch at the mean arrival, which now lies on a partition register, and
  end in a partition. Their clock paths share the top's tree but get no reconvergence credit
  against the port's reference, so OCV on that tree took 33 ps that the partition alone does not
  see, and the partition's +8.1 ps became -3.3 ps.
- The partition's core inputs carried four hold buffers on the worst path, about 180 ps at SS,
  one of them a BUFx2 driving 18 loads. On the routed partition the hold slack through them at
  FF was still 22 to 65 ps, well above the 35 ps margin that the core inputs' SDC already holds.

A first try repaired the core inputs 40 ps beyond their budget from the placement on. It moved
the placement, and the far banks' write data fell to -157.1 ps on global routes, past the 5% gate,
so it stopped there. The fix went to the ECO stage on the routed partition instead, which
leaves the placement as it is: the core inputs are timed 40 ps late, and each hold buffer on a
path that misses that goes while 15 ps of hold slack stays through it. It took out 13 and kept 34,
and the core inputs closed at +34.5 ps against their budget.

The top then dropped its two buffers in front of each partition's clock pin. The partitions'
registers came 24 to 35 ps after the top's mean, inside the 40.7 ps window, but the new tree left
the through-bus registers behind their clock gates 46 to 51 ps late at SS, 576 of them outside the
window. Hanging the leaf buffers under the gate anew, three rounds of moves each loaded the others'
nets, and the leaves ended between -42 and +36 ps after a quarter of an hour, so that run was
stopped. Hanging the first stage's clock gate instead, on the tree net near it that brings its
registers nearest the mean, took that gate from +46.3 to -1.5 ps in one move.

=========================================  ===================  ===================
figure                                     commit 65f0269       commit dac0b45
=========================================  ===================  ===================
partition, setup at SS, flow               +8.1 ps              +12.1 ps
partition, core inputs' setup, flow        +8.1 ps              +34.5 ps
partition, hold at FF, flow                +10.1 ps             +10.1 ps
top, setup at SS, flow                     +16.0 ps             +19.3 ps
top, hold at FF, flow                      +4.3 ps              +8.4 ps
top, port registers from the mean, SS      14.9 ps              10.2 ps
partitions' registers from the top's mean  +76 to +83 ps        +24 to +33 ps
flat, setup at SS, both modes              -3.3 ps              +19.3 ps
flat, hold at FF, both modes               -10.5 ps             +7.4 ps
=========================================  ===================  ===================

The partition's equivalence proof, scan shift and reset simulations and spare-cell check passed
on the ECO's netlist; at the top the same checks and the port check passed on the new build.
