Istres-DRS specification
========================

The Istres-DRS is a 32-channel block-Doppler resampler for a subsea telemetry
receiver, built as one chip in IHP SG13G2 with a 64-pad ring and ten SRAMs. It
captures eight TDM ADC lanes, dechirps each channel against a stored chirp
replica, tracks 32 beat-frequency bins per channel with one sliding-DFT lane,
turns the drift of the power peak into one resampling ratio, and retimes all
channels with a 128-phase, 16-tap polyphase bank. Everything runs from one
115.2 MHz core clock, 1,200 cycles per 96 kSPS sample frame.

The pads, ports and registers are specified in the interface specification.
The arithmetic of the tracking datapath, with its word lengths and rounding, is
given in the datapath description and its reference model.

Design
------

We build one flat level, ``drs_chip``: the pad ring, all logic and the ten
SRAMs in one database. At about 30,000 cells a hardened core partition gains
nothing, and a flat level gives one clock tree from the clock pad and a true
pad-to-cell IR analysis. The whole IR budget therefore belongs to this level.
The core logic is ``drs_core`` (instance ``u_core``). Its units are listed
below, one module per file.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - contains
   * - clocks and resets
     - ``drs_clock_reset``
     - ``u_clock_reset``
     - reset synchronizers, test-mode bypass, SPI clock mux
   * - frame timebase
     - ``drs_timebase``
     - ``u_timebase``
     - frame counter 0 to 1,199, bit strobes, ``adc_bclk``, ``adc_fsync``,
       run and clear sequence
   * - capture
     - ``drs_capture``
     - ``u_capture``
     - eight lane deserializers and the sample holding registers
   * - history
     - ``drs_history``
     - ``u_history``
     - four history SRAMs and their read and write schedule
   * - dechirp
     - ``drs_dechirp``
     - ``u_dechirp``
     - replica SRAM and its address adder, entering and leaving products,
       difference ``d``
   * - sliding DFT
     - ``drs_sliding_dft``
     - ``u_sliding_dft``
     - four bin-state SRAMs, twiddle table, rotator pipeline
   * - rate loop
     - ``drs_rate_loop``
     - ``u_rate_loop``
     - bin power, peak search and fit, drift and its sign, loop filter,
       lock, re-centring, wrap hold
   * - polyphase bank
     - ``drs_polyphase_bank``
     - ``u_polyphase_bank``
     - coefficient SRAM, phase accumulator, lag, window buffer,
       ``COLUMNS`` instances of ``drs_mac_column``
   * - output
     - ``drs_output``
     - ``u_output``
     - output words, ``out_clk``, ``out_valid``, ``out_sync``
   * - SPI slave
     - ``drs_spi_slave``
     - ``u_spi_slave``
     - SPI shift logic in the SPI clock domain
   * - registers
     - ``drs_registers``
     - ``u_registers``
     - register file, SPI crossing, memory window engine, ``armed`` flag
   * - memory BIST
     - ``drs_memory_bist``
     - ``u_memory_bist``
     - March C- sequencer for all ten macros

SRAMs, clock gates and synchronizers are reached only through wrappers
(``drs_sram_1p512x64``, ``drs_sram_1p512x32``, ``drs_sram_2p512x32``,
``drs_sram_2p512x16``, ``drs_clock_gate`` on ``sg13g2_slgcp_1``,
``drs_synchronizer``, ``drs_reset_synchronizer``). Each SRAM wrapper registers
each macro input and captures each macro output in a flip-flop, and holds the
BIST collar. The macro inside each wrapper is ``u_macro``.

Data flow
^^^^^^^^^

Samples flow through the units in this order:

- ``u_capture`` deserializes the eight lanes and hands a slot of eight samples
  (one per lane) to the history when the slot's last bit is in.
- ``u_history`` reads the word that the new sample will go into, which returns
  the sample leaving the 256-sample window, and then writes the new sample with
  the bit mask. The pair (entering, leaving) goes to the dechirp for each
  channel.
- ``u_dechirp`` forms ``d = y[t] - rho^256 y[t-256]`` with ``y = x r``, using
  two replica words per frame common to all channels. The entering word is
  ``r[(t + O_enter) mod 512]`` and the leaving word
  ``r[(t - 256 + O_leave) mod 512]``, where the offsets are 0 until the rate
  loop re-centres the beat peak. The factor ``rho^256`` matches the damping
  of the bins, because without it a tone on a bin centre decays to zero.
- ``u_sliding_dft`` updates one bin per cycle, ``S <- rho W_k (S + d)`` with
  ``W_k = exp(j 2 pi k / 256)`` for ``k`` = 0 to 31, as
  ``S_k <- sat24(round(u x W_k / 2^22))`` with ``u = S_k + d``. Each
  component is rounded to nearest, a tie toward plus infinity (half up),
  by adding the product's bit 21 after the product in the saturation stage:
  ``floor(v / 2^22) + v[21]`` for a product ``v``. The damping ``rho`` is
  folded into the twiddle table, so round-off stays bounded (datapath
  description, section Sliding DFT).
- ``u_rate_loop`` receives the bins in order, settles the ratio ``R``,
  re-centres the beat peak and holds the blocks that see the sweep wrap (see
  Rate loop below).
- ``u_polyphase_bank`` steps the phase and the lag once per frame, reads the
  16 coefficients of the frame's phase into registers, fetches each channel's
  16-sample window from the history SRAMs and runs the MAC columns.
- ``u_output`` sends one saturated word per channel per frame on the
  forwarded-clock bus.

The phase, lag and output word arithmetic is the interface specification's,
section Output word.

Release 2.0
^^^^^^^^^^^

``rtl/`` holds the whole design as one RTL: the datapath with the
re-centring and the wrap hold, the bins rounded to nearest, the sweep sign
and the ``REVISION`` register, behind one register read multiplexer. The
bench, the model and every vector follow the same RTL.

