Runs
====

Each row is a run that decided something; its record has the paths or
report lines, the diagnosis and the fix. WNS and hold are the worst setup
slack at SS and hold slack at FF, func mode, on each level's own views
unless marked flat. DRC is the detailed router's count; the deck's result
is in each record. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - R01
     - tile
     - before e111f43
     - placement
     - +39.5
     - 0
     - 
     - 
     - 
     - 
   * - R02
     - group
     - before 1069f6f
     - placement
     - +106.0
     - 0
     - +16.7 (ideal clock)
     - 
     - 
     - 
   * - R03
     - tile
     - before a964c1e
     - sign-off timing and layout
     - +64.5
     - 0
     - +9.1
     - 0
     - 0
     - 4,481
   * - R04
     - tile
     - 5d13ce0
     - whole sign-off
     - +64.5
     - 0
     - +9.1
     - 0
     - 0
     - 4,481
   * - R05
     - both
     - 67c1b9d, f864180
     - RTL, bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - R06
     - tile
     - 9cc2222
     - whole sign-off, SIGNOFF PASS
     - +64.5
     - 0
     - +9.1
     - 0
     - 0
     - 4,481
   * - R06
     - group
     - 9cc2222
     - whole sign-off, failed structure, ir, drc, lvs
     - +26.0
     - 0
     - +9.4
     - 0
     - 0
     - 2,822
   * - R07
     - group
     - 05cb8e5 with delay cells
     - final stage, stopped on 9 slew misses
     - +6.1
     - 0
     - +9.6
     - 0
     - 0
     - 2,584
   * - R08
     - group
     - 5c11ad3, c3947e8
     - RTL, bench, mutants, four-state reset
     - 
     - 
     - 
     - 
     - 
     - 
   * - R09
     - group
     - 28754a3
     - whole sign-off, failed ir, stopped in drc
     - +8.9
     - 0
     - +3.2 (flat +6.2)
     - 0
     - 0
     - 2,859
   * - R10
     - group
     - 08aac7c
     - whole sign-off, failed levels
     - +14.7
     - 0
     - +10.4 (flat +6.2)
     - 0
     - 0
     - 2,859
   * - R11
     - both
     - 08aac7c
     - tile whole sign-off again; group levels, power and ir
     - +64.5
     - 0
     - +9.1
     - 0
     - 0
     - 4,481
   * - R12
     - both
     - 1be6abe
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - +14.7 (tile +64.5)
     - 0
     - +10.4 (tile +9.1, flat +6.2)
     - 0
     - 0
     - 2,859
   * - R13
     - both
     - 89732ad, 3dfe873
     - bench, coverage, gatesim and mutants of the group; proofs of two survivors
     - 
     - 
     - 
     - 
     - 
     - 
   * - R14
     - both
     - 6655016
     - make signoff from a clean checkout, record compared, SIGNOFF PASS at both levels
     - +14.7 (tile +64.5)
     - 0
     - +10.4 (tile +9.1, flat +6.2)
     - 0
     - 0
     - 2,859
   * - R15
     - group
     - efd7979
     - final database and flat timing, seven trials on the hold buffers' causes: 2,376 hold buffers, 8.1% of the group's cells
     - flat +30.8
     - 0
     - flat +10.1
     - 0
     - 0
     - 2,627
   * - R16
     - both
     - 87fb513
     - make signoff from a clean checkout, records renewed, SIGNOFF PASS at both levels
     - +42.4 (tile +64.5, flat +30.8)
     - 0
     - +6.5 (tile +9.1, flat +10.1)
     - 0
     - 0
     - 2,627
   * - R17
     - both
     - 53e2efe
     - release 1.0: make release from a clean checkout, release bars and record compared, SIGNOFF PASS at both levels
     - +42.4 (tile +64.5, flat +30.8)
     - 0
     - +6.5 (tile +9.1, flat +10.1)
     - 0
     - 0
     - 2,627
   * - R18
     - ECO 1
     - 932a09d
     - ECO 1 on the release 1.0 group database, whole sign-off of the ECO recorded; frozen, equivalence and goals pass
     - +42.9 (flat +29.7)
     - 0
     - +6.2 (flat +10.1)
     - 0
     - 0
     - 2,629
   * - R19
     - all three
     - 8bc4434
     - release 1.1: make release from a clean checkout, release bars and records compared, SIGNOFF PASS for the tile, the release 1.0 group and ECO 1
     - +42.9 (tile +64.5, flat +29.7)
     - 0
     - +6.2 (tile +9.1, flat +10.1)
     - 0
     - 0
     - 2,629
   * - R20
     - both
     - e73e89e
     - ECO 1 folded, before any clock gate: make signoff from a clean checkout, SIGNOFF OPEN (power goals pending); the group's pins moved
     - +66.9 (tile +64.5, flat +44.6)
     - 0
     - +4.3 (tile +9.1, flat +10.1)
     - 0
     - 0
     - 2,588
   * - R21
     - both
     - f84c37b
     - baseline of revision B: R20 with the group's pins frozen at release 1.1's, make signoff from a clean checkout, SIGNOFF OPEN (power goals pending), LEF equal to release 1.1's
     - +56.1 (tile +64.5, flat +49.6)
     - 0
     - +13.5 (tile +9.1, flat +10.1)
     - 0
     - 0
     - 2,558
   * - R22
     - tile
     - b620cc2
     - mutant survivors of the gated RTL: 26 proven unobservable again, 104 seen at the ports and listed as a bench weakness
     - 
     - 
     - 
     - 
     - 
     - 
   * - R23
     - both
     - 23188d2, e6965f0
     - the gated layouts from the first placement to closure, whole runs of both levels, flat timing, targets 27 of 27; electrical and levels failed and were mended in 7f06ef6 and 2d710ba
     - +28.0 (tile +33.0, flat +11.2)
     - 0
     - +13.5 (tile +8.9, flat +9.1)
     - 0
     - 0
     - 2,618
   * - R24
     - both
     - 2d710ba, 8a71188
     - release 2.0: release bars PASS at both levels at 8a71188 (the first run, at 2d710ba, failed the group's record on cell area); make signoff half cut short by the session's end
     - +32.8 (tile +33.0)
     - 0
     - +8.2 (tile +8.9)
     - 0
     - 0
     - 2,674
   * - R25
     - group
     - cc22e3c to 038219d
     - the reset repair: eight group layouts to the tree fix of 1639c28, whole runs of both levels (the group's with --record; design failed on 13 bench runs, mended in e418af5), flat timing, targets 27 of 27, scan shift, four-state runs, idle power, hand-off
     - +46.8 (tile +33.0, flat +27.8)
     - 0
     - +5.9 (tile +8.9, flat +8.4)
     - 0
     - 0
     - 2,652
   * - R26
     - both
     - 038219d
     - release 2.1: make release from a clean checkout, release bars PASS at both levels, make signoff 11 passed, handoff-check equal to release 1.1
     - +46.8 (tile +33.0, flat +27.8)
     - 0
     - +5.9 (tile +8.9, flat +8.4)
     - 0
     - 0
     - 2,652
   * - CI trial
     - both
     - f864180
     - tile placement, early checks of both levels
     - 
     - 
     - 
     - 
     - 
     - 

The CI trial ran ``.ci/run`` on a clean clone with an empty home in 21 min
33 s: lock, design, bench and mutants passed at both levels, the floorplan
check passed 57 items and failed its deliberate bad case, the synthesized
and placed tile netlists were proved equal to the RTL, and the early checks
of both levels passed.

Three later CI trials ran ``.ci/run`` the same way: at 9cc2222 in 25 min
14 s, at 28754a3 in 24 min 36 s, and at 16ed686 in 23 min 37 s, each ending
with ``ci: 10 passed, 0 failed``. The CI set of these trials also holds
coverage at both levels and the target script's bad cases, and the group's
early check waits for the routed tile's views. A trial at 1be6abe took
28 min 12 s, one at 6655016 28 min 54 s and one at f01127f 27 min 48 s,
each ending the same way.

Two trials during R15 ran ``.ci/run`` the same way with the parallel CI
set: at 6b1f735 in 26 min 48 s and at efd7979 in 25 min 21 s. A trial at
87fb513, in the first 16 minutes of R16 on the machine that replaced the
earlier one, took 15 min 47 s (R16's record). Each ended with ``ci: 10
passed, 0 failed``.
Two more trials on this machine, each alone on it: at bf4dcae, the
release record, in 16 min 25 s, and at b2c11ba in 16 min 5 s, each ending
with ``ci: 10 passed, 0 failed``.
The CI set then grew to 12 steps with the ECO's patch and bench checks. A
trial at 932a09d took 13 min 45 s beside other runs. One at 517b83b ran
during R19 on a third of the cores (two steps at a time on two threads each,
the group's bench on four) and took 21 min 9 s. Each ended with ``ci: 12
passed, 0 failed``.
The CI set fell back to 10 steps with the ECO retired. A trial at a59cd87,
the fold, took 14 min 56 s beside other runs, and one at 572ab9b, with the
group's pins frozen and R21's records, took 14 min 50 s beside other runs.
Each ended with ``ci: 10 passed, 0 failed``.
A trial at 2d710ba, release 2.0's commit, ran beside the release run R24
at a lower priority and took 19 min 4 s, ending with ``ci: 10 passed, 0
failed``. The group's bench checks, with the mutants on the gated RTL, took
19 min of it; every other step ended by the fifth minute.
A trial at 038219d, release 2.1's commit, ran beside the release run R26
at a lower priority and took 17 min 46 s, ending with ``ci: 10 passed, 0
failed``.
