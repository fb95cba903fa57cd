Integration notes
=================

``agu_group`` is a hard macro of 742.932 x 310.230 um that receives the
exchange at its west edge, lands it in eight tiles and serves each tile's
read port at its north or south edge. Configuration comes in at the east
edge over AXI4-Lite, clocked by ``cfg_clk_out``, which the group forwards.
This note gives what the chip needs to place, clock, time and supply it.
The views themselves and how they are made are described in Hand-off views,
and the ports' behaviour in Interface and behaviour.

Every figure names the run that measured it. R25 is the layout of release
2.1, in which the group was laid out again after the reset repair, while the
tile keeps release 2.0's layout (R23), with its clock gates. R16 is the
clean sign-off build of release 1.0's clock tree, whose taps release 2.0
keeps (R15 gives their reasons).

Outline and pins
----------------

The outline is the group's die, 742.932 um wide and 310.230 um high
(230,480 um2), with its origin at the south-west corner in R0. Signal pins
sit on the four edges on M4 to M7.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - position (um, along the edge from the origin)
   * - ``xin_valid``, ``xin_tag``, ``xin_data``
     - west
     - M4, M6
     - y = 132.4 to 177.8, across the spine
   * - ``sync_req``, ``core_rst_n``, ``cfg_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - west
     - M4, M6
     - y = 139.7 to 170.0
   * - ``core_clk``
     - north
     - M7
     - x = 371.472, on the die's centre line
   * - ``rdK_*``, K = 0 to 3
     - north
     - M5, M7
     - x = 78.4 to 155.3, 257.7 to 334.6, 436.9 to 513.8, 616.2 to 693.1,
       over tiles 0 to 3
   * - ``rdK_*``, K = 4 to 7
     - south
     - M5, M7
     - the same x ranges, under tiles 4 to 7
   * - ``scan_in``, ``scan_out``, chains 4 to 27
     - north
     - M5, M7
     - beside the read ports of tiles 0 to 3
   * - ``scan_in``, ``scan_out``, chains 28 to 51
     - south
     - M5, M7
     - beside the read ports of tiles 4 to 7
   * - ``axi_*``, ``irq``, ``cfg_clk_out``
     - east
     - M4, M6
     - y = 132.6 to 177.5

The LEF obstructs every metal layer (M1 to M9) and the threshold-voltage
layers over the whole outline. The chip therefore places no cell and routes
no wire over the group, and reaches it only at its pins.

Orientation
-----------

The group is signed off in R0 only. Inside it, tiles 0 to 3 are placed in
R0 and tiles 4 to 7 in MX, so the tile's own views are used in both
orientations. A mirrored copy of the group has the same netlist, parasitics
and timing models, because no wire changes length. What changes is where
things are:

- MY puts the ingress and the west pins on the east edge and the AXI4-Lite
  port on the west edge. ``core_clk`` stays on the centre line.
- MX puts ``core_clk`` and the read ports of tiles 0 to 3 on the south edge,
  and those of tiles 4 to 7 on the north edge.
- In both, the M9 straps keep their pitch, but their offsets count from the
  opposite edge, so the chip's grid must be checked against them again.

DRC, LVS and the drop analysis have not been run on a mirrored copy.

Clocks
------

``core_clk`` enters at the north pin and runs down the channel between tiles
1 and 2 to the spine centre, where the group's tree branches to the tiles'
clock pins, the column stations and the west bay. ``cfg_clk`` is divided by two from
``core_clk`` beside the clock root and is forwarded on ``cfg_clk_out``,
which clocks the chip's AXI4-Lite master.

The port budgets of the core domain count from the mean ``core_clk``
arrival over the group's own registers. For them to hold, the chip's
registers on the far side of ``xin``, ``sync_req`` and the read ports must
be clocked at that mean. Their clock must therefore arrive later than
``core_clk`` at the group's pin by the mean in the table, at each corner.
The means differ between SS and FF, so a chip tree that matches one corner
exactly leaves the difference at the other as skew.

.. list-table:: ``core_clk`` from the group's pin, in ps, midway between early and late
   :header-rows: 1

   * - sinks
     - SS
     - FF
     - run
   * - every register and SRAM, least to most
     - 371.0 to 462.0
     - 244.2 to 290.9
     - R25
   * - the 88 SRAM clock pins, through their gates, least to most
     - 428.2 to 460.3
     - 268.7 to 289.4
     - R25
   * - the group's own 3,436 registers, mean
     - 408.9
     - 264.6
     - R25
   * - the ingress bay's 594 registers (``xin``, ``sync_req``)
     - 371.0 to 375.2
     - 244.2 to 248.8
     - R25
   * - the 151 ``cfg_clk`` registers, least to most
     - 394.3 to 454.8
     - 261.3 to 300.1
     - R25

These come from the flat timing of both levels, with every input driven as
the constraints assume. Each tile's range and each SRAM's own arrival are
in Clock insertion. The timing models are written without the
clock pin's driver, and their sessions give the group's own mean as
399.5 ps at SS, 310.1 ps at TT and 260.4 ps at FF (R25 layout).

