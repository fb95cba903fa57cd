R19: release 1.1
================

``make release`` on a fresh clone of commit 8bc4434, the release commit,
with an empty build folder and an empty home, on 8 threads. It built the
tile from RTL to GDS and ran its whole sign-off under the command's release
bars (``signoff run --release``, in ``build/signoff/release_agu_tile``),
built the release 1.0 group from RTL to GDS with its own unchanged flow and
ran its whole sign-off under the same bars, then ran ECO 1 on that group's
routed database (``make eco-final``) and the ECO configuration's whole
sign-off under the same bars. Then ``make signoff`` without
``SIGNOFF_RECORD`` ran all three whole runs again, whose ``record`` check
compared each configuration with ``runs/signoff.csv``, and the project's
scripts on both groups. It took 3 h 23 min 30 s.

Verdicts::

   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS agu_group_eco1: 31 passed; not applicable: antenna, rebuilt, faults   (--release)
   agu_tile: SIGNOFF PASS
   agu_group: SIGNOFF PASS
   agu_group_eco1: SIGNOFF PASS
   make signoff: 15 passed, 0 failed
   make release: 4 passed, 0 failed

The first three lines are the release-bar runs. The next four close
``make signoff``, whose whole runs gave the same three verdict lines as
the release runs, with the same counts.

The ECO configuration ran 31 checks, one more than the group, since its
``frozen`` check has a start database. Under the release bars its record
check compared its 18 figures with R18's rows, every one equal, and its
goals were cells moved 0, removed 0, added 11 and nets rerouted 39. The
release 1.0 group's figures equal R16's and R17's, and its record check
passed its 20 items, so the ECO left the release group as it was. In all
four group runs the mutants were 30 of 30 and 19 of 20 control, with 105
surviving as in release 1.0.

Both whole runs of each configuration took the bench of 932a09d, the one
that R18's whole ECO run did not take, so this is the first whole run of
the ECO with its final bench.

The project's scripts in ``make signoff`` gave R18's figures:

===========================================  ====================  ======================
script                                       release 1.0 group     ECO 1 group
===========================================  ====================  ======================
flat setup, func SS                          +30.8 ps              +29.7 ps
flat hold, func SS and FF                    +30.3, +10.1 ps       +30.3, +10.1 ps
flat setup, shift SS                         +735.1 ps             +735.1 ps
insertion core_clk, func SS and FF           427.1, 280.0 ps       427.3, 280.0 ps
insertion cfg_clk, func SS and FF            470.4, 303.0 ps       471.1, 303.0 ps
skew core_clk, func SS and FF                77.4, 44.9 ps         77.4, 44.9 ps
skew cfg_clk, func SS and FF                 11.3, 6.2 ps          11.9, 6.2 ps
hold buffers, own cells and block            8.15%, 5.66%          8.14%, 5.66%
block targets                                27 of 27              27 of 27
scan shift                                   52 chains, 40,780     52 chains, 40,782
                                             flops, 0 failing      flops, 0 failing
four-state reset                             28 known, 0 unknown   28 known, 0 unknown
===========================================  ====================  ======================

``make eco-paths`` read the worst setup slack through the new cells as
+224.6 ps at SS and the worst hold slack as +25.2 ps at FF, as in R18. The
tile's scan shift passed 6 chains of 4,652 flops, and its four-state run
found 6 control outputs known and 0 unknown. ``make handoff`` wrote the views
from the ECO's database. ``make handoff-check``, run in the same folder after
the release, is not part of ``make release``. It passed and found the
group's LEF equal to the one written from the release 1.0 database.

What was not done
-----------------

- The deck ran on the windows that the sign-off command draws, as in every
  run.
- The ECO bench's bad copies (``make eco-bench-fails``) run outside
  ``make release``. They ran at 517b83b, which adds three of them, and all
  20 failed as they must.
