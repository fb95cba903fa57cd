R06: group clock tree, routing and the first whole runs of both levels
======================================================================

Built from commit 9cc2222 with ``make group-final`` and ``make
group-flat-timing`` (group layout about 3 minutes on 8 threads, its GDS
2.5 minutes, each flat timing session about a minute), then judged with
``signoff run`` whole at both levels: the tile with ``--record``, again
without it after the pending row for the record went, and the group with
``--record`` (62 minutes, most of it DRC).

The group's own tree starts at the north-edge ``core_clk`` pin, runs a
hand-placed spine of SLVT buffers and taps, and builds the trees below the
taps with the tree builder, timing each tap against the tile's insertion
from its routed views. The stations come 40 to 54 ps after their tiles'
ingress registers at SS, as the plan budgets, but only 24 to 28 ps after
them at FF, where all the tree's delays shrink; hold at FF still closes flat.

Tile, whole run::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed   (17828 markers in 12 rules that stock blocks break)
    PASS  lvs          7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS agu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Group, whole run::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.5424 % (at most 1.5), 24.8 mV at u_tile2 (461.106, 241.197)
    FAIL  drc          2 of 6 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: agu_tile is not drawn as in its library
    FAIL  lvs          1 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL agu_group (not signed off): 25 passed; failed: structure, ir, drc, lvs

Causes and fixes, each landed before the next run:

- The GDS merge lost 340,000 of each tile's 735,757 instances (commit
  46973fe), which failed lvs and drc on ``agu_tile``, and also gave the
  latch-up, M1 area and M2 corner markers that drc found, all inside the
  tiles.
- The AXI byte-offset address bits are never read; they are now listed
  with their reason.
- The drop: the command loads each tile with its own run's 64.8 mW, which
  enters the group's grid through the tile's M6 supply pins near the tile's
  middle. The largest currents, 8 to 9.4 mA, ran along M8 to that column
  and down through M7. M8 and M9 carry only the supply and now stand at half
  the pitch (10.8 um).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - group
   * - setup slack, func, SS (own views)
     - +64.5 ps
     - +26.0 ps
   * - hold slack, FF (own views)
     - +9.1 ps
     - +9.4 ps
   * - flat setup, func SS
     - 
     - +10.4 ps
   * - flat hold, FF
     - 
     - +0.6 ps
   * - insertion, core_clk, SS
     - 192 ps
     - 393.7 to 458.3 ps (flat)
   * - skew with port registers, SS and FF
     - 16.1 ps
     - 64.6 and 42.5 ps (flat)
   * - power, workload
     - 64.8 mW
     - 534.2 mW with the eight tiles
   * - hold buffers, share of cell area
     - 5.5%
     - 14.8% of its own, 6.2% of the block's
