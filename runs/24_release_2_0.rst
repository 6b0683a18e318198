Release 2.0: release runs
=========================

These runs were made for release 2.0 in a clean clone of commit c7637ac
whose ``build/`` was a link to an empty folder, with the locked limits
beside the clone.

- ``make signoff`` built the layout from synthesis to the sealed and
  filled GDS (flow run 27, 907 s at 8 threads, of which about 70 s were
  the synthesis stopped for the bench timing below), timed each mode at
  both corners, ran the sign-off command on ``signoff/drs_chip.toml``
  (sign-off run 33) and then the own checks on the routed layout.
- ``signoff run -j 6 signoff/drs_chip.toml --release --out
  build/signoff/release`` (sign-off run 34) read the same build. It
  started once the GDS was written, beside run 33. A first start of it
  without ``--out`` refused to run, since run 33 held the default folder,
  and a second start at the default thread count was stopped after two
  minutes and started again at 6 threads, so that the two runs did not ask
  for 30 threads of the machine's 15.
- After ``make signoff``, in the same clone and build: ``make handoff``,
  ``make handoff-check`` against sign-off run 33, ``make handoff-compare``
  against release 1.3's LEF, ``make pad-order`` and ``make
  power-workloads``.

Build against the earlier ones
------------------------------

.. code-block:: text

   build/drs_chip/synth.v    169a21d523c4be78878ae0bd3964ef90145230568ca1dd37d3d7f835f9fdb97c
   build/drs_chip/final.def  74b2bc94ce52a3c3bbd30f7caf26c52d5b88e2ec3c0b4b74009f5e3c6a843e87
   build/drs_chip/final.gds  0636e45727bd043b73c5d91c135462fd5f1f26a2a78a4f1d5370fae060c46cb3

Flow run 27 repeats flow runs 24 (the working build) and 26 (a clean clone
of f3d93e9) byte for byte, so the GDS hash is repeated by three builds and
the figures measured on flow run 24 (fill coupling, noise estimate,
pictures; run record "Release 2.0: sign-off") hold for the release layout.

Verdicts
--------

Sign-off run 33 (the sign-off command inside ``make signoff``, 7,824 s;
``make signoff`` as a whole, the build included, 9,027 s and exit status
0):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  bench        16 of 16 items passed, 58 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  structure    6 of 6 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 142 s
   PASS  grid         11 of 11 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  crossings    14 of 14 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 431 s
   PASS  electrical   37 of 37 items passed, 439 s
   PASS  slack        84 of 84 items passed, 461 s
   PASS  corners      18 of 18 items passed, 465 s
   PASS  frozen       6 of 6 items passed, 762 s
   PASS  constrained  33 of 33 items passed, 764 s
   PASS  exceptions   3 of 3 items passed, 765 s
   PASS  clocks       26 of 26 items passed, 765 s
   PASS  sdc          39 of 39 items passed, 766 s
   PASS  macros       19 of 19 items passed, 852 s
   PASS  gatesim      24 of 24 items passed, 1660 s
   PASS  routing      6 of 6 items passed, 1671 s
   PASS  power        4 of 4 items passed, 1828 s
   PASS  mutants      2 of 2 items passed, 2019 s
   PASS  ir           2 of 2 items passed, 2035 s
   PASS  rtl          7 of 7 items passed, 2606 s
   PASS  lvs          27 of 27 items passed, 2963 s
   PASS  drc          3 of 3 items passed, 7820 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

Sign-off run 34 (``--release``, 5,263 s at 6 threads, 12.9 GB at most):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  bench        16 of 16 items passed, 334 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    14 of 14 items passed, 399 s
   PASS  placement    3 of 3 items passed, 406 s
   PASS  grid         11 of 11 items passed, 491 s
   PASS  frozen       6 of 6 items passed, 694 s
   PASS  parasitics   3 of 3 items passed, 795 s
   PASS  electrical   37 of 37 items passed, 799 s
   PASS  slack        84 of 84 items passed, 805 s
   PASS  corners      18 of 18 items passed, 807 s
   PASS  coverage     3 of 3 items passed, 808 s
   PASS  routing      6 of 6 items passed, 1843 s
   PASS  power        4 of 4 items passed, 1858 s
   PASS  constrained  33 of 33 items passed, 1995 s
   PASS  clocks       26 of 26 items passed, 1995 s
   PASS  exceptions   3 of 3 items passed, 1995 s
   PASS  sdc          39 of 39 items passed, 1996 s
   PASS  rtl          7 of 7 items passed, 2642 s
   PASS  ir           2 of 2 items passed, 2726 s
   PASS  macros       19 of 19 items passed, 3068 s
   PASS  lvs          27 of 27 items passed, 3160 s
   PASS  gatesim      24 of 24 items passed, 3487 s
   PASS  mutants      2 of 2 items passed, 3955 s
   PASS  drc          3 of 3 items passed, 5250 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 777 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

