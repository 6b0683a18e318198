Istres-DRS integration notes
============================

The Istres-DRS is delivered as one flat chip, ``drs_chip``, with its pad ring,
seal ring and fill, on a die of 2,730.24 x 2,732.94 µm. Release 2.1 is one
RTL with the re-centring, the wrap hold, the bins rounded to nearest, the
sweep sign and the ``REVISION`` register, with release 2.0's repairs
(section Changes from release 2.0), laid out again by the full flow on
release 1.1's floorplan. Its pinout, pad order, outline, macro places,
grid and clock plan are those of releases 1.1 to 1.3. Each layout figure
below names the run that made it. The pads, ports and registers are
specified in the interface specification, and the design and its budgets in
the specification. These notes collect what the board and the test floor
must provide and keep, and the views that we hand over.

Supplies and power-up
---------------------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - timing views (slow, typical, fast)
     - pads
   * - VDD, VSS (core)
     - 1.2 V
     - 1.08 V at 125 C, 1.20 V at 25 C, 1.32 V at -40 C
     - five pairs, one on each edge and a second on the north edge
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 3.0 V, 3.3 V, 3.6 V
     - two pairs, on the west and east edges

The five core pairs are the only feed points of the core grid. The IR
analysis assumes all of them bonded and at the same potential, so every pair
must be bonded.

The chip has no power-on reset. We hold ``rst_n`` low while the supplies come
up, with ``spi_cs_n`` high, and release it once both supplies are stable and
``clk`` has run for at least the reset's minimum length below. The
specification sets no order between the two supplies. ``test_mode`` and
``scan_en`` are tied low on an operating board.

Clock and reset
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk``
     - 115.2 MHz (8.6806 ns) in operation and BIST, at most 25 MHz in scan
       shift and capture, timed with 0.26 ns of setup uncertainty for jitter
   * - ``rst_n``
     - low for at least 8 ``clk`` cycles with ``clk`` running, asserted
       asynchronously and released two ``clk`` edges after its rising edge
   * - first SPI frame
     - ``spi_cs_n`` falls 100 ns or more after ``rst_n`` rises
   * - ``bist_start``
     - low during reset, rising no earlier than 8 cycles after ``rst_n``
       rises

The clock enters at the south-west corner pad. The mean arrival of ``clk`` at
the registers is 2.97 ns after the port at slow, 1.89 ns at typical and
1.28 ns at fast (sign-off run 4, flow run 10). The core-clock ports are budgeted from that
mean arrival. The specification, section Resets, derives the reset's minimum
length from the clearing of the SRAM enables.

``adc_bclk`` and ``adc_fsync`` run from the end of reset whether or not the
datapath runs. ``out_clk`` runs at ``clk``/4 in a fixed phase to the frame.

Board and port budgets
----------------------

The board load and input driver with which every port is timed, and every
port budget in each mode, are given in the interface specification, section
Port timing. We add the following for the board:

- Outputs use 16 mA pads (``sg13g2_IOPadOut16mA``). Their delay at the board
  load is 3.25 to 3.6 ns at the slow corner. The board load is above these
  pads' Liberty limit of 2.1 pF but inside their delay tables, which reach
  15 pF. A heavier load slows the outputs and comes out of the budgets.
- ``out_data``, ``out_valid``, ``out_sync`` and ``lock`` are budgeted against
  ``out_clk`` at the chip's own pad, not against ``clk``. The receiver samples
  them with ``out_clk``, and the board traces of the bus and of ``out_clk``
  must be matched, because any skew between them comes out of the receiver's
  margin.
- The ADC lanes are captured two core cycles after the edge that drives
  ``adc_bclk`` low, which leaves about 8 ns beyond the ADC's budget for the
  board's flight time both ways (estimate, specification section Timing
  budgets).

SPI port
--------

The SPI port is a slave in mode 0 with 32-bit frames, MSB first. The host
budgets are those of the interface specification, section Port timing.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - ``spi_sclk``
     - at most 10 MHz, asynchronous to ``clk``, low while ``spi_cs_n`` falls
       and rises
   * - ``spi_cs_n``
     - high for at least 100 ns between frames
   * - write
     - takes effect after the 32nd rising edge, and a shorter frame is
       ignored
   * - read data
     - driven from the 16th falling edge of ``spi_sclk``, bit 15 first
   * - ``spi_miso``
     - driven low outside read data