The rounding replaces the fan-in of every bin-state register, in the
densest logic, which is too large a change for a functional ECO on a routed
layout. Release 2.0 is therefore laid out again by the full flow, from
synthesis on, with release 1.1's floorplan scripts: the frozen core and
die, the north strip, the macro rows and places, the pads, the power grid
and the clock plan. The pinout, pad order, outline, macro places,
grid and clock plan are therefore those of releases 1.1 to 1.3. The
floorplan check holds the outline, the pad-order check holds the pads
against the interface specification, and the hand-off LEF is held to
release 1.3's (integration notes, section Hand-off views).

We estimate that the rounding bit and the negation of the drift add tens of
cells, while one RTL drops the 173 isolation buffers of release 1.3's patch
and the copy of the register read multiplexer's cone that it made (run
record "Wrap hold ECO on release 1.2's layout"). The logic count should
therefore stay near release 1.3's 38,746 cells (flow run 21 and ECO run
15), between 38,000 and 39,500 at ``COLUMNS`` = 2. Release 2.0's layout
has 38,355 logic cells, buffers and ties aside (sign-off run 32 on flow run
24). The
rounding bit sits in the saturation stage, away from the partial-product
stages that held release 1.1's worst path, and it replaces the wide OR of
the low product bits that truncation toward zero needed.

``make signoff`` builds release 2.0 from an empty ``build/`` and signs it
off with one configuration. Its GDS is written without a write time, so
that a rebuild repeats the file's hash. The earlier releases build from
their basis commits, which the release note Istres-DRS releases names.

Frame schedule
--------------

A frame is 75 bit periods of 16 core cycles. Lane ``l`` carries channel
``4l + s`` in slot ``s``, so a slot completes for eight channels at once and
slots complete 256 cycles apart. The units therefore work in four bursts per
frame, one per slot.

.. list-table::
   :header-rows: 1

   * - work
     - per slot
     - per frame
   * - capture, bit 15 of slot 0 starts at frame cycle 240
     - 8 samples
     - 32 samples
   * - history read before write
     - 8 word reads, 8 masked writes
     - 32 of each
   * - dechirp products
     - 16, on one complex-by-real multiplier pair
     - 64, and 2 replica reads
   * - sliding-DFT updates
     - 8 x 32 = 256 cycles
     - 1,024 of 1,200 cycles
   * - polyphase MACs
     - 8 channels x 16/``COLUMNS`` cycles
     - 512/``COLUMNS`` cycles, 4 coefficient word reads
   * - output words
     - 8, one per ``out_clk`` period at most
     - 32

Each (channel, bin) of the bin state is read and written exactly once per
frame, and the bank is selected by ``k[0]`` so that updates alternate banks.
The two-port bin-state macros therefore do not see a read and a write of one
address close together. The lane does not stall and leaves 176 cycles of each
frame idle.

The ADC drives each bit after a falling edge of ``adc_bclk``. The lane
registers sample in the second core cycle after the clock edge that drives
``adc_bclk`` low, because one cycle is too short at the slow corner (see Timing
budgets). A bench assertion in ``u_capture`` checks that enable phase.

A ``RUN`` bit starts and stops the datapath. While it is 0 the host loads the
replica and coefficients. Setting it clears the history and bin state in 512
cycles (``clearing``), and ``active`` rises at the next frame start with frame
index ``t`` = 0. Replica and coefficient writes are refused while ``RUN``,
``clearing`` or ``active`` is set, because a replica word changed between a
sample's entering and leaving reads leaves a residue in every bin, and a phase
rewritten over several frames mixes two filters.

Rate loop
---------

The rate loop works on the bins of all channels together:

- Each bin is Hann-weighted as ``H_k = S_k/2 - (S_(k-1) + S_(k+1))/4`` while
  the lane delivers the bins in order, and ``P_k`` sums ``|H_k|^2`` over the
  channels.
- After slot 3 of each frame the peak is searched over bins 2 to 29 and a
  parabola is fitted to ``log2 P`` at the peak and its two neighbours (leading
  one detector, a small table and a sequential divider). A parabola on plain
  power of rectangular-window bins has a drift gain between 0 and 9 across one
  bin, and the Hann weights with the log fit keep it within about 0.8 to 1.1.
- The drift of the peak over each block of 32 frames is scaled by
  ``DRIFT_SCALE`` into a measured time scale ``m``. A falling sweep moves
  the beat down as the delay grows, so when ``SAMPLES_PER_BIN`` is
  negative the block's drift is negated before it is scaled.

The measurement is open-loop, since the beat peak moves with the time scale of
the received signal whatever ratio the bank applies. The loop filter therefore
integrates the difference between the measurement and the time scale that the
ratio already holds::

   e = m - (R - 1)
   R <- clamp(R + (e >> LOOP_GAIN))      between RATIO_MIN and RATIO_MAX

``R`` settles where ``R - 1`` equals the measured time scale. A block is
invalid when its peak power is below ``POWER_THRESHOLD``, when the parabola's
divisor is not positive, or when the peak sits at a search edge (bin 2 or 29)
in any frame of the block. An invalid block gives ``e`` = 0, so ``R`` holds
without signal. ``LOCK`` asserts after ``LOCK_COUNT`` consecutive valid blocks
with ``|e|`` within ``LOCK_TOLERANCE``. Any invalid block, or any block outside
the tolerance, clears lock and the count, so lock drops whenever there is no
valid measurement. With ``LOOP_ENABLE`` at 0 the ratio holds while the
measurement, ``PEAK``, ``RESIDUAL`` and lock still update.

With the drift negated for a falling sweep, ``R`` settles at ``1 + s`` for
a time scale ``s`` on either sweep, and ``DRIFT_SCALE`` stays unsigned. The
sign of ``SAMPLES_PER_BIN`` is taken with the wrap test's settings at the
start of a block's last frame, so a write takes effect from the first block
whose last frame starts after the write. That sign sets only the drift and
the wrap test, and the re-centring step carries its own (section
Re-centring).

The units and reset values of ``DRIFT_SCALE``, ``LOCK_TOLERANCE``,
``POWER_THRESHOLD``, ``RESIDUAL`` and the ``PEAK`` fraction are given in the
datapath description, section Rate loop registers.

Re-centring
^^^^^^^^^^^

