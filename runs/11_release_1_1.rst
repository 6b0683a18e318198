Release 1.1: flow run 17, sign-off runs 13 and 14
=================================================

These runs were made for release 1.1 on a clean clone of commit a25279a,
whose ``build/`` was a link to an empty folder.

- ``make signoff`` built everything from the committed files (flow run 17),
  ran the sign-off command on it (sign-off run 13) and then the own checks on
  the routed layout. It ended with exit status 0 after 5,499 s of
  wall time: the flow from synthesis to the sealed and filled GDS took 630
  s, the timing of each mode 29 s, sign-off run 13 about 4,710 s, and the
  own checks about 2 minutes.
- ``signoff run signoff/drs_chip.toml --release -j 8 --out
  build/signoff/release`` (sign-off run 14) read the same build. It started
  when flow run 17 had finished and ran beside sign-off run 13, each run with
  its own output folder. It took 2,919 s of wall time.
- In a first start, sign-off found no locked limits beside the clone, so
  its lock check had nothing to compare (not applicable). Both runs were
  stopped within minutes, the build was emptied, and the runs above were
  started again where the locked limits could be read. Both runs above
  compare the lock and pass it.
- ``make handoff``, ``make handoff-check``, ``make pad-order``, ``make
  noise-estimate``, ``make drop-map``, ``make doc-picture`` and ``make
  power-workloads`` then ran on that build. ``make fill-coupling`` ran on
  flow run 16, whose netlist and routed DEF flow run 17 repeats byte for
  byte.

Verdicts
--------

