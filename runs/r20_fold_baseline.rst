R20: the folded design before any clock gate
============================================

``make signoff SIGNOFF_RECORD=1`` on a fresh clone of commit e73e89e, with
an empty build folder and an empty home, on 8 threads. The commit has ECO 1
folded into ``rtl/``, ``tb/`` and ``model/``, the ECO's own configuration
and stage retired, the locked limits with the power goals, and the two
power goals listed in ``signoff/pending``. It built the tile and the group
from RTL to GDS with the release flow, ran both whole sign-offs, then flat
timing, the block targets, scan shift, the four-state runs, the idle power
script at both levels and the hand-off views. It took 3,792 s (63 min).
This is the layout from which revision B's power is measured.

::

   SIGNOFF OPEN agu_tile (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN agu_group (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   func SS setup: WNS 44.6 ps, TNS 0.0 ps, 0 endpoints failing
   func FF hold: WNS 10.1 ps, TNS 0.0 ps, 0 endpoints failing
   shift SS setup: WNS 737.4 ps, TNS 0.0 ps, 0 endpoints failing
   targets met: 27 of 27, checks that could not run: 0
   scan shift: 6 chains, 4652 flops, 0 failing
   scan shift: 52 chains, 40782 flops, 0 failing
   reset x: 28 control outputs known after reset, 0 unknown
   idle power agu_tile: total 39.252 mW, clock 2.767, sequential 5.443, combinational 0.034, macro 31.008, pad 0.000, leakage 1.442 mW, ...
   idle power agu_group: total 320.410 mW, clock 25.158, sequential 46.877, combinational 0.307, macro 248.060, pad 0.000, leakage 11.524 mW, ...
   make signoff: 11 passed, 0 failed

Only the power goals fail, and both are pending. The group's ``levels``
check is open because the tile's run is open, and it closes with the
tile's. Every other check passed at both levels, the bench, coverage,
mutants, equivalence, timing, DRC and LVS included.

The tile's RTL, constraints and flow are those of release 1.1, and its
layout is the same file: ``final.def`` and ``final.v`` have the SHA-256 of
R19's. Every tile figure equals R19's. The group is laid out afresh from
the folded RTL by its own flow, where release 1.1 placed 11 cells into the
release 1.0 database.

Power at the workload
---------------------

The sign-off command's power at TT over the workload's full-rate exchange
(9,158.5 to 9,645.5 ns of the group bench, and the tile bench's workload
run). ``make power-breakdown`` gives the SRAM kinds from the tile run's
instance table. The group's ``power_mw`` counts each tile at its own run's
64.83 mW.

===================================  ==========  ===========
figure, mW                           tile        group
===================================  ==========  ===========
``power_mw``                         64.83       533.59
clock network                        2.70        2.97
sequential                           6.40        5.32
combinational                        2.65        6.65
macro                                53.08       518.66
leakage (in the groups above)        1.44        0.005
===================================  ==========  ===========

=========================  =====  ==============  =========  ========  ======  ======
SRAM kind, tile            count  clock energy    switching  leakage   stated  total
=========================  =====  ==============  =========  ========  ======  ======
``fakeram_256x64``         8      21.64           0.05       1.03      16.00   38.72
``fakeram7_128x64``        2      5.38            0.00       0.26      2.40    8.04
``fakeram7_64x256``        1      2.69            0.00       0.13      3.50    6.32
=========================  =====  ==============  =========  ========  ======  ======

The kit's views charge each macro 2.69 mW of clock energy at 1.0 GHz
whatever ``ce_in`` does, which is 29.7 mW of the tile's 64.83 mW. The
stated powers come from the specification's drop figures, which the
limits give under ``[power]``, and do not follow the activity. The tile
goal of 51.4 mW needs 13.4 mW of it back. The SRAM figures rest on the
kit's typical-only views and are estimates.

Idle power
----------

The project's idle power script, the same on release 1.1's routed netlists
(R19's layouts, the ECO's group) and on this run's:

=====================  ==========  ===========
idle power at TT, mW   tile        group
=====================  ==========  ===========
release 1.1 (R19)      39.25       320.40
folded (R20)           39.25       320.41
=====================  ==========  ===========

Of the group's 320.41 mW, 248.06 mW is the 88 SRAMs (236.72 mW of it clock
energy), 46.88 mW the registers, mostly their clock pins, and 25.16 mW the
clock network of both levels. The target of revision B, 40% under release
1.1, is 192.2 mW for the group.

Group figures that moved
------------------------

Against R19's ECO layout, from the group's whole run and the block targets:

=====================================  ==============  ==============
figure                                 R19, ECO 1      R20, folded
=====================================  ==============  ==============
setup slack, SS, on the tile's views   +42.9 ps        +66.9 ps
hold slack, FF, on the tile's views    +6.2 ps         +4.3 ps
flat setup, func SS                    +29.7 ps        +44.6 ps
flat hold, func FF                     +10.1 ps        +10.1 ps
core_clk insertion, SS and FF          427.3, 280.0    425.0, 277.2
core_clk skew, SS and FF               77.4, 44.9      69.2, 36.9
cfg_clk insertion, SS                  471.1 ps        486.2 ps
hold buffers, own cells                8.14%           7.51%
cell area, own cells                   2,629.1 um2     2,588.3 um2
wire length                            616,828 um      620,499 um
static drop, worst rail                0.70%           0.64%
=====================================  ==============  ==============

The group's hold on the tile's views fell from +6.2 to +4.3 ps. It is met,
and flat timing, which reads the tile's netlist and parasitics, has no hold
under +10.1 ps. The cause found in R15 and R18 still stands: the group flow
repairs input hold with both corners loaded, which reads the reference pin
late at FF. Revision B moves that repair to a session with the fast corner
alone.

Mutants were 29 of 30 and 20 of 20 at the tile (survivor 25) and 30 of 30
and 19 of 20 at the group (survivor 105), as in R19. The records of both
levels were renewed from this run (``--record``), so its own record checks
compared nothing.

What was not done
-----------------

- The deck ran on the windows that the sign-off command draws (480 of the
  group's 2,400), as in every run.
- No run compared against the renewed records.

What followed
-------------

``make handoff-check``, run afterwards in the same folder, failed: the
group's LEF differed from release 1.1's in 709 of its 1,946 signal pins,
all within their edge regions (the AXI4-Lite port, the ingress, the resets,
``sync_req`` and the scan ports). Outline, supply pins and obstructions
were equal. The pins stage placed the ports with the pin placer inside
their regions, and the placer's order follows the netlist, which the fold
changed. The group's abstract is already with chip integration, so
f84c37b places every signal pin from a table written from release 1.1's
hand-off LEF, and the scan stitch keeps the top's chain ports where the
table puts them. On the folded group the LEF is then byte-equal to release
1.1's. R21 repeats this run on that commit, and its layout, not this one,
is revision B's baseline.
