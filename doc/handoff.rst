Hand-off views
==============

The block is handed to chip integration as ``agu_group``, a hard macro that
contains eight placed copies of the hardened partition ``agu_tile``. We hand
off both levels, so that the chip can be read either with the group as one
abstract or flat, with each tile's own netlist and parasitics under the
group's. Every file is built from the routed layouts into ``build/handoff``
by ``make handoff``. The integration notes give the pins, clocks, budgets,
resets, scan chains and supply as the chip sees them.

The group's files come from the group's own routed layout. Release 1.1
took them from the layout of ECO 1, the release 1.0 database with 11 cells
added. Revision B has the exchange-end interrupt in the RTL, so the group
flow lays it out with the rest. No pin, port or outline changes: the
group's signal pins are placed from ``flow/group/pins.tsv``, which
``make group-pin-table`` wrote from release 1.1's LEF, since the pin placer
would otherwise move them with the netlist. The tile's clock gates change
its netlist and placement, so its signal pins are placed from
``flow/pins.tsv`` in the same way. ``make tile-pin-table`` wrote that table
from release 1.1's tile LEF, rebuilt by ``make tile-abstract`` at 8bc4434 on
4 threads (2 threads gave the same file). ``make handoff-check`` compares
both LEFs with release 1.1's by their SHA-256. The Liberty models carry
``irq`` as before. In release 1.1 its
exchange-end source was timed inside the group, from ``status_end`` in the
bridge to the ``irq`` register, with +608.7 ps of setup at SS and +38.5 ps
of hold at FF (R18). At the pin ``irq`` had +638.6 ps of setup slack
against its 1,000 ps budget at SS and +108.9 ps of hold at FF, as the
integration notes give.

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
       edges, and the 69 supply straps of each rail on M9 as its pins. Every
       layer is obstructed over the whole outline, so the chip routes no
       wire across the group.
   * - ``agu_group_func_SS.lib``, ``_TT``, ``_FF``
     - Timing models of the group in the functional mode at each corner, with
       the tiles read through their own functional models.
   * - ``agu_group_shift_SS.lib``, ``_TT``, ``_FF``
     - Timing models of the group in shift mode, with the tiles read through
       their own shift models.
   * - ``agu_tile.lef``, ``agu_tile_func_SS.lib``, ``_TT``, ``_FF``
     - Abstract and functional models of the tile, as the group's flow read
       them. Only the library inside each model is renamed, to match the file.
   * - ``agu_tile_shift_SS.lib``, ``_TT``, ``_FF``
     - Timing models of the tile in shift mode.
   * - ``agu_group_func_SS.sdc``, ``_TT``, ``_FF``, and the same for shift
     - Resolved constraints of the group, one file a mode and corner, with
       every port budget as a number against a named reference pin.
   * - ``agu_tile_func_SS.sdc``, ``_TT``, ``_FF``, and the same for shift
     - Resolved constraints of the tile by mode and corner.
   * - ``agu_group.v``, ``agu_tile.v``
     - Routed netlists. The group's netlist instantiates ``agu_tile`` as a
       black box, so it is linked with the tile's netlist.
   * - ``agu_group_SS.spef``, ``_TT``, ``_FF``, and the same for ``agu_tile``
     - Parasitics of each level's own wires. A tile's parasitics are read
       at each of the eight instances (``u_tile0`` to ``u_tile7``).
   * - ``insertion.rst``
     - Clock insertion of each tile and SRAM, in both modes at SS and FF. The
       copy in the repository is the document Clock insertion, made from the
       layouts of a named run.
   * - ``MANIFEST``
     - Each file above with its SHA-256 and the make target that built it.

The netlists contain filler and tap cells, which have no logic and no
timing view. A tool that reads them against the cell libraries alone will
warn about them and can leave them as empty boxes.

Port budgets of the tile
------------------------

The tile is timed alone against these budgets, which its constraints
(``agu_tile.sdc``) set and its sign-off configuration checks. Each counts from
the mean ``core_clk`` arrival at the tile's registers, with every input driven
by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. The least delay
is 0 for every port in both modes. The Plan derives them (Ports and budgets,
Tile budgets).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - direction
     - func, most (ps)
     - shift, most (ps)
   * - ``xin_valid``, ``xin_tag``, ``xin_data``
     - spine
     - in
     - 550
     - 4,000
   * - ``cfg_req_*``, ``core_rst_n``
     - spine
     - in
     - 500
     - 4,000
   * - ``cfg_rsp_*``, ``stat_done``, ``stat_err``
     - spine
     - out
     - 500
     - 4,000
   * - ``rd_req_valid``, ``rd_req_addr``, ``rd_rsp_ready``
     - outer
     - in
     - 500
     - 4,000
   * - ``rd_req_ready``, ``rd_rsp_valid``, ``rd_rsp_data``
     - outer
     - out
     - 500
     - 4,000
   * - ``scan_en``
     - spine
     - in
     - 500
     - held at 1
   * - ``scan_in``
     - outer
     - in
     - 500
     - 4,000
   * - ``scan_out``
     - outer
     - out
     - 500
     - 4,000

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

