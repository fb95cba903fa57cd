R24: release 2.0
================

``make release`` on fresh clones of the release commits, each with an
empty build folder and an empty home, on 8 threads, in a folder beside the
project so that the lock is compared. ``make release`` builds the tile and
the group from RTL to GDS, runs each level's whole sign-off under the
command's release bars (``signoff run --release``, in
``build/signoff/release_agu_tile`` and ``build/signoff/release_agu_group``),
and then ``make signoff`` without ``SIGNOFF_RECORD``: both whole runs
again, whose ``record`` check compares each level with
``runs/signoff.csv``, and the project's scripts.

First run, at 2d710ba
---------------------

::

   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL agu_group (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   fail cell_area_um2: 2674.4, recorded as 2618.2 (within 52.4)

Every check of both levels passed but the group's record. Its cell area
had been recorded from the group before 7f06ef6, whose wider trunk slew
margin added buffers on the trunk nets, 2.1% of the group's own cell area
against the 2% that the check allows. The group's other 19 figures lay
within it. The run was stopped there. 8a71188 renews the group's placement
figures from the same layout (``signoff run --only placement --record``;
``final.def`` of both levels equal to this run's) and changes nothing else.

Second run, at 8a71188
----------------------

::

   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Both levels passed every check under the release bars, the group's record
check its 20 items. The run then went on to ``make signoff``, the second
half of ``make release``, which was still running when the session that
started it had to end, so it did not finish and ``make release`` has no
closing line at this commit. That half repeats both whole runs without the
release bars and runs the project's scripts; the scripts ran on layouts
equal file for file to these in R23 and all passed there. ``make
handoff-check`` after ``make release`` did not run either.

Figures
-------

The layouts of both runs are equal file for file to each other and to
R23's last layouts (``final.def`` of each level), so the sign-off figures
below hold for both, and the project's scripts' figures are R23's.

======================================  ====================  ====================
figure                                  tile                  group
======================================  ====================  ====================
``power_mw`` at the workload, TT        42.34 mW (goal 51.4)  353.50 mW (goal 426.8)
setup at SS, hold at FF, own run        +33.0, +8.9 ps        +32.8, +8.2 ps
static drop, VDD and VSS                0.40%, 0.38%          0.67%, 0.64%
coverage, lines and branches            100%, 99.2%           99.4%, 97.4%
mutants, all and control                29 of 30, 19 of 20    30 of 30, 19 of 20
cell area, own cells                    4,576.7 um2           2,674.4 um2
wire length                             253,100 um            593,220 um
flat func setup at SS, hold at FF       (R23)                 +11.8, +9.1 ps
core_clk skew at SS and FF, flat        (R23)                 88.8, 43.0 ps
======================================  ====================  ====================

The tile's survivors are 26 and 104 (R22). The group's survivor in both
release runs is 111, the read-data load condition ``started_q`` stuck at 1,
which ``make proof-desc-read`` proves unobservable (R13's 105), and which
the CI set's run of the same RTL proved equivalent.

A CI trial of 2d710ba ran beside the first run at a lower priority and
ended ``ci: 10 passed, 0 failed`` in 19 min 4 s (``runs/runs.rst``).
