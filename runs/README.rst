Runs
====

One row for each run that decided something. Slacks are at the slow corner
in ns unless marked; hold is the worst register hold over both corners.
``signoff.csv`` is written by the sign-off command (``signoff run
signoff/drs_chip.toml --record``), which later runs are held to. Its rows
``drs_chip`` held release 1.1's figures (the layout figures of sign-off run
12 on flow run 16, the bench and synthesis figures of sign-off run 5) until
sign-off run 32 wrote release 2.0's, those of flow run 24, with
``--record``, and sign-off run 35 release 2.1's first layout's, those of
flow run 28, with ``--record`` and the checks that give the main figures.
Sign-off run 45 replaced its layout rows with those of flow run 35 in the
same way (sign-off run 41 had written flow run 32's); release 2.1's layout
of flow run 39, whose core ring alone differs, meets them (sign-off runs 48
and 49, record 22 of 22). Its rows ``drs_chip_recentre`` hold release 1.2's, those of sign-off run 17 on
ECO run 11, written by ``signoff run signoff/drs_chip_recentre.toml
--record``. Its rows ``drs_chip_wrap_hold`` hold release 1.3's, those of
sign-off run 24 on ECO run 14, written by ``signoff run
signoff/drs_chip_wrap_hold.toml --record`` with the checks that give the
main figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - flow 1, four columns
     - filled GDS
     - -0.398 (rst_n recovery)
     - -3.3
     - +0.076
     - 0
     - 0 router markers
     - 42,740 cells, 2.98 mm2 with pads and macros, core 57%
     - 01_first_synthesis.rst
   * - flow 2, two columns
     - filled GDS
     - met (router's report)
     - 0
     - met
     - 0
     - 0 router markers
     - 39,188 cells, core 57.2%
     - 02_two_columns.rst
   * - sign-off 1
     - function checks; layout checks could not read the DEF
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 39,164 synthesized cells
     - 03_signoff_runs.rst
   * - sign-off 3
     - whole run on flow 3 (flow 2 with renamed trunk)
     - +3.015
     - 0
     - +0.343 (fast); output bus -1.111
     - 0
     - fill and density rules open, LVS clean
     - 57.2% utilization
     - 03_signoff_runs.rst
   * - flow 4
     - filled GDS with signal ports on Metal5
     - not re-timed
     - not re-timed
     - not re-timed
     - 0
     - not re-run
     - as flow 3
     - 03_signoff_runs.rst
   * - flow 5
     - stopped at the GDS merge once the bus cause was found
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - as flow 4
     - 04_phase_and_eco.rst
   * - flow 6 and partial sign-off f6
     - filled GDS with bus multicycles, reset-ended chains and the ECO stage
     - +0.389
     - 0
     - +0.031
     - 0
     - not run
     - 57% after routing
     - 04_phase_and_eco.rst
   * - flow 7 and f7
     - filled GDS with leaf clock gates
     - +0.458
     - 0
     - lock -1.821
     - 0
     - not run
     - 57.3%
     - 04_phase_and_eco.rst
   * - power p7
     - sign-off power and drop, BIST window, on flow 7
     - not timed
     - not timed
     - not timed
     - not timed
     - not timed
     - 92.7 mW, 0.21% drop
     - 04_phase_and_eco.rst
   * - flow 8 and f8
     - filled GDS with lock registered at the bus edge
     - met
     - 0
     - adc_fsync -0.364
     - 0
     - not run
     - 57%
     - 04_phase_and_eco.rst
   * - flow 9 and f9
     - filled GDS with the adc_fsync multicycle
     - met (84 of 84 slack items)
     - 0
     - met
     - 0
     - not run
     - 57%
     - 04_phase_and_eco.rst
   * - flow 10
     - flow 9 with cells kept in place in the ECO and the tiled fill
     - see sign-off 4
     - not timed
     - not timed
     - 0
     - see sign-off 4
     - core 53.0% at the start, 57% after routing
     - 04_phase_and_eco.rst
   * - sign-off 4
     - whole run on flow 10, SIGNOFF OPEN
     - +0.658
     - 0
     - +0.078 (fast)
     - 0
     - 17,104 Offgrid markers on fill, LVS clean
     - 37,246 logic cells, 57.4% after routing
     - 05_signoff_run_4.rst
   * - fill coupling on flow 10
     - timing of every mode with the metal fill extracted
     - +0.325 with fill (+0.462 without)
     - 0
     - +0.085 (fast)
     - not read
     - not run
     - as flow 10
     - 06_fill_coupling.rst
   * - flow 11
     - filled GDS with the clock gates balanced and spi_cs_n buffered; sign-off's extraction wrote names its timer refused
     - not timed by sign-off
     - not timed
     - not timed
     - 0
     - not run
     - 58% after routing
     - 07_clock_balance.rst
   * - flow 12
     - filled GDS, names and wire bounds mended; skew 0.501 ns (slow)
     - see sign-off 5
     - 0
     - see sign-off 5
     - 0
     - see sign-off 5
     - 37,180 logic cells, 57.8% after routing
     - 07_clock_balance.rst
   * - sign-off 5
     - whole run on flow 12, SIGNOFF PASS
     - +0.459
     - 0
     - +0.069 (fast)
     - 0
     - DRC and LVS clean
     - 37,180 logic cells
     - 08_signoff_run_5.rst
   * - flow 13
     - filled GDS from an empty ``build/`` (make signoff), equal to flow 12
     - see sign-off 6
     - 0
     - see sign-off 6
     - 0
     - see sign-off 6
     - 37,180 logic cells, 57.8% after routing
     - 09_release.rst
   * - sign-off 6
     - whole run on flow 13 within make signoff, SIGNOFF PASS; own checks pass
     - +0.459
     - 0
     - +0.069 (fast)
     - 0
     - DRC (extra rules included) and LVS clean
     - 37,180 logic cells
     - 09_release.rst
   * - sign-off 7
     - ``--release`` on flow 13, SIGNOFF PASS
     - +0.459
     - 0
     - +0.069 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS clean
     - 37,180 logic cells
     - 09_release.rst
   * - flow 14
     - release 1.0 rebuilt through the ECO at commit 47edf8e, the baseline of revision 1.1
     - see sign-off 8
     - 0
     - see sign-off 8
     - 0
     - not run
     - core 1,999.20 µm wide; floorplan and pad-net checks of 1.1 fail on it
     - 10_north_strip.rst
   * - sign-off 8
     - ``--only slack,clocks`` on flow 14, equal to release 1.0's figures
     - +0.459
     - 0
     - +0.069 (fast)
     - 0
     - not run
     - skew figure 0.647 ns
     - 10_north_strip.rst
   * - flow 15
     - routed and ECO'd with the north strip; ``rst_n`` pad net worst in the noise estimate (0.91)
     - see sign-off 9
     - 0
     - see sign-off 9
     - 0
     - not run
     - channel 1-2 48.2%, channel 3-4 68.8%
     - 10_north_strip.rst
   * - sign-off 9
     - ``--only slack,electrical,clocks,constrained`` on flow 15
     - +0.743
     - 0
     - +0.068 (fast)
     - 0
     - not run
     -
     - 10_north_strip.rst
   * - flow 16
     - filled GDS, strip and ``rst_n`` buffered at its pad: the layout of release 1.1
     - see sign-off 10
     - 0
     - see sign-off 10
     - 0
     - see sign-off 13
     - channel 1-2 48.2%, channel 3-4 69.6%, strip 8.1%
     - 10_north_strip.rst
   * - sign-off 10
     - ``--only slack,electrical,clocks,constrained`` on flow 16
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - not run
     -
     - 10_north_strip.rst
   * - sign-off 11 and 12
     - ``--record`` on flow 16 (layout checks); run 11 on a copy of the configuration, not kept; run 12 wrote ``signoff.csv``
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - not run
     - die 7,461,582 µm², wire 3.18e6 µm
     - 10_north_strip.rst
   * - flow 17
     - filled GDS from an empty ``build/`` at a25279a (make signoff), equal to flow 16: release 1.1
     - see sign-off 13
     - 0
     - see sign-off 13
     - 0
     - see sign-off 13
     - 37,180 logic cells, 58.0% after routing
     - 11_release_1_1.rst
   * - sign-off 13
     - whole run on flow 17 within make signoff, SIGNOFF PASS; own checks pass
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - DRC (extra rules included) and LVS clean
     - 37,180 logic cells
     - 11_release_1_1.rst
   * - sign-off 14
     - ``--release`` on flow 17, SIGNOFF PASS
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS clean
     - 37,180 logic cells
     - 11_release_1_1.rst
   * - flow 18
     - filled GDS of release 1.1 from an empty ``build/`` at fe3864a, the
       base of the re-centring ECO
     - not timed
     - 0
     - not timed
     - 0
     - not run
     - netlist and routed DEFs equal to flow runs 16 and 17 byte for byte
     - 14_recentre_eco.rst
   * - ECO 1 to 10
     - functional patch of flow run 18's database, timing ECO stage and GDS
       (four stopped at the patch stage)
     - +0.264 to +0.051 where signed off; loops, unannotated nets or a
       failed equivalence in others
     - 0
     - +0.069 (fast)
     - 0
     - not run
     - 690 to 1,071 new cells
     - 14_recentre_eco.rst
   * - ECO 11, sign-off 15 to 17
     - patched layout; sign-off 15 every check but DRC and LVS, 16 DRC and
       LVS, 17 ``--record`` (rows ``drs_chip_recentre``)
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - LVS clean; DRC in run 16
     - 863 cells added by the patch, 211 removed
     - 14_recentre_eco.rst
   * - flow 19 and ECO 12
     - release 1.2 from an empty ``build/`` at dae7af5 (make signoff):
       release 1.1's layout, equal to flow runs 16 to 18, and the ECO,
       equal to ECO run 11
     - see sign-off 19
     - 0
     - see sign-off 19
     - 0
     - see sign-off 19
     - 37,716 logic cells
     - 15_release_1_2.rst
   * - sign-off 18
     - within make signoff on flow 19 and ECO 12; killed by the kernel for
       want of memory after 26 checks had passed
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - not reached
     - 37,716 logic cells
     - 15_release_1_2.rst
   * - sign-off 19
     - ``--release`` of ``signoff/drs_chip_recentre.toml`` on ECO 12, SIGNOFF
       PASS
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS clean
     - 37,716 logic cells
     - 15_release_1_2.rst
   * - sign-off 20
     - make signoff again on the same build: SIGNOFF PASS; own checks pass
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - DRC (extra rules included) and LVS clean
     - 37,716 logic cells
     - 15_release_1_2.rst
   * - sign-off 21
     - ``signoff/drs_chip.toml`` on flow 19, all checks but mutants, DRC and
       LVS: 28 passed
     - +0.630
     - 0
     - +0.069 (fast)
     - 0
     - not run
     - 37,180 logic cells
     - 15_release_1_2.rst
   * - model study 1.3
     - replay of release 1.2's drifts with the chip's wrap rule, then the
       physical echo at 3,000, 1,000 and 500 LSB with the hold
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - no ``LOCK_DROP_COUNT``; targets met at 3,000 LSB rising, missed
       below
     - 16_wrap_hold_study.rst
   * - bench case 1.3
     - the wrap hold case in run ``recentre`` on release 1.2's RTL: fails
       (20 errors; 30,323 with ``+keep_going``); passes on the patched RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - twelve runs
     - 17_wrap_hold_bench.rst
   * - flow 20, ECO 13
     - releases 1.1 and 1.2 rebuilt byte for byte at ffad14f, then the wrap
       hold patch and ``flow/eco.tcl``: stopped by a resized cell that
       overlapped its neighbour
     - not timed
     - not timed
     - not timed
     - 0
     - not reached
     - 949 cells added by the patch, 239 removed
     - 18_wrap_hold_eco.rst
   * - ECO 14, sign-off 22 to 24, 26
     - the same with the timing ECO stage ``eco/eco.tcl``; sign-off 22 every
       check (frozen could not start: release 1.2's final database was not
       built yet; record had no rows), 23 frozen, 24 ``--record`` (rows
       ``drs_chip_wrap_hold``), 26 the bench alone
     - +0.547
     - 0
     - +0.069 (fast)
     - 0
     - DRC (extra rules included) and LVS clean in run 22
     - 1,009 cells added, 239 removed, 1 resized
     - 18_wrap_hold_eco.rst
   * - flow 21 and ECO 15, sign-off 25
     - release 1.3 from an empty ``build/`` at ffad14f (make signoff):
       releases 1.1 and 1.2 byte for byte, GDS equal to ECO 14's; sign-off
       25 passed every check but the record (no rows yet); own checks pass
     - +0.547
     - 0
     - +0.069 (fast)
     - 0
     - DRC (extra rules included) and LVS clean
     - 38,746 logic cells
     - 19_release_1_3.rst
   * - sign-off 27
     - ``--release`` of ``signoff/drs_chip_wrap_hold.toml`` on ECO 15 at
       7e0c3e1: SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable)
     - +0.547
     - 0
     - +0.069 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS: clean
     - 38,746 logic cells
     - 19_release_1_3.rst
   * - sign-off 28
     - make signoff again on the same build at 7e0c3e1: SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable); own checks PASS
     - +0.547
     - 0
     - +0.069 (fast)
     - 0
     - DRC (extra rules included) and LVS: clean
     - 38,746 logic cells
     - 19_release_1_3.rst
   * - model study of release 2.0
     - rounding to nearest and the sweep sign, both sweeps, 3,000, 1,000 and
       500 LSB: every target met, no lock-drop count needed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - 20_loop_study.rst
   * - bench of release 2.0
     - one bench, every vector from the 2.0 model; the new cases fail on
       release 1.3's RTL and pass on 2.0's; twelve runs 42 s at a load of
       about 4
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - twelve runs
     - 21_release_2_0_bench.rst
   * - flow 22, sign-off 29
     - release 2.0's RTL on release 1.1's settings; slack, electrical and
       clocks only
     - +0.454 (rotator product)
     - 0
     - +0.075 (fast)
     - 0
     - 0 router markers
     - 39,486 cells in synthesis; skew 0.603 over the limit
     - 22_release_2_0_layout.rst
   * - flow 23
     - setup margin 0.8, gate window 0; overwritten before it was timed
     - router's +0.600
     - not timed
     - not timed
     - 0
     - 0 router markers
     - not measured
     - 22_release_2_0_layout.rst
   * - flow 24, sign-off 30
     - synthesis late derate 1.10, gate window 0: release 2.0's layout
     - +0.695
     - 0
     - +0.074 (fast)
     - 0
     - 0 router markers
     - 39,645 cells in synthesis; skew 0.574, insertion 3.180
     - 22_release_2_0_layout.rst
   * - flow 25, sign-off 31
     - flow 24 with a gate window of 0.05 ns
     - +0.674
     - 0
     - +0.073 (fast)
     - 0
     - 0 router markers
     - skew 0.716 over the limit
     - 22_release_2_0_layout.rst
   * - sign-off 32
     - every check of ``signoff/drs_chip.toml`` with ``--record`` on flow
       24 in a clone of 8e86019: SIGNOFF PASS (30 passed; rebuilt, levels,
       faults and record not applicable); own checks PASS
     - +0.695
     - 0
     - +0.074 (fast)
     - 0
     - DRC (extra rules included) and LVS: clean
     - 38,355 logic cells; skew 0.574, insertion 3.180
     - 23_release_2_0_signoff.rst
   * - flow 26
     - ``make gds`` from an empty ``build/`` in a clean clone of f3d93e9
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - netlist, final DEF and GDS equal to flow 24's byte for byte
     - 23_release_2_0_signoff.rst
   * - flow 27, sign-off 33
     - release 2.0's ``make signoff`` from an empty ``build/`` in a clean
       clone of c7637ac: netlist, DEF and GDS equal to flow 24's; SIGNOFF
       PASS (31 passed; rebuilt, levels and faults not applicable); own checks PASS
     - +0.695
     - 0
     - +0.074 (fast)
     - 0
     - DRC (extra rules included) and LVS: clean
     - 38,355 logic cells; skew 0.574, insertion 3.180
     - 24_release_2_0.rst
   * - sign-off 34
     - ``--release`` on the same build: SIGNOFF PASS (31 passed; rebuilt,
       levels and faults not applicable), record 20 of 20
     - +0.695
     - 0
     - +0.074 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS: clean
     - 38,355 logic cells
     - 24_release_2_0.rst
   * - bench alone
     - ``--only bench`` with nothing else on the machine, twice: twelve
       runs 36.2 and 32.3 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - twelve runs
     - 24_release_2_0.rst
   * - flow 28
     - release 2.1's repaired RTL by the full flow on release 1.1's
       floorplan; accept-edge check PASS on its netlist; sign-off
       ``--only slack,electrical,clocks`` and ``--only
       crossings,structure,frozen`` PASS
     - +0.525
     - 0
     - +0.072 (fast)
     - 0
     - 0 router markers
     - 39,834 cells in synthesis; fill coupling +0.302
     - 25_release_2_1_repairs.rst
   * - sign-off 35
     - ``--record`` with bench, size, placement, routing, power, ir, slack,
       exceptions, sdc and constrained on flow 28: all passed, 20 figures
       written
     - +0.525
     - 0
     - +0.072 (fast)
     - 0
     - not run
     - BIST 99.9 mW, tracking 71.6 mW (windowed)
     - 25_release_2_1_repairs.rst
   * - flow 29, sign-off 36
     - release 2.1's ``make signoff`` from an empty ``build/`` in a clean
       clone of 7f55f6f: netlist, DEF and GDS equal to flow 28's; SIGNOFF PASS (31 passed; rebuilt, levels and faults not
       applicable; record 22 of 22); own checks PASS
     - +0.525
     - 0
     - +0.072 (fast)
     - 0
     - DRC (extra rules included) and LVS: clean
     - 38,656 logic cells; skew 0.562, insertion 3.374
     - 26_release_2_1.rst
   * - sign-off 37
     - ``--release`` on the same build: SIGNOFF PASS (31 passed; rebuilt,
       levels and faults not applicable), record 22 of 22
     - +0.525
     - 0
     - +0.072 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS: clean
     - 38,656 logic cells
     - 26_release_2_1.rst
   * - sign-off 38
     - ``--only slack,goals`` on flow 28 with the setup goals of 0d3db5e:
       goals fail (0.52531 against at least 0.547); make check-clock-tree
       with the 3.180 ns bound fails (3.374)
     - +0.525
     - 0
     - +0.072 (fast)
     - not run
     - not run
     - insertion 3.374 over the bound
     - 27_release_2_1_clock_tree.rst
   * - flow 30, sign-off 39
     - the tree's inner levels of buf_16 from flow 28's placement;
       ``--only slack,electrical,clocks``: clocks fail (port skew 1.2355 in
       shift and capture)
     - +0.813
     - 0
     - +0.056 (fast)
     - 0
     - 0 router markers
     - insertion 2.139 to 2.587, skew 0.448
     - 27_release_2_1_clock_tree.rst
   * - flow 31, sign-off 40
     - flow 30 with buf_8 leaf buffers; slack, electrical, clocks pass
     - +0.598
     - 0
     - +0.073 (fast)
     - 0
     - 0 router markers
     - insertion 2.350 to 2.919, skew 0.569
     - 27_release_2_1_clock_tree.rst
   * - flow 32, sign-off 41
     - flow 30 rebuilt in the working build, equal byte for byte;
       ``--record`` with placement, routing, power, slack, sdc,
       constrained and exceptions
     - +0.813
     - 0
     - +0.056 (fast)
     - 0
     - 0 router markers
     - BIST 100.7 mW
     - 27_release_2_1_clock_tree.rst
   * - flow 33, sign-off 42
     - flow 30 with the SPI branch's chained buffers taken out; slack,
       electrical, clocks pass (port skew 0.822)
     - +0.488
     - 0
     - +0.063 (fast)
     - 0
     - 0 router markers
     - insertion 2.144 to 2.587, skew 0.443
     - 27_release_2_1_clock_tree.rst
   * - flow 34, sign-off 43
     - flow 33 with repair_clock_tree; no change in timing
     - +0.488
     - 0
     - +0.063 (fast)
     - 0
     - 0 router markers
     - not measured
     - 27_release_2_1_clock_tree.rst
   * - flow 35, sign-off 44
     - flow 33 with a setup margin of 0.4 ns from placement; slack,
       electrical, clocks pass (port skew 0.992)
     - +0.743
     - 0
     - +0.055 (fast)
     - 0
     - 0 router markers
     - insertion 2.413 to 2.899, skew 0.486
     - 27_release_2_1_clock_tree.rst
   * - sign-off 45
     - ``--record`` as sign-off 41, on flow 35: all passed, 13 figures
       written
     - +0.743
     - 0
     - +0.055 (fast)
     - 0
     - not run
     - BIST 101.5 mW, tracking 73.2 mW (windowed)
     - 27_release_2_1_clock_tree.rst
   * - flow 36, sign-off 46
     - release 2.1's ``make signoff`` from an empty ``build/`` in a clean
       clone of 8729d17: netlist, DEF and GDS equal to flow 35's; SIGNOFF PASS (31 passed; rebuilt, levels and faults not
       applicable; record 22 of 22, goals 5 of 5); own checks PASS
     - +0.743
     - 0
     - +0.055 (fast)
     - 0
     - DRC (extra rules included) and LVS: clean
     - 38,656 logic cells; skew 0.486, insertion 2.899
     - 27_release_2_1_clock_tree.rst
   * - sign-off 47
     - ``--release`` on the same build: SIGNOFF PASS (31 passed; rebuilt,
       levels and faults not applicable), record 22 of 22, goals 5 of 5
     - +0.743
     - 0
     - +0.055 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS: clean
     - 38,656 logic cells
     - 27_release_2_1_clock_tree.rst
   * - flow 37
     - release 2.1's layout of 8729d17 rebuilt from 5b03a05 in the working
       build, GDS equal to flow 35's; make check-wide-line-spacing: TM2.bR
       2 markers (FAIL), the ten Metal1 to Metal5 rules none
     - +0.743 (flow 35's layout)
     - 0
     - +0.055 (fast)
     - 0
     - TM2.bR: 2 markers (own check)
     - core ring lines 4 um apart
     - 28_release_2_1_ring_gap.rst
   * - flow 38
     - the core ring's lines 5 um apart (e7dd530), working build: every
       cell in place, 7 of 58,937 nets routed differently; the own
       wide-line check, fill coupling, power, handoff-check and pad order
       pass with flow 35's figures
     - +0.743
     - 0
     - +0.055 (fast)
     - 0
     - 0 router markers; 0 markers of the eleven wide-line rules
     - BIST 101.5 mW, tracking 73.2 mW (windowed)
     - 28_release_2_1_ring_gap.rst
   * - flow 39, sign-off 48
     - release 2.1's ``make signoff`` from an empty ``build/`` in a clean
       clone of e7dd530: netlist, DEF and GDS equal to flow 38's; SIGNOFF
       PASS (31 passed; rebuilt, levels and faults not applicable; record
       22 of 22, goals 5 of 5); own checks PASS
     - +0.743
     - 0
     - +0.055 (fast)
     - 0
     - DRC (extra rules included) and LVS: clean; wide-line rules: none
     - 38,656 logic cells; skew 0.486, insertion 2.899
     - 28_release_2_1_ring_gap.rst
   * - sign-off 49
     - ``--release`` on the same build: SIGNOFF PASS (31 passed; rebuilt,
       levels and faults not applicable), record 22 of 22, goals 5 of 5
     - +0.743
     - 0
     - +0.055 (fast)
     - 0
     - DRC (without the extra rules, as at a release) and LVS: clean
     - 38,656 logic cells
     - 28_release_2_1_ring_gap.rst
