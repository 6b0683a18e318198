Release 1.2: flow run 19, ECO run 12, sign-off runs 18 to 20
=============================================================

These runs were made for release 1.2 on a clean clone of commit dae7af5,
whose ``build/`` was a link to an empty folder, with the locked limits
beside the clone.

- ``make signoff`` built release 1.1's layout (flow run 19), the patched
  copy's synthesis, the functional patch, the timing ECO stage, fill and GDS
  of release 1.2 (ECO run 12), the timing of each mode, then ran the
  sign-off command on ``signoff/drs_chip_recentre.toml`` (sign-off run 18)
  and the own checks on the patched layout. The kernel killed sign-off run
  18 at 04:41, 21 minutes in, for want of memory: 26 checks had passed, and
  DRC and LVS were running. Sign-off run 19 (below) and the DRC of sign-off
  run 16 on the working build ran on the machine at the same time, and the
  killed sign-off process had reached 11 GB.
  ``make signoff`` went on to the own checks, which passed, and ended with
  exit status 1 after 2,534 s.
- ``make signoff`` ran again in the same clone and build, alone on the
  machine (sign-off run 20). Nothing was rebuilt: every stage's stamp was
  unchanged, and only the timing by mode and the patch generator, which
  rewrite nothing when their content is the same, ran again. It ended with exit status 0 after 5,068 s:
  SIGNOFF PASS, and the own checks passed.
- ``signoff run signoff/drs_chip_recentre.toml --release -j 8 --out
  build/signoff/release`` (sign-off run 19) read the same build. It started
  when ECO run 12 and the timing had finished and ran beside sign-off run
  18, each with its own output folder. It took 2,806 s of wall time and gave SIGNOFF PASS.
- ``make eco-handoff``, ``make eco-handoff-check`` and ``make
  eco-pad-order`` then ran on that build. ``make eco-pad-order`` was started
  once beside the first ``make eco-handoff``, which then stopped at once on
  a stamp that both were rewriting; it was started again alone.

Flow run 19 and ECO run 12 against the earlier builds
-----------------------------------------------------

.. code-block:: text

   build/drs_chip/synth.v    32214a43d3332afdb480b4278ac103fc76f15a1375e56d083535efd648aac9d8
   build/drs_chip/route.def  8325da3f7346f3c47e020f55cfa2442fa73751742dbc44c8f1938e29d7c33161
   build/drs_chip/eco.def    23f2f7db0b28d54a9fd099bce393169f6b088599a26b7e69bfc27369a6c40485
   build/recentre/eco.def    b6185216437a1c01faaf...  (equal to ECO run 11's)

Flow run 19 repeats flow runs 16, 17 and 18 byte for byte, so the ECO
started from release 1.1's own database, and ECO run 12 repeats ECO run 11,
on which the power of both workloads and the dev DRC run (sign-off run 16)
were measured.

Verdicts
--------

Sign-off run 19 (``--release``, 2,806 s):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 300 s
   PASS  slack        84 of 84 items passed, 411 s
   PASS  rtl          7 of 7 items passed, 1508 s
   PASS  lvs          27 of 27 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 1725 s
   PASS  mutants      2 of 2 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 2799 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip_recentre: 31 passed; not applicable: rebuilt, levels, faults

The frozen figures of both runs: 951 cells added, 211 removed, 2 resized,
0 moved, 2,269 nets rerouted; setup +0.6299 ns and hold +0.0692 ns;
mutants 28 of 30 and control 19 of 20.

Sign-off run 20 (the second ``make signoff``, alone on the machine):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        84 of 84 items passed, 377 s
   PASS  frozen       11 of 11 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1343 s
   PASS  rtl          7 of 7 items passed, 1510 s
   PASS  lvs          27 of 27 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 4909 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip_recentre: 31 passed; not applicable: rebuilt, levels, faults

Run 20 ran the kit's DRC with the density and extra rules. Neither run
counts the 777 markers inside the kit's cells where a bond pad meets its I/O
cell.

Own checks (make signoff, after sign-off run 18)
------------------------------------------------

The own checks of the first ``make signoff`` (after the killed sign-off
run 18):

.. code-block:: text

   clock_tree slow insertion: 2.487 to 3.015 ns over 9023 sinks (73 clock pins on other clocks), ..., limit 3.500 ns: PASS
   clock_tree slow skew: 0.529 ns, earliest at u_core.u_rate_loop.u_sums_gate.u_cell_leaf_175/CLK, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.087 to 1.289 ns over 9023 sinks (73 clock pins on other clocks), ..., limit 3.500 ns: PASS
   clock_tree fast skew: 0.202 ns, earliest at u_core.u_rate_loop.u_sums_gate.u_cell_leaf_149/CLK, limit 0.600 ns: PASS
   scan_shift chain 0: 2076 flops (16 on the falling edge), pattern of 2092 bits out after exactly 2075 cycles: PASS
   scan_shift chain 1: 2076 flops, pattern of 2092 bits out after exactly 2076 cycles: PASS
   scan_shift chain 2: 2075 flops, pattern of 2092 bits out after exactly 2075 cycles: PASS
   scan_shift chain 3: 2075 flops, pattern of 2092 bits out after exactly 2075 cycles: PASS
   scan_shift unchained scan flops: 0 of 8302: PASS
   four_state_reset netlist build/recentre/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS
   current_density Metal1: 0.1701 mA/um at VDD (1110.43, 2048.76), limit 0.7 mA/um, ratio 0.243: PASS
   check_floorplan: PASS  (row 4's top 48.61 um under the core edge, 12 full-width strip rows, chains 2076, 2076, 2075, 2075)
   check_pad_nets: PASS   (spi_sclk 52.3, spi_cs_n 52.3, spi_mosi 51.9, spi_miso 47.0, lock 47.0, irq 47.5 um)

The second ``make signoff`` ran the own checks again after sign-off run
20, with the same lines and PASS on every one.

Release 1.1 from the same checkout
----------------------------------

``signoff run signoff/drs_chip.toml`` on flow run 19, the release build's
copy of release 1.1, with every check but mutants, DRC and LVS (sign-off
run 21), passed all 28 that ran, the record check against release 1.1's own
rows of ``runs/signoff.csv`` among them (19 of 19). The base's mutants run
in CI; its DRC and LVS were not run again, since flow run 19's netlist and
routed DEF are release 1.1's byte for byte.

.. code-block:: text

   PASS  frozen ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PARTIAL drs_chip (not signed off): 28 passed; not applicable: rebuilt, levels, faults; not run: mutants, drc, lvs

Noise estimate and fill coupling
--------------------------------

Both ran on ECO run 11 in the working build, whose routed DEF ECO run 12
repeats byte for byte, and give release 1.1's figures:

.. code-block:: text

   full: ... 2 net(s) ahead of set or reset pins: rst_n may move by 0.73 of the supply ...
   spi_cs_n: ... 1 net(s) ahead of set or reset pins: spi_cs_n may move by 0.73 of the supply ...
   layout: no net flagged

   mode     corner check  without     with  change ... lateral
   func     slow   setup   +0.630   +0.422  -0.208 ...  -0.434
   func     fast   hold    +0.069   +0.088  +0.018
   shift    slow   setup   +5.038   +4.989  -0.049 ...  +3.651