Both runs print the same figures, which the record check held to the rows
that sign-off run 32 wrote (20 of 20):

.. code-block:: text

   figures: bench_latency_cycles=19 bench_frame_cycles=1200 synth_cells=39621
     die_area_um2=7.4616e+06 cell_area_um2=1.045e+06 wire_length_um=3.2737e+06
     power_mw=103.29 period_ns=8.6806 setup_slack_ns=0.69487 hold_slack_ns=0.073532
     timed_endpoints=79284 exceptions=31 excepted_endpoints=2038 multicycles=29

Run 33's DRC ran the density and the kit's extra rules (no counted marker);
run 34, a release of over 10,000 cells, leaves the extra rules out. The
three mutant survivors are release 1.1's: the replica wrapper's BIST
compare flag without its synchronous clear, history SRAM 0 taking the BIST
read strobe on the BIST's writes too, and the rate loop's previous-bin
registers loading in every cycle.

Timing by mode in ``make signoff``
----------------------------------

``make timing``, the first step of ``make signoff`` after the GDS, times
each mode and corner on the layout tool's own extraction of the routed
database:

.. code-block:: text

   mode func corner slow      worst slack max -1.671  min 0.186  tns max -3.527
   mode func corner fast      worst slack max  2.828  min 0.080
   mode shift corner slow     worst slack max  2.954  min 0.186
   mode shift corner fast     worst slack max  9.058  min 0.080
   (bist as func, capture as shift)

This is not sign-off's timing, and it differs from it at the pads. That
extraction gives every pad net 1.62 pF of bond-pad metal (the ``*D_NET``
lines of ``build/drs_chip/func_slow.spef`` for ``rst_n``, ``clk`` and
``bist_start``), where the SPEF that OpenROAD extracts for the hand-off
from the same database holds none; the input pad cells then take 2.3 to
2.5 ns on a falling edge. Its five failing paths all start at an input
pad: ``scan_in[0]`` to the SPI shift register's scan data pin (-1.671 ns),
``bist_start`` to its synchronizer (-0.859 ns), ``rst_n`` to the two reset
bypass multiplexers (-0.501 and -0.319 ns), and ``spi_miso``'s output
register to its port (-0.178 ns), which starts at the ``spi_sclk`` pad.
Sign-off runs 33 and 34 read +0.695 ns in func at slow on sign-off's own
extraction, with every port budget met. Release 1.3's ``make signoff``
printed -1.868 ns at the same place. The target's figures are listed as a
weakness of the flow's own timing report, not as a verdict.

Own checks
----------

``make check-routed`` at the end of ``make signoff`` (251 s), all PASS:

.. code-block:: text

   clock_tree slow flip-flops: 8248, 2.606 to 3.180 ns
   clock_tree slow clock gates: 798, 2.652 to 2.982 ns
   clock_tree slow SRAM clock pins: 28, 2.652 to 2.801 ns
   clock_tree slow insertion: 2.606 to 3.180 ns over 9074 sinks, limit 3.500 ns: PASS
   clock_tree slow skew: 0.574 ns, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.130 to 1.380 ns over 9074 sinks, limit 3.500 ns: PASS
   clock_tree fast skew: 0.250 ns, limit 0.600 ns: PASS
   scan_shift chain 0: 2081 flops (16 on the falling edge), pattern of 2097 bits out after exactly 2080 cycles: PASS
   scan_shift chain 1: 2080 flops, pattern of 2097 bits out after exactly 2080 cycles: PASS
   scan_shift chain 2: 2080 flops, pattern of 2097 bits out after exactly 2080 cycles: PASS
   scan_shift chain 3: 2080 flops, pattern of 2097 bits out after exactly 2080 cycles: PASS
   scan_shift unchained scan flops: 0 of 8321: PASS
   four_state_reset netlist build/drs_chip/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS
   current_density Metal1: 0.1775 mA/um at VDD (800.80, 1451.52), limit 0.7 mA/um, ratio 0.254: PASS
   core 1999.7 x 1999.6 um, cells 1045045 um2, macros 1308495 um2, utilization 58.9%
   check_floorplan: PASS
   check_pad_nets: PASS   (47.0 to 52.3 um)

