R25: short resets, their repair and the group laid out again
==============================================================

Simulation, layout and sign-off runs in the main build folder on 8
threads, from release 2.0 (8a71188) to 038219d. The tile's RTL, flow and
layout did not change, and its whole run passed against its record.

The failure
-----------

A core reset of two or three cycles reached the tiles and the bridge's core
half only after ``core_rst_n`` had risen, since each synchronizer sampled its
pin as data (two edges) and the stations and the bridge added a reset stage.
Meanwhile the read ports kept taking requests that the reset then dropped,
and the AXI4-Lite slave, which raises its readies a ``cfg_clk`` cycle after
it sees ``fwd_ready``, refused with SLVERR an access that met the reset at
the handshake. A cfg reset of two ``cfg_clk`` cycles reached the slave as
the pin rose, after a tile's answer had raised ``axi_bvalid`` or
``axi_rvalid``, and the master took a response for nothing it had
outstanding.

The group bench's short-reset cases (a59025c, within the ``corereset`` run
since e418af5) hold ``core_rst_n`` low for 2, 3 and 12 cycles at both
phases of ``cfg_clk_out`` with all eight read ports asking every cycle and
one AXI4-Lite access at every offset, and hold ``cfg_rst_n`` low for two
``cfg_clk`` cycles under a tile access. On release 2.0's RTL they end with
116 errors in the simulator, for example::

   rd0 request for row 431 taken at edge n+2 never answered
   IRQ_ENABLE write taken at edge n+3 of a core reset of 2 cycles (...): response 10, expected OKAY
   STATUS read of tile 3 taken at n-5, cfg reset of two cfg_clk cycles: bvalid 0 rvalid 1 at edge n+4, after the reset edge n+1

The repair
----------