Sign-off run 13 (within ``make signoff``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  lvs          27 of 27 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 4710 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

Sign-off run 14 (``--release``, 2,919 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  mutants      2 of 2 items passed, 1880 s
   PASS  lvs          27 of 27 items passed, 1933 s
   PASS  drc          3 of 3 items passed, 2910 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

Both runs read the same 41 input files, the GDS among them (SHA-256
``f72af996cda6374b...``), and their 120 figures are equal but for the RTL
bench's own run time. Run 13 ran the kit's main DRC deck with the density
rules and the extra rules (863 rules); run 14, as a release of over 10,000
cells, left the extra rules out (591 rules). Neither run counts the markers
inside the kit's cells where a bond pad meets its I/O cell. The record check
compared each run's main figures with ``runs/signoff.csv``, rewritten from
flow run 16 (run record North strip), and found all 20 within 2%.

Flow run 17 against flow run 16
-------------------------------

Flow run 17 repeats flow run 16 exactly, at the same pinned thread count
(8): the synthesized netlist and the routed DEF are equal byte for byte, so
the figures measured on flow run 16 (fill coupling, sign-off runs 10 and 12)
hold for this layout.

Own checks (make signoff, after sign-off run 13)
------------------------------------------------

.. code-block:: text

   clock_tree slow insertion: 2.483 to 2.999 ns over 8943 sinks (73 clock pins on other clocks), ..., limit 3.500 ns: PASS
   clock_tree slow skew: 0.517 ns, earliest at u_core.u_rate_loop.u_sums_gate.u_cell_leaf_175/CLK, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.085 to 1.286 ns over 8943 sinks (73 clock pins on other clocks), ..., limit 3.500 ns: PASS
   clock_tree fast skew: 0.201 ns, earliest at u_core.u_rate_loop.u_sums_gate.u_cell_leaf_149/CLK, limit 0.600 ns: PASS
   scan_shift chain 0: 2056 flops (16 on the falling edge), pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift chain 1: 2056 flops, pattern of 2072 bits out after exactly 2056 cycles: PASS
   scan_shift chain 2: 2055 flops, pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift chain 3: 2055 flops, pattern of 2072 bits out after exactly 2055 cycles: PASS
   scan_shift unchained scan flops: 0 of 8222: PASS
   four_state_reset netlist build/drs_chip/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS
   current_density Metal1: 0.1702 mA/um at VDD (1110.43, 2048.76), limit 0.7 mA/um, ratio 0.243: PASS
   current_density Metal5: 0.2469 mA/um at VSS (1494.28, 387.92), limit 1.4 mA/um, ratio 0.176: PASS
   current_density TopMetal2: 1.741 mA/um at VDD (1674.00, 2394.28), limit 11.2 mA/um, ratio 0.155: PASS
   check_floorplan: PASS  (row 4's top 48.61 um under the core edge, 12 full-width strip rows, die 2730.24 x 2732.94 um)
   check_pad_nets: PASS   (spi_sclk 52.3, spi_cs_n 52.3, spi_mosi 51.9, spi_miso 47.0, lock 47.0, irq 47.5 um)

The insertion's latest sink, at 2.999 ns, is a register-file flip-flop in
channel 3-4; the strip's own sinks come earlier. The skew stays within the
0.6 ns limit and above the plan's 0.4 ns; the flip-flops alone spread 0.338
ns at slow (2.661 to 2.999 ns), and the earliest clock-gate pins lead them.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of its release runs (flow run 13, sign-off
runs 6 and 7) and, where those did not read them, of flow run 14 and
sign-off run 8, which repeat them. Release 1.1's are those of the runs above,
and of flow run 16 where it says so.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - core and die
     - 1,999.20 x 1,999.62 µm, 2,729.76 x 2,732.94 µm (7,460,270 µm²)
     - 1,999.68 x 1,999.62 µm, 2,730.24 x 2,732.94 µm (7,461,582 µm²), the
       outline fixed at RTL freeze
   * - row 4's top under the core edge
     - 3.25 µm
     - 48.61 µm, with 12 full-width rows (45.36 µm) above it
   * - pad net, ``spi_sclk``
     - 131.5 µm
     - 52.3 µm
   * - pad net, ``spi_cs_n``
     - 327.1 µm
     - 52.3 µm
   * - pad net, ``spi_mosi``
     - 429.7 µm
     - 51.9 µm
   * - pad net, ``spi_miso``
     - 678.0 µm
     - 47.0 µm
   * - pad net, ``lock``
     - 411.1 µm
     - 47.0 µm
   * - pad net, ``irq``
     - 1,088.2 µm, to two cells
     - 47.5 µm
   * - pad net, ``rst_n`` (south edge)
     - 53.2 µm
     - 50.4 µm
   * - noise estimate, as built
     - 4 nets; ``spi_cs_n`` pad net worst at 0.91
     - 2 nets: the ``rst_n`` and ``spi_cs_n`` ports at 0.73
   * - noise estimate, ``rst_n`` pad off its port
     - 2 nets; ``spi_cs_n`` pad net at 0.91
     - 1 net: the ``spi_cs_n`` port at 0.73
   * - noise estimate, both pads off their ports
     - none flagged
     - none flagged
   * - channel 1-2: height, cell density
     - 432.4 µm, 42.8%
     - 387.0 µm, 48.2%
   * - channel 3-4: height, cell density
     - 700.7 µm, 69.2%
     - 700.7 µm, 69.6%
   * - north strip: height, cell density
     - none
     - 48.6 µm, 8.1%
   * - worst setup, func and bist: slow, fast
     - +0.459, +4.407 ns
     - +0.630, +4.356 ns
   * - worst setup side, shift and capture: slow, fast
     - +5.479, +8.101 ns
     - +5.083, +8.012 ns (0.396 ns lower at slow: listed miss)
   * - worst hold, every mode: slow, fast
     - +0.177, +0.069 ns
     - +0.201, +0.069 ns
   * - setup and hold at fast with the metal fill extracted
     - +0.166, +0.077 ns (flow run 12)
     - +0.422, +0.088 ns (flow run 16)
   * - clock insertion, slow (own check)
     - 2.115 to 2.616 ns over 8,918 sinks
     - 2.483 to 2.999 ns over 8,943 sinks
   * - clock skew, slow and fast (own check)
     - 0.501 and 0.213 ns
     - 0.517 and 0.201 ns
   * - sign-off's ``clock_skew_ns``
     - 0.647 ns
     - 1.011 ns
   * - wire length
     - 3.129e6 µm
     - 3.179e6 µm
   * - BIST power; static drop VDD, VSS
     - 97.4 mW; 0.210%, 0.219%
     - 99.4 mW; 0.240% (2.88 mV), 0.220% (2.64 mV)
   * - tracking power; static drop VDD, VSS
     - 53.9 mW; 0.135%, 0.140%
     - 55.9 mW; 0.152% (1.82 mV), 0.140% (1.68 mV)
   * - current density, worst share of the limit
     - 19.9% (Metal1)
     - 24.3% (Metal1)
   * - DRC and LVS
     - clean with the extra rules (run 6) and without (run 7); LVS 27 of 27
     - clean with the extra rules (run 13) and without (run 14); LVS 27 of 27

The pad nets are the routed wire from the pad cell's core pin to the first
cell (``scripts/check_pad_nets.py`` on the routed DEF; release 1.0's from
flow run 14). The noise figures are ``make noise-estimate`` (release 1.0 on
flow run 14, release 1.1 on flow run 17); a net that the estimate does not
flag reads under its threshold of about 0.62. The channel densities are
``scripts/channel_density.py``: the cells whose centre lies between two
macro rows, over the area of the rows there. Channel 1-2 took the strip's
height and its density rose by 5.4 points; channel 3-4 kept its height.

Drop and pictures
-----------------

The worst VDD drop at the BIST run grew from 2.52 to 2.88 mV, in channel
1-2, which is 45 µm lower and denser than in release 1.0; it is 0.240%
against the 1.6% limit. ``make drop-map`` draws both rails with a scale in
mV (``doc/images/drs_chip_drop_bist.png``), and ``make doc-picture`` the
routed chip and the north strip's west part (``doc/images``).

Hand-off views
--------------

``make handoff`` took 876 s at 4 threads. ``make handoff-check
SIGNOFF_OUT=build/signoff/release``:

.. code-block:: text

   handoff_layout: GDS top cell drs_chip, outline 2730.24 x 2732.94 um, 64 bond pads
   handoff_layout: LEF macro drs_chip, size 2730.24 x 2732.94 um, 64 bond-pad pins, 54 pin names
   handoff_layout: PASS
   handoff_timing: setup 0.6299 ns, sign-off 0.6299 ns, difference 0.0 ps, ...operand_difference[14]$_DFF_P_/Q to ...u_product_2.partial_high[35]$_DFF_P_/D
   handoff_timing: hold 0.2007 ns, sign-off 0.2007 ns, difference 0.0 ps, ...macro_write_mask[60]$_DFF_P_/Q to ...u_macro/A_BM[60]
   handoff_timing: PASS
   handoff_model: slow clk to out_clk 7.689 ns ... least clk period 8.051 ns ... PASS
   handoff_model: typ clk to out_clk 4.699 ns ... least clk period 5.058 ns ... PASS
   handoff_model: fast clk to out_clk 3.176 ns ... least clk period 3.365 ns ... PASS

``make pad-order`` passes; against release 1.0 the order and edges are
unchanged, and only the east edge's bond pads moved, 1 µm east. ``make
power-workloads`` gives 55.9 mW for the tracking workload, with drops of
0.152% (VDD, at ``clkbuf_9_27__f_clk_tree_root``, (1,824, 869) µm) and
0.140% (VSS, at ``clkbuf_leaf_611_clk_tree_root``, (1,665, 1,455) µm), and
99.4 mW for the BIST run. ``make noise-estimate`` on the release build
reads as on flow run 16:

.. code-block:: text

   full: Switching neighbours could flip 2 net(s) ahead of set or reset pins: rst_n may move by 0.73 of the supply. ...
   spi_cs_n: Switching neighbours could flip 1 net(s) ahead of set or reset pins: spi_cs_n may move by 0.73 of the supply. ...
   layout: no net flagged

Remarks
-------

- The worst setup-side check of shift and capture at slow fell by 0.396 ns
  (run record North strip, section Test-mode reset path). It is the only
  figure of the revision's targets that is missed, and it keeps 5.083 ns of
  slack.
- Sign-off's ``clock_skew_ns`` rose from 0.647 to 1.011 ns. Its clocks check
  holds the registers on port paths to their mean arrival, and the widest is
  an SPI flip-flop clocked through the SPI clock mux in test mode, 0.853 ns
  from the mean against a bound of 1.2 ns (met).