The clock tree's figures are flow run 24's: the skew of 0.574 ns and the
insertion of 3.180 ns stay over release 1.3's 0.531 and 3.022 ns and the
plan's 0.4 and 3.0 ns (run record "Release 2.0: layout by the full
flow").

Bench time
----------

With nothing else on the machine (the synthesis of flow run 27 stopped by
``SIGSTOP`` for the minute of each run and started again after it; ``top``
showed 99% idle), ``signoff run signoff/drs_chip.toml --only bench`` in
the working checkout at c7637ac passed twice:

.. list-table::
   :header-rows: 1

   * - run
     - twelve runs together (``rtl_simulation_s``)
     - bench check
   * - first
     - 36.2 s
     - 32.8 s
   * - second
     - 32.3 s
     - 28.5 s

Both are within the 40 s aimed at (design review finding Y1), and this is
the idle figure that release 2.0's bench record could not yet give. Inside
sign-off run 33, with run 34 beside it, the runs took 42 s, and inside run
34 46 s.

Hand-off views
--------------

``make handoff`` (817 s at 8 threads), then ``make handoff-check`` against
sign-off run 33's report, ``make handoff-compare`` against release 1.3's
LEF (built once from 7e0c3e1 in a folder of its own) and ``make
pad-order``, all in the release build:

.. code-block:: text

   handoff_layout: GDS top cell drs_chip, outline 2730.24 x 2732.94 um, 64 bond pads
   handoff_layout: LEF macro drs_chip, size 2730.24 x 2732.94 um, 64 bond-pad pins, 54 pin names
   handoff_layout: PASS
   handoff_timing: setup 0.6949 ns, sign-off 0.6949 ns, difference 0.0 ps
   handoff_timing: hold 0.1965 ns, sign-off 0.1965 ns, difference 0.0 ps
   handoff_timing: PASS
   handoff_model: slow clk to out_clk 7.882 ns ... least clk period 7.986 ns: PASS
   handoff_model: typ clk to out_clk 4.805 ns ... least clk period 5.049 ns: PASS
   handoff_model: fast clk to out_clk 3.248 ns ... least clk period 3.361 ns: PASS
   compare_lef: 2730.24 x 2732.94 um, 54 pins, 78 pin shapes against .../rel13/build/wrap_hold/handoff/drs_chip.lef: PASS
   pad_order: 64 pads written to doc/pad_order.rst
   pad_order: PASS

``doc/pad_order.rst`` came out unchanged. Every view equals the one that
``make handoff`` wrote on flow run 24 byte for byte, but the three SPEF
files, whose ``*DATE`` line holds their extraction time; the rest of each
is equal. The SHA-256 of each view is in the release note, section
Release 2.0.

Power and drop
--------------

``make power-workloads`` in the release build after the hand-off (696 s;
the two power and drop runs side by side), all PASS:

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - VDD drop
     - VSS drop
   * - BIST run (the peak)
     - 103.3 mW
     - 0.232% (2.79 mV)
     - 0.238% (2.85 mV)
   * - tracking workload
     - 59.6 mW
     - 0.157% (1.88 mV)
     - 0.151% (1.81 mV)

These equal flow run 24's (run record "Release 2.0: sign-off"), within
the limit of 1.6% at both workloads.

Timing views and the board's driver
-----------------------------------

The timing models are written with the mode's constraints loaded, which
give every input a board driver (``set_driving_cell``). A model written
with that driver could carry the driver's delay in every arc. The views of
func at slow and fast were written again on flow run 24's database from a
copy of the func constraints with the driver replaced by a zero input
transition, one corner a session as ``make handoff`` writes them: both
Liberty files were equal to ``make handoff``'s byte for byte. The driver
enters no arc of the models.

CI
--

``.ci/run`` on a clean clone of 390e0ea, the commit that brought this
record, with an empty ``HOME``:

.. code-block:: text

   84 passed in 52.93s
   ci: model, function, flow, early and reset steps passed
   645.73 s
