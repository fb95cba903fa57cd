Plan
====

The block is the exchange receive path of one eight-tile group. The top
level, ``agu_group``, registers the 512-bit exchange ingress at the west edge
and rebroadcasts it along a spine to eight copies of the hardened partition
``agu_tile``. Each tile selects the streams that carry its windows, binds
each window tag to a receive context, walks the window's three-dimensional
descriptor and writes four 64-bit elements per cycle into eight landing
banks. The tile core reads the banks through a 128-bit port between
exchanges. The kit is ASAP7, ``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at
500 MHz. What is seen at the ports and registers is specified in the
interface note.

Pipeline
--------

An element sampled at the ``xin`` pins is written into its bank at the
eighth rising edge of ``core_clk``, counting the sampling edge as the first.
The requirement allows nine. We keep the ninth in reserve.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
     - work
   * - E1
     - group
     - ingress port register
     - ``xin_*`` sampled in the west bay, beside the pins
   * - E2
     - group
     - column station
     - one station a column, in the spine, drives the north and south tile
   * - E3
     - tile
     - ingress register
     - at the tile's spine edge
   * - E4
     - tile
     - stream select
     - window-map lookup of eight tags, up to four lanes in stream order
   * - E5
     - tile
     - context match
     - lane tags against the bound contexts, window-map recheck, staging
   * - E6
     - tile
     - walk
     - each context advances by the 0 to 4 beats of its lanes
   * - E7
     - tile
     - address
     - word address, bank and row, bank-conflict check
   * - E8
     - tile
     - crossbar
     - lane to bank, the SRAM write edge

The walk is the loop that bounds the clock. A context takes up to four beats
in one cycle, and with counts below four one cycle can wrap a dimension more
than once. We keep a running partial offset for each dimension (index times
stride), which is reset on a wrap, so the walk needs only adders and no
multiplier. Four chained beat steps, each an 11-bit add and a 12-bit
compare, fit one cycle at the slow corner.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - per tile
     - use
     - size (um)
     - area (um2)
   * - ``fakeram_256x64``
     - 8
     - landing banks, 16 KB
     - 16.72 x 42.0
     - 5,618
   * - ``fakeram7_128x64``
     - 2
     - descriptor table, 128 x 128 bits
     - 16.72 x 21.6
     - 722
   * - ``fakeram7_64x256``
     - 1
     - staging rows
     - 33.25 x 46.8
     - 1,556

The macros of one tile cover 7,896 um2. The kit ships typical timing only
for these macros, so every figure that rests on them is an estimate and
carries a 10% derate. Their pins are on one edge, on M4, and they obstruct
M1 to M4, so M5 and M6 pass over them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func (ns)
     - shift (ns)
   * - ``core_clk``
     - port on the north edge, on the die's centre line
     - 1.0
     - 10.0
   * - ``cfg_clk``
     - divide-by-two of ``core_clk`` beside the clock root; follows
       ``core_clk`` when ``scan_mode`` is high
     - 2.0
     - 10.0
   * - ``cfg_clk_out``
     - ``cfg_clk`` forwarded on an east-edge output
     - 2.0
     - 10.0

The clocks are synchronous, so paths between ``core_clk`` and ``cfg_clk``
are timed as ordinary paths. ``cfg_clk`` is defined on the buffer after the
divider and the test-mode mux. In shift it follows ``core_clk`` so that its
scan chain shifts at 100 MHz like the others. The specification's limit
allows 20 ns for ``cfg_clk`` in shift, and 10 ns is tighter.

Resets. Each pin meets a synchronizer of its own domain beside the west
edge. The pin clears both of its flops at once, and its release passes the
two stages. The ingress registers, the sync merge, the stations' and the
bridge's reset stages and the cfg domain therefore take a reset at their
first edge after the pin falls, and the tiles and the bridge's core half,
behind those stages, at the second. A reset of two cycles reaches every
port while the pin is still low. The logic behind the synchronizers resets
synchronously. Their two flops are the kit's set/reset flop, the group's
only registers with an asynchronous reset, and stay off the scan chains.
The divider's joint-reset hold sees each pin through a plain two-stage
synchronizer that samples it as data, so that no reset reaches the divider
between two edges. The reset pins have no budget. The constraints bound
each pin to its synchronizers' first stages and clear pins by 800 ps, with
no hold check, and the assertion from the clear into the logic is not
timed, as for any asynchronous assertion. The interface note gives the
resulting sequence at the pins (Resets).

