Sign-off run 4
==============

Sign-off run 4 was a whole run with ``--record`` on the routed, sealed and
filled layout of flow run 10, with the RTL frozen at commit 74360ec and
[power] naming the BIST run in mode bist. It wrote ``runs/signoff.csv``. The
verdict is SIGNOFF OPEN: every check that fails is on the pending list.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        15 of 15 items passed, 62 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  grid         11 of 11 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  crossings    14 of 14 items passed, 378 s
   PASS  macros       19 of 19 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 442 s
   PASS  electrical   37 of 37 items passed, 455 s
   PASS  slack        84 of 84 items passed, 511 s
   PASS  corners      18 of 18 items passed, 514 s
   PASS  frozen       6 of 6 items passed, 664 s
   PASS  exceptions   3 of 3 items passed, 754 s
   PASS  constrained  33 of 33 items passed, 755 s
   PASS  clocks       26 of 26 items passed, 755 s
   OPEN  sdc          29 of 39 items passed, 756 s
   PASS  gatesim      22 of 22 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1186 s
   PASS  power        4 of 4 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1616 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  rtl          7 of 7 items passed, 2127 s
   PASS  lvs          27 of 27 items passed, 2943 s
   OPEN  drc          3 of 7 items passed, 7638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN drs_chip (not signed off): 28 passed; open: drc, sdc; not applicable: rebuilt, levels, faults, re

Timing
------

Worst slack of each mode and corner over every path group, as sign-off's
figures give it (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.658
     - +3.339
     - +4.317
     - +0.210
     - +0.125
     - +0.078
   * - bist
     - +0.658
     - +3.339
     - +4.317
     - +0.210
     - +0.125
     - +0.078
   * - capture
     - +6.782
     - +8.198
     - +8.730
     - +0.210
     - +0.125
     - +0.078
   * - shift
     - +6.782
     - +8.198
     - +8.730
     - +0.210
     - +0.125
     - +0.078

Setup binds in func and bist at slow on an SRAM read path (history SRAM 3 to
its read register, +0.658 ns), and hold binds at the SRAM inputs at fast
(+0.078 ns). The output bus, ``lock`` and ``adc_fsync`` are
timed at the phase they change (``runs/04_phase_and_eco.rst``) and meet both
setup and hold with margin.

BIST on the final netlist
-------------------------

Sign-off's gate-level simulation ran every bench run on the routed netlist
from four start states (all ones and three random seeds). The BIST run, seed
1:

.. code-block:: text

   FIGURE bist_start_ns 471374
   FIGURE bist_end_ns 515953
   bist: 8 frames checked in 1.49 ms
   BENCH PASS
   - Verilator: $finish at 1ms; walltime 34.271 s; speed 48.471 us/s

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - workload
     - window
     - power (mW)
     - macros (mW)
     - static drop, worst rail
     - run
   * - BIST, mode bist (the peak)
     - 471,374 to 515,953 ns
     - 93.2
     - 50.8
     - 0.209% (2.51 mV)
     - sign-off run 4 and make power-workloads
   * - tracking workload, mode func
     - the whole run, 12.9 ms
     - 50.2
     - 1.4
     - 0.138% (1.66 mV)
     - make power-workloads

The project's current-density check on the BIST run's current files, scaled
by 1.25, reads at most 22.3% of 70% of the technology LEF's limits (Metal1,
0.156 mA/µm against 0.7), and under 17% on every other layer and via.

Own checks on the routed layout
-------------------------------

``make check-routed`` on flow run 10, in its own build folder before it became
``build/drs_chip``:

.. code-block:: text

   clock_tree: clk from the pad input u_pad_clk/pad (2.045 ns after the port) at corner slow, parasitics SPEF build/flow10/checks/eco/func_slow.spef
   clock_tree slow flip-flops: 8149, 2.460 to 2.695 ns
   clock_tree slow clock gates: 388, 2.038 to 2.484 ns
   clock_tree slow SRAM clock pins: 28, 2.545 to 2.666 ns
   clock_tree slow insertion: 2.038 to 2.695 ns over 8565 sinks (73 clock pins on other clocks), latest at u_core.u_dechirp.diff_q[17]$_DFFE_PP_/CLK, limit 3.500 ns: PASS
   clock_tree slow skew: 0.656 ns, earliest at u_core.u_capture.u_lane_gate.u_cell_leaf_12/CLK, limit 0.600 ns: FAIL
   clock_tree: clk from the pad input u_pad_clk/pad (0.836 ns after the port) at corner fast, parasitics SPEF build/flow10/checks/eco/func_fast.spef
   clock_tree fast flip-flops: 8149, 1.070 to 1.178 ns
   clock_tree fast clock gates: 388, 0.898 to 1.079 ns
   clock_tree fast SRAM clock pins: 28, 1.111 to 1.156 ns
   clock_tree fast insertion: 0.898 to 1.178 ns over 8565 sinks (73 clock pins on other clocks), latest at u_core.u_history.leaving[96]$_DFF_P_/CLK, limit 3.500 ns: PASS
   clock_tree fast skew: 0.280 ns, earliest at u_core.u_sliding_dft.g_queue[0].u_entry_gate.u_cell_leaf_2/CLK, limit 0.600 ns: PASS
   scan_shift chain 0: 2056 flops (16 on the falling edge), pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift chain 1: 2056 flops, pattern of 2072 bits out after exactly 2056 cycles: PASS
   scan_shift chain 2: 2055 flops, pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift chain 3: 2055 flops, pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift unchained scan flops: 0 of 8222: PASS
   four_state_reset netlist build/flow10/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS

The floorplan and scan rule check on the routed DEF (``make
check-floorplan-routed``):

.. code-block:: text

   core 1999.7 x 1999.6 um, cells 986174 um2, macros 1308495 um2, utilization 57.4%
   scan chains: [2056, 2056, 2055, 2055] flops, 8222 scan flops in all
   check_floorplan: PASS

The clock-tree skew at slow is the one own check that fails, and it is
listed as pending.

What was not checked
--------------------

- DRC of the fixed fill and seal ring: the fill now rounds every placement to
  the grid and the seal ring is checked against the die. A DRC and LVS run of
  sign-off on the rebuilt GDS (``--only drc,lvs``) passed LVS (27 of 27), and
  its front-end, back-end and wells decks and five of the six extra decks
  found no marker beside the 777 Pad.fR markers that sign-off does not count.
  Its density deck and the last extra deck, which runs on one core for well
  over an hour, had not finished, so DRC has no verdict on that GDS yet.
- Noise: the router's estimate names ``spi_cs_n`` as open to its neighbours,
  and no noise analysis runs.
- Fill coupling: timing and power use parasitics extracted before fill.
- The stricter antenna deck of the machine's notes (diodes that only a higher
  metal joins are not counted) found 0 markers on the GDS of flow run 8; it
  was not run on flow run 10.

Other figures of the run: lines 98.6% and branches 97.9% covered, mutants
28 of 30 and 18 of 20 in control logic, 37,246 logic cells and 8,222
registers, utilization 57.4% after routing, clock latency 2.97 ns and skew
0.645 ns by sign-off's own measure (registers on port paths), 18 cells added
and 12 resized by the ECO with none moved.
