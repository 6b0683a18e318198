Release 1.3: flow run 21, ECO run 15, sign-off runs 25 to 28
============================================================

These runs were made for release 1.3 on a clean clone of commit ffad14f
whose ``build/`` was a link to an empty folder, with the locked limits
beside the clone.

- ``make signoff`` built release 1.1's layout (flow run 21), release 1.2's
  ECO, fill and GDS, the patched copy's synthesis, the patch, the timing ECO
  stage, fill and GDS of release 1.3 (ECO run 15), the timing of each mode,
  then ran the sign-off command on ``signoff/drs_chip_wrap_hold.toml``
  (sign-off run 25) and the own checks on the patched layout. Sign-off run
  24 on the working build wrote the configuration's rows of
  ``runs/signoff.csv`` while run 25 was running, so run 25 failed its
  record check, and only that:

  .. code-block:: text

     ERROR record       0 of 1 items passed, 0 s
     SIGNOFF FAIL drs_chip_wrap_hold (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

  The own checks ran and passed, and ``make signoff`` ended with exit status
  2 after 10,425 s. Sign-off run 22 on the working build ran beside it.
- Commit 7e0c3e1 brought the rows (and the documents and pictures of
  adcc85f and 5dc758d). The clone was brought to it with ``git pull``; no
  file that the build reads changed but ``runs/signoff.csv`` and the
  documents that the design check reads.
- ``signoff run signoff/drs_chip_wrap_hold.toml --release -j 8 --out
  build/signoff/release`` (sign-off run 27) read that build.
- ``make signoff`` ran again in the same clone and build (sign-off run 28),
  started 90 s after run 27 and beside it. Nothing was rebuilt: every
  stage's stamp was unchanged, and only the timing by mode and the patch
  generators, which rewrite nothing when their content is the same, ran
  again.
- Sign-off run 26, the bench check alone (``--only lock,design,bench``) on
  the working build, ran just before run 27, with two IR analyses of ``make
  wrap-power-workloads`` the only other work on the machine (load about 2).

Builds against the earlier ones
-------------------------------

.. code-block:: text

   build/drs_chip/synth.v      32214a43d3332afdb480b4278ac103fc76f15a1375e56d083535efd648aac9d8
   build/drs_chip/route.def    8325da3f7346f3c47e020f55cfa2442fa73751742dbc44c8f1938e29d7c33161
   build/drs_chip/eco.def      23f2f7db0b28d54a9fd099bce393169f6b088599a26b7e69bfc27369a6c40485
   build/recentre/eco.def      b6185216437a1c01faaf...  (equal to ECO runs 11 and 12)
   build/wrap_hold/final.def   44c69aa70cf5da7a99ea...  (equal to ECO run 14's)
   build/wrap_hold/final.gds   1894bdb90bdc6b7558c9176c8900fe4dd5c3422e16f205623cd5ea4343aec4d3  (equal to ECO run 14's)

Flow run 21 repeats flow runs 16 to 20 and the release 1.2 layout of the
same build repeats ECO runs 11 and 12, so the ECO started from release
1.2's own database. ECO run 15 repeats ECO run 14 of the working build,
including the GDS, which is written without its write time; the power of
both workloads, the hand-off views and the pictures were made on ECO run 14.

Verdicts
--------

Sign-off run 27 (``--release``, 6,106 s):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  placement    3 of 3 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  grid         11 of 11 items passed, 156 s
   PASS  crossings    14 of 14 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  frozen       11 of 11 items passed, 500 s
   PASS  coverage     3 of 3 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 1204 s
   PASS  electrical   37 of 37 items passed, 1313 s
   PASS  slack        84 of 84 items passed, 1693 s
   PASS  corners      18 of 18 items passed, 1729 s
   PASS  clocks       26 of 26 items passed, 2545 s
   PASS  exceptions   3 of 3 items passed, 2545 s
   PASS  constrained  33 of 33 items passed, 2547 s
   PASS  sdc          39 of 39 items passed, 2561 s
   PASS  power        4 of 4 items passed, 2562 s
   PASS  ir           2 of 2 items passed, 2940 s
   PASS  gatesim      24 of 24 items passed, 3341 s
   PASS  macros       19 of 19 items passed, 3344 s
   PASS  routing      6 of 6 items passed, 3543 s
   PASS  lvs          27 of 27 items passed, 3915 s
   PASS  rtl          7 of 7 items passed, 3946 s
   PASS  mutants      2 of 2 items passed, 4399 s
   PASS  drc          3 of 3 items passed, 6095 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip_wrap_hold: 31 passed; not applicable: rebuilt, levels, faults

Sign-off run 28 (the second ``make signoff``, 9,435 s for the second ``make signoff``):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  bench        16 of 16 items passed, 81 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  structure    6 of 6 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 184 s
   PASS  grid         11 of 11 items passed, 184 s
   PASS  crossings    14 of 14 items passed, 386 s
   PASS  parasitics   3 of 3 items passed, 399 s
   PASS  electrical   37 of 37 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  slack        84 of 84 items passed, 429 s
   PASS  corners      18 of 18 items passed, 434 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  frozen       11 of 11 items passed, 734 s
   PASS  constrained  33 of 33 items passed, 878 s
   PASS  clocks       26 of 26 items passed, 878 s
   PASS  exceptions   3 of 3 items passed, 878 s
   PASS  sdc          39 of 39 items passed, 879 s
   PASS  macros       19 of 19 items passed, 1439 s
   PASS  gatesim      24 of 24 items passed, 2532 s
   PASS  power        4 of 4 items passed, 2545 s
   PASS  routing      6 of 6 items passed, 2779 s
   PASS  mutants      2 of 2 items passed, 2812 s
   PASS  ir           2 of 2 items passed, 2861 s
   PASS  rtl          7 of 7 items passed, 3395 s
   PASS  lvs          27 of 27 items passed, 3809 s
   PASS  drc          3 of 3 items passed, 9081 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip_wrap_hold: 31 passed; not applicable: rebuilt, levels, faults

Own checks of the same ``make signoff``:

.. code-block:: text

   clock_tree slow insertion: 2.491 to 3.022 ns over 9083 sinks, limit 3.500 ns: PASS
   clock_tree slow skew: 0.531 ns, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.089 to 1.293 ns over 9083 sinks, limit 3.500 ns: PASS
   clock_tree fast skew: 0.204 ns, limit 0.600 ns: PASS
   scan_shift chain 0: 2091 flops (16 on the falling edge), pattern of 2107 bits out after exactly 2090 cycles: PASS
   scan_shift chain 1: 2091 flops, pattern of 2107 bits out after exactly 2091 cycles: PASS
   scan_shift chain 2: 2090 flops, pattern of 2107 bits out after exactly 2090 cycles: PASS
   scan_shift chain 3: 2090 flops, pattern of 2107 bits out after exactly 2090 cycles: PASS
   scan_shift unchained scan flops: 0 of 8362: PASS
   four_state_reset netlist build/wrap_hold/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS
   current_density Metal1: 0.1699 mA/um at VDD (1110.43, 2048.76), limit 0.7 mA/um, ratio 0.243: PASS
   check_floorplan: PASS
   check_pad_nets: PASS

Frozen figures of runs 25, 27 and 28: 1,009 cells added, 239 removed, 1
resized, 0 moved, 2,320 nets rerouted. Setup +0.5469 ns and hold +0.0694
ns; mutants 28 of 30 and control mutants 19 of 20.

Bench time
----------

Sign-off run 26, the bench check alone:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 35 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

The twelve runs took 43 s together, over the 40 s that the plan aims at
(design review finding X5). The same sum read 47, 53, 44 and 47 s
in sign-off runs 24, 22, 27 and 28, with other runs on the machine. No run
was made on a machine with nothing else running, so the idle figure is not
measured; 43 s at a load of about 2 is the best figure. The wrap hold's
1,200 frames in run ``recentre`` are the cause: release 1.2's twelve runs
took 27 s in its sign-off's bench check.

Hand-off check against the release run
--------------------------------------

``make wrap-handoff-check WRAP_SIGNOFF=build/signoff/release`` read the
views of ECO run 14 against sign-off run 27's report and passed: setup
+0.5469 ns and hold +0.1996 ns in func at slow, 0.0 ps from the sign-off
run's; layout and timing models as in the run record Wrap hold ECO on
release 1.2's layout.

CI
--

``.ci/run`` on a clean clone of 7e0c3e1 with an empty ``HOME`` passed:

.. code-block:: text

   69 passed in 68.82s (0:01:08)
   ci: model, function, both ECOs' function, flow, early and reset steps passed
   2900.26 s

It ran beside sign-off runs 27 and 28 at a load average of 20 to 34 on 15
cores, with its processes at a lower priority, so its 2,900 s are not its
time on an idle machine (release 1.2's CI took 496 s there). Release 1.3's
function checks within it (design, bench, coverage and mutants on the
patched copy) passed; its lock check was not applicable, since no locked
limits lay beside that clone.
