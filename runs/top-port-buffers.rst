Core port buffers at the top
============================

Class: sign-off's port-buffer item of the electrical check at the top, in A0 and B0.

Report line
-----------

Every whole sign-off of the top up to release 1.0 (commit 986c01a) gave::

    fail port_buffers: 2432 ports meet logic with no buffer or pad between: core_req_addr[0],
    core_req_addr[100], core_req_addr[101], core_req_addr[102], core_req_addr[103] and 2427 more

Diagnosis
---------

Each core port ran across the 4.86 um edge channel, which held no rows, straight to one
partition pin, and the partition buffers that pin inside. Sign-off reads a hardened block's pin
as logic, so every core port met logic at the top. The item stood as a tool row, with an own
check of the straight connection standing in, and was tried again in six builds with the same
2,432 ports. The channel has room for a band of rows between the die edge and the partitions'
halo, and a buffer there meets the item without the row, within the 25 ps that the partition's
core budget leaves beyond the top's.

Fix
---

Rows 3.564 um wide in each edge channel (x 0.216 to 3.780 um west, 414.504 to 418.068 um east),
an exclusive placement region over them that holds a ``BUFx2`` on every core port and a small
spare group in each 30 um square, and one M5 strap pair of the spine's pattern in each channel
to feed the rails (Core port buffers in the specification). The stage scripts take the spine
from its own rows (``ROW_``); the floorplan check holds the channel rows, the cells in them and
each port's path through its buffer.

Runs
----

All on the top's build against the partition's views of commit 31f1154 (the partition did not
change). Sign-off runs are ``signoff run signoff/khulna_spm.toml --only ...`` with their own
``--out``; flat timing is ``make LEVEL=khulna_spm flat_timing``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - flow finish, SS setup / FF hold
     - flat timing, SS setup / FF hold
     - sign-off
   * - before: release build (commit 986c01a)
     - +5.3 / +8.9 ps
     - +14.3 / +8.1 ps
     - port buffers fail (2,432 ports); setup +10.3, hold +7.7 ps
   * - 1: channel rows and port buffers; the route stage still took the spine from all rows
     - -16.7 / -2.2 ps
     - -11.1 / -2.2 ps
     - electrical 13 of 13 (port buffers pass); setup -14.2 ps (119 through-bus inputs), hold
       -5.5 ps (2 scan paths); clocks 16 of 16 in 2,252 s
   * - 2: spine from its own rows in the route stage
     - -11.8 / +0.8 ps
     - -7.9 / +0.8 ps
     - not run
   * - 3: the SDC read again on the global routes, before repair
     - -1.9 / -2.0 ps
     - -3.7 / -2.0 ps
     - not run
   * - 4: setup and hold repaired on the extracted wires in finish
     - +0.02 / +12.5 ps
     - -1.8 / +5.5 ps
     - not run
   * - 5: that repair on a clk period 10 ps short (commit 65ea15b)
     - +4.5 / +12.5 ps
     - +2.7 / +5.5 ps
     - slack 39 of 39 (setup +5.1, hold +11.8 ps), electrical 13 of 13

In run 1 the route stage found the spine by all rows, now including the channels', so it took the
west partitions for east ones: it blocked M6 and M7 over their inner strips instead of their
outer parts, and it routed the nets between a port buffer and its partition pin as links on M5
and M6. The through-bus inputs then missed setup. Their stage-0 registers take the clock about
75 ps before the register that the port budgets count from, while the hold repair on global
routes put up to ten buffers on each of those inputs; reading the SDC again on the global routes
left the hold buffers at 6,713 against 6,716. The repair on extracted wires closed what was left.

B0 on this A0
-------------

B0's change b, made by the same script on this layout, broke two items that passed on the
release layout: the slew limit at the two gates of the status register's spare group that the
stall feeds (0.401 ns at SS against 0.32 ns), and setup by 2.0 ps from the sequencer's room
register to a crossbar FIFO count (``signoff run signoff/khulna_spm_b0.toml --only slack,electrical``).
The stall's last gate stood in the second group from the entry counts, 44 um from the room
register, whose output then drove 9.8 fF with 129 ps of slew, and it drove the stall about 160 um
alone to the status register's group. The script now takes that gate from the group nearest the
room register (17 um away) and repeats the stall with a spare buffer from the group nearest the
middle of its way. Change b then uses 17 gates and two flip-flops; B0's flow reports setup
+4.9 ps and hold +12.5 ps at the top, with the XOR below M1 against A0 at 0.
