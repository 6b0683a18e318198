Release 2.1: clock tree and setup restored
==========================================

Release 2.1's first layout (flow run 28, basis commit 7f55f6f) gave back
two figures that release 2.0 had stated: the worst setup of func and bist
at slow fell from +0.695 to +0.525 ns, below the +0.547 ns that releases
1.3 and 2.0 held, and the clock insertion at slow rose from 2.606 to 3.180
ns to 2.813 to 3.374 ns. The flow had not changed between the two
releases. This record gives the cause, the runs that mended it and the
release runs of the new layout. The RTL is release 2.1's, unchanged.

Each flow run below ran with 8 threads in a folder of its own, most of
them from flow run 28's placement (their synthesis and placement stages
are unchanged and were not rerun). Slacks are sign-off's (``signoff run
signoff/drs_chip.toml --only slack,electrical,clocks``); clock figures are
the own check (``make check-clock-tree``) at slow, from the pad input.

Checks that hold the two figures
--------------------------------

Commit 0d3db5e adds two ``[[goal]]`` rows to the sign-off configuration
(``setup_slack_func_slow_1p08V_125C_ns`` and
``setup_slack_bist_slow_1p08V_125C_ns``, at least 0.547 ns) and bounds the
clock-tree check's insertion at slow to 3.180 ns. Both fail on flow run
28's layout:

.. code-block:: text

   sign-off run 38, --only slack,goals, on flow run 28:
           fail setup_slack_func_slow_1p08V_125C_ns: 0.52531 (at least 0.547)
           fail setup_slack_bist_slow_1p08V_125C_ns: 0.52531 (at least 0.547)
   make check-clock-tree on flow run 28:
   clock_tree slow insertion: 2.813 to 3.374 ns over 9044 sinks (73 clock pins on other clocks),
     latest at u_core.u_polyphase_bank.window_buffer[13][15]$_DFF_P_/CLK, limit 3.180 ns: FAIL

The goals item also lists three figures of the locked limits (bench
latency, frame cycles, die area) as not measured, since a run with
``--only slack,goals`` runs no bench and no placement check.

Cause
-----

The clock paths of flow run 28 show the tree builder's choice of buffers.
Given ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``, it put ``buf_4`` on long
inner wires (0.20 to 0.24 ns a level) and then padded the early branches to
the latest with up to four leaf levels in a row. Flow run 28's tree held
26 ``buf_16``, 116 ``buf_8`` and 1,172 ``buf_4``, and the gate balancing
added 2,655 ``buf_1`` ahead of the clock gates to bring the gated
registers to the latest gated branch.

The worst setup path, the dechirp multiplier's ``operand_q[11]`` into
``u_multiplier_q.partial_high[23]``, reached its two registers by branches
that part at the root, with the capture clock 0.427 ns before the launch:

.. code-block:: text

   flow run 28, sign-off run 36, func at slow
     3.7135 ^ u_core.u_dechirp.operand_q[11]$_DFF_P_/CLK
    11.9676 ^ u_core.u_dechirp.u_multiplier_q.partial_high[23]$_DFF_P_/CLK   (8.6806 + 3.2870)
     0.2014   clock reconvergence pessimism (common up to clkbuf_0_clk_tree_root)
     0.5253   slack (MET)

Release 2.0's commit c7637ac, built again to the tree at 4 threads, gave
the tree builder's latency as 3.103 to 4.245 ns against release 2.1's
3.316 to 4.482 ns, and aimed the gated registers at 3.598 ns against
3.910 ns: the same flow built a slower tree on the new placement.

Tree stage alone on flow run 28's placement
-------------------------------------------

The tree stage was run alone, as the flow runs it, with the tree builder's
options varied; the figures are the tree builder's and placement
estimates of the gate balancing (not routed):

