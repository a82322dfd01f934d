First sign-off run of the top
=============================

``signoff run signoff/khulna_spm.toml -j 8`` with every check but drc ran on the top built through
make against the partition with the core inputs' hold margin (the runs table's "top against that
partition", from the files of commit b1bf89a). It printed results for 23 checks
in 31 minutes and was stopped after about 80, once the top had been rebuilt under it, so clocks,
sdc, constrained, exceptions, levels, goals and record were not judged in this run. Report lines::

    FAIL  structure    fail drivers: 3 nets with drivers that can fight not listed under [[allow]]
                       what = "drivers": scan_out[10], scan_out[8], scan_out[9]
    FAIL  crossings    fail unlisted/func: 121 crossings with no [[crossing]] entry: ring_rst_n
                       (asynchronous) to u_ring_reset_sync.second_q (ring_clk), ...
    FAIL  gatesim      0 of 22 items passed: spm_pending.sv:92: Assertion failed in
                       tb_khulna_spm.dut.u_u_part2.u_pending.retire_after_older_writes
    ERROR power, ir    the workload test=workload fails on the final netlist: ring frame
                       c02048004593 matches no command
    FAIL  electrical   fail port_buffers: 2432 ports meet logic with no buffer or pad between:
                       core_req_addr[0], ...
    FAIL  placement    fail legal: check_placement: region placement (3665): hold12988, ...
    FAIL  equiv, rtl   fail outputs: 2 of 1698 outputs differ: fill_out_data[237], ring_out_data[37]
    PASS  lock, size, design, bench, coverage, grid, parasitics, slack (39 items), corners,
          macros, lvs, mutants, routing

===================  ====================================================  ==================
item                 cause                                                 fix
===================  ====================================================  ==================
scan_out drivers     The RTL ties scan_out[10:8] low through one tie cell  the chain's tied
                     and buffers. Stitching destroyed only a tie directly  net goes with
                     on the port's net, so three buffers kept driving      every dead driver
                     nets named like the ports.                            behind it
output differences   The destroyed tie also fed the buffers of two         as above
                     constant outputs, which were left floating. The
                     ring frame that the workload rejected is the same
                     fault seen from the bench.
crossings            The configuration listed none.                        five [[crossing]]
                                                                           entries with reasons
gatesim              The partitions take their reset from the top's        the bench's resets
                     synchronizer. From a random start it held the reset   fall a tenth of a
                     high until the first clock edge, and the partitions'  period after time 0
                     ordering assertion fired on random state.
placement            Hold and repair buffers joined none of the            regions removed
                     fill-stage regions but were placed in them.           after placement
port_buffers         Core ports run across the 4.86 um edge channel,       listed as a tool
                     which has no rows, straight to partition pins that    row; own check
                     buffer them inside the partition. The check counts    port_feedthrough
                     a hardened block's pin as logic.                      stands in
===================  ====================================================  ==================

Slack passed in both modes at every corner, with the top timed by the partition's views. Flat
timing of the same build (``make LEVEL=khulna_spm flat_timing``) gave setup +0.83 ps and hold
+18.59 ps at SS, and hold +8.67 ps at FF, in both modes.
