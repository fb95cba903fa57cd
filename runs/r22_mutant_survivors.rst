R22: the mutant survivors of revision B
=======================================

Revision B clocks each SRAM macro and each register group named in the plan
through the kit's integrated clock gate. The tile's mutants run on the gated
RTL left two survivors, both above the bars (29 of 30 and 19 of 20). The
group's run left none.

::

    survivor 26 (all): rtl/agu_staging.sv:329: u_staging.write_lanes_q[4] stuck at 1 in '|write_lanes_q[s]', in the logic of u_staging.window_free (Yosys's $reduce_or, pin A, bit 0 of 4)
    survivor 104 (control): rtl/agu_desc_table.sv:123: u_desc.u_desc_hi.we stuck at 1 as the condition of 'slot_valid_q[pending_slot_q] <= 1'b1;', in the logic of u_desc.slot_valid_q

Neither is on a gate's enable, so neither is a case for the wrappers' clock
checks or the modules' gate checks. Each was taken up with the RTL and the
benches unchanged.

Proofs on the gated RTL
-----------------------

The two proof setups of R13 no longer elaborated, since the gated RTL needs
the gate wrapper and the cell's model, and the register block has a scan_en
port. They now read the wrapper and the simulator's model of the cell (a
latch and an AND). The proofs run on one clock, which cannot take a clock
derived from a latch, so ``formalff -declockgate`` turns every register
behind a gate into a register on core_clk that loads only while the gate's
latch is open. We chose this over a gate that passes every edge, which would
hide a gate that closes too early. Copies with a gate enable short of a term
were seen to fail: staging's table gate without the replay leaves both row
count tasks unproven, and the descriptor table's read data gate without
``started_q`` fails the table task at step 6. The blocks' own checks are
removed as before, because the frontend drops the action block that sets
``reset_seen``. The SRAM wrappers' checks go too, since each is clocked by
its gated clock.

Survivors
---------

- 26 is R13's survivor 25, one line lower. It differs only in a cycle with
  ``window_free[1]`` and ``write_q`` both high, and ``make
  proof-staging-free`` proves again on the gated block that no such cycle
  exists. The window slots and the side table are behind gates, and the
  proof holds with both as load enables. ``make proof-staging-free-fails``
  still fails at step 6 without the tile's order of ``stage_valid`` after
  ``lane_valid``.
- 104 is seen at the tile's ports. With the condition stuck, the valid bit
  of the pending slot is set at every edge of the write gate, which opens
  at every descriptor write that starts. A write of word 0, 1 or 2 then
  marks its slot written, where the Registers section of the interface note
  has the holding register take those words for all slots. The module's gate check still
  holds, because the bit loads only while the gate is open. ``make
  proof-desc-commit`` runs a bounded miter of the RTL's tile against a
  renamed copy with the stuck condition, with configuration accesses only
  and both tiles from zeros. It fails at cycle 14 of its trace:

  .. list-table::
     :header-rows: 1

     * - cycle
       - access
       - RTL's tile
       - copy
     * - 3
       - write 0x00000001 to word 2 of slot 0x24 (0x248)
       - OKAY
       - OKAY
     * - 10
       - write 0x24 to ``ARM``
       - SLVERR at cycle 14, ``ARM_REFUSED`` set
       - OKAY, window accepted

  A miter with an unchanged copy agrees for all 16 cycles. A replay of
  the same accesses in the simulator, outside the repository, with the
  cell's latch model, gave the same answers (``RTL err 1``, ``copy err
  0``) and ``ERROR`` read as 0x01 against 0x00. A read of that word then
  returns 0 from the RTL and the macro's unwritten contents from the copy.
  The tile bench arms a slot never written (``ARM_REFUSED: slot never
  written``) and commits a slot after writing words 0 to 2, but no run
  arms or reads a slot whose words 0 to 2 were written without word 3.
  This is a miss of the bench. It is listed here and stays a survivor
  while the bench is locked.

The group's mutant 111 (``started_q`` stuck at 1 as the condition of
``cfg_rdata_q <= ...``) is the change that survived as 105 in R13. The
sign-off command now proves it equivalent itself, since the read data gate
opens only with ``started_q`` or in reset. ``make proof-desc-read`` still
passes and its two bounded tasks still fail.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - tile, R12
     - 29, survivor 25 proven unobservable
     - 20
   * - tile, R22
     - 29, survivor 26 proven unobservable
     - 19, survivor 104 seen at the ports
   * - group, R13
     - 30
     - 19, survivor 105 proven unobservable
   * - group, R22
     - 30
     - 20, 111 proven equivalent by the sign-off command

.. list-table::
   :header-rows: 1

   * - target
     - expected
     - result
     - time
   * - ``make proof-staging-free``
     - four tasks pass
     - pass
     - 1 min 55 s
   * - ``make proof-staging-free-fails``
     - the unordered task fails
     - fails at step 6
     - 2 s
   * - ``make proof-desc-read``
     - table and regs pass, table_every and regs_tile_port fail
     - as expected
     - 5 s
   * - ``make proof-desc-commit``
     - same passes, seen fails with a trace
     - seen fails at cycle 14
     - 21 s

The tile's run, on 4 threads:

::

    signoff run signoff/agu_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_tile
    PASS  bench        14 of 14 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 136 s
    SIGNOFF PARTIAL agu_tile (not signed off): 4 passed; not applicable: lock

The group's figures are from the run of the same checks on 4 threads in
``build/signoff/ci_group`` of the main checkout (mutants 1404 s, lock
passed), which we read and did not repeat.

Not checked
-----------

- The lock check had nothing to compare in the worktree that the tile's run
  was made from, so it reads N/A there.
- ``make proof-desc-commit`` is bounded at 16 cycles with no stream and no
  bank read, and its landing banks are a stub that reads zero. It shows one
  difference and proves no equality.
- No whole sign-off run and no gatesim were made on these commits.