.. list-table::
   :header-rows: 1

   * - tree builder option
     - latency by the tree builder
     - gated registers aimed at
     - every sink after the balancing (estimate)
     - balance buffers
   * - none (flow run 28)
     - 3.316 to 4.482 ns
     - 3.910 ns
     - 3.504 to 4.002 ns
     - 2,655
   * - ``-tree_buf sg13g2_buf_16``
     - 2.885 to 4.307 ns
     - 3.118 ns
     - 2.761 to 3.186 ns
     - 903
   * - ``-sink_clustering_buffer sg13g2_buf_8``
     - 2.899 to 4.146 ns
     - 3.433 ns
     - 3.047 to 3.510 ns
     - 1,912

The first option repeats flow run 28's tree exactly, so the stage alone is
a fair stand-in for the flow.

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, func and bist
     - hold (fast)
     - insertion, slow
     - skew, slow
     - clocks check
     - sign-off run
   * - flow 28
     - release 2.1 as first laid out
     - +0.525
     - +0.072
     - 2.813 to 3.374
     - 0.562
     - pass (port skew 0.742)
     - 36
   * - flow 30
     - inner tree levels of ``buf_16`` (``CTS_TREE_BUF``)
     - +0.813
     - +0.056
     - 2.139 to 2.587
     - 0.448
     - fail: port skew 1.2355 ns in shift and capture
     - 39
   * - flow 31
     - flow 30 with ``buf_8`` driving the leaf clusters
     - +0.598
     - +0.073
     - 2.350 to 2.919
     - 0.569
     - pass (port skew 0.920)
     - 40
   * - flow 32
     - flow 30 rebuilt from the tree in the working build
     - +0.813
     - +0.056
     - as flow 30
     - as flow 30
     - as flow 30
     - 41 (record)
   * - flow 33
     - flow 30 with the SPI branch's chained buffers taken out
     - +0.488
     - +0.063
     - 2.144 to 2.587
     - 0.443
     - pass (port skew 0.822)
     - 42
   * - flow 34
     - flow 33 with ``repair_clock_tree`` after the gate balancing
     - +0.488
     - +0.063
     - not measured
     - not measured
     - pass
     - 43
   * - flow 35
     - flow 33 with a setup margin of 0.4 ns (``SETUP_SLACK_MARGIN``)
     - +0.743
     - +0.055
     - 2.413 to 2.899
     - 0.486
     - pass (port skew 0.992)
     - 44

Flow run 32's netlist, DEF and GDS equal flow run 30's byte for byte.
Sign-off run 41 recorded its figures (``--record``), which sign-off run 45
replaced with flow run 35's.

Port skew
^^^^^^^^^

In flow run 30 the clocks check failed in shift and capture at slow:

.. code-block:: text

   fail port_skew/capture/slow_1p08V_125C/clk: 1.2355 ns (at most 1.2),
     u_core.u_spi_slave.shift_out[11]$_DFF_NN0_/CLK at 4.085, mean 2.85; 16 of 1046 port registers over

In the test modes the SPI clock mux passes ``clk`` to the 61 SPI registers,
which lie within 260 x 42 um of the north strip. Behind the mux the tree
builder had built eight levels of ``buf_16``, mostly chains of
single-fanout buffers (in flow run 28 four levels), while the rest of the
tree came 0.7 ns earlier than in flow run 28. The tree stage now takes
out, below the first buffer after the mux, each buffer whose output drives
one other buffer alone: 18 in flow run 33, which brought the port skew to
0.822 ns (commit a0f565c).

Setup margin
^^^^^^^^^^^^

Flow run 33's worst setup, +0.488 ns, is the sliding DFT's ``product_3``
(``partial_high[0]`` into ``product[45]``), whose capture clock again
leaves the root on another branch, 0.353 ns before the launch. The same
multiplier stages head the list in every run, and which of them lands on
such a split moved with each change (+0.525, +0.813, +0.488 ns in flow
runs 28, 30 and 33). The flow's own timer after the tree read these paths
at +0.61 ns, with its margin of 0.15 ns met. ``repair_clock_tree`` (flow
run 34) undid its only round on ``clk`` and changed nothing that timed
differently. A setup margin of 0.4 ns in placement, after the tree and at
routing (flow run 35, commit a9eae1d) gave +0.743 ns, on the sliding DFT's
``product_1`` (``operand_twiddle[16]`` into ``partial_high[36]``).

