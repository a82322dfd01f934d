Second whole sign-off run of the top
====================================

``signoff run signoff/khulna_spm.toml -j 8 --record`` ran on the top built through make from the
files of commit dac0b45, against the partition of commit 09df935 and its whole run, on a machine
shared with CI and other runs. Report lines::

    FAIL  gatesim      0 of 22 items passed, 692 s
            fail synth/test=workload: fails from seed1, seed3: %Error: spm_pending.sv:92: Assertion
            failed in tb_khulna_spm.dut.u_u_part2.u_pending.retire_after_older_writes
    FAIL  electrical   6 of 13 items passed, 1166 s
            fail slew/func/SS: 54 pins over; worst spare_tile_42_33/SE 2.804 ns (at most 0.32)
            fail port_buffers: 2432 ports meet logic with no buffer or pad between ... [open: tool: ...]
    FAIL  ir           0 of 2 items passed, 2386 s
            fail drop/VDD: 4.9937 % (at most 2), 35 mV at u_part1 (315.612, 325.632)
            fail drop/VSS: 4.4399 % (at most 2), 31.1 mV at u_part0 (79.512, 325.632)
    ERROR sdc, exceptions, clocks, constrained   0 of 1 items passed, 4915 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see .../timing/func/SS/audit.log
    PASS  lock, size, design, structure, bench, coverage, equiv, crossings, rtl, placement,
          grid, parasitics, slack (39 items), corners, macros, power, mutants, lvs, routing
    FAIL  drc          3 of 4 items passed, 5576 s
            fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (136.35, 425.87)
            in khulna_spm, ... and 21 more; stock blocks have none
            note: the deck ran on 352 of the die's 1760 windows; --seed draws others
    OPEN  levels       spm_partition: build/signoff/spm_partition/report.json says OPEN
    SIGNOFF FAIL khulna_spm (not signed off): 20 passed; failed: gatesim, ir, drc, clocks,
             electrical, sdc, constrained, exceptions; open: levels

The run took 93 minutes. Slack passed in both modes at every corner: setup +26.8 ps at SS and
hold +5.3 ps at FF. Power on the workload was 606.0 mW, and coverage 99.4% of lines and 99.3% of
branches.

=================  =========================================================  =================
item               cause                                                      fix
=================  =========================================================  =================
gatesim            From a random start the partitions take their reset from   assertions held
                   the top's synchronizer, whose state could read as          off until the
                   released at the first edge, and the partitions' retire     bench's resets
                   assertion fired at 0 ns.                                   have acted
spare enables      The top's spare flip-flops took the scan_en port's own     spare SE pins
                   net. The enable is held by case analysis, so repair never  join the nearest
                   saw the 54 pins spread over the die.                       enable tree leaf
port_buffers       Listed as a tool row: core ports run straight across the   port_feedthrough
                   edge channel to partition pins.                            stands in
drc                All 24 markers lie inside partitions, 24 to 55 nm inside   open
                   the west edge of banks 14 and 15, where their M4 pins
                   stand. The partition's own run drew none of those
                   windows.
ir                 The spine's own cells drop at most 0.82%. The drop map     open
                   gives each partition one terminal at its centre, where
                   the drop reaches 5%.
timing audit       The audit times every one of the top's 3,741 ports; it     patience 10;
                   had reached 896 of them after an hour on the shared        open
                   machine.
=================  =========================================================  =================

The top was then rebuilt from the files of commit 3e9b389 (the new spare enables) with the new
bench, and ``signoff run signoff/khulna_spm.toml --only bench,coverage,mutants,gatesim,electrical,slack,clocks
-j 3`` ran on it. Bench (15 items), coverage, gatesim (22 items), slack (39 items, setup +11.3 ps
at SS, hold +7.0 ps at FF) and mutants passed; electrical was open on its listed port-buffer item
alone. The mutants were caught 28 of 30 over all modules and 19 of 20 in control logic, with
survivors 3 and 26 (token compares in a bank's head wait) and 90 (a pending entry's
token-return select). That run was stopped in its timing audit for clocks, which could not end
within its hour. A run of clocks, sdc, constrained and exceptions alone with patience 10 followed
and was stopped after 18 minutes, in the audit's first pass over the ports (370 of 3,741), so
that CI could be run on the machine; those four checks stay unjudged at the top.
