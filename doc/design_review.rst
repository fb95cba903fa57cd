Design review
=============

The plan was reviewed twice by reading it against the requirements, with no
part in writing it, the change plan of ECO 1 once, the plan of revision
B once, and the reset repair of release 2.1 once. Each finding below is
a failing case that the reviewers worked through, with the fix that the plan
and the interface note now carry and the test or run that covers it. A cell
that names a run which has not been made yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1, L1, B2
     - Four windows start in one cycle. With one bind a cycle three were
       staged, the single-port staging memory never had a free cycle to
       replay, filled, and dropped beats, so ``sync_req`` never rose.
     - high
     - Windows bind at arm time, ahead of their data. Staging serves only an
       armed window whose context is not yet free. The compiler's rules
       (contexts, reuse gap, drain cycles) are stated in the interface note.
     - group bench ``start4`` (no staged row, 32 a cycle); pipeline model run
       ``pipeline_rules``
   * - O2
     - All contexts bound; window E starts one cycle after window A's last
       beat, is matched before A retires, finds no context and is staged.
     - high
     - Retire at the walk, rebind the oldest waiting window, lanes carry
       their address fields past the walk, and the reuse gap of six cycles
       is a compiler rule.
     - tile bench ``contexts`` and group bench ``reuse`` (at the gap and one
       cycle inside); pipeline model runs ``pipeline_gap_3`` and
       ``sequencer_early_load``
   * - O3
     - The read port crossed registers at both levels, so a stalled core
       lost requests and responses.
     - medium
     - The read port is registered once, in the tile, by two-entry skid
       buffers. The group only buffers it.
     - tile bench ``readport``; group bench ``stalls``
   * - L2
     - The divider was held while both resets were asserted, so the
       ``cfg_clk`` domain never saw its reset at power-on.
     - high
     - In a joint reset ``cfg_clk`` runs for 8 more cycles, so the cfg
       domain takes its reset through its own synchronizer, and is then held
       low until either reset is released. The cfg domain stays in reset for
       the first three ``cfg_clk`` edges after the hold, which also resets it
       when it had no clock edge before the hold, as at power-on.
     - group bench ``corereset`` (both resets together) and the group's
       four-state reset bench, from power-on and after four running cycles.
       Both were written for the earlier one-cycle clear and fail on this
       fix's RTL until they follow the Resets section of the interface note.
       The routed netlist has not been rebuilt with the fix.
   * - L3
     - A dropped beat left its window one beat short, so it never retired.
     - high
     - The first dropped beat closes its window.
     - tile bench ``errors``; group bench ``errors``
   * - L4
     - A cfg reset during an outstanding descriptor read let the late
       response answer the next read.
     - medium
     - The core half discards an orphaned response, and the cfg half holds
       its ready signals low until the core half is idle.
     - group bench ``cfgreset``
   * - L5
     - Arming by writing map words cleared other windows' bits.
     - medium
     - Arm by tag through the ``ARM`` register, with refusals, and a retire
       and an arm of one tag in one cycle leave the tag armed.
     - tile bench ``rearm``; pipeline model run ``pipeline_arm_first``
   * - B1
     - The rebroadcast needed about 790 tracks at column 0, and M6 alone gave
       562 in a 36 um spine.
     - high
     - The trunk uses M4 and M6 in a 45 um spine (1,640 tracks), and tile
       scan ports move to the outer edge.
     - group global route (not finished yet)
   * - B3
     - From a west-edge clock port the farthest sink sat at 585 ps, and delay
       cells near sinks spent 65 ps of skew at FF.
     - medium
     - ``core_clk`` enters on the north edge at the centre line, with a tree
       matched in wire length.
     - tile tree in R04 (192 ps at SS, 105 ps at FF, 16 ps skew); the group
       tree and flat timing are not finished yet
   * - B4
     - Station-to-tile hold (4,672 bits) and SRAM-input hold had no budget.
     - medium
     - Stations are clocked 40 to 60 ps after the tiles' ingress registers,
       and each SRAM shares its launching flops' leaf.
     - tile hold at FF in R04 (+9.1 ps, 5.5% hold-buffer area); flat timing
       across both levels not run yet
   * - B5
     - A context count chosen to reach a cell count adds contexts with no
       function.
     - medium
     - None needed: 4 to 8 contexts are accepted and each serves one more
       concurrent window. The count is set within that range.
     - run R01

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``sync_req`` was the AND of the tiles' idle levels, so it was high
       before an exchange began and after a core reset that lost beats.
     - high
     - ``sync_req`` also needs the exchange to be closed by ``EXCH_CLOSE``.
       The next arm and a core reset clear it.
     - group bench ``sync``
   * - S2
     - Two waiting windows staged in one row kept one window number, so one
       window's beats replayed under the other's descriptor.
     - high
     - The side table keeps a valid bit and a window index for each lane.
     - tile bench ``staging``; pipeline model run ``pipeline_row_window``
   * - S3
     - In shift ``cfg_clk`` still came from the divider, so its chain shifted
       at 50 MHz with a phase that depended on the pulse count.
     - high
     - The static ``scan_mode`` input makes ``cfg_clk`` follow ``core_clk``;
       the shift constraint is 10 ns.
     - shift constraint at 10 ns in both levels' SDC; the scan shift
       simulation is not written yet
   * - S4
     - The group's drop analysis had no load for the tiles, so both levels
       could pass while the total exceeded 3%.
     - medium
     - The group's analysis loads each tile with its full power, macros and
       logic, from the tile's own run.
     - the sign-off command loads a hardened block with its own run's
       power; the group's whole run has not been made yet
   * - S5
     - A beat in flight when its window closed was staged as an orphan and
       replayed into the next use of the tag.
     - high
     - Context match checks the window map again and drops such a lane with
       ``LATE_BEAT``; an arm of the tag is held for three cycles after the
       close.
     - tile bench ``rearm``; model runs ``pipeline_no_hold_off`` and
       ``sequencer_no_hold_off``

