First whole sign-off run of the partition
=========================================

``signoff run signoff/spm_partition.toml -j 8`` ran on the partition built through make at
commit d1af087 (GDS and views of 10:25 to 10:28), in 42 minutes. It ended in SIGNOFF FAIL:
26 checks passed, two failed, and frozen, antenna, rebuilt, levels, goals and faults had
nothing to judge. Report lines::

    FAIL  routing      4 of 5 items passed, 1912 s
            fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: _011084_ and
            inst:g_bank[0].u_bank.u_sram.u_macro at 17.572 164.256 um, _011276_ and
            inst:g_bank[3].u_bank.u_sram.u_macro at 33.222 164.256 um, ...
    ERROR record       0 of 1 items passed, 0 s
    figures: ... synth_cells=53572 die_area_um2=30905 core_area_um2=30228 cell_area_um2=9655.4
             wire_length_um=6.0967e+05 power_mw=138.76 period_ns=0.8138
             setup_slack_ns=0.028805 hold_slack_ns=0.008477 ...
    SIGNOFF FAIL spm_partition (not signed off): 26 passed; failed: routing, record

==========================  ========================================================
check                       result
==========================  ========================================================
slack (36 items)            pass: setup +28.8 ps, hold +8.5 ps over modes and corners
clocks, electrical, sdc     pass
constrained, exceptions     pass
lvs, drc, grid, macros      pass (the SRAMs have no layout: taken as their LEF pins)
equiv, rtl, structure       pass (scan_en held at 0)
crossings                   pass
bench, gatesim, coverage    pass
mutants                     pass
power, ir                   pass, 138.76 mW on the workload
routing                     fail: 4 M4 spacing markers at the north banks' lower edge
record                      fail: no runs/signoff.csv yet
==========================  ========================================================

The four markers are wires that pass the lower edge of the north banks of columns 0, 1, 2 and
one more at y 164.256 um, where stacked banks abut with no gap; a halo between stacked banks is
the planned fix. The record file is written once a whole run passes. Both items stand in
signoff/pending. An earlier attempt at 10:22 was stopped, because the partition's layout was
rewritten while it ran. The top has not had a whole run.