Insertion and skew. The target is about 450 ps from the ``core_clk`` port
to every ``core_clk`` flop and SRAM clock pin, with 595 ps as the limit. Of
this the tile's own tree takes about 200 ps at the slow corner, and the
group's tree brings the clock to each tile's clock pin. The other limits
are 714 ps to ``cfg_clk`` flops and 100 ps of skew across the block with the
port registers included. The tile tree reaches eleven SRAM clock pins and
the crossbar. Each SRAM's clock pin is taken off before the tree is built
and hung afterwards on its own leaf buffer beside the nearest register leaf
of the flops that launch its inputs, which keeps its inputs' hold within
reach of a few buffers. The group's tree runs from the north-edge port
down the channel between tiles 1 and 2 to the spine centre, then as a tree
matched in wire length to the eight tile clock pins, the stations and the
west bay. It allows for each tile's own insertion at its clock pin, in R0
and in MX.

Station window. Each station is clocked at an offset from the ingress
registers of its two tiles, measured midway between early and late. The
offset is made by cells and wire in both trees, so it shrinks with the
trees between SS and FF. The whole insertion at FF is 0.65 of that at SS
(280.0 against 427.1 ps, R15), and we allow 5 ps on top for the two trees
scaling apart.

- Latest, +8 ps at SS and +5 ps at FF. The stations hold three quarters of
  the group's registers and so set the group's own mean arrival, from which
  the group's port budgets count in its sign-off. The block's mean, from
  which flat timing counts them, lies with the tiles, 0 to 6 ps after their
  ingress registers. A station later than this puts the group's mean after
  the block's, and the ingress hold is then bound by flat timing, which the
  flow does not see. With the stations 40 to 53 ps late (R12) the flow
  needed a margin of 25 ps of its own on the 584 ingress bits, and the
  group's hold buffers took 18% of its cell area.
- Earliest, -60 ps at FF and -92 ps at SS. The E2 to E3 path is the
  station's clock-to-output, an inverter, the drop to the tile's spine pin
  and the tile's input path with its own hold buffers, which its budget
  counting from the tile's mean needs. It has 78 ps of hold slack at FF at
  zero offset (R15, 74 to 82 ps over the eight tiles), and keeps the
  flow's 10 ps hold margin down to -68 ps.
- E2 to E3 setup at SS has over 400 ps to spare anywhere in the window.

The flow aims the stations at their tiles' ingress registers and the west
bay 27 ps ahead of them, timing the taps on global routes, which read the
stations' branch some 15 ps later than the extracted layout. In R15 the
stations came 14.7 to 0.6 ps before their tiles at SS and 4.2 ps before to
1.2 ps after at FF, and the bay 34 to 37 ps ahead of the group's mean at SS,
inside the 50 ps that port registers may lie from it. The flat timing
script lists the offset and the E2 to E3 slacks of every tile in both
orientations.

Clock gates
-----------

From release 2.0 the SRAMs and the register groups that hold still for most
cycles take their clock through a gate. Every gate is the wrapper
``agu_clock_gate``, which holds the kit's integrated clock gate
(``ICGx1_ASAP7_75t_R``). Its latch is transparent while the clock is low, and
the gate passes the next high phase when the latched enable or the test pin
is high. The test pin is ``scan_en`` at every gate, so no port is added.

Each of the eleven SRAMs of a tile has its own gate in its wrapper, enabled
by the signal that drives its ``ce_in``. The macro still sees ``ce_in``, so
a gate that opened too often would not show at the ports. Each SRAM wrapper
therefore asserts that its clock rises only at an access or with
``scan_en`` high.