Start-up
--------

A normal start takes these steps:

1. Hold ``rst_n`` low for at least 8 cycles with ``clk`` running and
   ``spi_cs_n`` high, then release it.
2. Read ``ID`` (``0xD5A1``) as a check of the SPI link, and ``REVISION``
   (``0x0201``), which reads 0x0200 on release 2.0 and 0 on the releases
   1.x.
3. Load the 512 replica words through memory window 0 and the 512 coefficient
   words through window 1 (``MEM_ADDRESS``, ``MEM_DATA*``, ``MEM_COMMAND``).
   The address steps by one after each command. At 10 MHz the load takes about
   4,100 frames, near 14 ms. While the datapath is stopped a command completes
   in a few core cycles, so ``STATUS.WRITE_ERROR`` can be checked once at the
   end instead of polling ``MEM_BUSY``.
4. Set ``RATIO_INIT``, ``LAG_CENTRE``, ``LOOP_GAIN``, ``LOCK_TOLERANCE``,
   ``LOCK_COUNT``, ``POWER_THRESHOLD``, ``DRIFT_SCALE`` and ``IRQ_ENABLE``,
   and ``SAMPLES_PER_BIN`` with the sign of the loaded sweep.
5. Write ``CONTROL`` with ``RUN`` and ``LOOP_ENABLE`` set. The chip clears the
   history and bin state (512 cycles) and starts capture at the next frame.
6. Watch ``lock`` or ``STATUS.LOCK``, and ``irq`` for a slip or a refused write.

A new sweep or filter is loaded by clearing ``RUN``, waiting one frame (about
10.4 µs) for ``STATUS.ACTIVE`` to drop, loading, and setting ``RUN`` again.

Wrap hold
^^^^^^^^^

A physical echo is tracked only with the wrap hold on. It uses four
registers and a status bit (interface specification, section Wrap hold):

.. list-table::
   :header-rows: 1

   * - addr
     - register
     - reset
     - use
   * - 0x1C
     - ``WRAP_HOLD``
     - 0x0000
     - bit 0 turns the hold on
   * - 0x1D
     - ``WRAP_GUARD``
     - 0x0008
     - guard of the wrap test, in samples
   * - 0x1E
     - ``SAMPLES_PER_BIN``
     - 0x0040
     - delay per bin of beat, Q5.3, set from the loaded sweep with its sign,
       which also sets the sign of the drift
   * - 0x1F
     - ``BLOCK_COUNT``
     - 0x0000
     - judged blocks since the start of the run (read only)
   * - 0x02 bit 10
     - ``STATUS.WRAP_HELD``
     - 0
     - the last block was held by the wrap test (live, no interrupt)

With ``WRAP_HOLD`` at 0, its reset value, no block is held by the wrap test,
and ``BLOCK_COUNT`` counts whether or not the hold is on. To turn the hold
on, the host adds these writes to step 4 of the start-up, in this order:

1. ``SAMPLES_PER_BIN`` for the sweep that is loaded, ``1 / (256 a)`` for a
   sweep whose frequency changes by ``a`` cycles per sample each sample,
   with the sweep's sign (+8.0, 0x040, for the model's rising sweep, -8.0,
   0x1C0, for it falling).
