R18: ECO 1 on the release 1.0 database
======================================

ECO 1 adds bit 8 of ``IRQ_ENABLE``, which enables the exchange end
(``sync_req``) onto ``irq``, to the routed release 1.0 group. The layout of
this run is ``make eco-final`` at commit 2e6c440, whose ECO scripts and RTL
patch are those of 932a09d; the release 1.0 group under it was rebuilt by
its own flow from the release sources and equals R16's to the tenth of a
picosecond in flat timing. The whole sign-off of the ECO configuration ran
once with ``--record`` on 8 threads (42 min 45 s), with the bench of the
patch as it stood while 932a09d was written. 932a09d's bench then passed
the design and bench checks (15 of 15 items) in a run of its own, and
``make eco-bench-fails`` passed all 17 of its runs on bad copies.

How the ECO goes
----------------

``make eco-final`` copies the release group's routed database as the start,
applies ``eco/eco1.patch`` to a copy of ``rtl/``, ``tb/`` and ``model/``
under ``build/agu_group_eco1/src`` and synthesizes that copy as the
reference for equivalence. Four stages then run on the database:

- ``1_edit`` finds the nets by query and checks what it finds: ``cfg_phase``
  and its complement at ``status_err[7]``'s input gate, traced back to the
  divider's register with the right polarity; the gated ``sync_req`` at the
  input of the bridge's ``sync_q``; the ``IRQ_ENABLE`` write enable as the
  three nets that the input gates of bits 0 to 7 share; the read select of
  ``IRQ_ENABLE`` as the two nets that bits 0 to 7 of the read data share;
  ``irq``'s input gate and its reset. Any query that finds another shape
  stops the stage. It creates 11 cells, places each in the nearest run of
  fillers beside its anchor, and refills the gaps.
- ``2_route`` routes the 28 nets on the new cells' pins, incrementally.
- ``3_hold`` extracts the layout and times hold with the fast corner alone.
  Every ECO endpoint held at least 25.2 ps against the group's 15 ps margin,
  so no buffer was added.
- ``4_final`` writes the DEF, netlist and SPEF. The GDS and picture come
  from the group's own scripts.

An earlier pass placed the exchange end's OR behind ``irq``'s four hold
buffers, where the new term from the bridge's ``core_clk`` register missed
hold at FF by 17.9 ps on global routes. The OR now sits ahead of those
buffers, so the new term takes the same hold delay as the tiles' error
terms, which also come from ``core_clk`` registers in the bridge. Another
pass reused write data bit 8's existing inverter for the 175 um to
``IRQ_ENABLE``, and five pins on that net came out 66 to 74 ps over the
320 ps slew limit on extracted wires; a buffer beside the inverter now drives
the wire.

Cells added
-----------

=============  =====  ============================================================
cell           count  use
=============  =====  ============================================================
SDFHx1         2      ``status_end`` (core_clk), ``IRQ_ENABLE[8]`` (cfg_clk)
AO32x1         2      each flop's load-or-hold gate, as its neighbour's
INVx1          2      each flop's true output
BUFx6f         2      gated ``sync_req`` over 340 um, write data bit 8 over 175 um
AO31x2         1      bit 8 of the read data
NOR3x1, OR2x2  2      the exchange-end term into ``irq``
=============  =====  ============================================================

The cells took the places of 69 fillers, and 12 new fillers close the gaps.
The flops are spliced into one scan link each: ``status_end`` ahead of
``status_err[7]`` in chain 1 (1,139 to 1,140 flops) and ``IRQ_ENABLE[8]``
ahead of ``IRQ_ENABLE[7]`` in chain 3 (148 to 149). ``make scan-shift-eco``
traced 52 chains of 40,782 flops and shifted every one with 0 failing.

Sign-off
--------

