R26: release 2.1
================

``make release`` on a fresh clone of 038219d, with an empty build folder
and an empty home, on 8 threads, in a folder beside the project so that the
lock is compared. It builds the tile and the group from RTL to GDS, runs
each level's whole sign-off under the command's release bars (``signoff run
--release``, in ``build/signoff/release_agu_tile`` and
``build/signoff/release_agu_group``), and then ``make signoff`` without
``SIGNOFF_RECORD``: both whole runs again, whose ``record`` check compares
each level with ``runs/signoff.csv``, and the project's scripts. ``make
handoff-check`` followed in the same folder.

Verdicts::

   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   func SS setup: WNS 27.8 ps, TNS 0.0 ps, 0 endpoints failing
   func FF hold: WNS 8.4 ps, TNS 0.0 ps, 0 endpoints failing
   shift SS setup: WNS 738.7 ps, TNS 0.0 ps, 0 endpoints failing
   shift FF hold: WNS 8.4 ps, TNS 0.0 ps, 0 endpoints failing
   targets met: 27 of 27, checks that could not run: 0
   scan shift: 6 chains, 4652 flops, 0 failing
   scan shift: 52 chains, 40785 flops, 0 failing
   reset x: 28 control outputs known after reset, 0 unknown
   idle power agu_tile: total 6.944 mW, ...
   idle power agu_group: total 62.087 mW, ...
   make signoff: 11 passed, 0 failed
   make release: 3 passed, 0 failed
   handoff-check: the group's and the tile's LEFs equal release 1.1's

The first two lines are the release bars, the next two ``make signoff``'s
whole runs. ``make release`` took 6,520 s (1 h 48 min 40 s).

The group's record check passed its 20 items against the figures that
038219d renewed, and the tile's its 16 against release 2.0's. ``final.def``
of each level is equal file for file to R25's last layouts in the main
build folder, so R25's figures are this release's. The group's mutants
left survivor 111 and the tile's 26 and 104, as in release 2.0.

======================================  ====================  ====================
figure                                  tile                  group
======================================  ====================  ====================
``power_mw`` at the workload, TT        42.34 mW (goal 51.4)  353.67 mW (goal 426.8)
setup at SS, hold at FF, own run        +33.0, +8.9 ps        +46.8, +5.9 ps
static drop, VDD and VSS                0.40%, 0.38%          0.56%, 0.53%
coverage, lines and branches            100%, 99.2%           99.4%, 97.4%
mutants, all and control                29 of 30, 19 of 20    30 of 30, 19 of 20
cell area, own cells                    4,576.7 um2           2,652.2 um2
wire length                             253,100 um            635,363 um
======================================  ====================  ====================

A CI trial of 038219d ran beside the release run at a lower priority and
ended ``ci: 10 passed, 0 failed`` in 17 min 46 s (``runs/runs.rst``).
