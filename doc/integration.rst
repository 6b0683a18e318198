Istres-DRS integration notes
============================

The Istres-DRS is delivered as one flat chip, ``drs_chip``, with its pad ring,
seal ring and fill. The pads, ports and registers are specified in the
interface specification, and the design and its budgets in the specification.
These notes collect what the board and the system around the chip must provide
and keep.

Hand-off views
--------------

``make handoff`` builds these views from a clean checkout with the installed
tools, in ``build/drs_chip/handoff``. The timing views are written one corner
a session, because with several corners loaded a model takes the slow
corner's clock latency.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``drs_chip.gds``
     - the whole chip with pad ring, seal ring and fill
   * - LEF
     - ``drs_chip.lef``
     - the chip's outline, pad pins and blockages
   * - Liberty
     - ``drs_chip_slow.lib``, ``drs_chip_fast.lib``
     - the chip as one cell, its arcs counted from the pads, at the slow and
       fast corners
   * - netlist
     - ``drs_chip.v``
     - the routed Verilog netlist with scan chains, clock-gate copies and pad
       cells
   * - SPEF
     - ``drs_chip_slow.spef``, ``drs_chip_fast.spef``
     - parasitics of the routed layout; the extraction rules are nominal, and
       sign-off scales capacitance by 1.12 at slow and 0.88 at fast
   * - SDC
     - ``drs_chip_func.sdc``, and ``constraints/`` for every mode
     - the operating mode as the timer read it; the source constraints of
       func, shift, capture and bist
   * - pad order
     - the interface specification, section Pads
     -

The IR drop and current density at the peak workload, the timing of each
mode at both corners and a BIST simulation on the final netlist come with the
views, in the run records.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pads
   * - VDD, VSS (core)
     - 1.2 V
     - five pairs, one on each edge and a second on the north edge
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - two pairs, on the west and east edges

The five core pairs are the only feed points of the core grid, and the IR
analysis assumes all of them bonded and at the same potential. We expect the
core power to peak during the memory BIST, when all ten macros run at once, and
the run records give the measured figures.

Board
-----

Every port is timed with a 5 pF load and with inputs driven as by the kit's
``sg13g2_buf_4``. Outputs use 16 mA pads (``sg13g2_IOPadOut16mA``). A 5 pF load
is above those pads' Liberty limit of 2.1 pF but inside their delay tables,
which reach 15 pF, and the pad delay at 5 pF is 3.25 to 3.6 ns at the slow
corner. A heavier load slows the outputs and eats into the budgets below.

The port budgets are counted at the chip's pins:

- ``adc_sdata`` may arrive 0 to 3.5 ns after ``adc_bclk`` at its pad. The
  capture has about 8 ns beyond that (estimate), which covers the board's
  flight time both ways.
- ``out_data``, ``out_valid`` and ``out_sync`` are budgeted 0 to 4.3 ns
  against ``out_clk`` at its pad, and ``lock`` 0 to 4.8 ns. All of them
  change at the falling edge of ``out_clk``, two core cycles (17.36 ns) from
  each rising edge, less the spread of the pads, so a receiver that needs
  4.3 ns of setup and no hold keeps more than 12 ns on each side.
- The SPI host may use 40% of the ``spi_sclk`` period on each side, in SPI mode
  0.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk``
     - 115.2 MHz (8.6806 ns) in operation and BIST, at most 25 MHz in scan,
       timed with 0.26 ns of setup uncertainty for jitter
   * - ``spi_sclk``
     - at most 10 MHz, asynchronous to ``clk``, low while ``spi_cs_n`` changes
   * - ``spi_cs_n``
     - high for at least 100 ns between frames
   * - ``rst_n``
     - low for at least 8 ``clk`` cycles with ``clk`` running
   * - first SPI frame
     - ``spi_cs_n`` falls 100 ns or more after ``rst_n`` rises
   * - ``bist_start``
     - low during reset, and rising no earlier than 8 cycles after ``rst_n``
       rises
   * - ``test_mode``, ``scan_en``
     - tied low in operation

``adc_bclk`` and ``adc_fsync`` run from the end of reset whether or not the
datapath runs. ``out_clk`` runs at ``clk``/4 in a fixed phase to the frame.

Start-up
--------

A normal start takes these steps:

1. Hold ``rst_n`` low for at least 8 cycles with ``clk`` running and
   ``spi_cs_n`` high, then release it.
2. Read ``ID`` (``0xD5A1``) as a check of the SPI link.
3. Load the 512 replica words through memory window 0 and the 512 coefficient
   words through window 1 (``MEM_ADDRESS``, ``MEM_DATA*``, ``MEM_COMMAND``).
   The address steps by one after each command. At 10 MHz the load takes about
   4,100 frames, near 14 ms. While the datapath is stopped a command completes
   in a few core cycles, so ``STATUS.WRITE_ERROR`` can be checked once at the
   end instead of polling ``MEM_BUSY``.
4. Set ``RATIO_INIT``, ``LAG_CENTRE``, ``LOOP_GAIN``, ``LOCK_TOLERANCE``,
   ``LOCK_COUNT``, ``POWER_THRESHOLD``, ``DRIFT_SCALE`` and ``IRQ_ENABLE``.
5. Write ``CONTROL`` with ``RUN`` and ``LOOP_ENABLE`` set. The chip clears the
   history and bin state (512 cycles) and starts capture at the next frame.
   Words then come out in each frame.
6. Watch ``lock`` or ``STATUS.LOCK``, and ``irq`` for a slip or a refused write.

A new sweep or filter is loaded by clearing ``RUN``, waiting one frame (about
10.4 µs) for ``STATUS.ACTIVE`` to drop, loading, and setting ``RUN`` again.
Writes to the replica or coefficients while the datapath runs are refused and
set ``WRITE_ERROR``.

Memory BIST
-----------

A rising edge on ``bist_start`` runs March C- on all ten macros at once at the
full clock rate, in 5,120 core cycles plus a few (about 45 µs). ``bist_done``
rises at the end and ``bist_fail`` with it if any macro failed. ``BIST_RESULT``
names the failing macros. Both pins hold until reset.

The BIST halts the datapath and leaves the memories with test patterns. After
it, apply ``rst_n`` and load the replica and coefficients again before setting
``RUN``.

Scan
----

The chip has full scan on four chains, from ``scan_in[i]`` to ``scan_out[i]``,
with the SRAM macros covered by the BIST instead. For scan test:

- Change ``test_mode`` only while ``rst_n`` is low and ``spi_cs_n`` is high,
  because it switches the SPI clock between ``spi_sclk`` and ``clk`` through a
  plain mux.
- Shift with ``test_mode`` and ``scan_en`` high and ``clk`` at 25 MHz or less.
- Capture with ``scan_en`` low, on the same ``clk``.
- In test mode the core resets follow ``rst_n`` directly, and the SPI logic
  runs on ``clk``.
- Afterwards, clear ``test_mode`` and apply ``rst_n`` for its minimum length,
  because scan leaves the chip in an unknown state.

What the integrator must keep
-----------------------------

- The pad order, which is inherited from the previous part and fixed by the
  board.
- The output bus timing against the forwarded clock. ``out_data``,
  ``out_valid``, ``out_sync`` and ``lock`` are budgeted against ``out_clk`` at
  the chip's own pad, not against ``clk``. The receiver must sample them with
  ``out_clk``, and the board traces of the bus and of ``out_clk`` must be
  matched, because any skew between them comes out of the receiver's margin.
- The downstream processor combines several receivers without time stamps, so
  it relies on the fixed latency (at most 20 core cycles) and on ``out_sync``
  marking channel 0 in every frame.
