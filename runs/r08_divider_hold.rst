R08: the divider through a joint reset
======================================

The four-state reset run (``make reset-x-group``) on the routed group of
commit 9cc2222 failed its power-on case: with ``core_rst_n`` and
``cfg_rst_n`` low from time zero, ``cfg_clk_out`` stayed unknown, and with it
``irq``, the AXI readies and responses, and later ``sync_req``::

    reset x: 16 control outputs known after reset, 12 unknown, 370 failed checks

The same run passed when the resets were first held high for four cycles, and
it passed on the RTL, where an unknown ``if`` condition takes the ``else``
branch. The divider was cleared for one cycle when both resets were first
seen together, but the register that marked "seen" went from unknown straight
to one, so the clear was never a known one and the divider never became
known. In four-state logic a register whose inputs stay constant can only
settle to a constant, so no divider that keeps toggling through a reset held
from time zero can become known. It has to stop.

The divider now stops low once a joint reset has been seen for eight core
cycles. The eight cycles let the cfg domain's own synchronizer reset the
readies and ``irq`` first, so a joint reset from a running group no longer
freezes them high. The delay is a shift register, since each stage of a shift
register fed a constant becomes known, where a counter would not. When either
pin is seen high the divider restarts, and a two-bit count keeps the cfg
domain in reset for its first three ``cfg_clk`` edges, because its own
synchronizer saw no edge while the divider was stopped. The power-on reset is
now 12 core cycles at least (the hold needs nine), and the specification's
Resets section gives every cycle of it.

The group bench's ``corereset`` run checked the old one-cycle clear and was
rewritten from the new text by its own author, with six joint resets of
different lengths and release orders. It fails on RTL copies whose divider
keeps toggling, holds one edge too long, or shortens the stretch.

.. list-table::
   :header-rows: 1

   * - run
     - before (9cc2222)
     - after (c3947e8)
   * - group bench, 12 runs
     - pass
     - pass
   * - group mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - group coverage, lines and branches
     - 99.4%, 97.9%
     - 99.4%, 97.7%
   * - four-state reset on the RTL, power-on
     - pass (optimistic)
     - pass, 28 outputs known
