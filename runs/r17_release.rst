R17: release 1.0
================

``make release`` on a fresh clone of commit 53e2efe, the release commit,
with an empty build folder and an empty home, on 8
threads. It built the tile from RTL to GDS and ran the tile's whole
sign-off under the command's release bars (``signoff run --release``, in
``build/signoff/release_agu_tile``), then built the group from RTL to GDS
and ran its whole sign-off under the same bars (in
``build/signoff/release_agu_group``), and then ``make signoff`` without
``SIGNOFF_RECORD``: both whole runs again, whose ``record`` check compared
each level's figures with ``runs/signoff.csv`` as R16 renewed it, and the
project's scripts. It took 8,122 s (2 h 15 min 22 s).

Commit 53e2efe has the RTL, constraints and flow of R16 (87fb513); the
commits between them renew ``runs/signoff.csv`` and the documents, and add
``make release``.

Verdicts::

   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (record compared)
   SIGNOFF PASS agu_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (record compared)
   func SS setup: WNS 30.8 ps, TNS 0.0 ps, 0 endpoints failing
   func SS hold: WNS 30.3 ps, TNS 0.0 ps, 0 endpoints failing
   func FF hold: WNS 10.1 ps, TNS 0.0 ps, 0 endpoints failing
   shift SS setup: WNS 735.1 ps, TNS 0.0 ps, 0 endpoints failing
   shift FF hold: WNS 10.1 ps, TNS 0.0 ps, 0 endpoints failing
   targets met: 27 of 27, checks that could not run: 0
   scan shift: 6 chains, 4652 flops, 0 failing
   scan shift: 52 chains, 40780 flops, 0 failing
   reset x: 6 control outputs known after reset, 0 unknown
   reset x: 28 control outputs known after reset, 0 unknown
   reset x: 28 control outputs known after reset, 0 unknown
   agu_tile: SIGNOFF PASS
   agu_group: SIGNOFF PASS
   make signoff: 9 passed, 0 failed
   make release: 3 passed, 0 failed

Every figure of both levels' whole runs, with and without the release
bars, equals R16's in ``report.json``, and the ``record`` check passed its
16 items at the tile and 20 at the group. The flat timing logs and the
target table are the same as R16's line for line, apart from times and
file hashes. The figures of R16's record therefore stand for R17: group
setup +42.4 ps at SS and hold +6.5 ps at FF on the tile's views, tile +64.5
ps and +9.1 ps, flat +30.8 ps setup at SS and +10.1 ps hold at FF, the
group's own hold buffers 8.15% of its cell area.

Under the release bars the tile ran 29 checks and the group 30, one more
each than R16's recorded runs, since ``record`` now compared rather than
wrote. The group's DRC drew the same 480 of 2,400 windows.