A register gate serves a group of at least eight flops that load under one
enable. The gated registers keep their own load conditions, and a gate only
removes edges at which its registers would have held. Every register resets
synchronously, so each register gate's enable is its load ORed with the
synchronized reset of its domain (``core_rst_n`` in the tile, the bridge's
reset stage in its core half, ``cfg_rst_n`` through its synchronizer and the
release stretch in the cfg domain). Where the load itself comes late in the
cycle, from SRAM read data or a long decision, the gate takes a wider enable
from registers loaded a cycle earlier, and the load condition inside still
decides. Each module with register gates asserts that every gate is open in
reset and at every load of its registers.

.. list-table::
   :header-rows: 1

   * - module
     - registers
     - gates
     - flops each
     - enable, ORed with the reset
   * - ``agu_context_walk``
     - descriptor fields (base, size, counts, strides)
     - 4, one a context
     - 76
     - a descriptor read for this context arrives (registered at the bind)
   * - ``agu_sequencer``
     - window entry and tag of a context
     - 4, one a context
     - 20
     - bind to this context
   * - ``agu_sequencer``
     - descriptor read in flight
     - 1
     - 24
     - bind
   * - ``agu_window_map``
     - tags and arm order
     - 1
     - 162
     - accepted arm
   * - ``agu_window_map``
     - context of each entry
     - 1
     - 24
     - bind
   * - ``agu_window_map``
     - arm decision
     - 1
     - 13
     - an arm is waiting
   * - ``agu_staging``
     - side table
     - 1
     - 512
     - staging write, replay, or a staged window gone
   * - ``agu_staging``
     - staged window entries
     - 1
     - 24
     - a lane sent to staging
   * - ``agu_desc_table``
     - pending access
     - 1
     - 42
     - configuration access
   * - ``agu_desc_table``
     - holding register and slot valid bits
     - 1
     - 224
     - descriptor write
   * - ``agu_desc_table``
     - read data
     - 1
     - 32
     - access started
   * - ``agu_tile_regs``
     - response data and error
     - 1
     - 33
     - request pending or in progress
   * - ``agu_tile_regs``
     - ``ERROR_TAG`` tag
     - 1
     - 8
     - tag taken
   * - ``agu_landing``
     - response hold entry
     - 1
     - 128
     - response that meets a full skid buffer
   * - ``agu_axi_slave``
     - request capture
     - 1
     - 48
     - AW and W, or AR, valid while idle
   * - ``agu_axi_slave``
     - read data and response
     - 1
     - 34
     - read answered
   * - ``agu_axi_slave``
     - ``IRQ_ENABLE``
     - 1
     - 9
     - ``IRQ_ENABLE`` written
   * - ``agu_bridge_cfg``
     - request to the core half
     - 1
     - 47
     - access forwarded
   * - ``agu_bridge_core``
     - tile request
     - 1
     - 43
     - tile access taken
   * - ``agu_bridge_core``
     - answer
     - 1
     - 33
     - access taken, or waiting for a tile

A tile thus has 11 SRAM gates and 20 register gates over 1,610 flops, and
the group has 6 gates of its own over 214 flops. The wider enables are those
of the descriptor fields, the staged window entries, the arm decision, the
tile's response and the bridge's answer. These stay on the free clock:

- Port registers: the group's ingress port and the tile's ingress register,
  because ``xin_valid`` arrives late, both read-port skid buffers and the
  tile's configuration request register, whose loads follow their pins in
  the same cycle.
- Datapath registers that load in every cycle of an exchange: the stations,
  stream select, context match, the walk state and the address stage.
- The bridge's registers toward the cfg half. They load at every other core
  edge and must not change at a rising edge of ``cfg_clk``, in reset
  included, so their enable cannot take the reset term.
- The staging replay candidate, whose load is high in every idle cycle, and
  groups below eight flops.

Reset. The reset term opens every register gate from the first low phase of
the clock in reset, so the gated registers take their reset values as
before, also in a reset of one domain alone. In four-state simulation the
latch is known after that low phase. The SRAM gates have no reset term. Once
the registers that drive ``ce_in`` are reset it is low, so the SRAMs take no
edge in reset and keep their contents.

Shift. ``scan_en`` high opens every gate, so every flop and SRAM takes every
edge and the chains shift as in release 1.x. The gates' test pins are
endpoints of ``scan_en`` and are timed with it.