The AXI4-Lite budgets count from ``cfg_clk_out`` at its pin. The master's
own clock tree behind the pin therefore counts into its budgets. The edge
at the pin comes 409.3 to 495.8 ps after ``core_clk`` at its pin at SS and
275.3 to 328.2 ps at FF, early to late (hand-off sessions on the R25
layout, without the clock pin's driver). ``cfg_clk_out`` runs at 500 MHz in
the functional mode and follows ``core_clk`` at 100 MHz in shift. It stops
low during a joint reset (see Resets below).

Clock gates
-----------

From release 2.0 the SRAMs and most register banks take their clock
through integrated clock gates of the kit (``ICGx*_ASAP7_75t_R``), 31 in
each tile and 6 in the group's own logic. No gate sits at a port and none
adds a port: every gate's test pin is ``scan_en``, so in shift every gate is
open, and the chip sees the same pins, LEF and modes as in release 1.x. The
gates are inside the trees of the timing models, so the insertion that the
models and Clock insertion give is the insertion through the gates. The
chip's timing needs nothing for them beyond ``scan_en`` held by case
analysis in each mode, as the hand-off constraints do.

Each SRAM's gate opens only in a cycle in which the SRAM is accessed, and a
register gate only when its registers load or their domain is in reset.
Nothing that a port shows changes with the gates, in any mode or reset.

Port budgets
------------

Each budget is the chip's share of a one-cycle path, counted from the clock
edge at the group's mean register arrival (``core_clk`` and ``cfg_clk``) or
at the ``cfg_clk_out`` pin. For an input it is the most that the chip may
take from its clock edge to the group's pin, and for an output the most
that the chip may take from the pin to its register, setup included. The
least is 0 everywhere. The group's hold checks take an input that changes
at the clock edge, and give an output that changes no earlier than the
edge. The group was timed with a ``BUFx4_ASAP7_75t_R``
driving every input, ``core_clk`` included, 5 fF on every output, 30 ps of
setup and 10 ps of hold uncertainty, and 5% derates (10% on the SRAMs).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - in (ps)
     - out (ps)
   * - ingress
     - ``xin_valid``, ``xin_tag``, ``xin_data``
     - ``core_clk``
     - 650
     - 
   * - exchange done
     - ``sync_req``
     - ``core_clk``
     - 
     - 650
   * - read ports
     - ``rdK_req_valid``, ``rdK_req_addr``, ``rdK_rsp_ready``; ``rdK_req_ready``,
       ``rdK_rsp_valid``, ``rdK_rsp_data``
     - ``core_clk``
     - 450
     - 450
   * - AXI4-Lite
     - ``axi_*``, ``irq``
     - ``cfg_clk_out`` at its pin
     - 1,000
     - 1,000
   * - scan, chains 0 to 2 and 4 to 51
     - ``scan_in``, ``scan_out``, ``scan_en``
     - ``core_clk``
     - 450
     - 450
   * - scan, chain 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``cfg_clk``
     - 450
     - 450

In shift mode every clocked port has 4,000 ps each way of the 10 ns period,
against the same clocks. ``scan_mode`` is static and has no budget. The
resets are asynchronous and have no budget at the chip. Inside the group
each clears its synchronizers and reaches their first stages within 800 ps
of its pin, and neither has a hold check. Setup slack on
these budgets was +46.8 ps at SS and hold slack +5.9 ps at FF with the
tiles read through their models (R25), and +27.8 ps and +8.4 ps in flat
timing (R25).

Interrupt
---------

``irq`` is a ``cfg_clk`` register at the east edge, timed against
``cfg_clk_out`` at its pin with the AXI4-Lite budget. It is high while an
enabled tile has its error flag set or, since release 1.1, while bit 8 of
``IRQ_ENABLE`` is set and ``sync_req`` is high. The exchange end reaches it
from ``status_end``, a ``core_clk`` register in the bridge that loads only
at falling edges of ``cfg_clk``, so ``irq`` rises 2 or 3 cycles after
``sync_req`` by the phase of ``cfg_clk_out`` (the interface note,
Exchange-end interrupt). The term is a level: the handler clears bit 8 and
sets it again only after the next arm's write response. In release 1.1, at
the pin ``irq`` changes
400.8 ps after the ``cfg_clk_out`` edge at SS and 75.2 ps after it at FF,
with +638.6 ps of setup slack against the 1,000 ps budget at SS and
+108.9 ps of hold at FF (R18, the group on the tile's views).

Resets
------

Both resets are asynchronous, active low and synchronized inside the group,
each in its own domain. At power-on both are asserted together for at
least 12 ``core_clk`` cycles with the clock running. Either may end first.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest
     - the group leaves it
     - first access
   * - ``core_rst_n`` alone
     - 2 ``core_clk`` cycles
     - read ports at the fourth edge after the first that samples the pin
       high, AXI4-Lite at the ninth or tenth
     - a read request once ``rdK_req_ready`` rises. A descriptor must be
       written again before its slot is armed.
   * - ``cfg_rst_n`` alone
     - 2 ``cfg_clk`` cycles
     - at the third rising edge of ``cfg_clk_out`` after the first that
       samples the pin high, once the core half of the bridge is idle
     - an AXI4-Lite transfer once its ready rises. Exchange traffic goes on.
   * - both together
     - 12 ``core_clk`` cycles at power-on
     - the core domain as alone. If both pins are first sampled high at the
       same edge, the cfg domain leaves exactly 8 cycles (4 ``cfg_clk``
       cycles) after it, at the fourth rising edge of ``cfg_clk_out``.
     - as for each reset alone

During a joint reset ``cfg_clk_out`` stops. Counted from the first
``core_clk`` edge that samples both pins low, it toggles up to the ninth
edge and is low from the tenth. It rises again at the second edge after an
edge samples either pin high, and the cfg domain then stays in reset for
three rising edges of ``cfg_clk_out``. A joint reset that ends before the
clock stops leaves it running. The chip's master must not count on
``cfg_clk_out`` edges during a joint reset, and sees ``irq`` and the AXI4-Lite
outputs undefined until the first rising edge of ``cfg_clk_out`` after a
reset held from power-on. A reset reaches the ports within two edges of
the first edge that samples its pin low, while a pin held for the shortest
reset is still low. Transfers that it catches are dropped or answered as
the interface note gives (Resets). In the first cycle after any reset ends,
a port whose ready is high accepts a transfer.

Test mode
---------

``scan_mode`` is static: low in the functional mode and high in shift, where
it makes ``cfg_clk`` follow ``core_clk``. ``scan_en`` is high while shifting
and low for capture and in the functional mode. ``core_clk`` runs at
100 MHz in shift. The group has 52 chains, of 40,785 flops in all (R25).
No chain crosses a tile boundary or mixes clocks, and the divider and the
reset synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - flops a chain
   * - 0, 1, 2
     - group
     - ``core_clk``
     - 1,140, 1,140, 1,140
   * - 3
     - group
     - ``cfg_clk``
     - 149
   * - 4 + 6K to 9 + 6K
     - tile K, K = 0 to 7
     - ``core_clk``
     - 775 or 776 (4,652 a tile)

In release 1.1, ECO 1 spliced its two flops into chains 1 and 3 without
stitching them again. From revision B the group's flow stitches them with
the rest, and no scan pin moves. Only shifting has been simulated on the routed
netlists, through all 52 chains (R25, with every gated flop on its chain
and every gate open in shift). Capture has not.

Supply
------

The group's supply pins are straps on M9, which run north to south from
y = 0.53 um to 309.70 um.

.. list-table::
   :header-rows: 1

   * - rail
     - straps
     - width (um)
     - pitch (um)
     - first strap's west edge (um)
   * - VDD
     - 69
     - 1.6
     - 10.8
     - 6.34
   * - VSS
     - 69
     - 1.6
     - 10.8
     - 3.74

At the sustained workload the group takes 353.7 mW (R25), of which each
tile 42.3 mW and the group's own cells about 15 mW. At the 0.70 V of the
drop analysis that is 505 mA on each rail, or about 7.3 mA a strap if it
spreads evenly. Release 1.x took 533.6 mW. With both clocks running and
nothing arriving, as in a compute phase, the group takes 62.1 mW at TT by
the project's idle script (R25), against 320.4 mW in release 1.1.

The specification allows 3% of static drop on each rail, which we split
into 1.5% inside the tile and 1.5% in the group, because the two add.

.. list-table::
   :header-rows: 1

   * - rail
     - group, with each tile's load
     - tile, in its own run
     - sum
     - limit
   * - VDD
     - 0.56% (3.94 mV)
     - 0.40% (2.82 mV)
     - 0.97%
     - 3%
   * - VSS
     - 0.53% (3.71 mV)
     - 0.38% (2.65 mV)
     - 0.91%
     - 3%

These are the R25 figures, each tile at its own run's current. The group's
worst point is the ingress bay's clock tap buffer at the west edge on VDD
and a trunk repeater east of the spine's centre on VSS. The chip's own drop to the
M9 straps comes on top, and has not been analysed.

The tile's LEF gives each of its supply straps as segments one group M7
pitch (10.8 um) long. The group's drop analysis puts a hardened block's
current at the middle of each of its supply shapes, and with whole straps
all of a tile's current came in on one column and the drop read 2.46% (R09).
In the GDS each strap is one continuous piece of metal, as in the tile's
own layout. A tool that reads the tile's LEF for connectivity sees the
segments abut.

Estimates
---------

The kit's SRAM views are typical only and are read at every corner. The
following rest on them and are estimates:

- the SRAM arcs in the tile's and the group's timing models at SS and FF,
  for which the constraints carry twice the cells' derate;
- the SRAM rows of Clock insertion and the SRAM clock pins in the table
  above, whose pin load comes from the same view;
- the power, 353.7 mW, of which the SRAMs are the larger part, and with it
  the currents and the drops above. The kit's SRAM views charge every
  clock edge whatever ``ce_in`` does, so what the SRAM gates save is
  likely an upper bound on what they save with a compiled macro.

The SRAMs have no layout in the kit, so their cells are empty in both GDS
files.