A steady time scale keeps the beat peak moving across the bins. For a
physical echo the delay grows with the time scale, and with the model's sweep
(0.125 bin per sample of delay) a peak on bin 16 at +200 ppm reached bin 29
after 479,437 frames (5.0 s) in the model study. From then on every block is
invalid and the ratio holds.

The rate loop moves the replica index instead. Both replica reads of a frame
carry an offset, and a change of the entering offset moves the beat by the
sweep's slope, 13 bins for 104 samples with the model's sweep. The rules are
the datapath description's, section Re-centring, and the host's view is the
interface specification's, section Re-centring. In short:

- The leaving read takes a new offset 256 frames after the entering read, so
  every sample leaves the sliding DFT with the replica word it entered with,
  and the bins stay a true sliding sum. At most two offsets are live.
- When ``RECENTRE_STEP`` is not 0, a block whose last frame has a strong
  peak within ``RECENTRE_MARGIN`` bins of a search edge, or on the edge,
  subtracts the step from the entering offset at the upper edge and adds
  it at the lower one. The step is signed and the host gives it the
  sweep's sign (positive for a rising sweep, negative for a falling one),
  so the peak moves back toward the centre. The chip does not compare it
  with the sign of ``SAMPLES_PER_BIN``. A step of the other sign moves the
  peak away from the centre, and with the model's step out of the search
  (interface specification, section Sign of the step).
- For the 256 frames until the window holds only samples of the new offset,
  every block that ends is held. It leaves the ratio, lock, ``PEAK`` and
  ``RESIDUAL`` as they were and is not counted as invalid, so lock stays up
  and the ratio holds for nine blocks (3 ms).
- The host reads the offset that ``PEAK`` was measured with together with
  ``PEAK`` and gets the echo's delay modulo 512 samples from the pair.

With ``RECENTRE_STEP`` at 0, its reset value, both offsets stay 0 and no
block is held for a re-centre.