Switching modes. The latch follows ``scan_en`` only while the clock is low,
so a change of ``scan_en`` takes effect at the next rising edge, never
inside a high phase. At the first edge after ``scan_en`` falls, each gate
passes the edge only if its enable, formed from the state shifted in, is
high.

First cycle after a reset. The reset term is the same synchronized reset
that the registers sample. At the edge where the registers first see it
released, the latch already holds the load alone, so a gate then opens only
for a load. Every load is in its gate's enable, so a transfer in the first
cycle after a reset is taken as in any other cycle.

The enables are formed from registers and a few gates, except the AXI
capture, which follows the AXI pins and has 1,000 ps of the 2,000 ps
``cfg_clk`` cycle. A gate's clock pin leads its registers, so its enable has
that much less time. The tightest gating checks are taken from the netlist
at the first placement.

Clock gates in the layout
-------------------------

Synthesis keeps every gate as instantiated, and scan swaps and stitches the
gated flops with the rest, six chains a tile and four at the top. Each gate
takes its place in the layout as follows.

- A tile's register gates move to the centre of their flops after global
  placement, and the tree builder balances through them with the free tree.
- A tile's SRAM gates come off the clock before the tree. Afterwards each
  gate is placed beside its SRAM's clock pin and hung from the parent of a
  leaf buffer that clocks the registers launching the SRAM's inputs. These
  leaves are found from the netlist (the register clock pins in the fan-in
  of the SRAM's inputs, 7 to 20 of the tile's 112 leaves). Of those leaves
  the nearest is taken, with each gate already on a branch counted as 50 um
  more, since five gates on one branch made its leaves 45 ps late. The gate
  then takes the smallest drive whose clock at the SRAM is no later than the
  leaf's flops at SS, or the one that comes nearest.
- The group's six gates stand at the centre of their flops, each on a tap
  of its own at the end of a line from the spine or from the cfg_clk root.
  A gate drives leaf buffers of up to 12 flops, one level below it, and the
  tap timing balances it against the stations like the other taps.

