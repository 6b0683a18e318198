Release 2.1: core ring gap
==========================

Release 2.1's layout of basis commit 8729d17 (flow runs 35 and 36) breaks
the kit's recommended rule TM2.bR, a space of at least 5.0 µm beside a
TopMetal2 line wider than 5.0 µm over a parallel run of more than 50.0 µm,
at two places, though sign-off passed it. This record gives the cause, the
check that now holds the rule, the fix and the release runs of the new
layout. The RTL and every other setting are release 2.1's, unchanged.

Cause
-----

The core ring has two lines on each edge, VSS inside and VDD outside, each
12 µm wide. They stood 4 µm apart (``PDN_RING_SPACING``). On the south and
north edges the ring is drawn on TopMetal2 and runs the whole core width,
and the two places are the middles of the gap on those two edges:

.. code-block:: text

   make check-wide-line-spacing on flow run 37 (5b03a05, the GDS of flow run 35):
   TM2.bR: marker at (1365.120, 346.660) um
   TM2.bR: marker at (1365.120, 2386.280) um
   TM2.bR: 2 markers (5.0 um beside lines wider than 5.0 um over more than 50.0 um on 134/0) in drs_chip: FAIL

On the west and east edges the ring is on TopMetal1, which has no such
rule, and the straps of each pair already stand 5 µm apart.

Why sign-off passed it
----------------------

The kit's deck derives the lines wider than 5 µm from TopMetal2 and checks
the separation between TopMetal2 and those lines. KLayout 0.30.8 takes each
wide line as shielded by its own copy on TopMetal2 and reports nothing. Two
12 µm TopMetal2 lines 4 µm apart over 200 or 2,000 µm gave no marker from
the kit's ``run_drc.py --table=topmetal2``, in deep or flat mode, with the
recommended rules on. The same separation with shielding off gave the pair.
Sign-off runs the kit's deck table by table with the recommended rules on
(``no_recommended=false`` on its KLayout command lines) in the same KLayout.

The deck checks its main rules for the space beside wide lines the same way
(M1.e and M1.f on Metal1, Mn.e and Mn.f on Metal2 to Metal5), and misses
them alike: two 0.5 µm lines 0.2 µm apart on Metal1 and 0.22 µm apart on
Metal2, over 5 µm, gave no marker from the ``metal1`` and ``metaln``
tables.

Check
-----

``scripts/wide_line_spacing.py`` makes each of the eleven rules' test with
the kit's values and shielding off, on the drawing layers of the filled
GDS. ``make check-wide-line-spacing`` runs it in ``check-routed``, so in
``make signoff`` after the sign-off command, and CI's ``make
check-wide-line-spacing-refusal`` requires a refusal of two 12 µm TopMetal2
lines 4 µm apart and of two 0.5 µm Metal2 lines 0.22 µm apart, and a pass at
5 and 0.24 µm. With shielding on in the script, as the deck has it, the
refusal target failed.

On flow run 37 the check gave the two TM2.bR markers above and none for the
ten Metal1 to Metal5 rules (2 min 44 s on Metal1, 2 min 1 s on Metal2 to
Metal5).

Fix
---

``PDN_RING_SPACING`` goes from 4 to 5 µm (commit e7dd530). The outer (VDD)
line moves out by 1 µm, and the straps and pad feeds that end on it follow.
The core, rows, macros and pads stay where they were.

Flow run 38 (the working build, 8 threads, 630 s to the GDS) built the
layout again from synthesis. Its synthesized netlist is flow run 37's,
every cell stands where it stood, and 7 of the 58,937 nets are routed a
little differently. ``make check-wide-line-spacing`` gives no marker of
any of the eleven rules (5 min 0 s). Every other figure that was measured
again equals flow run 35's:

