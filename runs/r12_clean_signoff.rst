R12: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_RECORD=1`` on a fresh clone of commit 1be6abe, with an
empty build folder, on 8 threads. It built the tile from RTL to GDS, ran the
tile's whole sign-off, built the group from RTL to GDS with the tile's views
and GDS, ran the group's whole sign-off, and then flat timing, the block
targets, scan shift, four-state reset and the hand-off views. It took 2 h
20 min: the tile's run 25 minutes, the group's 92 (DRC 90 of them, on 480 of
the die's 2,400 windows).

::

    SIGNOFF PASS agu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 5404 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  ir           2 of 2 items passed, 2457 s
    SIGNOFF PASS agu_group: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets met: 25 of 25, checks that could not run: 0
    scan shift: 52 chains, 40780 flops, 0 failing
    reset x: 28 control outputs known after reset, 0 unknown
    agu_tile: SIGNOFF PASS
    agu_group: SIGNOFF PASS
    make signoff: 9 passed, 0 failed

Both whole runs wrote their figures to ``runs/signoff.csv`` (``--record``),
so their own ``record`` check had nothing to compare. The tile's figures
came out equal to those recorded from R06, and the group's are those of R10
and R11: setup +14.7 ps at SS and hold +10.4 ps at FF on the tile's views,
power 533.8 mW with each tile at 64.83 mW, and a drop of 0.638% on VDD and
0.59% on VSS. Flat timing, the targets, the scan and reset runs gave the
figures of R09 to the tenth of a picosecond (func setup +25.6 ps at SS, hold
+6.2 ps at FF, insertion 465.5 ps, skew 72.1 ps).

The tile's GDS of this build has the same SHA-256 as one streamed from the
working tree's DEF before the run, since the streams no longer write time
stamps. The group's picture in ``doc/`` is this build's.

Not covered by this run: the mutant survivors (tile 25; group 92 and 105)
stand as before and are taken up in the run table's notes, and a later
``make signoff`` without ``SIGNOFF_RECORD`` has not been run to compare
against these figures.

R14: make signoff again, compared with the record
-------------------------------------------------

``make signoff`` without ``SIGNOFF_RECORD``, on a fresh clone of commit
6655016 (R12's record committed), with an empty build folder, on 8 threads,
took 2 h 5 min. Each whole run's ``record`` check now compared its figures
with ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS agu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  drc          3 of 3 items passed, 5080 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    targets met: 25 of 25, checks that could not run: 0
    scan shift: 52 chains, 40780 flops, 0 failing
    make signoff: 9 passed, 0 failed

Flat timing gave R12's figures again (func setup +25.6 ps at SS, hold
+6.2 ps at FF). The group bench's new case (R13) came after this commit, so
this run judged the bench of R12.