The SRAM input hold rests on the leaf match. With the gates in place the
tile layout of 23188d2 (``make tile-sram-hold``, one corner a session, the
flow's own extraction) gives the following.

.. list-table::
   :header-rows: 1

   * - figure
     - FF
     - SS
   * - worst hold at an SRAM input
     - +21.7 ps (bank 7)
     - +104.4 ps (descriptor SRAM, high half)
   * - SRAM inputs driven by a hold buffer
     - 39 of 1,013
     - 39 of 1,013
   * - SRAM clock at SS, gate against its leaf's flops
     - 
     - 263 to 291 ps, at most 15.6 ps behind

Without the match a gate below the leaf would have added about 40 ps at FF
to each SRAM's capture clock, one or two hold buffers on each of the 1,002
data and address inputs. The hold-buffer shares that result, by the target
script on the layouts of 23188d2 and e6965f0, are 6.43% of the tile's cell
area (3,256 cells), 8.53% of the group's own (2,512 cells) and 6.57% of the
block, all under the 10% limit.

The gating checks (setup and hold at each gate's enable) are in the timing
report of every stage from placement on. At the tile's first gated
placement, with ideal clocks, the tightest were +178.6 ps setup at the
staging slots gate, whose enable comes from ``core_rst_n``, and +106.9 ps
hold at the descriptor table's read-data gate (R23).

The flow's shift session leaves ``scan_en`` free, so every gate keeps its
clock and every chain link is timed and repaired for hold. The sign-off
modes hold ``scan_en`` at 1.

Floorplan
---------

Tiles 0 to 3 form the north row, west to east, in R0. Tiles 4 to 7 form the
south row in MX, so every tile's spine edge faces the spine.

- The spine, 45 um high, holds the column stations, the configuration bus,
  the reset tree, the sync merge and the clock trunk. The rebroadcast runs
  on M4 and M6, which give 937 and 703 tracks over 45 um (pitches 48 and
  64 nm), 1,640 in all against about 800 signals just east of column 0. The
  station-to-tile drops use M5 and M7.
- A west bay, 15 um wide, holds the ingress port registers beside their pins,
  and an east bay of the same width holds the AXI4-Lite block, so the channel
  between tiles 1 and 2, where ``core_clk`` enters, lies on the die's centre
  line.
- Strips of 4 um on the north and south edges hold the read-port and tile
  scan buffers. Column channels are 4 um.

Tile, drawn as in the north row. The eight banks line the outer edge in four
mirrored pairs whose pins face a shared 10 um channel. The channel holds the
bank write and read muxes and the SRAM hold buffers. The banks are turned so
that their clock pins face the tile's middle, where the register leaves are,
and a 4.32 um strip of rows between the banks and the outer edge holds the
read-data gathering, because only M6 runs across the banks. The staging SRAM
sits at the spine edge's west corner and the two descriptor SRAMs, 0.54 um
apart, at its east corner, with the sequencer between them. The contexts and
the crossbar fill the middle. Back-to-back macros and macro-to-edge gaps are
plain channels of 12 um or less.

Outline. Utilization is cells, taps and macros over the core, 54% at RTL
freeze. With A_c the placed standard-cell area of a tile, the core area is
(A_c + 7,896) / 0.54 um2. A row of four bank pairs is 4 x (2 x 16.72 + 10) =
173.8 um wide, which sets the tile's width at about 175 um. The height
follows from the area.

RTL freeze. The freeze at commit 5c11ad3 fixed the outline below. At that
commit the tile synthesizes to 26,345 cells and its floorplan, with scan
flops, is at 53.96% utilization. Later RTL changes kept the outline, and each
needs a reason from a report, a review or a failing test, recorded in
``runs/``.

.. list-table::
   :header-rows: 1

   * - tile outline
     - x (um)
     - y (um)
     - area (um2)
   * - die
     - 174.852
     - 128.520
     - 22,472
   * - core, 0.54 um inside the die
     - 173.772
     - 127.440
     - 22,145.5

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - interface
     - edge
     - budget outside the level
   * - group
     - ``xin_*``
     - west
     - 650 ps input delay, 350 ps to E1
   * - group
     - ``sync_req``
     - west
     - 650 ps output delay, registered at its pin
   * - group
     - ``rdK_*``
     - north (K = 0 to 3), south (4 to 7)
     - 450 ps in and out
   * - group
     - ``axi_*``, ``irq``
     - east
     - 1,000 ps in and out, on ``cfg_clk``
   * - tile
     - ``xin_*``
     - spine
     - 550 ps (station to tile edge, up to 100 um of wire)
   * - tile
     - ``cfg_req_*``, ``cfg_rsp_*``, ``stat_*``
     - spine
     - 500 ps
   * - tile
     - ``rd_*``
     - outer
     - 500 ps (450 ps outside the group plus the 4 um strip)

The tile's budgets leave 450 to 500 ps inside the tile, where each input is
registered beside its pin and each output comes from a register.

Tile budgets
~~~~~~~~~~~~

Every path between a tile and the group runs from a register on one side to a
register on the other in one cycle of 1,000 ps, and both levels count their
budgets from the mean ``core_clk`` arrival at their own registers. A tile's
budget is therefore the group's part of the path: the group's register, its
wire and buffers, and the chip's share where the path leaves the group. The
least delay is 0 at every tile port.

- Ingress, 550 ps. The column station launches at E2 and the tile's ingress
  register captures at E3. The group's part is the station's clock offset,
  up to 8 ps after the tile's ingress registers, its clock-to-output, and
  up to 100 um of M5 or M7 wire from the spine to the tile's spine pins. That
  leaves 450 ps, less the 30 ps of setup uncertainty, from the pin to the
  ingress register beside it.
- Configuration, status and ``core_rst_n``, 500 ps each way. The bridge's core
  half, the sync merge and the reset synchronizers are registers in the spine
  and the west bay, so the group's part is a register and a spine wire, and
  the cycle is split evenly.
- Read port, 500 ps each way. The chip has 450 ps outside the group, and the
  group adds the 4 um strip between its edge and the tile's outer edge, with
  the read-port buffers, which we count as 50 ps.
- Scan ports, 500 ps in the functional mode. The chains reach the group's
  pins through the same strips as the read ports, and the group gives its
  scan ports the read ports' 450 ps. ``scan_en`` comes along the spine from
  the west edge and takes the spine's 500 ps.
- Shift mode, 4,000 ps on every port at both levels, of the 10 ns period.
  Shift paths are a register, a scan mux and a wire, so these budgets are
  not tight.

IR drop
-------

The specification's limit of 3% per rail is shared: 1.5% in the tile and
1.5% in the group, since the drops add. The group's analysis loads each tile
with its full power, macros and logic at the sustained workload. The macros
of one tile take 8 x 2.0 + 2 x 1.2 + 3.5 = 21.9 mW, and eight tiles 175 mW
before their logic.

Cells
-----

The plan's counts are cells as placed. The measured counts by unit come from
the first synthesis (R01), a generic mapping with hierarchy kept, because the
flow's synthesis flattens the tile and gives totals only. The totals are
those of the frozen RTL (commit 5c11ad3) in R12, counted as the block
targets count cells, without taps, tie cells and fill.

.. list-table::
   :header-rows: 1

   * - unit
     - plan, as placed
     - measured
   * - tile ingress register and stream select
     - 4,000
     - 3,240 (R01)
   * - window map, arm queue and binding
     - 2,500
     - 2,233 with the sequencer (R01)
   * - staging control and side table
     - 2,000
     - 3,923 (R01)
   * - contexts, 4 of them
     - 8,500
     - 7,751 with the context match (R01)
   * - address stage and crossbar
     - 2,500
     - 4,990 (R01)
   * - read port, configuration, status
     - 1,500
     - 909 for the registers (R01)
   * - landing, skid buffers, descriptor table
     - in the line above
     - 3,695 (R01)
   * - hold and clock buffers
     - 3,000
     - 2,578 hold buffers (R12), clock buffers not counted
   * - tile, synthesized
     - 
     - 26,345 (R12)
   * - tile, final
     - 24,000
     - 31,773 (R12), and 2,696 taps (R14)
   * - group: west bay and stations
     - 3,500
     - not counted by unit
   * - group: repeaters, hold and clock buffers
     - 6,000
     - 6,143 hold buffers alone (R12)
   * - group: AXI block, bridge, configuration bus, sync, resets
     - 3,500
     - not counted by unit
   * - group (own cells), final
     - 13,000
     - 19,392 (R12)

The context count is a parameter from 4 to 8, and the plan set it at the
first synthesis to come nearest 24,000 cells a tile as placed. With 4
contexts, the least that the requirements accept, the tile synthesizes to
26,345 cells and is above the estimate even there, so the count stays at 4.
The units over the plan are staging, with its per-lane side table of 512 bits
and the replay search, and the address stage and crossbar, with the 4-to-8
crossbar and its pipeline flops. The group's own cells are over the plan
mostly by its hold buffers, which the ingress and read ports need against
the group's mean clock arrival (Clocks).

Exchange-end interrupt
----------------------

The exchange-end interrupt came with release 1.1. Bit 8 of ``IRQ_ENABLE``
enables ``sync_req`` onto ``irq``, as Exchange-end interrupt in the
interface note gives. The exchange end reaches the cfg half through a new ``core_clk``
register, ``status_end``, in the bridge's core half beside ``status_err``.
It loads only at core edges where ``cfg_phase`` is high, which are falling
edges of ``cfg_clk``, so it never changes at a ``cfg_clk`` rising edge. A
source that changed there would be taken one ``cfg_clk`` cycle early in RTL
simulation, where ``cfg_clk`` rises a delta after the core registers, and
not in silicon, where it arrives some 75 ps after them. ``status_end`` joins
the group's assertion that nothing toward the cfg half changes at a
``cfg_clk`` rising edge.

Release 1.1 made this change as ECO 1 on the routed group database of
release 1.0, with the RTL and bench change as a patch applied to a copy.
Revision B folds that patch into ``rtl/``, ``tb/`` and ``model/``, so the
group's own flow lays the interrupt out with the rest of the group, and the
ECO's patch, stage and sign-off configuration are retired. Releases 1.0 and
1.1 are rebuilt from their commits, as the README gives.