.. list-table::
   :header-rows: 1

   * - figure
     - flow run 35 (8729d17)
     - flow runs 38 and 39 (e7dd530)
   * - TM2.bR markers (own check)
     - 2
     - 0
   * - Metal1 to Metal5 wide-line markers (own check)
     - 0 (flow run 37)
     - 0
   * - worst setup, func and bist, slow
     - +0.743 ns
     - +0.743 ns
   * - setup, shift and capture, slow
     - +6.084 ns
     - +6.084 ns
   * - worst hold, fast
     - +0.055 ns
     - +0.055 ns
   * - insertion, slow and fast
     - 2.413 to 2.899 ns, 1.081 to 1.288 ns
     - the same
   * - BIST power; drop VDD, VSS
     - 101.5 mW; 0.285%, 0.235%
     - the same
   * - tracking power; drop VDD, VSS
     - 73.2 mW; 0.199%, 0.195%
     - the same
   * - current density, Metal1
     - 30.2%
     - 30.2%
   * - setup with fill extracted, func slow
     - +0.603 ns
     - +0.603 ns
   * - noise estimate on ``rst_n`` and ``spi_cs_n``
     - 0.73
     - 0.73
   * - hand-off LEF
     - 490009803fa9a585
     - the same

Power and drop are of ``make power-workloads`` on flow run 38, fill
coupling of ``make fill-coupling``, the noise estimate of ``make
noise-estimate``, all on flow run 38; the rest is of sign-off run 48 and
its own checks. The drop map and the two layout pictures were drawn again
from flow run 38, since the ring's outer line moved. ``make handoff`` on
flow run 38 gave new Liberty (the routing changes), and a new SDC of func
and bist, whose port delays refer to the register nearest the mean clock
arrival; ``make handoff-check`` passed against sign-off run 49 (setup
+0.7434 ns and hold +0.2202 ns, 0.0 ps from the sign-off run's; slow
``clk`` to ``out_clk`` 7.874 ns, least period 7.938 ns). ``make
pad-order`` left ``doc/pad_order.rst`` as it was.

Release runs
------------

The release runs were made in a clean clone of commit e7dd530, with an
empty ``build/`` and the locked limits beside the clone:

.. code-block:: text

   git clone <repository> main && cd main && git checkout e7dd530
   make signoff
   signoff run -j 6 signoff/drs_chip.toml --release --out build/signoff/release

``make signoff`` built the layout from synthesis (flow run 39, 693 s to
the GDS at 8 threads), timed each mode, ran the sign-off command (sign-off
run 48, with the kit's 863 DRC rules) and then the own checks on the
routed layout, 5,931 s in all, and exited 0. Sign-off run 49 ran
``--release`` on the same build, started once the GDS was written. CI
(``.ci/run`` with an empty ``HOME``) passed on another clean clone of
e7dd530 in 395 s beside both. Flow run 39's netlist, final DEF and GDS
equal flow run 38's byte for byte: ``synth.v`` 73c5eded4abce84941f9,
``final.def`` d602cf68f08c399d2c83, ``final.gds`` e8396bd964780b545716.

.. code-block:: text

   run 48 (make signoff):
   PASS  bench        16 of 16 items passed, 50 s
   PASS  slack        84 of 84 items passed, 231 s
   PASS  clocks       26 of 26 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  lvs          27 of 27 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 4790 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

   run 49:
   PASS  drc          3 of 3 items passed, 3119 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

   own checks after run 48:
   clock_tree slow insertion: 2.413 to 2.899 ns over 9042 sinks ..., limit 3.180 ns: PASS
   current_density Metal1: 0.2116 mA/um at VDD (1375.87, 892.08), limit 0.7 mA/um, ratio 0.302: PASS
   TM2.bR: 0 markers (5.0 um beside lines wider than 5.0 um over more than 50.0 um on 134/0) in drs_chip: PASS
   M1.e, M1.f, M2.e to M5.f: 0 markers each: PASS

Neither run counted a DRC marker (777 inside the kit's pad cells not
counted, as before). The goals read 0.74344 ns for func and bist against
at least 0.547 ns, and the record passed, so ``runs/signoff.csv`` (sign-off
run 45, flow run 35) stands. The twelve bench runs took 36.0 and 31.8 s of
simulation in runs 48 and 49, against 22.9 and 26.2 s in runs 46 and 47:
this time both shared the machine with the working build's power, fill and
hand-off runs as well.

Not checked
-----------

- The kit's other recommended rules were not run by the own check: Pad.fR,
  which the kit's bond pad against its I/O cell breaks and sign-off notes,
  and the per-chip MIM area and npn emitter counts, for devices this design
  does not have.
- Releases 1.0 to 2.0 and release 2.1's two earlier layouts keep their
  4 µm ring gap; they are not laid out again.
