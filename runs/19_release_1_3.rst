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

Sign-off run 27 (``--release``, running):

.. code-block:: text

   (running when this record was written)

Sign-off run 28 (the second ``make signoff``, running):

.. code-block:: text

   (running when this record was written)

Own checks of the same ``make signoff``:

.. code-block:: text

   (not reached when this record was written)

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
(design review finding X5). The same sum read 47, 53, 44 and (not read) s
in sign-off runs 24, 22, 27 and 28, with other runs on the machine. No run
was made on a machine with nothing else running, so the idle figure is not
measured; 43 s at a load of about 2 is the best figure. The wrap hold's
1,200 frames in run ``recentre`` are the cause: release 1.2's twelve runs
took 27 s in its sign-off's bench check.
