R15: the group's hold buffers at their cause
============================================

Trial builds of the group's layout in the main build folder, from the tile
views of the frozen tile, each through the final database and flat timing
in func mode at SS and FF. Trial E is commit e928275 (flat timing script
of 5553d15), and trial F, the one kept, is E with the flow's hold margin at
15 ps. R12's group had 6,143 hold buffers, 18.3% of its own
cell area, against the specification's 10%, which holds at each level.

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
     - kept: no group end under 10 ps at FF on the extracted layout

The delay cells of R07 were not tried again. Trial B's bay could not be set
between its position and C's, because the taps move in steps of a delay
buffer, about 20 ps at SS.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R15 (trial F)
   * - group's hold buffers
     - 6,143 cells, 521.9 um2, 18.3%
     - 2,385 cells, 214.6 um2, 8.2%
   * - group's cell area
     - 2,859.4 um2
     - 2,630.0 um2
   * - group setup, flow's own view at the final stage
     - +8.9 ps
     - +42.3 ps
   * - flat func setup at SS
     - +25.6 ps
     - +35.5 ps
   * - flat hold at FF (func)
     - +6.2 ps
     - +10.1 ps, inside the tiles
   * - flat hold at SS
     - +30.3 ps
     - +30.3 ps
   * - insertion at SS, flat
     - 393.4 to 465.5 ps
     - 352.4 to 422.5 ps
   * - skew at SS and FF with the port registers
     - 72.1 and 43.7 ps
     - 70.1 and 38.4 ps
   * - port registers from the group's mean at SS (flat timing's count)
     - 33 ps ahead
     - 30 to 33 ps ahead
   * - stations from their tiles' ingress registers, SS and FF
     - +39.5 to +53.4, +20.7 to +30.4 ps
     - -14.8 to -1.0, -4.3 to +0.9 ps

The group's own sign-off timing (``signoff run --only
slack,clocks,electrical,sdc``) passed on trial E with setup +58.0 ps at SS
and hold +3.5 ps at FF, and port registers 29.0 ps from the group's mean at
SS; trial F's figures come from the next clean run.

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

From flat timing of trial F, func mode. Tiles 0 to 3 stand in R0, 4 to 7 in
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
     - +515.0
     - +167.1
     - +73.1
     - 384.6 / 254.5
     - 399.5 / 258.7
   * - 1, R0
     - +400.3
     - +186.1
     - +79.0
     - 396.8 / 260.1
     - 397.8 / 259.2
   * - 2, R0
     - +533.5
     - +185.8
     - +79.4
     - 395.7 / 259.3
     - 397.4 / 258.3
   * - 3, R0
     - +449.7
     - +180.7
     - +75.9
     - 392.6 / 255.6
     - 395.7 / 256.7
   * - 4, MX
     - +515.2
     - +168.9
     - +74.9
     - 384.6 / 254.5
     - 399.4 / 258.7
   * - 5, MX
     - +400.3
     - +188.1
     - +81.4
     - 396.8 / 260.1
     - 397.9 / 259.2
   * - 6, MX
     - +533.9
     - +188.0
     - +81.5
     - 395.7 / 259.3
     - 397.4 / 258.4
   * - 7, MX
     - +449.9
     - +182.9
     - +78.1
     - 392.6 / 255.6
     - 395.7 / 256.7

The mirrored tiles differ from their R0 twins by 2.3 ps of hold at most,
since the tile's clock pin and spine pins keep their places relative to the
spine in both orientations. Trial C, with R12's station timing, had 96 to
107 ps of hold at FF here, with the stations 21 to 30 ps later. The window that the plan now states comes
from these figures.

Not covered: the group's whole sign-off on this layout, whose port-skew and
timing checks count from its own extraction; that is the next clean run.