2. ``WRAP_GUARD``.
3. ``RECENTRE_STEP``, a multiple of 32 samples with the sign of the sweep
   (96 for the model's rising sweep, -96 for it falling), and
   ``RECENTRE_MARGIN`` wide enough that ``(29 - M) x |SAMPLES_PER_BIN| +
   WRAP_GUARD <= 225``.
4. ``DRIFT_SCALE`` and ``LOCK_TOLERANCE`` for a physical echo: 0x1000, as
   the datapath description derives for the model's sweep, and 0x0800
   (488 ppm), the tolerance of release 1.3's model study.
5. ``WRAP_HOLD`` set to 1.

The run records "Wrap hold: model study" and "Release 2.0: loop model
study" give the guard, margin, step and tolerance that each study set and
the lock and ratio figures with them. The settings are taken once per
block, so they are best written before ``RUN`` is set. A change during a
run takes effect with the first block whose last frame starts after the
write.

Changes from release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.1 mends release 2.0 where it broke the interface specification. A
host of release 2.0 needs no change. Every other function at the pins and
in the registers is release 2.0's.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - a ratio of 3.0 or more (``RATIO_INIT`` with the loop off)
     - the lag stepped by the carry of ``f + R`` modulo 4, so a carry of 4
       moved it by +1
     - the carry is 0 to 4 and the lag steps by ``1 - c`` (interface
       specification, section Output word)
   * - ``bist_start`` while the datapath runs
     - a word read from a macro that the BIST had taken could go out with
       ``out_valid``, and the rate loop judged a block from the BIST's bins
       and applied results after the start
     - only words computed before the start go out, and every rate-loop
       register and the ``lock`` pin hold from the start until ``rst_n``
       (interface specification, section Memory BIST)
   * - ``rst_n`` in the cycle before a memory command is accepted
     - the command could be taken partly and write a wrong replica or
       coefficient word
     - the command is taken whole or not at all (specification, section
       Resets)
   * - a register write over SPI
     - lands at the third or fourth ``clk`` edge after the 32nd rising
       edge of ``spi_sclk``
     - lands one edge later, at the fourth or fifth
   * - ``REVISION`` (0x20)
     - reads 0x0200
     - reads 0x0201

The set of hand-off views, the pinout and the pad order are unchanged, and
the LEF equals release 2.0's byte for byte. Board-level timing takes
release 2.1's own Liberty and SPEF, those of the layout of basis commit
e7dd530, which replaces release 2.1's two earlier layouts (basis commits
7f55f6f and 8729d17); the RTL of the three is the same.

Changes from release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^

A host of release 1.3 needs these changes for release 2.0 and later. Every
other function at the pins and in the registers is release 1.3's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 2.0
     - host
   * - ``SAMPLES_PER_BIN`` (0x1E)
     - sign sets the wrap test only
     - sign also negates the block's drift when negative, so a falling
       sweep settles at ``1 + s``
     - set the sign to the sweep, also with ``WRAP_HOLD`` at 0
   * - ``RECENTRE_STEP`` (0x18)
     - signed
     - signed, not turned by ``SAMPLES_PER_BIN``
     - set the sign to the sweep as well; a step of the other sign moves
       the peak out of the search (interface specification, section Sign
       of the step)
   * - ``REVISION`` (0x20)
     - not present, reads 0
     - reads 0x0200
     - read it to tell release 2.0 from the releases 1.x
   * - bin state, ``PEAK``, ``RESIDUAL``, ratio, lag and phase, words
     - update truncated toward zero
     - update rounded to nearest, a tie toward plus infinity
     - regenerate host-side references recorded on release 1.3, because
       they differ in the low bits

A host that leaves ``SAMPLES_PER_BIN`` at its reset value (+8.0) with a
falling sweep gets release 1.3's ratio of ``1 - s``. The set of hand-off
views, the pinout and the pad order are unchanged (sections Pad order and
Hand-off views), so the board and the package need no change. Board-level
timing takes each release's own Liberty and SPEF.

Memory BIST
-----------

The BIST runs March C- on all ten macros at once at the full clock.

1. Keep ``test_mode`` and ``scan_en`` low and ``clk`` at 115.2 MHz.
2. Release ``rst_n`` and wait at least 8 cycles.
3. Raise ``bist_start``. It is synchronized inside, so it needs no timing
   against ``clk``.
4. ``bist_done`` rises 5,135 ``clk`` cycles after the first edge that samples
   ``bist_start`` high, or 5,136 where the synchronizer takes one edge more
   (about 44.6 µs). ``bist_fail`` rises with it if any read differed.
5. Read ``BIST_RESULT`` for the failing macros. Both pins hold until reset.
6. Apply ``rst_n`` and load the replica and coefficients again before setting
   ``RUN``, because the BIST leaves the memories with test patterns.

A BIST started while the datapath runs ends the frame in progress early.
Words computed before the start may still go out, and the rate loop's
registers and the ``lock`` pin keep their values from the start until
``rst_n``, so a host can read the state the run had reached.

Sign-off's gate-level simulation of the routed netlist ran the BIST from
471,374 to 515,953 ns of its run, or from 471,383 to 515,961 ns from the
random starts at which the synchronizer took one edge more (sign-off run
36, release 2.1).

Scan test
---------

The chip has full scan on four chains, with the SRAM macros covered by the
BIST instead. The mode pins are the interface specification's, section Test
modes. The tester's budgets in shift and capture are given in its section
Port timing.

