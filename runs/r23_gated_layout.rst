R23: the gated layouts of revision B, from the first placement to closure
=========================================================================

Layout runs of both levels in the main build folder, each from RTL, on 8
threads, while the clock gates went into the flow: the first gated
placement at 7576aaa, then the tree changes of 7d0fc4e, 23188d2, f0edab6,
d4a6b67 and e6965f0. The layouts that closed are those of 23188d2 (tile)
and e6965f0 (group, with that tile). Each level's whole sign-off run
(``make signoff-tile`` and ``make signoff-group`` with ``SIGNOFF_RECORD=1``),
flat timing, the block targets, scan shift, the four-state runs and the
idle power script ran on them. Release 2.0's run (R24) rebuilds the same
layouts from a clean checkout. The messages of d5c803b and 8d991d7 name
e6965f0 by the id it had before its own message was amended, 4cb986a.

First gated placement
---------------------

The RTL of 80a08a3 has 31 gates in each tile and 6 in the group. At the
tile's first gated placement (7576aaa, ideal clocks, SS for setup and FF
for hold) the report gave every gate's enable a check::

   Clock gate enables: 31
   u_staging.u_slots_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  914.54  735.97  178.58 (MET)
   u_sequencer.u_flight_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  908.13  719.49  188.64 (MET)
   ...
   u_desc.u_rdata_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)   -6.52  100.36  106.88 (MET)

The tightest setup is the staging slots gate, whose enable comes from
``core_rst_n`` (input budget 500 ps) through an AND5. The tightest hold is
the descriptor table's read-data gate. With the tile's pins from the frozen
table (4d9069c) the tightest became +198.5 ps setup at a descriptor-field
gate and +100.4 ps hold at the descriptor write gate. The group's first
gated placement (e6965f0) gave +290.7 ps setup at the bridge's answer gate
(core_clk) and +353.5 ps at the AXI4-Lite read gate (cfg_clk), and +160.4 ps
hold. After the tree the gate's clock pin leads its flops, and the tile's
tightest enable setup at SS after the tree is still above 170 ps. No enable
needed to move a cycle earlier.

Tile tree
---------

The tile tree builder balanced through the register gates, whose flops
came within 250 to 265 ps at SS of the free tree's mean. Three faults of the
SRAM gates showed in turn.

- 7576aaa hung each SRAM gate on the branch of the nearest register leaf of
  any kind, and did not look for the registers that launch the SRAM's
  inputs. 7d0fc4e takes the launch registers from the fan-in of the SRAM's
  inputs (7 to 20 of 112 leaves) and hangs the gate on the nearest of their
  branches.