The model study of re-centring (run record "Re-centring: model study on a
physical echo", rising sweep, update truncated toward zero) re-centred every
approach to an edge, 16 of 16 at ±200 and ±10,000 ppm over up to 1.2
million frames, and no frame had its peak on an edge bin. A step of 104
samples with a margin of 4 bins, the reset value, left every landing at
least 4 bins from the opposite margin. The same study showed that the sweep
wrap, not the edge, limits the tracking of a physical echo, so the rate
loop also holds the blocks that see it (section Wrap hold below).

Wrap hold
^^^^^^^^^

The received sweep restarts ``D = (d + O_enter) mod 512`` frames before the
replica does, where ``d`` is the echo's delay, and ``D`` is about 8 samples
a bin with the model's sweep. A frame whose entering replica index
``u = (t + O_enter) mod 512`` lies below ``D`` dechirps the restart to a
beat about 64 bins away, and a 256-sample window holds such frames for
``D + 255`` of every 512 frames. A block's drift comes from the windows of
all 32 of its frames, so the block that ends with frame ``t`` reads frames
``t - 286`` to ``t``. When any of them is wrapped, the fit moves, the block
stays valid and reads tens of thousands of ppm, and the ratio is driven to
its clamp. In the model study of re-centring ``LOCK`` was then held for 160
frames of 1.2 million at +200 ppm.

The rate loop holds those blocks. The rules are the datapath description's,
section Wrap hold, and the host's view is the interface specification's,
section Wrap hold. In short:

- At the end of each block the chip estimates the echo's delay from the
  peak bin ``n`` of the block's last frame, ``D_est = |SAMPLES_PER_BIN| x
  n``, and compares it with that frame's replica index ``u_t``. For a rising
  sweep the block is free of the wrap when ``u_t >= 286 + D_est +
  WRAP_GUARD``. For a falling sweep the segment outside the search ends at
  the replica's restart, and the block is free when ``286 <= u_t <= 511 -
  D_est - WRAP_GUARD``. No block is free once ``D_est + WRAP_GUARD`` is past
  225. The guard covers the rounding of ``n`` to a whole bin (half a bin, 4
  samples) and the beat's Doppler shift (about a sample at 1,000 ppm).
- With ``WRAP_HOLD`` set, a block that is not free, or whose last frame's
  peak is below ``POWER_THRESHOLD``, is held in the same way as a block in
  a re-centring hold. The ratio, lock, ``PEAK`` and ``RESIDUAL`` stay as
  they were, and the block is not invalid. Unlike a block in a re-centring
  hold, it can still trigger a re-centre.
- At most 16 blocks in a row are held this way, one sweep period. The 17th
  is judged invalid, so ``LOCK`` falls and the ratio holds when the echo is
  lost or the peak lies past the last bin that can pass. Blocks in a
  re-centring hold end such a run, so a re-centre never drops lock.
- Blocks that end before frame 287 of a run are judged without the test,
  and blocks inside a re-centring hold are held by it.

With ``WRAP_HOLD`` at 0, its reset value, no block is held by the wrap
test. The host sets ``SAMPLES_PER_BIN`` from the sweep it loads, with its
sign, whether or not the hold is on, because the sign also sets the drift's.
With the hold on it keeps ``RECENTRE_STEP`` a multiple of 32 samples and
the margin wide enough that every bin short of the trigger zone has a
passing block.

Release 1.3's model study (run record "Wrap hold: model study") replayed
the re-centring study's drifts with the chip's own rule, which settled the
lock rule: ``LOCK`` falls at the first judged block outside the tolerance,
with no count of failing blocks before it. With the hold on, that study met
every target for a moving 3,000 LSB echo on the rising sweep. It missed
them for moving echoes of 1,000 and 500 LSB and for static echoes off a
multiple of 4 samples, because of the update's truncation toward zero, and
on the falling sweep, whose ratio settled at ``1 - s``. The rounding and
the sweep sign above remove those two causes.

The model study of release 2.0 (run record "Release 2.0: loop model
study") runs the physical echo with the hold on, on both sweeps, for echoes
of 3,000, 1,000 and 500 LSB, and again at 1,000 LSB and ±200 ppm with a
second noise seed. Every loop register is set on its command line. The
targets hold for both sweep directions:

- at +200 and -200 ppm through at least two re-centres each, and at +1,000
  and -1,000 ppm through at least five, first lock within 24,000 frames,
  then ``LOCK`` in at least 95% of frames with no drop at a re-centre, and
  the ratio within 488 ppm of the time scale in at least 95% of frames and
  never at a clamp,
- static echoes on beat bins 7.25, 16.25 and 24.25 with re-centring
  (delays 58, 130 and 194 on the rising sweep, 454, 382 and 318 on the
  falling one), and on bins 6 and 25 with the step at 0, locked with the
  ratio within 488 ppm of 1,
- ``LOCK`` falling within 1,024 frames of the echo's end.

The study's table gives each figure against its target and beside release
1.3's. Runs at ±10,000 ppm are recorded without a target. The same study
checks the lock rule with rounding, by the test that settled it for release
1.3 (``LOCK`` in 95% or more of the frames after first lock at either sign
of 200 ppm and every amplitude).

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - instances under ``u_core``
     - word
     - address
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_history/u_history_sram0`` to ``u_history_sram3``
     - 4 samples of one channel (16-bit lane ``(t >> 2) mod 4``)
     - ``{channel, (t >> 4) mod 16}`` in SRAM ``t mod 4``
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_polyphase_bank/u_coefficient_sram``
     - 4 taps of one phase
     - ``{p, g}``, phase and tap group
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_dechirp/u_replica_sram``
     - I and Q, 16 bits each
     - sweep index
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_sliding_dft/u_bin_sram_even_high``, ``u_bin_sram_odd_high``
     - upper 16 bits of I and Q
     - ``{channel, k[4:1]}``, bank ``k[0]``
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - ``u_sliding_dft/u_bin_sram_even_low``, ``u_bin_sram_odd_low``
     - lower 8 bits of I and Q
     - as above

The two-port macros read on port A and write on port B. All wrappers have three
cycles of read latency: a request in cycle ``n`` is registered at the end of
``n``, the macro acts at the end of ``n + 1``, and the read data is registered
at the pin edge at the end of ``n + 2``. A read and a write of one word in
consecutive cycles (read first) return the old word, which is how the history
returns ``x[t-256]`` before the new sample overwrites it.

The macro timing that shapes the design is the following:

- The clock-to-output of these macros is 6.4 to 6.6 ns at the slow corner, of
  the 8.68 ns period. Each DOUT goes straight into a flip-flop at the macro's
  pin edge and each input comes straight from a flip-flop.
- Input hold is about 1.05 ns at the slow corner and 0.4 ns at the fast one,
  while setup is negative. See Timing budgets for the repair.
- ``A_DLY`` and ``B_DLY`` are tied to 1. Unused mask bits and port A's write
  inputs on the two-port macros are tied to constants.
- The BIST uses the macros' BIST port set. The functional ports do not run
  while ``BIST_EN`` changes, because the datasheet asks for an idle cycle on
  each side of that change.

The replica and coefficient SRAMs keep their contents through ``rst_n``, and a
write in progress either completes or does not happen (see Resets). The BIST
leaves all macros with test patterns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - note
   * - ``clk``
     - pad ``clk``, south-west corner
     - 8.6806 ns in func and bist, 40 ns in shift and capture
     - all core registers, and the SPI logic in test mode
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100 ns or longer
     - asynchronous to ``clk``, through the test-mode mux as ``spi_clk``
   * - ``adc_bclk``
     - register in ``u_timebase``, port ``adc_bclk``
     - ``clk``/16, 138.89 ns
     - generated clock on the output port
   * - ``out_clk``
     - register in ``u_output``, port ``out_clk``
     - ``clk``/4, 34.72 ns
     - generated clock on the output port

``adc_bclk`` and ``out_clk`` are driven by flip-flops on ``clk`` and are not
used to clock anything inside the chip. They are declared at their output
ports so that the lane inputs and the output bus are timed against the clock
that the board actually sees. Large register banks with an enable are clocked
through ``drs_clock_gate``, whose test enable is ``scan_en``.

The SPI logic is clocked by ``spi_clk``, which is ``spi_sclk`` in operation and
``clk`` in test mode. The mux is one instantiated kit cell, so that synthesis
keeps it whole.

Crossings between ``spi_clk`` and ``clk`` are a toggle request, a toggle
acknowledge and held data. Each toggle passes a two-stage ``drs_synchronizer``,
and the data it qualifies is held stable from before the toggle until the
other side has taken it. In func these crossings are bounded by a maximum delay
that ignores clock latency, with the hold check removed. In capture both sides
run on ``clk`` and they are timed as ordinary paths.

Resets
------

Each reset is described separately below.

``rst_n``
^^^^^^^^^

``rst_n`` is the only reset pin. It drives two internal resets:

- ``core_rst_n`` asserts asynchronously and releases two ``clk`` edges after
  ``rst_n`` rises (``drs_reset_synchronizer``). Core flip-flops with a
  reset use it.
- ``sync_rst_n`` is a plain two-stage register chain fed by ``core_rst_n``, so
  it both asserts and releases at ``clk`` edges. Registers that drive an
  SRAM request input use it as a synchronous reset, or have no reset at all.

The second reset exists because of the SRAM inputs. An asynchronous clear can
change a flip-flop at any point in the cycle. If the registers upstream of a
replica write (host address, data and request) were cleared asynchronously, a
``rst_n`` edge just before a ``clk`` edge could clear some address bits and
not others while the request still read 1. The wrapper's pin flip-flops would
then write a wrong word (``0x100`` instead of ``0x155``). With ``sync_rst_n``
the whole request path changes together at one edge, so a write that the
wrapper has taken completes and any later one does not start. Address, data and
mask flip-flops at the macro pins have no reset.

The same holds one step earlier, at the edge at which ``drs_registers``
accepts a memory command and loads its request, address and data, and at the
edges at which the coefficient SRAM's request registers and the replica and
coefficient wrappers' pin flip-flops take it. Everything that these edges
sample changes only at ``clk`` edges:

- the command's window, address and data registers (``MEM_ADDRESS``,
  ``MEM_DATA0`` to ``MEM_DATA3``) reset from ``sync_rst_n``;
- the SPI side's address, direction and write data have no reset, and are
  held from before the request toggle until the next request;
- the request event is masked by ``sync_rst_n``, not by ``core_rst_n``. The
  toggle passes a three-stage synchronizer, so a toggle that ``core_rst_n``
  clears reaches the core only after ``sync_rst_n`` masks it;
- ``RUN``, clearing and the active flag refuse a write through a register
  with a synchronous reset, one cycle late;
- the units' host handshakes reset from ``sync_rst_n``, and the coefficient
  read's request, phase and word are registered before they meet a host
  command.

A command is therefore taken whole or not at all when ``rst_n`` falls in the
cycle before its accept edge. ``make check-accept-edge`` holds the
synthesized and routed netlists to this rule.

The functional enables (MEN, WEN, REN) and ``BIST_MEN`` clear at the first edge
at which ``sync_rst_n`` is low. ``BIST_EN`` follows the BIST active flag through
two registers and has no reset of its own, so it falls at least one cycle after
``BIST_MEN`` and the macro sees an idle cycle before the port sets change. The
minimum length of ``rst_n`` follows from that sequence:

.. list-table::
   :header-rows: 1

   * - step after ``rst_n`` falls
     - ``clk`` edges
   * - ``core_rst_n`` low, all asynchronous resets applied
     - 0
   * - ``sync_rst_n`` low through two stages, one edge lost when ``core_rst_n``
       falls close to an edge
     - 3
   * - request registers, MEN, WEN, REN and ``BIST_MEN`` cleared
     - 4
   * - BIST active flag registered in the wrappers
     - 5
   * - ``BIST_EN`` low at the macro pin
     - 6
   * - idle cycle at the macro after ``BIST_EN`` changes
     - 7

Seven edges fall within seven cycles of ``rst_n`` falling at any phase. We
require ``rst_n`` low for at least 8 cycles with ``clk`` running, so that the
whole sequence is over before ``rst_n`` rises and does not overlap the release.
The bench tests at that length.

On release, ``core_rst_n`` rises at the second edge after ``rst_n`` (third if
the first sample falls at the transition), and ``sync_rst_n`` two edges later.
The SRAM request paths are therefore out of reset within five edges after
``rst_n`` rises. ``rst_n`` clears ``RUN``, all registers, ``bist_done``,
``bist_fail`` and the ``armed`` flag. It does not reset the SPI shift logic,
which has a reset of its own, nor the SPI side's request address, direction
and data, which hold until the next request.

In test mode both ``core_rst_n`` and ``sync_rst_n`` follow ``rst_n`` directly.

SPI reset by ``spi_cs_n``
^^^^^^^^^^^^^^^^^^^^^^^^^

Outside test mode the SPI bit counter, shift register and command register
are reset asynchronously by ``spi_cs_n`` high, and by nothing else. A frame
therefore always starts counting at its first ``spi_sclk`` rising edge and
cannot be taken shifted by a bit.

Whether a frame counts is decided once, at its first rising edge of
``spi_sclk``. There the core-domain flag ``armed`` is sampled into the
frame-valid flag, and a frame without it is ignored whole. ``armed`` is cleared
by ``rst_n`` and set once the core has seen ``spi_cs_n`` high (through a
two-stage synchronizer) after the reset. Note that ``armed`` can rise close to
that first edge. The frame-valid flag is first used at the eighth rising edge,
so it has most of a microsecond to settle, and a frame is then either taken
whole or ignored whole. The frame-valid flag and the request toggle with its
held address and data are also cleared by ``core_rst_n``. While ``rst_n`` is
low the core's copy of the toggle, and its acknowledge toggle, follow the SPI
side's toggle instead of clearing, so both sides of the crossing leave reset
equal whatever state they started in, and a frame that spans ``rst_n`` never
reaches the registers.

``spi_cs_n`` must stay high for at least 100 ns between frames. That covers the
asynchronous clear of the SPI flip-flops and, after ``rst_n``, the four
``clk`` cycles (35 ns) that the core needs to see ``spi_cs_n`` high through its
synchronizer and set ``armed``. A frame cut short by ``spi_cs_n`` has fewer
than 32 rising edges and is ignored, as the interface specification states in
its section SPI port.

First access after each reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- After ``rst_n``, the first SPI frame may start (``spi_cs_n`` falling) 100 ns
  after ``rst_n`` rises. ``core_rst_n`` is released within three edges,
  ``spi_cs_n`` is seen high two or three edges later and ``armed`` is set one
  edge after that, at most 61 ns after ``rst_n`` rises. The SRAM request paths
  leave reset within 43 ns, long before a frame's eighth rising edge can issue
  a request.
- After ``spi_cs_n`` high, the next frame may start once ``spi_cs_n`` has been
  high for 100 ns.
- ``bist_start`` may rise once ``rst_n`` has been high for 8 cycles.
- Capture and output start only when ``RUN`` is set, 512 cycles of clearing
  and up to one frame after the write that sets it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` period
     - timed for
   * - func
     - 0
     - 0
     - 8.6806 ns
     - operation, all four clocks
   * - bist
     - 0
     - 0
     - 8.6806 ns
     - the BIST sequencer and both port sets of the macros
   * - shift
     - 1
     - 1
     - 40 ns
     - the four scan chains
   * - capture
     - 1
     - 0
     - 40 ns
     - scan capture, with the SPI logic on ``clk``

Each mode is timed at the slow and the fast corner.

- func is entered by releasing ``rst_n`` with ``test_mode`` and ``scan_en``
  low, and left only by reset or by a BIST.
- bist is entered from func by a rising edge of ``bist_start``, which is
  synchronized inside. March C- runs on all ten macros at once, both ports of
  the two-port macros, in 5,120 cycles plus a few. The datapath halts, and
  ``bist_done`` and ``bist_fail`` hold their values. Words computed before
  the BIST start may still leave, and the rate loop's registers freeze
  (interface specification, section Memory BIST). Only ``rst_n`` leaves the
  mode, after which the replica and coefficients must be loaded again.
- shift is entered by setting ``test_mode`` and then ``scan_en``, with ``clk``
  at 25 MHz or less. Both core resets follow ``rst_n`` directly and all clock
  gates are forced open by ``scan_en``. The four chains run from
  ``scan_in[i]`` to ``scan_out[i]``.
- capture is ``test_mode`` high with ``scan_en`` low, on the same slow
  ``clk``. Because the SPI logic then runs on ``clk`` through the test mux, a
  direct path from an SPI flip-flop into a synchronizer is an ordinary
  single-clock path, and its hold must hold. This mode times those paths as
  such, at both corners, with no asynchronous exception.
- Test modes are left by clearing ``test_mode`` with ``rst_n`` low, then
  applying ``rst_n`` for its minimum length. Scan leaves the chip in an unknown
  state.

Sizes
-----

The first estimate planned about 30,000 logic cells. The scan-inserted netlist
at RTL freeze (flow run 10, two columns) has 37,246, counted without buffers,
ties, pads and macros, and that count is the planned size from then on. We
split it by unit with ``make unit-sizes``, which gives each gate the unit of
the nearest register that it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - flow run 10
   * - capture, timebase, output
     - 2,000
     - 587
   * - history control and window buffers
     - 2,500
     - 2,608
   * - dechirp
     - 3,000
     - 3,665
   * - sliding-DFT lane
     - 9,000
     - 11,496
   * - rate loop
     - 6,000
     - 10,780
   * - polyphase bank (four columns estimated, two built)
     - 6,500
     - 6,395
   * - SPI, registers, BIST, resets
     - 4,000
     - 1,715
   * - total
     - about 33,000
     - 37,246

The two units over their estimate hold wide state that the estimate left out.
The rate loop has 2,504 flip-flops, of which its 30 summed powers of 41 bits
alone take 1,230, each with the adder that updates it. The sliding-DFT lane has
1,746 flip-flops, among them an eight-entry queue of 41-bit entries, and three
products of 49 to 50 bits for its complex rotation. No function was added or
cut to reach either count.

Each MAC column is about 1,500 cells. ``COLUMNS`` (2, 4 or 8, default 4) was
set after the first synthesis to the value whose scan-inserted netlist came
nearest the first estimate, which was 2. Two columns cost 4 cycles of latency
(see Latency) and still send at most one word per ``out_clk`` period.

Hold repair at the SRAM inputs adds 1,000 to 2,000 delay cells after that,
which the core area allows for. The size limit in the sign-off configuration,
60,000 cells, is a ceiling well above the planned size, because synthesis
settings alone move the count by half.

Floorplan
---------

Core and die
^^^^^^^^^^^^

Utilization is counted as standard-cell plus macro area over core area, on the
scan-inserted netlist, and is 53% at the start. The ten macros take 1.31 mm²
(five 784.48 x 191.34 µm, one 416.64 x 191.34 µm, two 685.49 x 219.77 µm and
two 402.61 x 219.77 µm). With about 0.57 mm² of cells (estimate):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core area
     - (0.57 + 1.31) / 0.53 = 3.55 mm²
   * - core, square
     - 1.88 x 1.88 mm, near 1.9 x 1.9 mm
   * - die
     - near 2.6 x 2.6 mm
   * - longest pad edge (east, 23 pads of 80 µm)
     - 1,840 µm, which fits between the corner cells

The die adds about 0.36 mm on each side for the core ring, the 180 µm pad
cells, the bond pads and the seal ring (estimate). The final core and die
figures are set from the first synthesis and frozen with the RTL.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at the commit named in the README. It gives 0.810 mm² of
standard cells on the scan-inserted netlist and 1.308 mm² of macros, so 53%
starting utilization sets this outline (flow run 10, whose layout sign-off
run 4 judged):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, scan-inserted
     - 810,375 µm²
   * - macros
     - 1,308,495 µm²
   * - core
     - 1,999.68 x 1,999.62 µm, 3.999 mm²
   * - die
     - 2,730.24 x 2,732.94 µm, 7.462 mm²
   * - utilization at the floorplan
     - 53.0%

From revision 1.1 on, the floorplan takes this core and die as fixed
figures (``CORE_AREA`` and ``DIE_AREA`` in the flow's settings) instead of
deriving them from the netlist's area on each run, and the floorplan check
fails when the built core or die differs from them. Release 1.0 still
derived them: the cell area had moved by 0.1% after the freeze, and its
layout was built with a core of 1,999.20 x 1,999.62 µm and a die of
2,729.76 x 2,732.94 µm (7,460,270 µm²), one site column narrower.

The clock tree, the clock-gate copies, hold and repair buffers take
utilization to 57% after routing. The core is wider than the estimate above
because the north macro row needs 1,860 µm.

Macro rows
^^^^^^^^^^

The macros stand in four rows. In R0 all their pins are on the bottom edge,
and each row is turned so that its pins face the logic channel that uses them.
Halos and the gaps between macros are 40 µm.

.. list-table::
   :header-rows: 1

   * - from the south
     - contents
     - orientation
     - width
   * - row 1, on the south edge
     - history SRAMs 0 and 1
     - MX, pins up
     - 1,609 µm
   * - channel 1-2
     - history control, window buffers, MAC columns, capture at the west end,
       output at the east end
     -
     -
   * - row 2
     - history SRAMs 2 and 3
     - R0, pins down
     - 1,609 µm
   * - row 3
     - coefficient SRAM, replica SRAM, one low bin-state SRAM
     - MX, pins up
     - 1,684 µm
   * - channel 3-4
     - dechirp, sliding-DFT lane, rate loop, register file
     -
     -
   * - row 4, under the north strip
     - the other three bin-state SRAMs
     - R0, pins down
     - 1,853 µm
   * - north strip, 12 rows (45.36 µm) on the north edge
     - the first cell of each north signal pad under its pad; the SPI slave,
       the SPI clock mux and the ``spi_cs_n`` synchronizer in its west part
     -
     - whole core

Row widths are the macro widths plus the 40 µm gaps: 2 x 784.48 + 40 =
1,609 µm for rows 1 and 2, and 2 x 685.49 + 402.61 + 2 x 40 = 1,853 µm for
row 4. Row 4 sets the core's minimum width and fits the 1.88 mm core without
end halos. Rows 1 and 2 leave strips of about 140 µm at the west and east ends
for capture, output and the clock trunk.

North strip (revision 1.1). Row 4 closes Metal1 to Metal4, and every north
signal pad stands over it, so in release 1.0, with row 4 on the core edge,
each of their nets ran sideways along the core edge to an end channel
(``spi_cs_n``, the SPI logic's asynchronous reset, for 327 µm). Row 4 now
stands under a strip of twelve standard-cell rows (45.36 µm) that runs along
the whole north core edge. Row 4's top edge has no pins, so its halo there is
only 2 µm, what the row cut and the strip's bottom rail need; its top lies
48.61 µm under the core edge, and every other macro edge keeps its 40 µm halo.
Each north signal pad has its first cell in the strip's top row under its
core pin, fixed before placement: a buffer behind ``spi_sclk``, ``spi_cs_n``
(the strongest) and ``spi_mosi``, and a buffer that drives ``spi_miso``,
``lock`` and ``irq``. Each pad net is then a drop of about 50 µm, and at most
60 µm of wire. The SPI slave, the SPI clock mux, the ``spi_cs_n``
synchronizer and every load of the buffered ``spi_cs_n`` are placed in the
strip between the ``spi_sclk`` and ``spi_mosi`` pads; both ``spi_cs_n`` wires
keep a free track on each side. The register file stays in channel 3-4, and
its link to the SPI slave (about 43 signals: the synchronized request and
acknowledge toggles and the stable address, data and read word) crosses row
4 through its 40 µm gaps and end channels.

Rows 2 and 3 stand back to back, so the macro rows take 822 µm of height and
the two channels share about 1,020 µm. Rows 2 and 3 move as one block, and
their position is the one setting that divides the height between the
channels. With the north strip, channel 3-4 keeps its height of release 1.0
(700.7 µm between the rows) and channel 1-2 gives up the strip's 45.36 µm
(387.0 µm, from 432.4 µm). Channel 3-4 carries about twice the logic of channel 1-2 (22,000
against 11,000 estimated cells).

The wide buses stay inside their channels: 4 x 64 bits of history read data in
channel 1-2 and 2 x 96 bits of bin state in channel 3-4. Metal5 over the macros
is thus left to the SRAM power straps. The narrow links between the channels
(leaving samples, the coefficient words read four times a frame, the ratio)
pass through the 40 µm gaps and the end strips.

Pads
^^^^

The pad order and edges are the interface specification's, section Pads. ADC
lanes are on the west edge, the output bus on the east, SPI and status on the
north, and clock, reset and test on the south, with ``clk`` westmost. The ring
is 180 µm deep, with corner cells and I/O fillers between pads.

Clock tree
----------

The clock enters at the south-west pad while the SRAMs and the arithmetic sit
at the centre and north-east, so the insertion and skew limits apply across the
whole die. We design the trunk rather than leave it to the tree builder:

- A buffered trunk on Metal3 and Metal4, at double width and spacing, runs from
  the ``clk`` pad up the west strip to the core centre.
- From there a balanced tree with fanout at most 8 feeds both channels and
  the SRAM clock pins (``A_CLK``, ``A_BIST_CLK``, and ``B_CLK``,
  ``B_BIST_CLK`` on the two-port macros).
- SRAM clock pins are placed early on the tree, within the skew target,
  because that helps both the SRAM input hold and the read path.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - target
     - limit
   * - insertion delay from the pad
     - 3.0 ns
     - 3.5 ns
   * - skew over all sinks
     - 0.4 ns
     - 0.6 ns
   * - fanout
     - 8
     - 8

We expect an insertion near 2.6 ns (estimate). Our own script measures
insertion and skew over all sinks, including clock gates and SRAM clock pins.

Power grid
----------

The core supply enters only through the five VDD/VSS pad pairs: one on each
edge and a second on the north edge. The grid is built as follows:

- A core ring on TopMetal1 and TopMetal2 joins the five pairs. Its lines
  are 12 µm wide and stand 5 µm apart, the kit's recommended space beside
  TopMetal2 lines wider than 5 µm over more than 50 µm (TM2.bR).
- TopMetal2 straps run east-west and TopMetal1 straps north-south. The coarse
  straps sit on the lines of the feed points (the west and east pairs on
  TopMetal2, the north and south pairs on TopMetal1), because feed-point pitch
  and strap alignment dominate static drop.
- Metal5 straps cross each SRAM to reach its Metal4 ``VDD!``, ``VDDARRAY!``
  and ``VSS!`` pins.
- Standard-cell rows use Metal1 followpins, with via stacks at the TopMetal1
  straps.

The limits are 2% static drop per rail and current density under 70% of the
technology LEF's DC limits, both at 1.25 times the peak workload. Both scale
linearly with current, so at the peak workload itself the drop limit is
2% / 1.25 = 1.6% (19.2 mV at 1.2 V) and the density limit is 56% of the LEF's.
The sign-off drop limit is set to 1.6%. Current density is checked by our own
script from the sign-off current files, scaled by 1.25.

The peak workload is the larger of full tracking on all channels and BIST on
all ten macros. Both are bench runs and power is reported for both. The macros'
Liberty puts BIST near 61 mW of macro power against about 14 mW for tracking,
much of it in rows 2 and 3 at the core centre, so we expect the BIST run in
mode bist to be the peak. The measured figures decide which run the IR check
uses.

Timing budgets
--------------

All figures below are at the slow corner unless marked, with 0.26 ns setup and
0.05 ns hold uncertainty and 5% early and late derates. Figures that rest on
Liberty tables before layout are estimates.

SRAM read path
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 8.68
   * - macro clock to DOUT, largest
     - 6.60
   * - 5% late derate on it
     - 0.33
   * - wire to the pin-edge flip-flop
     - 0.05
   * - flip-flop setup
     - 0.15
   * - uncertainty
     - 0.26
   * - margin
     - about 1.3

Any logic before the first register would break this path. An early SRAM clock
adds to the margin.

SRAM input hold
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - macro input hold
     - 1.05
     - 0.39
   * - flip-flop clock to output
     - 0.38
     - 0.18
   * - slack with equal clocks and 0.05 uncertainty
     - -0.72
     - -0.26

About 1,060 functional inputs are driven from flip-flops, and as many BIST
inputs. We place the SRAM clock pins early on the tree, up to the skew target,
and repair the rest with one or two delay cells at each pin edge. Hold is
checked after the tree and after routing, and the count of hold cells is
recorded.

ADC capture
^^^^^^^^^^^

The path runs from the ``clk`` edge that drives ``adc_bclk`` low to a lane
register:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - flip-flop and route to the pad
     - 0.59
   * - output pad, 16 mA at 5 pF
     - 3.25
   * - ADC, clock to data
     - 3.50
   * - input pad
     - 0.75
   * - setup and uncertainty
     - 0.60
   * - total
     - about 8.7

One cycle (8.68 ns) leaves no margin, and it fails by a few tenths of a
nanosecond once the derates are applied. No pad type is faster at this corner.
The lane registers therefore sample in the second cycle after the launching
edge, and the constraints state a multicycle of 2 for setup and 1 for hold from
``adc_bclk`` to those registers. Two cycles (17.36 ns) leave about 8 ns, which
also covers the board's flight time. Hold is checked at the launching edge and
is met by the pads' delay. The input budget is 0 to 3.5 ns against
``adc_bclk`` at its pad.

``adc_fsync`` is registered with ``adc_bclk`` and changes only at the edge that
takes ``adc_bclk`` low, eight core cycles from either rising edge at which the
ADC samples it. Taken as a single-cycle path, its hold against the
``adc_bclk`` edge made by the same ``clk`` edge came out 0.36 ns short at slow
in sign-off timing of flow run 8. The constraints state the real phase, a
multicycle of 8 for setup and 15 for hold from ``clk`` to ``adc_fsync``, and
an assertion in ``u_timebase`` and the bench's clock checker check it.

Output bus and lock
^^^^^^^^^^^^^^^^^^^

``out_data``, ``out_valid``, ``out_sync`` and ``lock`` are budgeted against
``out_clk`` at its own pad, 0 to 4.3 ns for the bus and 0 to 4.8 ns for lock.
The forwarded clock and the data leave through the same flip-flop type and the
same pad type, so the pad delay (3.25 to 3.6 ns at 5 pF) cancels except for
its spread. The budgets that the core clock alone could not meet, with up to
3.5 ns of tree, are therefore referenced to the forwarded clock.

The bus registers load only at the ``clk`` edge that takes ``out_clk`` low,
so each word has two core cycles (17.36 ns) to the rising edge that samples it
and holds for two cycles after that edge. The timer cannot see that phase and
takes every ``clk`` edge as a launch, which leaves one cycle for setup and a
hold check against the ``out_clk`` edge made by the same ``clk`` edge. Data and
clock then take matching paths, and sign-off run 3 read that hold at -1.11 ns
at slow, while the setup check left 0.56 ns, so no delay on the data side fits
both. The constraints therefore state the real phase: a multicycle of 2 for
setup (launch moved back one core cycle) and 3 for hold (the bus's next change
four core cycles on) from ``clk`` to the bus ports. ``lock`` is registered
in ``u_output`` at the same edge and takes the same exceptions, since sign-off
timing of the flow run 7 layout found its single-cycle hold 1.82 ns short at
slow. An assertion in ``u_output`` checks that the bus and ``lock`` never
change at any other edge, and the bench checks the same at the pins.

SPI
^^^

In SPI mode 0 both sides launch on a falling edge of ``spi_sclk`` and sample
on the next rising edge, half a period later. The host is given 40% of the
period on each side (40 ns at 10 MHz), so the chip keeps 10 ns of each half
period. For ``spi_miso`` that 10 ns covers the clock pad, the SPI clock mux and
tree, the flip-flop and the output pad, about 6 ns (estimate). For
``spi_mosi`` and ``spi_cs_n`` the input pad is offset by the SPI clock's own
insertion, which is short.

Latency
-------

The latency limit of 20 core cycles, and the edges it is measured between, are
given in the interface specification, section Output bus. With four columns
the budget is as follows:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - capture, including the sample two cycles after the edge
     - 3
   * - MAC, window prefetched
     - 4
   * - multiplier pipeline
     - 2
   * - column sum
     - 1
   * - round and saturate
     - 1
   * - output register
     - 1
   * - launch on the ``out_clk`` falling edge, capture on the next rising edge
     - 2
   * - pads
     - about 1
   * - total
     - about 15

Two columns double the MAC step to 8 cycles and bring the total to about 19,
which leaves one cycle. Eight columns halve the MAC step to 2 cycles, but
the word still leaves at the same ``out_clk`` falling edge, so the latency
stays at 15 core cycles, the budget's figure for four. The bench measures the
worst latency over all frames of the workload run, and the longest gap
between complete 32-word frames.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - change
     - layout
   * - 1.0
     - first release
     - full flow, outline derived from the netlist
   * - 1.1
     - north strip under the north signal pads, core and die fixed
     - full flow
   * - 1.2
     - re-centring: registers 0x18 to 0x1B, ``STATUS`` bits 8 and 9,
       ``IRQ_ENABLE`` bit 8
     - functional ECO on release 1.1's routed layout, with RTL and bench
       patches
   * - 1.3
     - wrap hold: registers 0x1C to 0x1F, ``STATUS`` bit 10
     - second functional ECO, on release 1.2's routed layout
   * - 2.0
     - one RTL with the changes of 1.2 and 1.3, the bins rounded to
       nearest, the sweep sign, ``REVISION`` at 0x20
     - full flow on release 1.1's floorplan
   * - 2.1
     - repairs of 2.0: the lag's carry up to 4, the BIST's hold on the
       output words and the rate loop, a memory command taken whole at a
       reset; ``REVISION`` 0x0201
     - full flow on release 1.1's floorplan, the clock tree's inner levels
       of ``sg13g2_buf_16``, the core ring's lines 5 µm apart

The release note Istres-DRS releases names each release's basis commit and
release runs.
