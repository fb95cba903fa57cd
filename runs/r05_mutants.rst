R05: mutant checks of both benches
==================================

Runs of ``signoff run CONFIG --only bench,mutants`` on the working trees that
became commits 67c1b9d (tile) and f864180 (group). Stage reached: RTL only.

The first draws left survivors where the benches reached a feature too
rarely or in too few places:

::

    agu_tile   fail all: 70 % (at least 85), 21 of 30 caught
    agu_group  fail all: 76.667 % (at least 85), 23 of 30 caught

Tile. Staged beats were never checked on read-back, so the staging
mutants (row address bit 2, side-table tag bit 6, row reuse, the first
staged window's lanes) changed nothing that the bench compared. The model
now checks staged words once their rows have replayed, treats the staging
rows as a ring, and bounds a bound window's replay by its idle cycles. New
cases fill the ring to exactly 64 rows and expect ``STAGE_FULL`` on the next
beat, stage two windows in 18 lane patterns, send a late beat on lane 3 for
every pair of contexts, walk windows with dimension-1 counts up to 300, and
sweep the arm hold-off after a close.

Group. The mutants are drawn per tile instance, and most features were
checked in one tile only. A twelfth run, ``tiles``, arms each window in all
eight tiles and checks window tables, arm order, descriptor reads of written
and unwritten slots, ``ERROR_TAG`` and staging in every tile.

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - tile, before
     - 21
     - 17
   * - tile, after
     - 29
     - 20
   * - group, before
     - 23
     - 14
   * - group, after
     - 30
     - 18

Two control survivors remain at the group. Mutant 92 (tile 2's hold-off
counter) shows only when the ninth window-table entry is in use and a
re-arm of the same tag reaches the tile within three cycles of the retire,
which the AXI path's latency does not let the bench aim at. Mutant 104
(a read-data register's load condition in the descriptor table) changes the
register only in cycles in which nothing reads it, by a reading of the RTL;
no proof of that was made.

R13 later caught mutant 92 with a new case in the tiles run, and proved that
the descriptor-table mutant (105 in the later draw) can't be seen at the
group's ports.