Flow run 35
-----------

.. code-block:: text

   make check-clock-tree (limit at slow now 3.180 ns)
   clock_tree slow flip-flops: 8260, 2.653 to 2.899 ns
   clock_tree slow clock gates: 754, 2.413 to 2.755 ns
   clock_tree slow SRAM clock pins: 28, 2.672 to 2.794 ns
   clock_tree slow insertion: 2.413 to 2.899 ns over 9042 sinks (73 clock pins on other clocks), ... limit 3.180 ns: PASS
   clock_tree slow skew: 0.486 ns, earliest at u_core.u_rate_loop.u_sums_gate.u_cell_leaf_84/CLK, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.081 to 1.288 ns over 9042 sinks ..., limit 3.500 ns: PASS
   clock_tree fast skew: 0.207 ns, ..., limit 0.600 ns: PASS

Over the registers and SRAM clock pins alone the spread at slow is 0.246
ns (2.653 to 2.899 ns); the clock gates, up to 0.240 ns earlier than the
earliest register, make the 0.486 ns. The tree holds 353 ``buf_16``, 925
``buf_4`` and 6 ``buf_8`` (flow run 28: 26, 1,172 and 116), and the gate
balancing adds 1,120 ``buf_1`` (flow run 28: 2,655).

``make noise-estimate`` reads as on flow run 28: the ``rst_n`` and
``spi_cs_n`` ports at 0.73 of the supply, and no net flagged with both pads
taken off their ports.

.. list-table::
   :header-rows: 1

   * - figure
     - flow run 28
     - flow run 35
   * - worst setup, func and bist, slow, typical, fast
     - +0.525, +3.291, +4.310 ns
     - +0.743, +3.468, +4.401 ns
   * - worst setup, shift and capture, slow
     - +5.939 ns
     - +6.084 ns
   * - worst hold, slow, typical, fast
     - +0.215, +0.127, +0.072 ns
     - +0.220, +0.129, +0.055 ns
   * - setup and fast hold with the metal fill extracted (``make
       fill-coupling``)
     - +0.302 ns; +0.088 ns
     - +0.603 ns; +0.052 ns (lateral worst case -0.257 ns)
   * - BIST power; drop VDD, VSS (``make power-workloads``)
     - 99.9 mW; 0.283%, 0.223%
     - 101.5 mW; 0.285% (3.43 mV), 0.235% (2.81 mV)
   * - tracking power over the tracked frames; drop VDD, VSS
     - 71.6 mW; 0.201%, 0.169%
     - 73.2 mW; 0.199% (2.39 mV), 0.195% (2.34 mV)
   * - clock power at the BIST run
     - not read
     - 21.2 mW
   * - cell area; wire
     - 1.0324e6 um2; 3.313e6 um
     - 1.0211e6 um2; 3.290e6 um
   * - north signal pad nets
     - 47.0 to 52.3 um
     - 47.0 to 52.3 um

The worst setup path in shift and capture is the SPI output register
``shift_out[15]`` to ``spi_miso``; the worst hold path at fast is from the
``scan_in[2]`` port into a history SRAM's write-data register
(``u_history_sram1.macro_write_data[7]``). ``make pad-order`` passes and
leaves ``doc/pad_order.rst`` as it was.

Sign-off run 45 (``--record --only
placement,routing,power,slack,sdc,constrained,exceptions``, all passed)
wrote the 13 layout rows of ``runs/signoff.csv`` from flow run 35 (commit
8729d17).

