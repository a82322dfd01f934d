Top sign-off on the redrawn die
===============================

The top of commit 08029b6 (die 418.3 x 460.1 um, the partitions' pin pieces and the top's M6 pairs
over them, spare flip-flops near ungated registers) went to ``signoff run
signoff/khulna_spm.toml -j 8 --record`` three times.

The first run stopped itself on LVS::

    FAIL  lvs   fail gds/cells: 340940 cells differ between the GDS and the database

Two of the flow's own top builds had overlapped, and the GDS had been streamed from the DEF of
the earlier one. The GDS was streamed again from the final DEF, its fillers counted against the
DEF's (964,084 each), and the run started again. The second run was stopped when the tree step
changed (commit 08029b6), which left the database the same byte for byte.

The third run started at 23:56 and had not ended when this record was written, at 01:30. Its
timing audit (clocks, sdc, constrained, exceptions) was at port 852 of 3,741 of its second pass
in the functional mode, slower than the first audit's 91 minutes because three other runs shared
the machine, and it was at port 1,356 at 01:37, when the session ended the run. The checks it had
judged:

===============  =========================================================================
check            result
===============  =========================================================================
lock, design,    pass
size, structure
bench, coverage  pass
equiv, rtl       pass
gatesim          pass
mutants          pass (survivors 3, 26 and 90, as before)
grid, placement  pass
macros           pass
crossings        pass
parasitics       pass
slack            pass, 39 of 39 items, both modes, SS, TT and FF
corners          pass
power            pass
lvs              pass, 7 of 7 items
electrical       open on the listed port-buffer tool row alone
ir               0.58% on VDD, 0.72% on VSS, both items passed; the check failed on the
                 pending row that the run read at its start, since removed
drc              395 of the die's 1,974 windows, no error beyond the stock rules (281,538
                 stock markers); failed on its pending row in the same way
===============  =========================================================================

With the partition's own 0.25%, the two levels' drops add to 0.83% on VDD and 0.97% on VSS,
against 3%. The same check read 4.99% and 4.44% on the build of commit dac0b45
(runs/top-ir.rst). The pending rows of ir, drc and clocks were removed during the run, so even a
clean end of this run would have failed on them; the next whole run reads the list without them.
