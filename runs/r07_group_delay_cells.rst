R07: kit delay cells for the group's hold repair
================================================

A trial build of the group's layout in a separate build folder, from commit
05cb8e5 with the kit's four delay cells (HB1xp67 to HB4xp67, regular
threshold) freed for hold repair alone. The trial was not committed.

Most of the group's hold buffers sit on the 594 ingress port bits. Their
input budgets count from the group's mean clock arrival, early-derated,
against the bay registers' own clock, late-derated, so each bit needs some
25 to 40 ps of delay at FF, which took three to five BUFx4 cells a bit. A
delay cell gives more delay for its area.

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers, committed flow
     - hold buffers, delay cells
   * - clock tree
     - 2,156 (7.5% of the group's cell area)
     - 882 (3.2%)
   * - global route
     - 4,874 (14.8%)
     - 2,828 (7.7%)
   * - final, setup WNS on the tile's views
     - +20.8 ps
     - +6.1 ps
   * - final, slew and capacitance misses on extracted wires
     - 0
     - 9

The final stage stopped on nine slew misses, up to 371.5 ps against the
320 ps limit, all on trunk nets into station 3's data inputs (for example
``trunknet3_111``, driven by ``trunk3_111``), whose detailed routes came out
longer around the new cells. Setup also lost 15 ps.

The trial was dropped. The specification's hold-buffer target counts the
whole block, where the committed flow gives 6.4% (``make targets``, R06),
so the group's own share is reported but not judged. The trunk detour was not
looked into further.
