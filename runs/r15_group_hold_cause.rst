R15: the group's hold buffers at their cause
============================================

Trial builds of the group's layout in the main build folder, from the tile
views of the frozen tile, each through the final database and flat timing
in func mode at SS and FF. Trial E is commit e928275 (flat timing script
of 5553d15), trial F is 99583a6 and trial G, the one kept, is efd7979.
R12's group had 6,143 hold buffers, 18.3% of its own cell area, against the
specification's 10%, which holds at each level.

Where the buffers were
----------------------

Each hold buffer chain of R12's final database was followed back to its
driver and forward to its endpoint. Removing every hold buffer from the
global-route database and timing it again, as the flow's hold repair sees
it, gave the worst slack of each class at FF before repair.

.. list-table::
   :header-rows: 1

   * - class
     - buffers, R12
     - worst hold before repair, R12 (ps)
     - buffers, R15
   * - xin ports into the west bay
     - 2,458
     - -54.3 (584 bits under the margin)
     - 2,084
   * - tile read-data outputs
     - 2,221
     - +23.0 (none under the margin)
     - 0
   * - bay to station 0 and stations' scan links
     - 735
     - +8.6
     - 40
   * - divider to the cfg_phase logic (bridge, AXI, divider)
     - 432
     - -177.0
     - 46 (delay line) and 99
   * - scan outputs
     - 136
     - +12.8
     - 0
   * - others
     - 161
     -
     - 67

Three causes stand out.

- The repair pads ends that already meet its 10 ps margin, unless it is
  told to keep nothing in hand. All 2,221 buffers on the read-data outputs,
  and most of those on station 0 and the scan outputs, went to ends that met
  the margin before repair.
- The divider hangs on the hub and its data loads on the spine, some 175 ps
  later at FF. Each of some 40 endpoints took its own chain.
- The ingress budget counts from the group's mean arrival, which the
  stations set: they are three quarters of the group's registers, and were
  clocked 40 to 53 ps after their tiles' ingress registers at SS. Flat
  timing counts from the block's mean, which lies with the tiles, 17 ps
  before the group's at FF. The flow therefore timed the ingress hold 25 ps
  harder than the sign-off, and at SS the buffers it added left the ingress
  setup with 14.7 ps in the group's sign-off.

The worst ingress hold path of R12 at FF, as the sign-off reads it
(``xin_data[382]``, func constraints, final database)::

    263.6   reference: u_station1.tile_req_wdata[25]/CLK, early-derated
    264.7 v xin_data[382] (in)
    329.0 v hold5882/Y           (five hold buffers, 64.3 ps)
    342.6 v u_ingress.port_data[382]/D
    289.4   capture clock at the bay register, late-derated
     10.0   uncertainty, 0.0 reconvergence credit, 7.7 library hold
     35.5   slack

The reference register's clock and the bay's share the tree down to
``clkhalf0``, but an input delay with a reference pin gets no reconvergence
credit, so the early and late derates of the whole 280 ps insertion count:
about 28 ps at FF, on top of the 10 ps uncertainty. In the flow the same
path was 25 ps worse.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers (share)
     - result
   * - R07
     - kit delay cells freed for hold repair
     - 7.7% at global route
     - dropped: nine slew misses on trunk nets after routing
   * - A
     - repair keeps nothing in hand past the margin
     - 3,046 (9.9%) at global route
     - kept
   * - B
     - A, a delay line ahead of each divider_data buffer, bay 10 ps earlier
     - 2,140 (7.3%)
     - bay 54 to 57 ps ahead of the group's mean at SS, over the 50 ps limit
       of port registers; flat hold -2.1 ps on scan_in[2] into the bay
   * - C
     - B with the bay where it was
     - 2,649 (9.0%)
     - met, bay 37 to 41 ps ahead; group setup +5.6 ps in the flow
   * - D
     - C with the stations at their tiles' ingress registers and the bay
       27 ps ahead of them
     - 3,011 (9.3%)
     - the group's mean now 6 ps before the block's at FF, so the flow's
       25 ps ingress margin pointed the wrong way: flat setup +7.1 ps
   * - E
     - D without the flow's ingress margin
     - 2,336 (7.3%)
     - met; the group's own sign-off timing read hold +3.5 ps at FF
       (station 1 to the bridge, read-request inputs of tiles 2 and 6), where
       R12 had +10.4
   * - F
     - E with the flow's hold margin at 15 ps instead of 10
     - 2,385 (8.2%)
     - no group end under 10 ps at FF on the extracted layout; the group's
       own sign-off timing read setup +51.6 ps and hold +12.2 ps. But
       cfg_clk's registers spread over 63.5 ps at SS (37.0 in R12), since the
       bay's cfg_clk tap followed the stations and the main one could not
   * - G
     - F with the bay's cfg_clk tap aimed at the main cfg_clk tap's registers
     - 2,376 (8.1%)
     - kept: cfg_clk skew 11.3 ps at SS; core_clk skew 77.4 ps, the bay 3 ps
       further ahead in this layout