- Flat timing then read core_clk skew 130.6 ps at SS against the limit of
  100 ps (the group of d4a6b67 with 7d0fc4e's tile). The tile's arrivals,
  dumped by register, showed 222 address-stage flops 30 to 45 ps after the
  rest, all on one branch that carried five SRAM gates (banks 3 to 7) and
  their wires. 23188d2 counts each gate already on a branch as 50 um more
  distance. With one gate a branch the last SRAM went 155 um away and
  clocked 48 ps behind its leaf, so the penalty is a distance, not a bar.
- With 23188d2 the SRAM clocks lie at 263 to 291 ps at SS, at most 15.6 ps
  behind their leaves' flops, and the tile's registers at 241 to 285 ps.

Group tree
----------

The group's tree is hand-built down to its taps, with the tree builder's
own trees below them. Scan stitching first failed on the gated flops
(``u_axi.addr_q[10] is clocked by _03875_``), and now reads a flop's clock
through its gate. Each gate then went through three forms.

- Hung as a leaf on the nearest cfg_clk or spine branch: the AXI4-Lite
  capture gate's 48 flops span 155 um in x and clocked 58 to 73 ps late,
  and on the cfg_clk root's long net three gates had 375 to 403 ps of slew
  at their clock pins.
- On a tap of its own, with a tree of the builder's own below it: the
  builder took three levels for 48 flops, and the capture flops clocked
  122 ps after the stations' target.
- On a tap of its own, driving its flops as a leaf: 60 ps late, and the
  group's sign-off found 182 ps of slew at the bridge's gated flops at TT,
  81 clock pins over the 60 ps limit.

e6965f0 keeps the tap, and puts the flops in groups of up to 12 along x
under BUFx8 leaf buffers, one level below the gate. The tap timing then
placed the gated flops at 429.6 to 472.0 ps against the target of 450.9 ps
at SS, and the clock slew check passed.

d4a6b67 adds a stage that repairs hold with the fast corner alone, between
the tree and global routing. It found 168 ends under the 15 ps margin, the
worst +3.9 ps, which the two-corner view had read better, and added 63
buffers and resized 110 cells. The ingress setup paid for it: flat setup
at SS fell from +49.6 ps (R21) to +11.2 ps, on ``xin_data`` into the port
registers, where the hold buffers now sit.

Results
-------

::

   SIGNOFF FAIL agu_tile (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL agu_group (not signed off): 27 passed; failed: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   func SS setup: WNS 11.2 ps, TNS 0.0 ps, 0 endpoints failing
   func FF hold: WNS 9.1 ps, TNS 0.0 ps, 0 endpoints failing
   shift SS setup: WNS 743.0 ps, TNS 0.0 ps, 0 endpoints failing
   shift FF hold: WNS 9.1 ps, TNS 0.0 ps, 0 endpoints failing
   targets met: 27 of 27, checks that could not run: 0
   scan shift: 6 chains, 4652 flops, 0 failing
   scan shift: 52 chains, 40782 flops, 0 failing
   clock gates: 254 known after reset, 0 unknown
   reset x: 28 control outputs known after reset, 0 unknown
   idle power agu_tile: total 6.944 mW, clock 1.900, sequential 3.596, combinational 0.030, macro 1.418, pad 0.000, leakage 1.434 mW, ...
   idle power agu_group: total 61.959 mW, clock 18.071, sequential 32.325, combinational 0.221, macro 11.343, pad 0.000, leakage 11.469 mW, ...

After 7f06ef6 the project's scripts ran again on the rebuilt group (the
tile unchanged), in the main build folder, whose layouts are equal file for
file to both release runs' (``final.def`` of each level)::

   func SS setup: WNS 11.8 ps, TNS 0.0 ps, 0 endpoints failing
   func FF hold: WNS 9.1 ps, TNS 0.0 ps, 0 endpoints failing
   func SS core_clk: insertion 368.8 to 457.6, skew 88.8 with the port registers, which lie -37.5 to -32.8 from the group's mean 406.3
   shift SS setup: WNS 743.0 ps, TNS 0.0 ps, 0 endpoints failing
   shift FF hold: WNS 9.1 ps, TNS 0.0 ps, 0 endpoints failing
   targets met: 27 of 27, checks that could not run: 0
   scan shift: 52 chains, 40782 flops, 0 failing
   clock gates: 254 known after reset, 0 unknown
   reset x: 28 control outputs known after reset, 0 unknown
   idle power agu_group: total 61.947 mW, clock 18.057, sequential 32.325, combinational 0.224, macro 11.343, pad 0.000, leakage 11.471 mW, ...
   handoff-check: the group's and the tile's LEFs equal release 1.1's

The group's hold buffers are 8.45% of its own cell area (2,524 cells) and
the block's 6.57%. The core_clk skew fell from 96.1 ps to 88.8 ps at SS with
the rebuild; the cause has not been traced.

Against the baseline R21, on the same scripts (the R21 clock cells from
its layouts rebuilt at f84c37b; the group's R23 column from the rebuilt
group, its power and slack from R24's run of the same layout):

=========================================  ================  ================  ================  ================
figure                                     tile R21          tile R23          group R21         group R23
=========================================  ================  ================  ================  ================
``power_mw`` at the workload, TT           64.83 mW          42.34 mW          533.37 mW         353.50 mW
clock network                              2.70 mW           1.93 mW           2.83 mW own       2.81 mW own
sequential                                 6.40 mW           4.49 mW           5.32 mW own       5.13 mW own
combinational                              2.65 mW           2.72 mW           6.55 mW own       6.87 mW own
macro                                      53.08 mW          33.20 mW          518.66 mW         338.69 mW
idle power, project's script, TT           39.25 mW          6.94 mW           320.24 mW         61.95 mW
cell area, own cells                       4,480.6 um2       4,576.7 um2       2,558.4 um2       2,674.4 um2
hold buffers, share of own cells           5.48%             6.43%             7.71%             8.45%
clock tree buffers and inverters           283               218               268               251
clock gates                                0                 31                0                 6
setup at SS, hold at FF, own run           +64.5, +9.1 ps    +33.0, +8.9 ps    +56.1, +13.5 ps   +32.8, +8.2 ps
=========================================  ================  ================  ================  ================

The SRAM clock energy of the tile fell from 29.71 mW to 9.83 mW, with the
enable duty of each landing bank's gate at 44.85%, each descriptor SRAM's
at 1.03% and the staging SRAM's at 0.00% (``make gate-duty``). The
tile's stated macro powers, 21.9 mW, do not follow the activity.

The group's whole run on e6965f0 failed two checks. ``electrical`` found one
trunk end over its slew limit at SS by 7 fs (``u_station3.xin_data[314]``,
0.320007 ns against 0.32 ns), which the flow's own final check had not
read as over; 7f06ef6 widens the trunk nets' slew margin at global routing
from 40% to 50%, and the sign-off command's electrical check alone then
passed 13 of 13 on the rebuilt group. ``levels`` failed because the tile's
run read its goals check as failing on the pending row of its power goal,
which the goal no longer needed; the row went in 2d710ba. Neither whole
run was repeated on the final layouts here: the release run R24 does that
from a clean checkout.