ECO 1 review
------------

The change plan of ECO 1, the exchange-end interrupt, was reviewed in one
pass against the requirements and the released design, for failures in
ordinary operation, in resets and modes, and against the budgets. Findings
E1 to E5 were fixed in the plan before work on the ECO started.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A source of the exchange end that changes at a ``cfg_clk`` rising
       edge (``sync_req`` itself, or the bridge's ``sync_q``, both loaded at
       every core edge) is caught by ``irq`` one ``cfg_clk`` cycle earlier
       in RTL simulation than in silicon. In silicon ``cfg_clk`` arrives
       some 75 ps after the core registers and the cfg register takes the
       old value. In RTL simulation ``cfg_clk`` rises a delta later and
       takes the new one.
     - high
     - A new ``core_clk`` register, ``status_end`` in the bridge's core half
       beside ``status_err``, loads only while ``cfg_phase`` is high and
       feeds the cfg half. It joins the group's assertion that nothing
       toward the cfg half changes at a ``cfg_clk`` rising edge.
     - the group bench with that assertion in every run; the gate-level
       runs (sign-off gatesim) and the timing of the new paths at SS and
       FF, R18 on the ECO's layout and, from revision B, the group's own
       sign-off
   * - E2
     - The rise of ``irq`` after ``sync_req`` differs by one cycle between
       the two phases of ``cfg_clk``, so a single cycle count fails one
       phase.
     - high
     - The interface note gives the rise by phase.
     - group bench ``sync``, with the last beat moved by one cycle to check
       both phases; ``make bench-end-fails`` (a late and an unregistered
       copy, each wrong at one phase)
   * - E3
     - The release database has no free site, because fillers close every
       row. Placing a new flop removes start cells, and the placement keep
       and ``cells_removed`` 0 fail.
     - high
     - The ECO removes fillers only where its cells go, refills the gaps and
       lists each filler it removes. The frozen comparison leaves fillers
       out, so the frozen table keeps placement with no exception, and the
       cell targets count without fillers.
     - the frozen check and the goals of the ECO configuration's sign-off
       run, R18. Revision B lays the interrupt out with the group, and the
       ECO configuration is retired.
   * - E4
     - The level term cannot be acknowledged. It holds ``irq`` until the
       next arm, and bit 8 set again before that arm raises ``irq`` for an
       exchange that was already handled.
     - medium
     - The interface note states the handler's rule and what setting bit 8
       early does.
     - group bench ``sync``, bit 8 set again before and after the next arm
   * - E5
     - A cfg reset in mid-exchange, while ``irq`` is low anyway, cannot show
       ``irq`` falling, and the joint reset had no case.
     - medium
     - The cfg reset is applied while the exchange end holds ``irq`` high,
       and a joint-reset case is added.
     - group bench ``cfgreset`` and ``corereset``

Revision B review
-----------------

