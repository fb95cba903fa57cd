R09: the group's static drop with the tiles loaded
==================================================

The group's second whole run, on the layouts of commit 28754a3 (M8 and M9
at a 10.8 um pitch, the divider hold, the flow's ingress hold margin), with
``--record``. It was stopped during DRC, once every other check had given
its result, because the drop still failed and the next layout was ready.
Every check that finished passed but ``ir``::

    PASS  structure, equiv, rtl, crossings, gatesim, bench, coverage, mutants
    PASS  slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions
    PASS  placement, macros, grid, routing, lvs, power
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.4593 % (at most 1.5), 17.2 mV at u_tile2 (461.106, 241.197)
            fail drop/VSS: 2.5599 % (at most 1.5), 17.9 mV at u_tile6 (461.106, 69.417)

Halving the M8 and M9 pitch had taken the drop from 3.54% (R06) to 2.46%,
but the currents still came into every tile on one column. The largest, 5.3
to 5.8 mA through each M6 to M7 connection, all lay at x = 640.39 um in tile
3 and at the same place in the other tiles, the middle of the tile's M6
supply straps. The analysis loads a hardened block by putting its power at
the middle of each of its supply shapes, and the tile's LEF gave each strap
as one 174 um shape, so all 93 mA of a tile entered at its middle column,
where the real tile draws it all along its straps.

The same analysis was run again outside the sign-off command, on the
command's own export of the layout with only the eight tiles loaded, first
as it stands and then with each tile supply shape cut into 10.8 um segments
in the database, which covers the same metal:

.. list-table::
   :header-rows: 1

   * - tile supply shapes
     - worst drop, VDD
   * - 24 straps of 174 um
     - 17.2 mV, 2.46%
   * - 408 segments of 10.8 um
     - 1.29 mV, 0.18%

The tile's LEF now gives its supply straps as segments one group M7 pitch
long (commit 08aac7c). The tile's own drop, 0.47% (R06), comes on top of
the group's, against the specification's 3% for both.

Other figures of this layout, from the flow and flat timing: setup +8.9 ps
and hold +3.2 ps on the tile's views; flat setup +25.6 ps at SS and hold
+6.2 ps at FF; 6,143 hold buffers, 18.3% of the group's own cell area and
6.4% of the block's.