The delay cells of R07 were not tried again. Trial B's bay could not be set
between its position and C's, because the taps move in steps of a delay
buffer, about 20 ps at SS.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R15 (trial G)
   * - group's hold buffers
     - 6,143 cells, 521.9 um2, 18.3%
     - 2,376 cells, 214.1 um2, 8.1%
   * - group's cell area
     - 2,859.4 um2
     - 2,627.3 um2
   * - group setup, flow's own view at the final stage
     - +8.9 ps
     - +32.7 ps
   * - flat func setup at SS
     - +25.6 ps
     - +30.8 ps
   * - flat hold at FF (func and shift)
     - +6.2 ps
     - +10.1 ps, inside the tiles
   * - flat hold at SS
     - +30.3 ps
     - +30.3 ps
   * - insertion at SS, flat
     - 393.4 to 465.5 ps
     - 349.8 to 427.1 ps
   * - core_clk skew at SS and FF with the port registers
     - 72.1 and 43.7 ps
     - 77.4 and 44.9 ps
   * - cfg_clk skew at SS and FF
     - 37.0 and 20.8 ps
     - 11.3 and 6.2 ps
   * - port registers from the group's mean at SS (flat timing's count)
     - 33 ps ahead
     - 34 to 37 ps ahead
   * - stations from their tiles' ingress registers, SS and FF
     - +39.5 to +53.4, +20.7 to +30.4 ps
     - -14.7 to -0.6, -4.2 to +1.2 ps

The core_clk skew is the latest SRAM clock pin of tiles 2 and 6 against the
earliest bay register. The bay leads the group's mean by 3 ps more than in
R12 and the skew is 5 ps larger, inside the 100 ps limit. The group's own
sign-off timing (``signoff run --only slack,clocks,electrical,sdc``) passed
on trial E with setup +58.0 ps at SS and hold +3.5 ps at FF, and on trial
F with +51.6 ps and +12.2 ps. Trial G's layout, rebuilt in the clean run
R16, passed the group's whole run with +42.4 ps and +6.5 ps, its worst hold
at the read-port input ``rd2_req_addr[0]`` into tile 2.

The same path after the change, in trial E::

    238.3   reference: u_station0.xin_data[87]/CLK, early-derated
    238.8 v xin_data[382] (in)
    302.8 v hold5071/Y           (three hold buffers, 50.8 ps)
    302.9 v u_ingress.port_data[382]/D
    258.3   capture clock at the bay register, late-derated
     10.0   uncertainty, 0.0 reconvergence credit, 6.9 library hold
     27.7   slack (worst ingress bit 17.1 ps)

The bay leads the group's mean by 15 ps at FF, as in R12. What changed is
that the group's mean is no longer later than the block's, so the flow
repairs the ingress to its 10 ps margin as the sign-off reads it, without a
margin of its own; the extracted layout then gives 17 ps. The ingress still needs about 3.5
buffers a bit. The bay cannot lead the group's mean by much more, since
port registers must lie within 50 ps of it at every corner and the lead at
SS is 1.55 times that at FF.

Station to tile
---------------

From flat timing of trial G, func mode. Tiles 0 to 3 stand in R0, 4 to 7 in
MX; each column's station drives its north and south tile.

.. list-table::
   :header-rows: 1

   * - tile
     - setup, SS (ps)
     - hold, SS (ps)
     - hold, FF (ps)
     - station, SS / FF (ps)
     - ingress registers, SS / FF (ps)
   * - 0, R0
     - +494.6
     - +169.4
     - +74.0
     - 382.2 / 252.3
     - 397.0 / 256.5
   * - 1, R0
     - +413.1
     - +186.3
     - +79.2
     - 394.9 / 258.2
     - 395.5 / 257.0
   * - 2, R0
     - +534.4
     - +185.4
     - +79.2
     - 402.1 / 264.3
     - 404.0 / 263.5
   * - 3, R0
     - +461.2
     - +179.8
     - +75.9
     - 398.8 / 260.9
     - 402.6 / 262.2
   * - 4, MX
     - +494.8
     - +171.6
     - +76.3
     - 382.2 / 252.3
     - 396.9 / 256.5
   * - 5, MX
     - +413.0
     - +188.3
     - +81.6
     - 394.9 / 258.2
     - 395.6 / 257.0
   * - 6, MX
     - +534.4
     - +187.6
     - +81.6
     - 402.1 / 264.3
     - 404.1 / 263.6
   * - 7, MX
     - +461.5
     - +182.0
     - +77.5
     - 398.8 / 260.9
     - 402.6 / 262.2

The mirrored tiles differ from their R0 twins by 2.4 ps of hold at most,
since the tile's clock pin and spine pins keep their places relative to the
spine in both orientations. Trial C, with R12's station timing, had 96 to
107 ps of hold at FF here, with the stations 21 to 30 ps later. The window that the plan now states comes
from these figures.

Not covered: the group's whole sign-off on this layout, whose port-skew and
timing checks count from its own extraction; that is the next clean run.
