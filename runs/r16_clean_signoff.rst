R16: make signoff from a clean checkout, new group clock plan
==============================================================

``make signoff SIGNOFF_RECORD=1`` on a fresh clone of commit 87fb513, with
an empty build folder and an empty home, on 8 threads, on the machine that
replaced the one of R15. Commit 87fb513 has the flow, constraints and RTL
of efd7979; the later commits touch only documents and run records. It
built the tile from RTL to GDS, ran the tile's whole sign-off, built the
group with the clock plan of R15 from RTL to GDS with the tile's views and
GDS, ran the group's whole sign-off, and then flat timing, the block
targets, scan shift, four-state reset and the hand-off views. It took
4,123 s (68 min 43 s). The group's whole run covers the bench case added
in R13 and the ingress-to-bank count and walk checks added since. A CI
trial of the same commit ran beside it.

::

   SIGNOFF PASS agu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS agu_group: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   targets met: 27 of 27, checks that could not run: 0
   agu_tile: SIGNOFF PASS
   agu_group: SIGNOFF PASS
   make signoff: 9 passed, 0 failed

Both whole runs wrote their figures to ``runs/signoff.csv``
(``--record``), so their own ``record`` check had nothing to compare, and no
run without ``SIGNOFF_RECORD`` has compared against them yet. The tile's
figures in the file are those of R12 and R14, unchanged. The group's layout, flat timing and targets are those of R15's
trial G in the main build folder, to the tenth of a picosecond.

The group's figures that moved, against R12 (the last record), from the
group's whole run and the block targets:

=====================================  ==============  ==============
figure                                 R12, 1be6abe    R16, 87fb513
=====================================  ==============  ==============
setup slack, SS, on the tile's views   +14.7 ps        +42.4 ps
hold slack, FF, on the tile's views    +10.4 ps        +6.5 ps
cell area, own cells                   2,859.4 um2     2,627.3 um2
hold buffers, own cells                6,143, 18.3%    2,376, 8.15%
wire length                            621,344 um      616,231 um
power at the workload, TT              533.8 mW        533.6 mW
static drop, VDD and VSS               0.64%, 0.59%    0.70%, 0.62%
flat setup, func SS                    +25.6 ps        +30.8 ps
flat hold, func FF                     +6.2 ps         +10.1 ps
=====================================  ==============  ==============

The group's worst setup, at SS, is ``xin_tag[3]`` into
``u_ingress.port_tag[3]``, as in flat timing. Its worst hold, at FF, is
``rd2_req_addr[0]`` into ``u_tile2/rd_req_addr[0]``: a read-port input that
runs straight into the tile, timed against the tile's model with the
read port's input budget (min 0). Flat timing, which reads the tile's netlist and
parasitics in place of its model, has no hold under +10.1 ps, so this
input holds by at least that there. The flow's final report, with both corners in one session, read the
group's least hold as +10.0 ps at another end. ``make group-hold-corners``
on this run's database reads the same input at FF in two sessions::

   rd2_req_addr[0] into u_tile2: reference arrival 234.68 ps, hold slack 9.55 ps    (fast alone)
   rd2_req_addr[0] into u_tile2: reference arrival 246.62 ps, hold slack 21.49 ps   (slow and fast)

With both corners loaded, the reference register's clock pin, from which
the read port's budget counts, arrives 11.9 ps later at FF, so the flow's
hold repair saw +21.5 ps on this input and left it. The five least input
holds are all read-port address bits into tiles 2 and 6, at +9.5 to +9.6 ps
alone. The 3.1 ps between the fast-only reading and the sign-off's +6.5 ps
have not been traced. The next try would repair input hold in a session
with the fast corner alone. The worst drop on both rails is at the west
clock bay. The group bench gave ``ingress_to_bank_edges`` 8 in every run.

Flat timing, worst paths
------------------------

The five worst paths of each flat run, as the flat timing script lists
them (slack, start and end, cells on the path, levels crossed).

Setup at SS, func mode::

   30.8  xin_tag[3] -> u_ingress.port_tag[3]$_DFF_P_/D, 4 cells, group
   33.0  xin_data[367] -> u_ingress.port_data[367]$_DFF_P_/D, 5 cells, group
   33.3  xin_tag[22] -> u_ingress.port_tag[22]$_DFF_P_/D, 4 cells, group
   33.7  xin_data[375] -> u_ingress.port_data[375]$_DFF_P_/D, 5 cells, group
   34.2  xin_tag[60] -> u_ingress.port_tag[60]$_DFF_P_/D, 5 cells, group

Hold at FF, func mode (shift mode gives the same five)::

   10.1  u_tile0/u_map.tag_q[9]$_DFFE_PP_/QN -> u_tile0/u_ingress.in_tag[27]$_DFF_P_/SI, 1 cells, tile 0
   10.1  u_tile4/u_map.tag_q[9]$_DFFE_PP_/QN -> u_tile4/u_ingress.in_tag[27]$_DFF_P_/SI, 1 cells, tile 4
   10.1  u_tile6/u_map.tag_q[9]$_DFFE_PP_/QN -> u_tile6/u_ingress.in_tag[27]$_DFF_P_/SI, 1 cells, tile 6
   10.1  u_tile3/u_map.tag_q[9]$_DFFE_PP_/QN -> u_tile3/u_ingress.in_tag[27]$_DFF_P_/SI, 1 cells, tile 3
   10.1  u_tile5/u_map.tag_q[9]$_DFFE_PP_/QN -> u_tile5/u_ingress.in_tag[27]$_DFF_P_/SI, 1 cells, tile 5

Setup at SS, shift mode::

   735.1  cfg_rst_n -> u_cfg_reset_sync.first_q$_DFF_P_/D, 1 cells, group
   740.8  cfg_rst_n -> u_cfg_reset_core_sync.first_q$_DFF_P_/D, 1 cells, group
   756.8  core_rst_n -> u_core_reset_sync.first_q$_DFF_P_/D, 1 cells, group
   5192.3  u_axi.axi_rdata[14]$_DFFE_PP_/QN -> scan_out[3], 8 cells, group
   5201.2  scan_in[3] -> u_bridge_cfg.req_tile[0]$_DFFE_PP_/SI, 8 cells, group

What we would try next on each:

- The ingress setup paths at SS (+30.8 ps and up) are the xin pins into
  the west bay through the input buffer and two or three hold buffers,
  which take some 50 ps at SS. They cross no level. A hold delay with a
  smaller ratio of SS to FF delay, such as the kit's delay cells (R07,
  not tried again), would give the same hold at FF for less setup at SS.
- The hold paths at FF (+10.1 ps) are scan links inside each tile, from
  the window map's tag registers to the tile's ingress registers, one
  register's output to the next one's scan input with no cell between.
  They are the tile's own, repaired to its 10 ps margin, and cross no
  level. Nothing would be tried unless the tile is routed again.
- The shift setup paths are the reset pins to their synchronizers under the
  800 ps bound, and then the scan paths at 10 ns, with over 700 ps to
  spare.

CI trial
--------

``.ci/run`` on a clean clone of 87fb513 with an empty home, in the
first 16 minutes of this run, on the same machine:
``ci: 10 passed, 0 failed`` in 947 s (15 min 47 s). The group's bench
checks, on eight threads, took 943 s of it; the other nine steps ran beside
them and were done by 311 s. The trials of R15 (25 min 21 s at efd7979)
ran on the machine that this one replaced; between efd7979 and 87fb513
only documents changed, so the difference in time is the machine's.