1. With ``rst_n`` low and ``spi_cs_n`` high, set ``test_mode``. It switches
   the SPI clock between ``spi_sclk`` and ``clk`` through a plain mux, so it
   changes only then.
2. Release ``rst_n``, set ``scan_en`` and shift at 25 MHz or less on
   ``clk``. In test mode the core resets follow ``rst_n`` directly, so
   ``rst_n`` stays high while shifting and capturing.
3. Clear ``scan_en`` and capture on ``clk``.
4. Set ``scan_en`` and shift the response out while the next pattern goes in.
5. Afterwards clear ``test_mode`` with ``rst_n`` low and hold ``rst_n`` for
   its minimum length, because scan leaves the chip in an unknown state.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flip-flops
     - shift cycles from input to output
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,084, of which 16 on the falling edge of ``clk``
     - 2,083
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,083
     - 2,083
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,083
     - 2,083
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,083
     - 2,083

The chain lengths and shift counts come from the scan-shift simulation of the
routed netlist (flow run 39, release 2.1, the own checks of ``make
signoff`` after sign-off run 48). A full load takes 2,083 cycles, 83.3 µs at
25 MHz.

Pad order
---------

The pad order is inherited from the previous part and fixed by the board. It
is the interface specification's, section Pads. ``make pad-order`` writes the
table below from the routed DEF and the pad libraries, and fails if any edge
differs from the interface specification. The order runs west to east on the
north and south edges and south to north on the west and east edges. The
offset is the bond-pad centre's distance from the south or west end of its
edge, and the bond pads are 70 x 70 µm. The table is of flow run 38
(release 2.1), which places the pads with release 1.1's floorplan scripts,
and equal to releases 1.1's to 2.0's. Against release
1.0, whose outline was one site column narrower, the order and edges are
unchanged and only the east edge's bond pads moved, 1 µm east.

.. include:: pad_order.rst

Hand-off views
--------------

``make handoff`` builds these views from the routed database in
``build/drs_chip/handoff``, with the installed tools and nothing committed.
OpenROAD extracts the parasitics with sign-off's rules and command, on the
database that sign-off reads. The layout tool writes the other views, one
corner and mode a session. Release 2.1 keeps the outline and the pads, so
its LEF equals release 2.0's byte for byte (SHA-256 ``490009803fa9a585...``
in the release note), as release 2.0's equalled release 1.3's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - use
   * - GDS
     - ``drs_chip.gds``
     -
     - the whole chip with pad ring, seal ring and fill, for the mask shop
       and the package
   * - LEF
     - ``drs_chip.lef``
     -
     - outline, the 64 bond pads as pins (signals on Metal5, supplies on
       TopMetal2) and obstructions on every layer, for package and board
       placement
   * - Liberty
     - ``drs_chip_slow.lib``, ``drs_chip_typ.lib``, ``drs_chip_fast.lib``
     - slow, typical and fast, mode func
     - the chip as one cell, its arcs counted from the pads, for timing at
       board level
   * - netlist
     - ``drs_chip.v``
     -
     - the routed netlist without fill, decap, antenna, I/O filler, corner and
       bond-pad cells, for simulation and timing
   * - physical netlist
     - ``drs_chip_physical.v``
     -
     - every instance with its supply connections, for LVS and power
   * - SPEF
     - ``drs_chip_slow.spef``, ``drs_chip_typ.spef``, ``drs_chip_fast.spef``
     - max RC at slow, nominal at typical, min RC at fast
     - the extracted wires, for timing and power with the netlist
   * - SDC
     - ``drs_chip_func.sdc``, ``drs_chip_bist.sdc``, ``drs_chip_shift.sdc``,
       ``drs_chip_capture.sdc``
     - one each
     - the constraints of each mode as the timer reads them, with the
       clock-arrival reference pins resolved (the sources are in
       ``constraints/``)
   * - pad order
     - ``doc/pad_order.rst`` (``make pad-order``)
     -
     - the table in section Pad order

The extraction rules hold one nominal model. The slow and fast SPEF are that
model with capacitance scaled by 1.12 and 0.88 in their capacitance unit,
which is how sign-off forms max and min RC. The three SPEF of flow run 10
equalled sign-off run 4's own parasitics files but for the date. The 50 pad nets
carry no parasitics, as in sign-off's own SPEF, since they are special nets
of the pad ring. The timing models leave out path exceptions with ``-through`` or
``-to``, so they can be tighter than the chip.

