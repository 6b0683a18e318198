Release 2.0: sign-off
=====================

Sign-off run 32 is the whole sign-off command with ``--record`` on flow run
24, in a clone of commit 8e86019 with the build of flow run 24 copied in
(run record "Release 2.0: layout by the full flow"), and the locked limits
beside the clone. It is the last run that moves the figures of
``signoff/drs_chip.toml``: the configuration now signs off release 2.0's
one layout, where its rows in ``runs/signoff.csv`` held release 1.1's, so
``--record`` wrote them again from this run. The own checks, power of both
workloads, fill coupling, noise estimate, hand-off views and the LEF
comparison ran on the same build after it or beside it.

This is not yet the release: ``make signoff`` from a clean checkout with an
empty ``build/``, and ``--release`` on that build, are still to run.

.. code-block:: text

   cd clone && signoff run signoff/drs_chip.toml --record

The run gave **SIGNOFF PASS** (30 passed; rebuilt, levels and faults not
applicable; record not compared, since it wrote the rows) in 7,087 s, with
the hand-off views, power runs, fill coupling and a CI run beside it for
its first 50 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 49 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  slack        84 of 84 items passed, 514 s
   PASS  frozen       6 of 6 items passed, 610 s
   PASS  clocks       26 of 26 items passed, 1019 s
   PASS  gatesim      24 of 24 items passed, 1407 s
   PASS  mutants      2 of 2 items passed, 1713 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  rtl          7 of 7 items passed, 2299 s
   PASS  lvs          27 of 27 items passed, 2630 s
   PASS  drc          3 of 3 items passed, 7076 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=39621 ... power_mw=103.29 period_ns=8.6806 setup_slack_ns=0.69487 hold_slack_ns=0.073532
   SIGNOFF PASS drs_chip: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (sign-off run 32)
     - release 1.3 (sign-off run 28)
   * - worst setup, func and bist at slow
     - +0.695 ns (sliding-DFT rotator's first product)
     - +0.547 ns
   * - worst setup side, shift and capture at slow
     - +6.126 ns (SPI output register to ``spi_miso``)
     - +4.990 ns
   * - worst hold, every mode
     - +0.074 ns at fast, +0.197 ns at slow
     - +0.069 and +0.200 ns
   * - logic cells, buffers and ties aside
     - 38,355 (plan 38,000 to 39,500)
     - 38,746
   * - coverage, lines and branches
     - 98.97% and 98.46%
     - 98.97% and 98.32%
   * - mutants, all and control
     - 28 of 30 and 19 of 20, release 1.1's three survivors
     - the same
   * - timing ECO stage against the routed layout (check ``frozen``)
     - no port, logic, clock tree, placement, pin or outline change
     - not comparable: a functional ECO on release 1.2's layout
   * - DRC with the density and extra rules; LVS
     - 863 rules, no counted marker; 27 of 27
     - clean; 27 of 27
   * - latency; frame
     - 19 cycles; 1,200 cycles
     - the same

The rows ``drs_chip`` of ``runs/signoff.csv`` now hold these figures (setup
+0.694872 ns, hold +0.073532 ns, 39,621 cells in synthesis, 103.293 mW).
The rows of the configurations of releases 1.2 and 1.3 stay as they were
written; those configurations are in the release 1.3 basis commit.

The GDS of flow run 24 has the SHA-256
``0636e45727bd043b73c5d91c135462fd5f1f26a2a78a4f1d5370fae060c46cb3`` and
its final DEF ``74b2bc94ce52a3c3bbd3...``. Flow run 26, ``make gds`` in a
clean clone of commit f3d93e9 with an empty ``build/`` (940 s at 8 threads,
beside a CI run), gave the same netlist, final DEF and GDS byte for byte,
so the GDS hash is repeated by two builds. Only the sign-off runs of the
release remain to be made on such a build.

Own checks
----------

``make check-routed`` after the run (175 s at 4 threads), all PASS:

.. code-block:: text

   clock_tree slow insertion: 2.606 to 3.180 ns over 9074 sinks, limit 3.500 ns: PASS
   clock_tree slow skew: 0.574 ns, limit 0.600 ns: PASS
   clock_tree fast skew: 0.250 ns, limit 0.600 ns: PASS
   scan_shift chain 0: 2081 flops (16 on the falling edge), pattern of 2097 bits out after exactly 2080 cycles: PASS
   scan_shift chain 1: 2080 flops, ... after exactly 2080 cycles: PASS
   scan_shift chain 2: 2080 flops, ... after exactly 2080 cycles: PASS
   scan_shift chain 3: 2080 flops, ... after exactly 2080 cycles: PASS
   scan_shift unchained scan flops: 0 of 8321: PASS
   four_state_reset netlist build/drs_chip/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS
   current_density Metal1: 0.1775 mA/um at VDD (800.80, 1451.52), limit 0.7 mA/um, ratio 0.254: PASS
   core 1999.7 x 1999.6 um, cells 1045045 um2, macros 1308495 um2, utilization 58.9%
   check_floorplan: PASS
   check_pad_nets: PASS   (47.0 to 52.3 um)

Power, drop and fill
--------------------

``make power-workloads`` and ``make drop-map`` on the same build:

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - VDD drop
     - VSS drop
     - release 1.3
   * - BIST run (the peak)
     - 103.3 mW
     - 0.232% (2.79 mV)
     - 0.238% (2.85 mV)
     - 100.2 mW, 0.241% and 0.221%
   * - tracking workload
     - 59.6 mW
     - 0.157% (1.88 mV)
     - 0.151% (1.81 mV)
     - 56.7 mW, 0.153% and 0.142%

``make fill-coupling`` (676 s at 3 threads): func setup at slow +0.695 ns
without fill and +0.396 ns with the GDS fill extracted; hold at fast +0.074
and +0.085 ns. The lateral worst case, fill on both sides of every wire of
the 100 worst paths, is a bound, not a layout, and reads -0.636 ns.

``make noise-estimate``: the ``rst_n`` and ``spi_cs_n`` ports at 0.73 of
the supply, as on release 1.1's layout, and no net of the layout's own
flagged (``signoff/pending``).

Hand-off views
--------------

``make handoff`` (1,004 s at 4 threads) built the views. ``make
handoff-compare`` held the LEF to release 1.3's, built once by ``make
wrap-handoff`` in a clean clone of 7e0c3e1 in a folder of its own (equal to
the working build's release 1.3 LEF byte for byte):

.. code-block:: text

   compare_lef: 2730.24 x 2732.94 um, 54 pins, 78 pin shapes against .../rel13/build/wrap_hold/handoff/drs_chip.lef: PASS

``make handoff-check`` passed against sign-off run 32: the netlist and slow
SPEF gave setup +0.6949 ns and hold +0.1965 ns in func at slow, equal to
the run's; the GDS and LEF hold 64 bond pads on the frozen outline; each
timing model's figures fall from slow to fast (slow: ``clk`` to
``out_clk`` 7.882 ns, least ``clk`` period 7.986 ns). The LEF is equal to
release 1.3's byte for byte (SHA-256 ``490009803fa9a58575f3...``).

``make pad-order`` passed and left ``doc/pad_order.rst`` unchanged.

Bench time
----------

While the run's DRC went on in one single-threaded process, with nothing
else beside it (load average 1.0 to 1.9), ``signoff run signoff/drs_chip.toml --only bench``
passed with the twelve runs at 30.3 s together. Inside sign-off run 32,
beside the hand-off and CI runs, they took 46 s.
