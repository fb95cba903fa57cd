R13: the mutant survivors
=========================

The whole runs of R12 left three survivors, all above their bars (tile 29 of
30 and 20 of 20; group 30 of 30 and 18 of 20):

::

    survivor 25 (all): rtl/agu_staging.sv:328: u_staging.write_lanes_q[4] stuck at 1 in '|write_lanes_q[s]', in the logic of u_staging.window_free
    survivor 92 (control): rtl/agu_window_map.sv:90: u_tile2.u_map.cooling[8] stuck at 0
    survivor 105 (control): rtl/agu_desc_table.sv:182: u_tile1.u_desc.started_q stuck at 1 as the condition of 'cfg_rdata_q <= ...'

Each was taken up with the RTL unchanged.

- 92 is seen at the group's ports. With the ninth window-table entry's
  cooling bit stuck at 0, an arm that reaches a tile in the cycle its tag's
  window retires is decided at once rather than after the four-cycle
  hold-off, so its write response comes four cycles early. R05 took this
  race to be out of the bench's reach, but configuration writes never
  retire a window, so the retire is timed by the exchange beat, and the
  AXI path's latency is fixed once a write starts on a cfg_clk edge. The
  group bench's tiles run now searches the beat delay at which the re-arm
  meets the retire, in every tile, from an early entry and from the ninth,
  and checks the response at exactly 21 cycles against 17. On a copy of
  the RTL with the stuck bit in tile 2 only, the run fails in both
  simulators (``tile 2: re-arm from the ninth entry meeting the retire:
  response 00 after 17 cycles``); on the RTL all 12 runs pass in 31.5 s.
- 25 cannot be seen at the tile's ports. It differs only in a cycle with
  ``window_free[1]`` and ``write_q`` both high. Slot 1 is freed only two
  cycles after a replay, a replay needs no valid lanes, and the tile
  registers ``stage_valid`` from ``lane_valid``, so no write is pending in
  that cycle. ``make proof-staging-free`` proves it by k-induction on the
  staging block, with the two row-count invariants it needs proven in
  tasks of their own, and a cover task reaching a freed slot 1; without the
  lanes' order the proof fails at step 6. A lockstep copy of the tile bench
  (540 runs) and 40 M cycles of random two-tile traffic, run outside the
  repository, showed no output apart.
- 105 cannot be seen at the group's ports. The register differs only in
  cycles without ``cfg_done``, the tile's register block takes its value
  only in a done cycle, and the column station forwards a tile's read data
  only with its valid. ``make proof-desc-read`` proves both steps on the
  real RTL, and its two bounded tasks without those conditions fail. A
  lockstep run of the group beside a copy with the mutant, outside the
  repository, went 656,772 cycles over 28 bench runs with no output apart,
  though the register differed in 70,061 of them. In the routed netlist the
  register sits on a scan chain, so shift mode can read it out; the mutant
  check compares the RTL with scan_out tied low.

The formal frontend drops the action block that sets ``reset_seen`` in the
staging block's own simulation checks, so the staging proof removes those
checks and proves two of their three facts itself. They still run in
simulation.

After the bench change, the group's lock, design, bench, coverage, mutants
and gatesim checks were run again (``--only``, 6 threads):

::

    PASS  bench        15 of 15 items passed, 649 s
    PASS  coverage     3 of 3 items passed, 676 s
    PASS  gatesim      24 of 24 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 1608 s
            note: survivor 105 (control): rtl/agu_desc_table.sv:182: u_tile1.u_desc.started_q stuck at 1 ...
    SIGNOFF PARTIAL agu_group (not signed off): 6 passed

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - tile, R12
     - 29, survivor 25 proven unobservable
     - 20
   * - group, R12
     - 30
     - 18
   * - group, R13
     - 30
     - 19, survivor 105 proven unobservable

Coverage of the group stays at 99.4% of lines and 97.7% of branches, and the
workload run's figures are unchanged, so the record of R12 stands. The
group's whole run was not made again on the new bench; the checks that read
the bench were.
