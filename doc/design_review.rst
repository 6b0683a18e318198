Istres-DRS design review
========================

Before the RTL, the specification was worked through with concrete cases:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Cases
R1 to R12 came from that pass and R13 to R17 from a second reading after the
first fixes. The fixes below are now part of the specification.

A serious case breaks the function or a limit in ordinary operation. A
moderate one breaks it in a corner case, a mode or a margin, or is a decision
to keep the specification as it stands.

Bench runs are named as they are selected on the bench's command line, and
model tests as they stand in the reference model's tests. A cover marked
pending has not been run yet, and the row says why. Every bench run and model
test named here passed in sign-off run 4 (runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The ADC lanes cannot be sampled one cycle after the edge that drives
       ``adc_bclk`` low. Flip-flop, output pad at 5 pF, the ADC's 3.5 ns,
       input pad, setup and uncertainty take about 8.7 ns of the 8.68 ns
       period before derates.
     - serious
     - The lane registers sample in the second cycle after that edge, with a
       multicycle of 2 for setup and 1 for hold from ``adc_bclk`` and an
       assertion on the enable phase. Latency grows by one cycle.
     - timing mode func at slow and fast (met, sign-off run 4); bench
       capture, with the assertion in ``u_capture`` (passes, sign-off run 4)
   * - R2
     - With damping in the bins but a plain leaving term, a tone on a bin
       centre decays. At ``rho`` = 1 - 2^-14 on bin 5, ``|S|`` falls from 254
       at frame 256 to 7 at frame 60,000.
     - serious
     - The leaving term is scaled by ``rho^256``, with ``rho`` folded into the
       twiddles.
     - model test_steady_tone_keeps_bin_power (100,000 frames); bench
       workload, bit for bit against the model (passes, sign-off run 4)
   * - R3
     - A replica word written while the datapath runs leaves a residue in all
       32 bins of all 32 channels. A reload in flight gave a residue of 218
       against a true peak of 128, and a coefficient phase rewritten over
       three frames mixes two filters.
     - serious
     - A ``RUN`` bit, 0 after reset. Replica and coefficient writes are
       refused while it runs, with a sticky ``WRITE_ERROR``. Setting it clears
       history and bin state and starts capture at the next frame.
     - bench memory (refused write, flag, unchanged outputs, restart with a
       new sweep) (passes, sign-off run 4)
   * - R4
     - A parabola on plain bin power reads a tone at bin ``k`` + 0.1 as 0.001
       bin off. The drift gain runs from 0.03 at 0.1 bin offset to 8.8 at
       0.5, and bins 0 and 31 have no neighbour.
     - serious
     - Hann-weighted bins, a parabola on ``log2`` of the summed power, and a
       peak search over bins 2 to 29.
     - model test_drift_gain (offsets 0, 0.25, 0.5 within about 0.8 to 1.1);
       bench workload (passes, sign-off run 4)
   * - R5
     - With noise only, the block drift has about 13 bins rms and the loop
       walks the ratio to its clamp. An all-zero input gives a zero divisor.
     - serious
     - A block below the power threshold, with a divisor that is not positive,
       or with its peak at a search edge gives a zero error. The divider's
       result for a zero divisor is specified.
     - model test_all_zero_input_holds_ratio,
       test_noise_only_holds_ratio and
       test_tone_at_search_edge_gives_zero_residual; bench no_signal
       (passes, sign-off run 4)
   * - R6
     - If the lag follows the accumulator's integer part, at a ratio of 1 it
       runs from 120 to 241 in 121 frames and the bank slips every 1.26 ms.
     - moderate
     - The ratio is input samples per output sample, and ``L <- L + 1 - c``
       with ``c`` the accumulator's carry, 0 to 4.
     - model test_lag_and_phase_stand_still_at_one and
       test_lag_and_phase_at_one_plus_2_to_minus_10; bench still (ratio 1
       and 1 + 2^-10); bench slip; bench lag_zero (pass, sign-off run 4);
       model test_lag_steps_with_a_carry_of_four and bench slip at a ratio
       of 3.75 (pass, sign-off run 36)
   * - R7
     - Sign-off judges IR drop at the tracking workload by default, but the
       BIST draws about 61 mW of macro power against 14 mW, much of it at the
       core centre.
     - moderate
     - The IR check uses the larger of the tracking and BIST runs, in its own
       mode, at 1.6%. Current density is read from that run scaled by 1.25,
       and power is reported for both runs.
     - full sign-off run and runs/ record with both power figures (sign-off
       run 4 takes the BIST run as the peak, 93.2 mW and 0.21% drop; the
       tracking workload gave 50.2 mW and 0.14% on the same layout; current
       density at 1.25 times the BIST currents reaches 22.3% of the limit)
   * - R8
     - SRAM inputs miss hold by about 0.72 ns at slow and 0.26 ns at fast
       with equal clocks, on about 1,060 driven inputs.
     - moderate
     - SRAM clock pins early on the tree within the skew target, delay cells
       at the pin edges budgeted in the area, unused inputs tied to
       constants.
     - hold in modes func and bist at slow and fast after the tree and after
       routing, with the hold cell count in runs/ (register and SRAM input
       hold met in sign-off run 4, 2,164 hold cells in flow run 10)
   * - R9
     - An asynchronous clear can change an SRAM input inside its sampling
       window. A reset 0.8 ns after the clock edge of an SPI write can write
       another word, and a reset during BIST drops ``BIST_EN`` mid-cycle.
     - moderate
     - No reset on the address, data and mask flip-flops. Enables clear at a
       clock edge, and ``BIST_EN`` at least one cycle after ``BIST_MEN``. The
       minimum reset length covers the sequence.
     - bench resets (``rst_n`` at each cycle offset of a replica write, then
       every word read back) (passes, sign-off run 4)
   * - R10
     - ``rst_n`` released while ``spi_cs_n`` is low frees the SPI logic at any
       point of the ``spi_sclk`` period, so the bit counter can start
       mid-frame and decode a command.
     - moderate
     - The SPI logic is gated by ``spi_cs_n`` high and by the core-domain
       ``armed`` flag, set once ``spi_cs_n`` has been seen high after reset.
       R16 completes this fix.
     - bench resets (release at every bit of a frame) (passes, sign-off run 4)
   * - R11
     - A 5 pF load exceeds the 2.1 pF max_capacitance of the 16 mA output
       pad, so the electrical check fails on all outputs.
     - moderate
     - None. 5 pF is the board's load. Each output pad's outside pin is held
       to the range of its delay tables (15 pF) instead, and budgets use the
       slow-corner pad delays.
     - electrical check of the full sign-off run (passes in sign-off run 4,
       the 30 pad pins included)
   * - R12
     - The sign-off size limit of 60,000 cells passes up to 90,000, three
       times the 30,000-cell estimate.
     - moderate
     - None to the limit, which is a ceiling because synthesis settings alone
       move the count by half. ``COLUMNS`` is set to come nearest 30,000
       scan-inserted logic cells by our own count.
     - cell count and ``COLUMNS`` choice in runs/ (flow runs 1 and 2: 40,483
       logic cells at four columns, 37,673 at two, so ``COLUMNS`` = 2; still
       above 30,000 and listed)
   * - R13
     - The loop integrated an open-loop measurement. With a steady +100 ppm
       time scale and gain 1/8 the ratio passed the right value after 8
       blocks and ran on to the clamp, so lock could never assert.
     - serious
     - The integrator and the lock test take ``e = m - (R - 1)``, and ``e`` is
       0 for an invalid block.
     - model test_loop_settles_to_the_time_scale; bench workload (lock and
       ratio per block) (passes, sign-off run 4)
   * - R14
     - A steady time scale moves the beat peak to the search edge (0.01 bin
       per block takes bin 16 to 29 in 1,300 blocks, 0.43 s). Each later block
       had a zero error inside tolerance, so lock stayed high on a frozen
       ratio.
     - moderate
     - An invalid block holds the ratio and clears lock. Release 1.2
       re-centres the peak by an offset of the replica index, with the step
       set by the host from the chirp slope (cases W1 to W5 below). Release
       1.1 keeps the limitation.
     - model test_tone_at_search_edge_gives_zero_residual; bench
       no_signal (passes, sign-off run 4)
   * - R15
     - An asynchronous ``rst_n`` edge just before a ``clk`` edge could clear
       some upstream address bits of a replica write while the request still
       read 1, so the SRAM pin flip-flops wrote a wrong word (``0x100`` for
       ``0x155``).
     - moderate
     - Registers that drive SRAM request inputs reset synchronously from
       ``sync_rst_n``, whose assertion is synchronous too. Every register in
       the fan-in of a memory command's accept edges changes at ``clk``
       edges only, and ``sync_rst_n`` masks the request event
       (specification, section Resets).
     - bench resets (reset at each cycle offset of a replica write, then every
       word read back) (passes, sign-off run 4); the synchronous reset paths are timed in
       all modes (met, sign-off run 4); ``make check-accept-edge`` on the
       synthesized and routed netlists (passes, run record "Release 2.1:
       repairs")
   * - R16
     - ``armed`` could rise 17.4 ns after ``spi_cs_n`` fell, after the first
       ``spi_sclk`` rising edge (10 ns later at 10 MHz), so the frame was taken
       shifted by one bit.
     - moderate
     - ``armed`` is sampled at the frame's first rising edge into a
       frame-valid flag, and the bit counter is reset by ``spi_cs_n`` alone.
     - bench resets (release at every bit of a frame) (passes, sign-off run 4)
   * - R17
     - No timing mode covered scan capture, where SPI and core flip-flops
       share ``clk`` through the test mux, so a direct SPI-to-synchronizer
       path could fail hold.
     - moderate
     - A fourth timing mode, capture (``test_mode`` 1, ``scan_en`` 0,
       ``clk`` 40 ns), times the SPI-to-core paths as ordinary paths.
     - timing mode capture at slow and fast (met, sign-off run 4; the
       locked limits give no 40 ns period for capture, which is listed)

The first pass found these parts of the specification sound:

- macro sizes and row widths against a 1.88 mm core at 53% utilization
- the SRAM read path, with more than 1 ns of margin
- the 1,024-of-1,200-cycle sliding-DFT schedule with no same-address access,
  and the read before write returning ``x[t-256]``
- the 64-pad count and the length of the east edge
- the output bus and lock budgets against ``out_clk``
- the 2% / 1.25 = 1.6% translation of the IR limit
- a clock insertion near 2.6 ns

Revision 1.1: north pad strip
-----------------------------

Revision 1.1 moves row 4 under a strip of logic rows along the north core
edge, so that each north signal pad has its first cell under it, and takes
the outline fixed at RTL freeze as figures. Reading the plan of the revision
against the requirements, the budgets and the released layout gave cases V1
to V3. The covers name the runs that hold them (runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The router's noise estimate counts the ``rst_n`` and ``spi_cs_n``
       ports at 0.73 of the supply, since their bond pads extract as 1.6 pF
       of wire, and passes that through the input pad to the pad net, so no
       floorplan can bring the ``spi_cs_n`` pad net under the threshold of
       about 0.62 on that estimate.
     - serious
     - The target is the layout's own share: the ``spi_cs_n`` pad net at most
       60 µm and reading at most 0.78 (0.73 + 0.05, against 0.91 in release
       1.0), every net behind the first buffer under the threshold, and the
       ports' 0.73 kept listed with its cause. The estimate names only its
       worst net, so ``make noise-estimate`` reads it again with the
       ``rst_n`` pad taken off its port, and with both pads taken off.
     - ``make noise-estimate`` on flow run 16, the layout of release 1.1:
       the ``spi_cs_n`` pad net (52.3 µm) is not flagged even with the
       port's share, so it reads under the threshold; only the two ports,
       at 0.73 (met; run record North strip)
   * - V2
     - The floorplan check held row 4's top within 4.0 µm of the core top and
       counted any cell in a macro's 40 µm halo as an intruder, and the row
       cut used one 40 µm halo for every edge, so the strip would fail the
       check and cost 85 µm instead of 45.
     - serious
     - Row 4's top edge, which has no pins, gets a 2 µm halo that the macro
       script cuts apart from the other edges; the check holds row 4's top
       47.36 to 51.14 µm under the core edge, twelve full-width rows above
       it and the 2 µm halo over it, and the frozen outline. Each changed
       rule is seen to fail on a bad copy of the layout
       (``make check-floorplan-refusals``, in CI).
     - the floorplan check in CI and in ``make signoff`` on flow run 17
       (passes); ``make check-floorplan-refusals`` refuses each of four bad
       copies of the layout (CI; run record North strip)
   * - V3
     - Sign-off's record check holds 20 main figures within 2% of
       ``runs/signoff.csv`` (hold slack 0.0689 ns, so 1.4 ps; wire length
       3.13e6 µm), and moving rows 2 to 4 and the SPI logic moves them by
       more, so SIGNOFF PASS would fail with every limit met.
     - moderate
     - After the last run that moves the figures, sign-off runs with
       ``--record`` on the 1.1 layout, and the run record says why the
       baseline changed.
     - ``runs/signoff.csv`` rewritten by sign-off run 12 on flow run 16;
       the record check of sign-off runs 13 and 14 on flow run 17
       (20 of 20 within 2%, SIGNOFF PASS in both; run record Release 1.1)

Parts of the plan that the runs bear out: channel 3-4 keeps its 700.7 µm
and channel 1-2 gets 387.0 µm (flow run 16); the frozen outline's
7,461,582 µm² lies within the 7,461,600 µm² goal (goals check of sign-off
run 13); the SPI-to-register link, which now crosses row 4, meets its timing and
crossing schemes, and the exceptions that name cells still match (exceptions,
crossings and slack checks of sign-off run 13); ``spi_miso`` and the SPI
inputs meet their budgets (slack check); the straps, defined per macro and
per pad, follow the move (grid and drop checks); and the scan chains keep
their order and shift on the routed netlist (own check).

Revision 1.2: re-centring
-------------------------

Revision 1.2 re-centres the beat peak by an offset of the replica index and
lands as a functional ECO on release 1.1's routed layout. Reading the plan of
the revision against the requirements and the released implementation, in
ordinary operation and at limits, errors, resets and mode changes, gave
cases W1 to W5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The bench's echoes place the beat directly and move it 0.5 bin a
       frame per unit of time scale, with no delay. An offset of 104 samples
       then costs 104 of every 512 frames of the beat, and the losses add.
       After three re-centres (offset 312) the beat is in band for 200 of
       512 frames, the peak power falls below the threshold and lock drops.
       A physical echo at 200 ppm moves 2.5e-5 bin a frame and takes about
       half a million frames (5 s) from bin 16 to bin 29.
     - serious
     - The model drives a physical echo whose delay grows with the time
       scale, sweep wrap included, and states the ``DRIFT_SCALE`` that it
       needs. It records release 1.1's behaviour on that echo first, and its
       runs are sized by calculation: +200 and -200 ppm through two
       re-centres each, and a larger time scale through five in a row.
     - run record "Re-centring: model study on a physical echo", in which
       every approach to an edge was re-centred (16 of 16) with
       ``DRIFT_SCALE`` 0x1000, and the lock and ratio targets were missed
       because of the sweep wrap, in release 1.1 as well (listed in the
       datapath description, section Limitations); the vectors of bench
       ``recentre``, which come from the same echo (passes, run record
       Re-centring bench run)
   * - W2
     - One edge at 200 ppm from bin 16 takes 100,000 frames or more, about
       200 times the workload run, while the bench allows twelve runs and
       40 s in all (eleven runs take 19.5 s). Gate simulation and mutants
       repeat every run.
     - serious
     - One new run, ``recentre``, of two short scenarios. The echo starts
       inside the margin near one edge and re-centres with the block that
       ends at frame 287, ``RUN`` is cleared during the hold, the run
       restarts near the other edge, and ``rst_n`` comes during the second
       hold. The long cases stay in the model study.
     - bench ``recentre`` in the ECO's sign-off bench, which passes on the
       patched RTL with the twelve runs in under 30 s (run record
       Re-centring bench run), and on the synthesized and final netlists in
       sign-off's gate simulation (sign-off run 15, run record Re-centring
       ECO on release 1.1's layout)
   * - W3
     - The registers and random runs expect every address from 0x18 up to
       read 0 and write 0xFFFF to some of them, and the ``IRQ_ENABLE``
       read-back is masked with 0x000E. A non-zero reset of
       ``RECENTRE_MARGIN``, or a new ``IRQ_ENABLE`` bit, fails them.
     - serious
     - The bench patch updates the register tables, the masks and the list
       of unlisted addresses, and the interface specification's unlisted
       range starts at 0x1C. Release 1.1's behaviour is kept bit for bit for
       the datapath runs and vectors with ``RECENTRE_STEP`` at 0.
     - the patched bench runs ``registers``, ``resets`` and ``random``;
       the release 1.1 datapath runs unchanged on the patched RTL (all pass,
       run record Re-centring bench run); the model regenerating
       ``tests/cases`` byte for byte at step 0 (model test, in CI)
   * - W4
     - The plan put the new RTL in ``rtl/`` and its ``[frozen]`` table in the
       base sign-off configuration. A configuration holds one ``[frozen]``
       table, and the base's already judges its own timing ECO. A changed
       ``rtl/`` would also rebuild the base from the new RTL, against the
       requirements' form of an ECO.
     - serious
     - ``rtl/``, ``tb/``, ``flow/``, the base configuration and the base
       stages of ``make`` stay at release 1.1. ``eco/recentre/`` holds the
       RTL and bench patches and the script on the database, and ``make``
       applies the patches to a copy. A second configuration with the same
       locked limits holds the ECO's ``[frozen]`` table, design
       description, netlist, record and targets, and ``make signoff`` signs
       it off.
     - ``eco/recentre/``; the ECO's own sign-off configuration,
       ``signoff/drs_chip_recentre.toml``; ``make signoff`` from an empty
       ``build/`` builds the base and the ECO and signs the ECO off
       (sign-off run 20, run record Release 1.2); on that build the base's
       configuration passed every check it was given, all but mutants, DRC
       and LVS (sign-off run 21)
   * - W5
     - ``REPLICA_OFFSET`` changes at the start of a hold, while ``PEAK``
       changes only with a judged block, about 290 frames later. For 288
       frames a delay worked out from the two is off by the whole step (104
       samples, 13 bins).
     - moderate
     - ``PEAK_REPLICA_OFFSET`` holds the offset that ``PEAK`` was measured
       with, updated with ``PEAK`` and copied by a read of ``PEAK``. The
       delay for the model's sweep is 8 times the peak position less
       ``PEAK_REPLICA_OFFSET``, modulo 512 samples.
     - the ``PEAK_REPLICA_OFFSET`` register; bench ``recentre``, which reads
       ``PEAK`` and ``PEAK_REPLICA_OFFSET`` in every frame of both holds
       (passes, run record Re-centring bench run). Both scenarios end in
       their holds, so the register reads 0 throughout, and a non-zero
       offset kept with ``PEAK`` is checked only by the model's re-centring
       rule test.

The same reading found these parts of the plan sound:

- ``O_leave`` switching 256 frames after ``O_enter``, against the history's
  ``x[t-256]`` and the leaving read with bit 8 inverted
- the result of the block that ends with frame ``t`` landing before the
  replica reads of frame ``t + 2``, so that frames ``t + 2`` to ``t + 256``
  are the mixed windows and fall in eight held blocks
- a held block setting no pending update, and the frame count, the lock
  count and the clamp of ``RATIO_INIT`` untouched at a step of 0
- a full cycle for the offset adder before the SRAM wrapper's flip-flops
- the new registers under the existing write strobe, in free ``STATUS`` bits
- the ECO script returning every existing cell to its place, no fill on the
  TopMetal layers, and about 60 flip-flops rebalanced across the four chains

Revision 1.3: wrap hold
-----------------------

Revision 1.3 holds the blocks whose windows see the sweep wrap and lands as
a second functional ECO on release 1.2's routed layout. Reading the plan of
the revision against the requirements, the datapath and interface
descriptions and release 1.2's model study on a physical echo, in ordinary
operation, at limits, errors and mode changes, and against the budgets,
gave cases X1 to X5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - X1
     - A 500 LSB echo at +200 ppm. A split window keeps 3% of the peak's
       power at bin 16 and 0.04% at bin 25, so frames with replica index 192
       to 222 (bin 20) or 189 to 257 (bin 24) fall below the threshold. A
       block that ended there was to be judged as before, invalid, which
       clears lock. With one or two passing blocks a period at bins 20 to
       24, a ``LOCK_COUNT`` of 4 is never reached. A single 3,000 LSB echo
       never dips below the threshold and could not show it.
     - serious
     - A block whose last frame is below ``POWER_THRESHOLD`` is held like a
       block that fails the wrap test. The study adds echoes of 1,000 and
       500 LSB.
     - the model study's runs at 1,000 and 500 LSB, whose figures the run
       record "Wrap hold: model study" gives
   * - X2
     - A falling sweep with the beat on bin 16. The segment outside the
       search is then replica index 384 to 511, ending at the replica's
       restart, so the free blocks end at 286 to 383. The plan's rule passed
       the blocks that end at 447, 479 and 511, whose windows hold that
       segment, and held the free ones.
     - serious
     - ``SAMPLES_PER_BIN`` is signed. For a falling sweep a block is free
       when ``286 <= u_t <= 511 - D_est - WRAP_GUARD``. The study runs a
       falling sweep at +200 and -200 ppm.
     - the model study's falling-sweep runs, whose figures the run record
       "Wrap hold: model study" gives
   * - X3
     - ``WRAP_HOLD`` set with ``RECENTRE_STEP`` 0 at +200 ppm from bin 16.
       From bin 28 on, ``D_est`` plus the guard passes 225 and every block
       is held, so when the peak leaves the search ``LOCK`` stays 1 on a
       frozen ratio for as long as the echo lasts. Release 1.2 drops lock at
       the first edge block. With a step of 104 (8 modulo 32) the block ends
       drift against the sweep period, and after three upper re-centres no
       block passes near the upper margin for tens of thousands of frames.
     - serious
     - At most 16 blocks in a row are held, and the 17th is judged invalid.
       The re-centring hold does not count. The host keeps the step a
       multiple of 32 samples (96) and a margin with ``(29 - M) x
       SAMPLES_PER_BIN + WRAP_GUARD <= 225``. Blocks that end before frame
       287 of a run are judged as before, so an out-of-range ``RATIO_INIT``
       is still clamped by the first block when ``LOOP_ENABLE`` is set.
     - the model study's echo-end and step-0 runs, whose figures the run
       record "Wrap hold: model study" gives; the echo's end in bench
       ``recentre``, extended with the wrap hold case (run record "Wrap
       hold: bench case")
   * - X4
     - Static echoes on bins 6 and 25 sit inside the margin-4 trigger zones
       and are re-centred at frame 287, so neither the shortest nor the
       longest wrap is measured. Every whole bin gives a delay that is a
       multiple of 4, the one case without the remainder error. The only
       evidence for 95% lock was a replay that held exactly the wrapped
       blocks and gave 89% at -200 ppm, while the chip's rule judges fewer
       blocks, and the free blocks' remainder error of 100 to 600 ppm is
       removed by no hold.
     - serious
     - Static echoes at delays of 58, 130 and 194 samples, and on bins 6 and
       25 with the step at 0. Every loop register is stated in the study's
       command. A replay with the chip's own rule comes before the RTL, and
       ``LOCK_DROP_COUNT`` is added only if lock stays under 95% of frames.
       The replay kept lock above 95%, so release 1.3 has no drop count.
     - the replay and the model study's table of targets, both in the run
       record "Wrap hold: model study"
   * - X5
     - The twelve bench runs take 22 to 30 s against sign-off's 40 s, and
       the re-centring run about 8 ms a frame, so 1,200 to 2,200 frames are
       left. Several sweep periods and the echo's end come to about 1,800
       frames, 37 to 45 s in all.
     - serious
     - One compact scenario extends bench ``recentre`` by about 1,000 to
       1,300 frames: an echo on bin 25.5 at +200 ppm from offset 0, a
       wrap-held block that triggers, writes of the new registers during the
       hold, judged blocks and lock, and the echo's end. The twelve runs are
       timed again on an idle machine.
     - the wrap hold case in bench run ``recentre``, failing first on
       release 1.2's RTL (run record "Wrap hold: bench case"); the twelve
       runs' time measured alone on the machine and sign-off's bench check
       of release 1.3's configuration (run record "Release 1.3")

The same reading found these parts of the plan sound:

- the wrap test's arithmetic: a block reads frames ``t - 286`` to ``t``,
  and none passes once ``D_est`` plus the guard is past 225
- judged blocks per sweep period at offset 0: six at bin 6, three at bin 16
  and one at bin 25
- a passing block's free last window, which keeps the wrap's pull off
  ``D_est``
- the trigger staying live in blocks held by the wrap test
- a new start of a run and ``rst_n`` leaving no wrap hold state, and a
  frame for the test to settle
- the ECO's start and its ``[frozen]`` start on release 1.2's databases,
  the scan chains absorbing the new flip-flops, and the free addresses from
  0x1C
- the cost, which the reading put at 35 to 45 flip-flops and more than 500
  cells with isolation and repair; the estimate was widened to 30 to 70
  flip-flops and 300 to 900 cells

Revision 2.0: one RTL, rounding and the sweep's sign
----------------------------------------------------

Revision 2.0 takes both functional ECOs back into one RTL, rounds the
sliding-DFT update to nearest, negates a falling sweep's drift and adds
``REVISION``, and is laid out again by the full flow on release 1.1's
floorplan. Reading the plan of the revision against the requirements, the
release 1.3 documents and its model study gave cases Y1 to Y4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Y1
     - Release 1.3's twelve bench runs already read 43 to 53 s with other
       work beside them, and a falling-sweep case needs a falling replica
       (512 words over SPI) and a run past frame 289 to fail on release
       1.3, 4 to 7 s more.
     - serious
     - The runs are priced first (a frame, a replica load), and the new
       cases take their frames out of existing runs: run ``recentre``
       loads the falling replica in place of the rising one and drops its
       upper scenario. A remaining excess is recorded as a miss with its
       figure.
     - run record "Release 2.0: testbench, vectors and bench time"
       (pricing, run plan, 42 s at a load of about 4); run record "Release
       2.0: release runs" (36.2 and 32.3 s with nothing else on the
       machine)
   * - Y2
     - The mutant target allowed outcomes that neither can reach: the three
       survivors of release 1.1 (a BIST compare flag's synchronous clear, a
       history read strobe during BIST writes, the enable of the rate
       loop's previous-bin registers) change no pin.
     - serious
     - A survivor that changes no pin stays listed with its reason, named by
       its change. No logic is changed to remove one, and a new survivor
       gets a better test.
     - sign-off's mutants check (28 of 30 and 19 of 20, the same three
       survivors, none new), run record "Release 2.0: testbench, vectors
       and bench time"
   * - Y3
     - The sweep's sign set in two registers: with ``SAMPLES_PER_BIN`` 0x1C0
       and ``RECENTRE_STEP`` +96 a peak at bin 25 moves to bin 37, outside
       the search.
     - serious
     - The step stays signed, the sign of ``SAMPLES_PER_BIN`` sets only the
       wrap test and the drift, and the interface specification (section
       Sign of the step) gives the outcome. The model shows that outcome at
       1,000 and 500 LSB; at 3,000 LSB the leakage keeps a strong edge peak,
       the offset moves back and forth and ``LOCK`` stays set on a frozen
       ratio, which the specification now states.
     - the disagreeing-signs runs of the run record "Release 2.0: loop model
       study"
   * - Y4
     - On the falling sweep a delay ``d`` puts the beat at ``(-d/8) mod 64``
       bins, so the static delays 58, 130 and 194 land outside the search.
     - moderate
     - The static cases are defined by beat bin (7.25, 16.25, 24.25): delays
       58, 130 and 194 on the rising sweep and 454, 382 and 318 on the
       falling one.
     - the static runs of the run record "Release 2.0: loop model study"

The same reading found these parts of the plan sound:

- rounding removing the remainder error, with a residue of about 4e-5
  independent of amplitude, and the dead band full only on bin 0, which
  enters no searched power; the model's test now has a pass limit (a
  quarter of the reset threshold)
- a full-scale product on one bin staying under 2^23 with a dead band added
- negating the drift with the wrap test, the ``RATIO_INIT`` clamp, the lock
  test and ``RESIDUAL``, without overflow
- ``REVISION`` at 0x20 reading 0 on the releases 1.x
- the rounding carry in the saturation stage, away from release 1.1's worst
  path
- the outline, utilization, latency, pad order and the buildability of
  releases 1.1 to 1.3 from their basis commit