The plan of revision B, clock gating for power, was reviewed in one pass
against the requirements, the released design and the kit's Liberty, for
failures in ordinary operation, in resets and modes, and against the budgets.
Findings P1 to P5 were fixed in the plan before any gate went in.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every register resets synchronously, and a gate that opens only on
       its load stays shut in reset. A cfg reset alone, with IRQ_ENABLE
       bit 8 set, holds the AXI4-Lite ready low, so no write opens the gate
       and bit 8 outlives the reset, and the next exchange end raises
       ``irq``. A core reset alone leaves a window-map bit set in the same
       way, and ``sync_req`` never rises. At power-on the gated registers
       keep whatever they started with.
     - high
     - Each register gate's enable is its load ORed with its domain's
       synchronized reset.
     - the locked benches' reset-alone cases in mid-traffic, with an access
       in the first cycle after each reset; the four-state reset runs on
       the routed netlists, with every gate's output known after reset
   * - P2
     - The flow's timer passes no edge through a gate whose test pin is
       held, so a shift session with ``scan_en`` held at 1 leaves every
       gated register untimed and its chain links unrepaired. At FF the
       scan flop's clock to QN is about 41 ps against a scan-in hold of a
       few ps, so a link whose capture clock is 28 ps late fails.
     - high
     - The flow's shift session leaves ``scan_en`` free, so every gate keeps
       its clock and every link is repaired for hold. The sign-off modes
       hold ``scan_en`` at 1.
     - the flow's constraint check (no untimed register) at every stage;
       the sign-off command in shift; flat shift timing at SS and FF; the
       scan shift runs through every chain of the routed netlists
   * - P3
     - An SRAM's input hold was met by clocking it from the leaf that
       clocks its launch registers. A gate hung below that leaf adds about
       40 ps at FF and 80 ps at SS to the capture clock, one or two hold
       buffers on each of the tile's 1,002 SRAM inputs, against the 10%
       hold-buffer limit in an unchanged outline.
     - high
     - Each SRAM gate hangs from the parent of a leaf that clocks the
       SRAM's launch registers, found from the netlist, and is sized to
       match that leaf. The SRAM input hold and the hold-buffer share are
       derived again in the plan with the gates in place.
     - hold at every SRAM input at FF and SS in the tile's sign-off and in
       flat timing; the hold-buffer share in the target script; the plan's
       derivation
   * - P4
     - The plan gated the read port's response register, which is the skid
       buffer whose load follows ``rd*_rsp_ready`` in the same cycle, so its
       gate's setup and clock advance would come out of the 520 ps left
       inside the tile. It also named a path from ``rd*_req_valid`` to the
       bank enables that the registered request does not have.
     - medium
     - Both skid buffers of each read port and the first ingress register
       stay ungated. The tightest gating paths are taken from the netlist
       at the first placement.
     - the gating checks in the first gated placement's timing report,
       named in its run record
   * - P5
     - The group's goal did not follow from the tile's. Eight tiles at
       51.8 mW and the group's own 15 mW make 429.4 mW, above 426.8 mW,
       since the top's ingress and stations load every cycle of an
       exchange. The breakdown also left out the macros' leakage, about
       1.4 mW a tile.
     - medium
     - The tile's goal is 51.4 mW (8 x 51.4 + 15 = 426.2 mW), and the
       breakdown lists the macros' leakage.
     - the power goals of both levels in their sign-off runs; the
       breakdown before and after in the release record

Reset repair
------------

The reset repair was reviewed from the requirements, the plan's Resets
paragraph and the interface note, without the RTL. Findings Q1, Q2, Q4 and
Q5 were fixed in the documents before the release run. Q3 stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - An ``EXCH_CLOSE`` write or a ``GROUP_STATUS`` read taken at edge
       n+2 of a core reset is said to be handled as in any other cycle, but
       the note gave neither when it takes effect nor what the read
       returns while the tiles are in reset.
     - medium
     - Such an access waits like a tile access and goes to the core half
       only after it leaves the reset and the tiles' status has reached it,
       so a close takes effect after the reset and a read sees the tiles
       idle. The interface note says so.
     - group bench ``corereset``, its short-reset cases (``GROUP_STATUS``
       read at every offset around core resets of 2, 3 and 12 cycles)
   * - Q2
     - A tile access caught by a core reset is answered long after its
       handshake, outside the Registers section's 4 to 10 cycles, and a
       transfer waiting behind it is taken later than the r+9 or r+10 that
       the note gave.
     - medium
     - The note counts a caught access's response time from the edge at
       which the core half takes it, and gives r+9 or r+10 only with no
       caught access waiting for the core half.
     - group bench ``corereset``, its short-reset cases (descriptor read at
       every offset)
   * - Q3
     - The synchronizer's output falls as the pin falls, and the group's
       registers, the four stations' reset stages and the bridge's sample
       it at their own edges, across some 700 um of spine with no timed
       bound. A pin that falls close to an edge can reach column 0 before
       it and column 3 after it, so tiles 3 and 7 reset one edge later and
       ``rd3_req_ready`` is still high at n+2 of a two-cycle reset. A
       station stage that samples the fall inside its window can go
       metastable for a cycle.
     - medium
     - None in this release. The kit's only flop with an asynchronous reset
       has no scan twin, so the logic keeps synchronous resets, and a
       sampled assertion is two edges too late for a reset of two cycles.
       The interface note says that a pin change close to an edge may be
       taken one edge later by some ports than by others. Every register
       takes the reset at the next edge, and a reset of two cycles or more
       clears them all.
     - not covered: simulation changes the pins away from the edges
   * - Q4
     - The plan said that the group's logic takes a reset at its first
       edge, while the bridge's core half sits behind a reset stage, and
       the note said that every input of the tile is registered, which
       ``core_rst_n`` is not.
     - low
     - The plan names the first-edge registers and puts the core half with
       the tiles at the second. The tile's sentence leaves out
       ``core_rst_n``.
     - reading the documents
   * - Q5
     - The reset pins have no budget, and the plan gave no reason for the
       checks on the synchronizers' clear pins or for the untimed path
       from the clear into the logic.
     - low
     - The plan gives the reset pins' 800 ps bound to the synchronizers'
       first stages and clear pins, with no hold check, and says that the
       assertion into the logic is not timed.
     - the sign-off command's ``constrained`` and ``exceptions`` checks