The layout tool's own extraction of the same layout and rules differs. It
gave each pad net 1.6 pF of bond-pad metal and the other nets 3% more
capacitance, and its SPEF read 0.34 ns less setup slack than sign-off, so
OpenROAD extracts the hand-off SPEF. Written with several corners loaded,
the fast model took the slow corner's least clock period (8.02 ns for
3.40 ns), so each corner has a session of its own.

Read-back
^^^^^^^^^

``make handoff-check`` reads each view once in the tool that takes it. The
GDS and LEF are read in KLayout and held to the routed DEF's die. The netlist
and the slow SPEF are read in OpenROAD's timer with the func constraints, and
its worst setup and hold slack of mode func at slow are held to the sign-off
run's figures, within 5 ps. Each timing model is read in the timer on a board
netlist of one chip, with a propagated clock and the board load, and each
figure must fall from slow to typical to fast. The figures below are the
views of flow run 17, the release 1.1 build, against sign-off run 14, as
recorded in the run record Release 1.1.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - GDS
     - KLayout
     - one top cell ``drs_chip``, outline 2,730.24 x 2,732.94 µm within the
       die, 64 bond pads
   * - LEF
     - KLayout
     - macro ``drs_chip`` of the die's size, 64 bond-pad pins with 54
       names, each on a bond pad of the GDS
   * - netlist and slow SPEF
     - OpenROAD, func constraints
     - setup +0.6299 ns (the sliding-DFT lane's second multiplier) and hold
       +0.2007 ns, both equal to sign-off run 14's
   * - Liberty, slow
     - OpenSTA
     - ``clk`` to ``out_clk`` 7.689 ns, to ``out_data[0]`` 7.092 ns, least
       ``clk`` period 8.051 ns, 50 signal pins as in the LEF
   * - Liberty, typical
     - OpenSTA
     - 4.699 ns, 4.360 ns, least period 5.058 ns
   * - Liberty, fast
     - OpenSTA
     - 3.176 ns, 2.981 ns, least period 3.365 ns
   * - SDC of func
     - OpenROAD, in place of the source
     - setup within 0.5 ps of the source constraints, from a reference pin
       that the layout tool chose
   * - SDC of bist, shift and capture, typical and fast SPEF, physical
       netlist
     - not read back
     -

The check was seen to fail on bad views of flow run 10: with the typical SPEF in place of
the slow one (setup +0.7141 ns, 56.5 ps off), with a fast model written with
both corners loaded (least period 8.024 ns, as at slow), and with a LEF that
lacked the pin ``adc_bclk`` (63 bond-pad pins).

For release 2.1, ``make handoff`` built the views of flow run 38, which
flow run 39 repeats, and ``make handoff-check`` passed against sign-off run
49: the netlist and slow SPEF gave setup +0.7434 ns and hold +0.2202 ns in
func at slow, equal to the sign-off run's; the GDS and LEF hold 64 bond
pads on the frozen outline; and each timing model's figures fall from slow
to fast (slow: ``clk`` to ``out_clk`` 7.874 ns, least ``clk`` period 7.938
ns). The LEF has release 2.0's SHA-256, so ``make handoff-compare`` was not
needed.

``HANDOFF_CHECK_SDC`` names the constraints that the sign-off run in
``SIGNOFF_OUT`` read, where they have changed since.

Timing by mode
--------------

Worst slack of each mode and corner over every path group, in ns, from
sign-off run 48 on flow run 39 (release 2.1). func and bist time the same
paths, as do shift and capture.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - +0.743
     - +3.468
     - +4.401
     - +0.220
     - +0.129
     - +0.055
   * - shift, capture
     - +6.084
     - +9.354
     - +9.814
     - +0.220
     - +0.129
     - +0.065

The worst setup path in func and bist at slow is the sliding DFT's first
product, from ``operand_twiddle[16]`` into its partial-product stage
``u_product_1.partial_high[36]``. The worst hold path at fast is from the
``scan_in[2]`` port into a history SRAM's write-data register. In shift and
capture the worst setup-side path is the SPI output register to
``spi_miso`` (+6.084 ns). With the metal fill extracted, func setup is
+0.603 ns and hold at fast +0.052 ns (``make fill-coupling`` on flow run
38).

IR drop and power
-----------------

Static drop per rail at the typical corner, with all five core pairs as feed
points. The limit at the peak workload is the specification's 1.6%.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - VDD drop
     - VSS drop
     - run
   * - BIST of all ten macros, mode bist (the peak), from its start to
       ``bist_done``
     - 101.5 mW (release 2.0: 103.3 mW)
     - 0.285% (3.43 mV)
     - 0.235% (2.81 mV)
     - ``make power-workloads`` on flow run 38
   * - tracking on all channels, mode func, over the 493 tracked frames
       of the workload run
     - 73.2 mW
     - 0.199% (2.38 mV)
     - 0.195% (2.34 mV)
     - ``make power-workloads`` on flow run 38

The worst VDD drop at the BIST run is near (1,488, 892) µm and the worst
VSS bounce near (1,392, 889) µm, both in channel 1-2, which the north strip
made 45 µm lower and denser than in release 1.0. ``make drop-map`` draws
both rails with a scale in mV (VDD left, VSS right; on the BIST run of flow
run 38):

.. image:: images/drs_chip_drop_bist.png
   :alt: static drop of VDD and VSS at the BIST run

Current density at 1.25 times the BIST currents reaches at most 30.2% of the
specification's limit of 70% of the technology LEF's DC limits, on
Metal1 near (1,376, 892) µm (own check after sign-off run 48 on flow run
39; 25.4% in
release 2.0, 24.3% in releases 1.1 to 1.3 and 19.9% in release 1.0).

Known limitations
-----------------

- A physical echo of the model's sweep is tracked only with ``WRAP_HOLD``
  set. With it at 0, for most frames of each sweep period the window holds
  the beat from both sides of the received sweep's restart, the blocks
  read that as drift, and the ratio reaches its clamp (run record
  "Re-centring: model study on a physical echo"). With the hold on, the
  loop updates only with the blocks that pass, from one to six a sweep
  period with the model's sweep (datapath description, sections Wrap hold
  and Limitations). The run record "Release 2.0: loop model study" gives
  lock and the ratio against their targets on both sweeps.