Each level has a timing model for each mode at each corner, named
``LEVEL_MODE_CORNER.lib`` with a library of the same name, so the models of
both modes can be loaded in one session.

- The functional models are written with ``scan_en`` and ``scan_mode`` held
  low, ``core_clk`` at 1 ns and ``cfg_clk`` divided from it.
- The shift models are written with ``scan_mode`` and ``scan_en`` held high
  and 10 ns on ``core_clk``, ``cfg_clk`` and ``cfg_clk_out``.

Note that the model writer keeps the arcs that the case analysis turns off,
so the scan ports have arcs in both modes and so do the data ports. A model
carries no period. The two modes' models therefore differ only where the
mode changes the clock network. In the group, ``scan_mode`` turns ``cfg_clk``
over to ``core_clk``, which moves the arcs of the AXI4-Lite ports, ``irq``
and chain 3 by under 3 ps at SS, and those of ``cfg_clk_out`` by 11 ps. At
FF the data and scan ports' arcs also move, by 2 ps or less where their
tables can be compared. In the tile only the clock pin's own figures change.
The chip picks the mode with its own constraints, and the ``_func`` and
``_shift`` constraint files show what each mode holds.

The constraint files are the timer's own. The project's constraints count
every port budget from the mean clock arrival at the level's registers,
through a helper of the sign-off command that a chip team does not have. In
each view session below, once the model is written, the timer writes the
constraints that it holds (``write_sdc``): clocks, mode settings, exceptions,
drivers and loads, and each port delay as a number against the register
whose clock pin lies nearest the mean. The files therefore stand alone, and
they are read with propagated clocks after the parasitics of the same
corner. A budget moves with the layout, so the files hold only for the
layouts of this hand-off.

How the views are made
----------------------

The group's models and abstract come from its routed database, one session
for each mode and corner with only that corner's libraries loaded. With
several corners in one session every model would get the slow corner's
clock-to-output, which hides hold misses at the chip. Each session extracts
the group's wires, reads the tile's model of the same mode and corner and
the mode's constraints, and writes the model with propagated clocks. The
models therefore carry the insertion delay from ``core_clk`` to every
register. The constraints are read from a copy without
``set_driving_cell``, because the model would otherwise count the clock
port's driver into every arc (about 25 ps). The drivers are set again after
the model, ahead of the resolved constraints. The functional session at SS
also writes the LEF. Each session's log gives the worst slack, the mean
register arrival of each clock and the arrival of ``cfg_clk_out`` at its pin.

The tile's functional views are those that the group's flow wrote and read,
made the same way from the tile's routed database. They are copied with the
library renamed. The tile's shift models are written here from the same
database, a session a corner, with the shift constraints, which are read
after the parasitics as in the group's sessions.

Note that the shortest clock tree path in the group's models ends at the
clock divider's register, which is clocked well ahead of the tree. The
registers of the tree and the tiles' clock pins come later.

The kit has one set of extraction rules, so each level has one SPEF, and it
is copied under each corner's name. The manifest shows the three copies with
the same hash.

The insertion table is read from the flat timing of the group, in which both
levels are read with their own parasitics. It gives the least, mean and
most arrival over each tile's registers and SRAMs, and each SRAM's own
arrival. Where the two modes give the same arrivals, the shift mode is one
line. ``make handoff-insertion-doc RUN=R14`` writes the same table as the
document Clock insertion, with the run named in its first lines, and is run
again after each rebuild of the group's layout.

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
``make handoff-check``          checks the manifest's files and hashes, finds
                                no other file in the folder, and loads every
                                model of both levels in both modes, comparing
                                its ports and the LEF's with the level's
                                netlist, and compares both LEFs with release
                                1.1's by their SHA-256
``make handoff-insertion-doc``  writes Clock insertion from the flat
                                timing logs, with the run given as ``RUN``
``make handoff-check-fails``    runs the check on copies of the views in
                                which a functional model of the group and a
                                shift model of the tile have each lost a port
                                (``tests/cases/handoff_lost_ports.tsv``),
                                which must fail
==============================  ===============================================

The hand-off reads the layouts as they stand and never starts the flow.
A missing input stops it before the manifest is written. Each session of the
views takes 8 to 12 s on four threads, and the whole hand-off about 1.5
minutes. The sessions can run side by side under ``make -j``, at four
threads each. Step times go to ``build/handoff/work/times.txt`` beside the
logs of each step.