cc22e3c clears each domain's synchronizer from its pin and releases it
through both stages, keeps the old sampling synchronizers for the divider's
joint-reset hold alone, lets an access that meets a core reset at the
handshake wait in the slave, and holds the core half's readiness three
edges after its reset stage, so that ``GROUP_STATUS`` shows the tiles'
status. The last two came from the first runs of the new cases on the
mended RTL: a ``GROUP_STATUS`` read taken just after the reset returned 0
(the tiles' ``stat_done`` had not yet reached the bridge), and a read taken
at the reset's first edge ended with SLVERR, which the interface note now
allows. On the repaired RTL every run of the group bench passes, and the
latencies that the short-reset cases print are those of the interface
note's Resets section::

   core reset of 2 cycles, n at a cfg_clk_out falling edge: rdK_req_ready low from n+2 (504)
   core reset of 2 cycles, n at a cfg_clk_out falling edge: rdK request first transfer at r+4 (504)
   core reset of 2 cycles, n at a cfg_clk_out falling edge: AR first transfer at r+9 (4)
   core reset of 3 cycles, n at a cfg_clk_out falling edge: AR first transfer at r+10 (8)
   cfg reset of 2 cfg_clk cycles, n at a cfg_clk_out rising edge: axi_bvalid low from n+1 (1)
   core reset of 2 cycles, n at a cfg_clk_out falling edge: 63 resets, 3528 read requests taken from edge n+2 to n+12, 0 lost, 1512 taken before n+2 dropped (taken from n-1 to n+1)

The review of the repair (``doc/design_review.rst``, Q1 to Q5) found that
the synchronizers' asynchronous assertion reaches the stations and the
bridge over the spine with no timed bound (Q3). That stands, with its
reason, and the interface note says that some ports may take a reset one
edge later than others when the pin falls close to an edge.

``make bench-end-core-reset-stalls-access`` stopped compiling, since its bad
copy declared ``settle_q``, which the core half now has. 8035407 renames it
and matches the new ``core_ready`` line; the target fails on the copy again
as it must, and the other 18 targets of ``make bench-end-fails`` pass.

Group layout
------------

The new RTL adds six set/reset flops, three settle flops and the second
pair of sampling synchronizers. Synthesis needs the kit's set/reset flop,
which the common settings bar, so the group's settings allow it. The first
layouts from that RTL read:

=============================  ======================  =========================================
layout                         flow's final report     sign-off (slack, clocks, electrical)
=============================  ======================  =========================================
first draft of the RTL         setup +41.3, hold       hold -5.5 ps at FF on ``axi_wdata[25]``
                               -7.4 ps
with the divider's sampling     setup +40.6, hold       clock slew 163.7 ps at TT, 13 pins of
copies                         +11.7 ps                the bridge's answer registers
cc22e3c, leaves split by span  setup +54.0, hold       clock slew 81.9 ps, 2 pins
                               +8.1 ps
bridge region from station 2   overflow, 5 edges       (not run)
bridge region from divider     setup -176.8 ps, leaf   (not run)
                               inputs up to 914 ps
answer-register region         overflow, 1 edge        (not run)
edge-strip registers moved     setup +53.2, hold       hold -2.0 ps at FF, scan link into
back                           +1.7 ps                 ``u_bridge_core.rdata_q[7]``
far registers moved back       setup +55.8, hold       pass: setup +46.8, hold +5.9 ps
(1639c28)                      +7.0 ps
=============================  ======================  =========================================

The bridge's answer registers were the cause throughout. The global placer
spills cells of the full spine over the tiles, and legalization took two of
them into the north and south edge strips, 146 um from the others, while
three more sat 230 um west. One leaf buffer then spanned 311 um, and after
the split the leaves that reached the far registers came late enough to
miss hold on a scan link. 1639c28 moves every gated register more than
60 um in y or 120 um in x from the middle of its gate's others back beside
them before the taps are set (26 moved), and splits each gate's leaves by
span. The first layout's hold miss on ``axi_wdata[25]`` did not come back in
the later ones and was not traced.

Sign-off
--------

Each level's whole run in the main build folder, the group's with
``--record``::

   SIGNOFF PASS agu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL agu_group (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults, record
   fail bench/runs: 13 runs (at most 12)

The bench had 13 runs with ``shortreset`` on its own; e418af5 runs those
cases within ``corereset``. 038219d commits the group's new record. The
group's mutants passed with survivor 111 as before (``make
proof-desc-read``). The project's scripts on the same layouts::

   func SS setup: WNS 27.8 ps, TNS 0.0 ps, 0 endpoints failing
   func FF hold: WNS 8.4 ps, TNS 0.0 ps, 0 endpoints failing
   func SS core_clk: insertion 371.0 to 462.0, skew 91.0 with the port registers, which lie -37.9 to -33.7 from the group's mean 408.9
   func FF core_clk: insertion 244.2 to 290.9, skew 46.7 with the port registers, which lie -20.4 to -15.7 from the group's mean 264.6
   shift SS setup: WNS 738.7 ps, TNS 0.0 ps, 0 endpoints failing
   scan shift: 52 chains, 40785 flops, 0 failing
   reset x: 28 control outputs known after reset, 0 unknown

======================================  ====================  ====================
figure (group)                          release 2.0 (R23/24)  R25
======================================  ====================  ====================
setup at SS, hold at FF, own run        +32.8, +8.2 ps        +46.8, +5.9 ps
flat func setup at SS, hold at FF       +11.8, +9.1 ps        +27.8, +8.4 ps
core_clk skew at SS and FF, flat        88.8, 43.0 ps         91.0, 46.7 ps
``power_mw`` at the workload, TT        353.50 mW             353.67 mW
cell area, own cells                    2,674.4 um2           2,652.2 um2
wire length                             593,220 um            635,363 um
scan flops                              40,782                40,785
======================================  ====================  ====================

Not checked: no simulation or timing run covers a reset pin that changes
close to a clock edge (Q3), and the clear's spread along the spine has no
figure.