- The chip does not compare the signs of ``RECENTRE_STEP`` and
  ``SAMPLES_PER_BIN``. When they disagree, the first re-centre moves the
  peak away from the centre, with the model's step out of the search. On a
  weak echo ``LOCK`` then falls; on a strong one the offset moves back and
  forth and ``LOCK`` stays set on a frozen ratio (interface specification,
  section Sign of the step).
- The re-centring step is set by the host from the sweep it loads
  (interface specification, section Re-centring). With ``RECENTRE_STEP``
  at 0 a steady time scale takes the peak to bin 2 or 29 in about half a
  million frames (5 s) at 200 ppm, and from then on every block is
  invalid, ``lock`` drops and the ratio holds.
- The chip is built with two MAC columns, and its latency is 19 core cycles
  against the limit of 20 (sign-off run 48, bench workload), and 15 with
  four columns on the RTL (``make latency-four-columns``).
- The replica and coefficients cannot be written while the datapath runs.
- Scan leaves the chip in an unknown state, and the BIST leaves the memories
  with test patterns, so both end with a reset and a reload.
- The timing models leave out exceptions with ``-through`` or ``-to``, and
  the pad nets carry no extracted parasitics in any view.
- The SPEF holds no metal fill, which is added to the GDS only.

Open items
----------

The layout figures in these notes are release 2.1's, from flow runs 38 and
39 and sign-off runs 48 and 49, unless a line names an earlier release.
What stays open:

- Release 2.1's lock and ratio against their targets are measured on the
  model (run record "Release 2.0: loop model study"), whose loop the
  repairs leave as it was. The bench holds the RTL and the netlist to the
  model's vectors bit for bit, but no lock study runs on either.
- Noise on the reset ports: the router's estimate counts the ``rst_n`` and
  ``spi_cs_n`` ports at 0.73 of the supply, over its threshold of about
  0.62, because their bond pads extract as 1.6 pF of wire. Their pad nets,
  about 50 µm each to a strong buffer at the pad, and every net behind the
  buffers are not flagged (``make noise-estimate`` on flow run 38, as on
  release 1.1's layout). No noise analysis runs, so a glitch from the board
  side on either asynchronous reset is neither ruled out nor measured; the
  board should keep both lines quiet and short.
- The metal fill is in no view's parasitics. With it extracted, func setup
  is +0.603 ns against +0.743 ns without, with every mode still met
  (``make fill-coupling`` on flow run 38).
