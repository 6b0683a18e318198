Sign-off run 5
==============

Sign-off run 5 was a whole run with ``--record`` on the routed, sealed and
filled layout of flow run 12, from a clean checkout of commit bf093d0 whose
``build/`` held that layout, with the committed configuration's paths pointed
at that run's folder. It ran the bench of that commit, before the faster
revision. It wrote ``runs/signoff.csv``. The verdict is
SIGNOFF PASS: every check passed, and rebuilt, levels, faults and record had
nothing to judge.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  grid         11 of 11 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  crossings    14 of 14 items passed, 292 s
   PASS  parasitics   3 of 3 items passed, 384 s
   PASS  electrical   37 of 37 items passed, 393 s
   PASS  macros       19 of 19 items passed, 419 s
   PASS  slack        84 of 84 items passed, 422 s
   PASS  corners      18 of 18 items passed, 458 s
   PASS  frozen       6 of 6 items passed, 549 s
   PASS  clocks       26 of 26 items passed, 567 s
   PASS  constrained  33 of 33 items passed, 567 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  sdc          39 of 39 items passed, 569 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  gatesim      22 of 22 items passed, 1092 s
   PASS  power        4 of 4 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  rtl          7 of 7 items passed, 1796 s
   PASS  lvs          27 of 27 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 7016 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drs_chip: 30 passed; not applicable: rebuilt, levels, faults, record

The whole DRC, with the density deck and the extra rules, took 7,016 s, most
of it in the one extra deck that runs on a single core. It notes the 777
markers where a bond pad meets its I/O cell inside the kit's cells, which it
does not count. LVS passed all 27 items.

Timing
------

Worst slack of each mode and corner over every path group (ns). func and
bist time the same paths, as do shift and capture.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - +0.459
     - +3.495
     - +4.407
     - +0.177
     - +0.117
     - +0.069
   * - shift, capture
     - +5.479
     - +7.213
     - +8.101
     - +0.177
     - +0.117
     - +0.069

The worst setup path runs inside the rate loop's squarer, from
``u_square_q.partial_low[9]`` to ``u_square_q.product[35]``. The worst hold
path at fast is the write mask of history SRAM 3, from
``macro_write_mask[57]`` into the macro. Hold at the SRAM inputs stays the
thinnest margin, 9 ps less than in run 4.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 4 (flow 10)
     - sign-off run 5 (flow 12)
   * - power, BIST run (the peak)
     - 93.2 mW
     - 97.4 mW, of which 17.4 mW in the clock
   * - static drop, worst rail
     - 0.209%
     - 0.219% (VSS)
   * - clock skew by sign-off's measure
     - not recorded
     - 0.647 ns
   * - clock slew at typical
     - not recorded
     - 80.8 ps
   * - die area
     - 7,461,582 µm²
     - 7,460,270 µm² (limit 7,461,600)
   * - mutants killed
     - 28/30 and 18/20
     - 28/30 and 18/20

The power rose by 4.2 mW with the 1,550 buffers ahead of the clock gates and
432 leaf buffers. Sign-off's clock skew figure is its own measure over the
registers with derates, and bounds nothing here; the specification's skew is
held by the own clock-tree check, 0.501 ns at slow on this layout.
