R21: revision B's baseline, the folded design with the group's pins frozen
==========================================================================

``make signoff SIGNOFF_RECORD=1`` on a fresh clone of commit f84c37b, with
an empty build folder and an empty home, on 8 threads, then ``make
handoff-check`` in the same folder. The commit is R20's with the group's
signal pins placed from the table written from release 1.1's hand-off LEF.
It built both levels from RTL to GDS, ran both whole sign-offs, flat
timing, the block targets, scan shift, the four-state runs, the idle power
script and the hand-off views. ``make signoff`` took 3,745 s (62 min 25 s).
This layout is the one from which revision B's power is measured. No clock
is gated in it.

::

   SIGNOFF OPEN agu_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN agu_group (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   func SS setup: WNS 49.6 ps, TNS 0.0 ps, 0 endpoints failing
   func FF hold: WNS 10.1 ps, TNS 0.0 ps, 0 endpoints failing
   shift SS setup: WNS 742.3 ps, TNS 0.0 ps, 0 endpoints failing
   shift FF hold: WNS 10.1 ps, TNS 0.0 ps, 0 endpoints failing
   targets met: 27 of 27, checks that could not run: 0
   scan shift: 6 chains, 4652 flops, 0 failing
   scan shift: 52 chains, 40782 flops, 0 failing
   reset x: 28 control outputs known after reset, 0 unknown
   idle power agu_tile: total 39.252 mW, clock 2.767, sequential 5.443, combinational 0.034, macro 31.008, pad 0.000, leakage 1.442 mW, ...
   idle power agu_group: total 320.240 mW, clock 25.033, sequential 46.877, combinational 0.268, macro 248.060, pad 0.000, leakage 11.525 mW, ...
   make signoff: 11 passed, 0 failed
   handoff-check: the group's LEF equals release 1.1's

Only the power goals fail, and both stand in ``signoff/pending``. The
group's ``levels`` check is open because the tile's run is open. Every
other check passed at both levels, the bench, coverage, mutants,
equivalence, timing, DRC and LVS included. The tile's layout is the same
file as R19's and R20's (``final.def`` and ``final.v`` equal), so every
tile figure is R19's.

Power at the workload
---------------------

The sign-off command's power at TT over the workload's full-rate exchange.
``make power-breakdown`` gives the SRAM kinds from the tile run's instance
table. The group's ``power_mw`` counts each tile at its own run's 64.83 mW,
as macro power.

===================================  ==========  ===========
figure, mW                           tile        group
===================================  ==========  ===========
``power_mw``                         64.83       533.37
clock network                        2.70        2.83
sequential                           6.40        5.32
combinational                        2.65        6.55
macro                                53.08       518.66
leakage (in the groups above)        1.44        0.006
===================================  ==========  ===========

=========================  =====  ==============  =========  ========  ======  ======
SRAM kind, tile, mW        count  clock energy    switching  leakage   stated  total
=========================  =====  ==============  =========  ========  ======  ======
``fakeram_256x64``         8      21.64           0.05       1.03      16.00   38.72
``fakeram7_128x64``        2      5.38            0.00       0.26      2.40    8.04
``fakeram7_64x256``        1      2.69            0.00       0.13      3.50    6.32
=========================  =====  ==============  =========  ========  ======  ======

The kit's views charge each macro 2.69 mW of clock energy at 1.0 GHz
whatever ``ce_in`` does, 29.7 mW of the tile's 64.83 mW. The stated powers
are the specification's drop figures under ``[power]`` in the limits and do
not follow the activity. The tile goal of 51.4 mW needs 13.4 mW back. The
SRAM figures rest on the kit's typical-only views and are estimates.

Idle power
----------

The project's idle power script on release 1.1's routed netlists (R19's
tile and ECO layout) and on this run's:

=====================  ==========  ===========
idle power at TT, mW   tile        group
=====================  ==========  ===========
release 1.1 (R19)      39.25       320.40
baseline (R21)         39.25       320.24
=====================  ==========  ===========

Of the group's 320.24 mW, 248.06 mW is the 88 SRAMs (236.72 mW of it clock
energy), 46.88 mW the registers, mostly at their clock pins, and 25.03 mW
the clock network of both levels. Revision B's aim, 40% under release 1.1,
is 192.2 mW for the group.

Group figures that moved
------------------------

From the group's whole run and the block targets, against R19's ECO layout
and R20's layout with the pins that the placer chose:

=====================================  ==============  ==============  ==============
figure                                 R19, ECO 1      R20             R21
=====================================  ==============  ==============  ==============
setup slack, SS, on the tile's views   +42.9 ps        +66.9 ps        +56.1 ps
hold slack, FF, on the tile's views    +6.2 ps         +4.3 ps         +13.5 ps
flat setup, func SS                    +29.7 ps        +44.6 ps        +49.6 ps
flat hold, func FF                     +10.1 ps        +10.1 ps        +10.1 ps
core_clk insertion, SS and FF          427.3, 280.0    425.0, 277.2    417.1, 271.1
core_clk skew, SS and FF               77.4, 44.9      69.2, 36.9      70.2, 38.4
cfg_clk insertion, SS and FF           471.1, 303.0    486.2, 309.3    496.6, 315.0
cfg_clk skew, SS and FF                11.9, 6.2       9.3, 4.0        7.5, 4.9
hold buffers, own cells                8.14%           7.51%           7.71%
hold buffers, block                    5.66%           5.62%           5.63%
cell area, own cells                   2,629.1 um2     2,588.3 um2     2,558.4 um2
wire length                            616,828 um      620,499 um      598,950 um
static drop, worst rail                0.70%           0.64%           0.82%
power at the workload                  533.6 mW        533.6 mW        533.4 mW
=====================================  ==============  ==============  ==============

The group's least hold on the tile's views is now +13.5 ps at FF, on a scan
link in station 3, and the read-port input ``rd2_req_addr[0]`` that held
+6.2 ps in R18 and R19 is no longer the least. The cause found in R15
still stands in the flow, which repairs input hold with both corners
loaded; revision B moves that repair to a session with the fast corner
alone. The worst setup on the views is ``xin_data[168]`` into the ingress
port register (+56.1 ps at SS). The static drop rose to 0.82% of the
group's 1.5% share with the frozen pins, and is not traced further.

Mutants were 29 of 30 and 20 of 20 at the tile (survivor 25) and 30 of 30
and 19 of 20 at the group (survivor 105), as in R19. Coverage of the group
is 99.4% of lines and 97.9% of branches. Both records were renewed from
this run (``--record``), so its own record checks compared nothing.

What was not done
-----------------

- The deck ran on the windows that the sign-off command draws (480 of the
  group's 2,400), as in every run.
- No run has compared against the renewed records yet.
- The tile's pins are not frozen: its layout is R19's, so its LEF equals
  release 1.1's, but a tile whose netlist changes would have its pins
  placed afresh.
