Partition placed timing: write data to the far banks
====================================================

The first placement of the 16-bank partition (four columns of banks, ideal clock, slow corner,
scan flip-flops, 5% derates, 10% on the SRAMs, 25 ps of uncertainty) missed by 77.1 ps, TNS
-1,555.7 ps. Of the 400 worst endpoints, 92 failed, in these groups::

    endpoints  worst     from                               to
    23         -77.1 ps  g_port[*].u_port.read_q            g_bank[*].u_bank.u_sram.u_macro/wd_in
    11         -49.6 ps  g_port[*].u_port.read_q            g_bank[*].u_bank.rmw_wdata_q
    49         -40.4 ps  u_pending.tail_q                   g_bank[*].u_bank.u_sram.u_macro/wd_in

The worst path took 11 gates (354 ps) to select the write data in the crossbar and the bank,
then about 450 ps of wire and repeaters to the far banks, against a required time of 739 ps at
the SRAM (50 ps of setup and the 10% derate).

The RTL was changed at the cause, with the bench cycle for cycle unchanged:

- the store candidate is chosen a cycle ahead from each port's next head, so the write data no
  longer waits for the round robin;
- each bank selects its data by the candidate's bank and its own registered ready flag instead
  of the grant;
- the pending table's and the up-link queue's full flags are the AND of their valid bits, not a
  pointer look-up;
- the forwarded queue's head token and row are registers;
- the core port became a head register and a skid register, without a read-pointer multiplexer.

==============================================  ==========  ==========
run                                             WNS (ps)    TNS (ps)
==============================================  ==========  ==========
first RTL, four columns                         -77.1       -1,555.7
changed RTL, turned banks, no setup repair      -22.1       -71.1
changed RTL, split columns, with setup repair   +23.5       0
make run of the CI flow (split columns)         +27.8       0
==============================================  ==========  ==========

With global-route parasitics the same paths still miss: -133.4 ps on the split columns before
any repair on the global routes. One round of setup repair on the global routes followed by a
fresh global route brought the trial route to +2.1 ps, and the detailed route to +11.3 ps (see
the partition route record). Registering the write data beside each bank was looked at and not
made: a full store would then hold its bank for a second cycle, which changes the bank
arbitration that the specification gives, and would recover only 60 to 90 ps of the 133.
