Release runs: flow run 13, sign-off runs 6 and 7
================================================

These runs were made for release 1.0 on a clean clone of commit 8b1413c,
whose ``build/`` was a link to an empty folder.

- ``make signoff`` built everything from the committed files (flow run 13),
  ran the sign-off command on it (sign-off run 6) and then the own checks on
  the routed layout. It ended with exit status 0 after 8,242 s of wall time:
  the flow from synthesis to the sealed and filled GDS and the timing of each
  mode took about 20 minutes, sign-off run 6 about 6,880 s, and the own
  checks about 3 minutes.
- ``signoff run signoff/drs_chip.toml --release -j 8 --out
  build/signoff/release`` (sign-off run 7) read the same build. It started
  when flow run 13 had finished and sign-off run 6 had reached its DRC, and
  ran beside it, each run with its own output folder. It took 4,067 s of
  wall time.
- ``make handoff``, ``make handoff-check``, ``make pad-order`` and ``make
  power-workloads`` then ran on that build. Their figures are below.

Verdicts
--------

Sign-off run 6 (``make signoff``, 8,242 s with the flow and own checks):

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 2376 s
   PASS  drc          3 of 3 items passed, 6880 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

Sign-off run 7 (``--release``, 4,067 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2111 s
   PASS  lvs          27 of 27 items passed, 2331 s
   PASS  drc          3 of 3 items passed, 4053 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

Both runs read the same inputs: their reports give equal hashes for all 41
files, among them the GDS (SHA-256 ``271d040039e41e56...``). Run 6 ran the
kit's main DRC deck with the density rules and the extra rules (863 rules).
At a release of over 10,000 cells sign-off leaves the extra rules out, and
run 7 ran 591 rules; the extra rules are therefore judged by run 6 only.
Neither run counts the 777 markers inside the kit's cells where a bond pad
meets its I/O cell. The record check compared each run's main figures with
``runs/signoff.csv`` (written by sign-off run 5) and found all 20 within
2%.

Flow run 13 against flow run 12
-------------------------------

Flow run 13 repeats flow run 12 exactly, at the same pinned thread count
(8). The synthesized netlist and the routed DEF are equal byte for byte.
The GDS differs only in the dates of its 526 structures. Of the 120 figures
in sign-off run 6's report, all but one equal sign-off run 5's; the
exception is the RTL bench's own run time (28.2 s against 30.4 s). The
fill-coupling bound measured on flow run 12 therefore holds for this
layout unchanged.

Own checks (make signoff, after sign-off run 6)
-----------------------------------------------

.. code-block:: text

   clock_tree slow insertion: 2.115 to 2.616 ns over 8918 sinks (73 clock pins on other clocks), ..., limit 3.500 ns: PASS
   clock_tree slow skew: 0.501 ns, earliest at u_core.u_capture.u_hold_gate.u_cell_leaf_8/CLK, limit 0.600 ns: PASS
   clock_tree fast insertion: 0.940 to 1.153 ns over 8918 sinks (73 clock pins on other clocks), ..., limit 3.500 ns: PASS
   clock_tree fast skew: 0.213 ns, earliest at u_core.u_rate_loop.u_sums_gate.u_cell_leaf_45/CLK, limit 0.600 ns: PASS
   scan_shift chain 0: 2056 flops (16 on the falling edge), pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift chain 1: 2056 flops, pattern of 2072 bits out after exactly 2056 cycles: PASS
   scan_shift chain 2: 2055 flops, pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift chain 3: 2055 flops, pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift unchained scan flops: 0 of 8222: PASS
   four_state_reset netlist build/drs_chip/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS
   current_density Metal1: 0.1393 mA/um at VDD (1909.15, 1496.88), limit 0.7 mA/um, ratio 0.199: PASS
   current_density Metal5: 0.2578 mA/um at VSS (1463.53, 386.66), limit 1.4 mA/um, ratio 0.184: PASS
   current_density TopMetal2: 1.775 mA/um at VDD (1674.00, 2394.28), limit 11.2 mA/um, ratio 0.158: PASS
   check_floorplan: PASS

The skew stays within the 0.6 ns limit and above the plan's 0.4 ns.

Timing, power and drop
----------------------

Sign-off run 6 gives the same worst slacks as run 5 in every mode and
corner: setup +0.459 ns at slow in func and bist (the rate loop's squarer,
``u_square_q.partial_low[9]`` to ``u_square_q.product[35]``), +5.479 ns in
shift and capture; hold +0.177 ns at slow and +0.069 ns at fast (history
SRAM 3's write mask). The BIST run draws 97.4 mW, with static drops of
0.210% (VDD) and 0.219% (VSS). ``make power-workloads`` on this build gives
53.9 mW for the tracking workload, with drops of 0.135% (VDD, at
``clkbuf_7_53__f_clk_tree_root``, (1,453, 2,087) µm) and 0.140% (VSS, at
``clock_balance16852``, (1,642, 1,523) µm), and 97.4 mW for the BIST run.

Hand-off views
--------------

``make handoff`` took 11 minutes at 4 threads. ``make handoff-check
SIGNOFF_OUT=build/signoff/release``:

.. code-block:: text

   handoff_layout: GDS top cell drs_chip, outline 2729.76 x 2732.94 um, 64 bond pads
   handoff_layout: LEF macro drs_chip, size 2729.76 x 2732.94 um, 64 bond-pad pins, 54 pin names
   handoff_layout: PASS
   handoff_timing: setup 0.4589 ns, sign-off 0.4589 ns, difference 0.0 ps, ...partial_low[9]$_DFF_P_/Q to ...product[35]$_DFF_P_/D
   handoff_timing: hold 0.1775 ns, sign-off 0.1775 ns, difference 0.0 ps, ...macro_write_data[19]$_DFF_P_/Q to ...u_macro/B_DIN[19]
   handoff_timing: PASS
   handoff_model: slow clk to out_clk 7.362 ns ... least clk period 8.222 ns ... PASS
   handoff_model: typ clk to out_clk 4.507 ns ... least clk period 5.183 ns ... PASS
   handoff_model: fast clk to out_clk 3.062 ns ... least clk period 3.430 ns ... PASS

The LEF, the three Liberty models, both netlists and the four SDC files are
equal byte for byte to those built from flow run 12, and the SPEF differ only
in their date line. ``make pad-order`` on this build passes and leaves
``doc/pad_order.rst`` unchanged.

Remarks
-------

- A first ``make handoff`` started in the same second as ``make
  power-workloads`` in the same build folder stopped at once: both refreshed
  the synthesis stamp, and one removed the other's temporary file. Run
  alone, it passed. Two make commands are not meant to share one build
  folder at the same time.
- A Liberty model written without the board's driving cell on the inputs was
  equal to the committed way's model (fast corner, flow run 12): the model
  writer does not count that driver into the arcs of this chip, so the views
  keep the func constraints as they are.
