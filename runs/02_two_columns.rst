Flow run 2: two MAC columns and the reset bypass as one cell
============================================================

Two changes followed run 1. ``COLUMNS`` was set to 2, which the plan allows
and which comes nearest the planned 30,000 cells, and every test-mode reset
bypass became one instantiated ``sg13g2_mux2_1``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (four columns)
     - run 2 (two columns)
   * - synthesized cells
     - 42,740
     - 39,188
   * - logic cells (no buffers, ties, pads, macros)
     - 40,483
     - 37,673
   * - registers
     - 8,479
     - 8,221
   * - latency, bench run workload
     - 15 cycles (unit bench)
     - 19 cycles (limit 20)

The recovery path from ``rst_n`` is gone: the worst setup path after routing
was no longer a reset. The whole flow from synthesis to a filled GDS took
about 12 minutes on 8 threads, of which fill is about 5.

The size stays above the plan: the rate loop came out at 10,800 cells
against 6,000 planned (its 30 summed powers of 41 bits alone are 1,230
flip-flops) and the sliding DFT at 11,600 against 9,000. Both are listed.