A first ``make signoff`` in a clean clone of 9816181 (flow run 32's record)
was stopped during synthesis once sign-off run 39's clocks failure was
read; it reached no sign-off check.

Release runs
------------

The release runs were made in a clean clone of commit 8729d17, with an
empty ``build/`` linked to a folder of its own and the locked limits beside
the clone:

.. code-block:: text

   git clone <repository> main && cd main && git checkout 8729d17
   make signoff
   signoff run -j 6 signoff/drs_chip.toml --release --out build/signoff/release

``make signoff`` built the layout from synthesis (flow run 36, 552 s to the
GDS at 8 threads), timed each mode, ran the sign-off command (sign-off run
46, with the kit's 863 DRC rules) and then the own checks on the routed
layout, 5,555 s in all, and exited 0. Sign-off run 47 ran
``--release`` on the same build, started once the GDS was written, beside
run 46. CI (``.ci/run`` with an empty ``HOME``) passed on another clean
clone of 8729d17 in 551 s, beside both. The hand-off views of flow run 35
were built in the working build during flow run 36.

Flow run 36's netlist, final DEF and GDS equal flow run 35's byte for byte:
``synth.v`` 73c5eded4abce84941f9 (as in flow run 28, since the RTL and
synthesis are unchanged), ``final.def`` c049d69f4c33c2011037,
``final.gds`` ea9be0b580133461de02.

.. code-block:: text

   run 46 (make signoff):
   PASS  bench        16 of 16 items passed, 47 s
   PASS  slack        84 of 84 items passed, 219 s
   PASS  clocks       26 of 26 items passed, 375 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  gatesim      24 of 24 items passed, 1304 s
   PASS  lvs          27 of 27 items passed, 1848 s
   PASS  drc          3 of 3 items passed, 4837 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

   run 47:
   PASS  drc          3 of 3 items passed, 2773 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

The goals item of run 47 reads ``setup_slack_func_slow_1p08V_125C_ns
0.74344 (at least 0.547)`` and the same for bist. Lines 98.984% and
branches 98.494%, mutants 28 of 30 and control mutants 19 of 20 with
release 1.1's three survivors, and 38,656 logic cells, as in release 2.1's
first layout; the twelve bench runs took 22.9 and 26.2 s of simulation in
runs 46 and 47. Neither counted a DRC marker (777 inside the kit's pad
cells not counted, as before); run 47 left out the extra rules, as the
command does at a release of over 10,000 cells.

Own checks
^^^^^^^^^^

.. code-block:: text

   clock_tree slow insertion: 2.413 to 2.899 ns over 9042 sinks ..., limit 3.180 ns: PASS
   clock_tree slow skew: 0.486 ns, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.081 to 1.288 ns over 9042 sinks ..., limit 3.500 ns: PASS
   clock_tree fast skew: 0.207 ns, limit 0.600 ns: PASS
   scan_shift chain 0: 2084 flops (16 on the falling edge), ... after exactly 2083 cycles: PASS
   scan_shift chain 1 to 3: 2083 flops each: PASS
   four_state_reset netlist build/drs_chip/eco.v: 0 of 12 control outputs unknown: PASS
   current_density Metal1: 0.2116 mA/um at VDD (1375.87, 892.08), limit 0.7 mA/um, ratio 0.302: PASS
   check_floorplan: PASS
   check_pad_nets: PASS (47.0 to 52.3 um)
   accept edge: PASS, 273 registers and 25 clock gates take the command, ...

The current density on Metal1 rose from 19.8% to 30.2% of the limit, at the
rails in channel 1-2 near (1,376, 892) um, where the tree's ``buf_16``
cells now stand among the rate loop's and sliding DFT's registers.

``make timing`` (inside ``make signoff``) reads func and bist at slow
-1.914 ns, ``scan_in[0]`` into the SPI shift register's scan data pin, on
the layout tool's own extraction of the pad nets, as in earlier releases;
sign-off reads +0.743 ns.
