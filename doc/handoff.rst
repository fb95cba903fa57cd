Hand-off views
==============

The block is handed to chip integration as ``agu_group``, a hard macro that
contains eight placed copies of the hardened partition ``agu_tile``. We hand
off both levels, so that the chip can be read either with the group as one
abstract or flat, with each tile's own netlist and parasitics under the
group's. Every file is built from the routed layouts into ``build/handoff``
by ``make handoff``.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``agu_group.gds``
     - Layout of the group, with the tile's layout placed in each of the
       eight tiles.
   * - ``agu_tile.gds``
     - Layout of the tile.
   * - ``agu_group.lef``
     - Abstract of the group: outline, signal pins on M4 to M7 at the
       edges, and the 36 supply straps of each rail on M9 as its pins. Every
       layer is obstructed over the whole outline, so the chip routes no
       wire across the group.
   * - ``agu_group_SS.lib``, ``_TT``, ``_FF``
     - Timing model of the group at each corner, with the tiles read through
       their own models.
   * - ``agu_tile.lef``, ``agu_tile_SS.lib``, ``_TT``, ``_FF``
     - Abstract and timing models of the tile, as the group's flow read them.
   * - ``agu_group.sdc``, ``agu_group_func.sdc``, ``agu_group_shift.sdc``
     - Constraints of the group. Each mode's file sets the mode and sources
       ``agu_group.sdc`` from its own folder.
   * - ``agu_tile.sdc``, ``agu_tile_func.sdc``, ``agu_tile_shift.sdc``
     - Constraints of the tile by mode, with its port budgets.
   * - ``agu_group.v``, ``agu_tile.v``
     - Routed netlists. The group's netlist instantiates ``agu_tile`` as a
       black box, so it is linked with the tile's netlist.
   * - ``agu_group_SS.spef``, ``_TT``, ``_FF``, and the same for ``agu_tile``
     - Parasitics of each level's own wires. A tile's parasitics are read
       at each of the eight instances (``u_tile0`` to ``u_tile7``).
   * - ``insertion.rst``
     - Clock insertion of each tile and SRAM, in both modes at SS and FF.
   * - ``MANIFEST``
     - Each file above with its SHA-256 and the make target that built it.

The netlists contain filler and tap cells, which have no logic and no
timing view. A tool that reads them against the cell libraries alone will
warn about them and can leave them as empty boxes.

Corners and modes
-----------------

The corners are those of the kit's NLDM libraries.

==========  ==========  ===========
Corner      Supply      Temperature
==========  ==========  ===========
SS          0.63 V      100 C
TT          0.70 V      25 C
FF          0.77 V      0 C
==========  ==========  ===========

The timing models are written in the functional mode, with ``scan_en`` and
``scan_mode`` held low. Shift paths and the scan ports therefore have no
arcs in the models. Shift timing at the chip is read flat, from the netlists,
the parasitics and the ``_shift`` constraints. The constraint files source
the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), which gives
``at_mean_arrival``. Every port budget counts from the mean clock arrival at
the level's registers, so the files are read with ``::clock_tree_built``
set to 1 and propagated clocks, and are best read after the parasitics.

How the views are made
----------------------

The group's models and abstract come from its routed database, one session
for each corner with only that corner's libraries loaded. With several
corners in one session every model would get the slow corner's
clock-to-output, which hides hold misses at the chip. Each session extracts
the group's wires, reads the tile's model of the same corner and the
functional constraints, and writes the model with propagated clocks. The
models therefore carry the insertion delay from ``core_clk`` to every
register. The constraints are read from a copy without
``set_driving_cell``, because the model would otherwise count the clock
port's driver into every arc (about 25 ps). The tile's views are made the
same way by the group's flow, and are copied unchanged.

Note that the shortest clock tree path in the group's models ends at the
clock divider's register, which is clocked well ahead of the tree. The
registers of the tree and the tiles' clock pins come later.

The kit has one set of extraction rules, so each level has one SPEF, and it
is copied under each corner's name. The manifest shows the three copies with
the same hash.

The insertion table is read from the flat timing of the group, in which both
levels are read with their own parasitics. It gives the least, mean and
most arrival over each tile's registers and SRAMs, and each SRAM's own
arrival.

Estimates
---------

The SRAMs have a typical timing view only, which is read at SS and FF as
well. Every figure that passes through an SRAM is an estimate at those
corners: its arcs in the tile's models, and its rows in the insertion
table, whose clock pin load comes from that view. The constraints carry
twice the cells' derate on the SRAMs for this reason. The kit has no layout
for the SRAMs, so their cells in both GDS files are empty.

Building
--------

The layouts and flat timing are built first, with ``make tile-final``,
``make group-final`` and ``make group-flat-timing``. Then:

==============================  ===============================================
Target                          What it does
==============================  ===============================================
``make handoff``                builds every file and the manifest
``make handoff-check``          checks the manifest's files and hashes, and
                                loads each corner's model of the group,
                                comparing its ports and the LEF's with the
                                group's netlist
``make handoff-check-fails``    runs the check on a model that has lost a
                                port, which must fail
==============================  ===============================================

The hand-off reads the layouts as they stand and never starts the flow.
A missing input stops it before the manifest is written. The three sessions
of the group's views can run side by side under ``make -j``, and each takes
under 15 s on four threads. Step times go to ``build/handoff/work/times.txt``
beside the logs of each step.