::

   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
   PASS  equiv        6 of 6 items passed  (3583 of 3583 registers' next states proved)
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed  (survivor 105, control, as in release 1.0)
   FAIL  levels       agu_tile: no run of its own has judged this GDS
   figures: cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39
   SIGNOFF FAIL agu_group_eco1 (not signed off): 29 passed; failed: levels

``levels`` failed because this build folder held no whole run of the tile;
``make signoff`` and ``make release`` run the tile first. For the same
reason the run's power counted the group's own cells alone (14.9 mW), so
the recorded ``power_mw`` was renewed by ``signoff run --only power,ir
--record`` after a whole run of the tile in the same folder. The frozen
comparison leaves fillers out, so the 69 fillers need no exception, and an
``except`` that matches no change fails the check; the configuration has
none.

Before and after
----------------

====================================  =================  ===============
figure                                release 1.0 (R16)  ECO 1 (R18)
====================================  =================  ===============
setup slack, SS, on the tile's views  +42.4 ps           +42.9 ps
hold slack, FF, on the tile's views   +6.5 ps            +6.2 ps
flat setup, func SS                   +30.8 ps           +29.7 ps
flat hold, func FF                    +10.1 ps           +10.1 ps
flat setup, shift SS                  +735.1 ps          +735.1 ps
cell area, own cells                  2,627.3 um2        2,629.1 um2
hold buffers, own cells               2,376, 8.15%       2,376, 8.14%
insertion core_clk, SS and FF         427.1, 280.0 ps    427.3, 280.0 ps
insertion cfg_clk, SS and FF          470.4, 303.0 ps    471.1, 303.0 ps
skew core_clk, SS and FF              77.4, 44.9 ps      77.4, 44.9 ps
skew cfg_clk, SS and FF               11.3, 6.2 ps       11.9, 6.2 ps
wire length                           616,231 um         616,828 um
====================================  =================  ===============

The worst flat setup path is the same in both, ``xin_tag[3]`` into its port
register, which the ECO does not touch. Its budget counts from the group's
mean clock arrival, which moved from 387.2 to 387.3 ps at SS as the two
rerouted clock leaves took their new flops. The other 1.0 ps of the change
has not been traced. The group's least hold on the tile's views is still
the read-port input ``rd2_req_addr[0]``, outside the ECO.

Paths through the new cells
---------------------------

From ``make eco-paths``, a session for each corner on the extracted layout,
the group timed on the tile's views. Setup at SS, hold at FF:

====================================================  =========  ========
worst path through                                    setup, SS  hold, FF
====================================================  =========  ========
``eco1_status_end`` to ``irq``                        +608.7     +38.5
``eco1_status_end_load``, into ``status_end``         +224.6     +53.9
``eco1_status_end_data``, gated ``sync_req``          +224.6     +253.1
``eco1_status_end_true``, ``status_end``'s hold loop  +754.7     +53.9
``eco1_irq_enable_8`` to ``irq``, to chain 3          +1,603.3   +32.0
``eco1_irq_enable_8_true``, to the read data          +1,715.7   +63.2
``eco1_irq_enable_8_load``, into ``IRQ_ENABLE[8]``    +478.2     +25.2
``eco1_write_data_8``                                 +1,662.3   +102.0
``eco1_read_data_8``, into ``axi_rdata[8]``           +252.1     +41.5
``eco1_irq_end_term`` and ``eco1_irq_end``            +490.8     +38.5
====================================================  =========  ========

The new register ``status_end`` has +224.6 ps of setup at SS and +53.9 ps
of hold at FF at its input; its path to ``irq`` has +608.7 ps and +38.5 ps.
The worst ECO endpoint is ``IRQ_ENABLE[8]``'s input at FF, +25.2 ps.

The other project scripts on the ECO: ``make eco-targets`` met 27 of 27;
``make reset-x-eco`` found 28 control outputs known after reset and 0
unknown in both runs; ``make handoff-check`` passed, and the ECO's LEF equals
the one written from the release 1.0 database.

What was not done
-----------------

- The ECO was not metal-only: the release database has no spare cells, so
  every new cell changes the base layers.
- The hold stage's buffer insertion added no buffer here, so it has run
  only on an earlier pass with wrongly read parasitics. Hold buffers that it
  adds would be named ``eco1_hold_*``, which the target script's hold count,
  by names that begin with ``hold``, would miss.
- The deck ran on the 480 of 2,400 windows that the sign-off command draws.
