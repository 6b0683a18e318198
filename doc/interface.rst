Istres-DRS interface
====================

The Istres-DRS is one chip with 64 pads: 50 signals, five core supply pairs and
two I/O supply pairs. Everything at the pads runs from the 115.2 MHz core clock
``clk``, except the SPI port, which has its own clock. This note gives what can
be seen at the pads and through the registers, fully enough to verify the chip
from. Times in core cycles are periods of ``clk`` (8.6806 ns).

Pads
----

Inputs use ``sg13g2_IOPadIn``; outputs use ``sg13g2_IOPadOut16mA``. The order is
given along each edge, west to east on the north and south edges and south to
north on the west and east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - order
   * - west
     - ``adc_sdata[0]``, ``adc_sdata[1]``, ``adc_sdata[2]``, ``adc_sdata[3]``,
       ``adc_bclk``, IOVDD, VDD, VSS, IOVSS, ``adc_fsync``, ``adc_sdata[4]``,
       ``adc_sdata[5]``, ``adc_sdata[6]``, ``adc_sdata[7]``
   * - east
     - ``out_data[0]`` to ``out_data[7]``, ``out_valid``, ``out_sync``, IOVDD,
       VDD, VSS, IOVSS, ``out_clk``, ``out_data[8]`` to ``out_data[15]``
   * - north
     - ``spi_sclk``, ``spi_cs_n``, VDD, VSS, ``spi_mosi``, ``spi_miso``, VDD,
       VSS, ``lock``, ``irq``
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[3]``, VDD, VSS, ``bist_start``, ``scan_out[0]`` to
       ``scan_out[3]``, ``bist_done``, ``bist_fail``

.. list-table:: Signal ports
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - own
     - core clock, 115.2 MHz in operation and BIST, at most 25 MHz in scan shift
   * - ``rst_n``
     - in
     - async
     - reset, active low
   * - ``adc_sdata[7:0]``
     - in
     - ``adc_bclk``
     - TDM lanes, four 16-bit channels each
   * - ``adc_bclk``
     - out
     - ``clk``/16
     - ADC bit clock, 7.2 MHz
   * - ``adc_fsync``
     - out
     - ``clk``/16
     - ADC frame sync, one bit period per frame
   * - ``out_data[15:0]``
     - out
     - ``out_clk``
     - output word, two's complement
   * - ``out_clk``
     - out
     - ``clk``/4
     - forwarded clock, 28.8 MHz
   * - ``out_valid``
     - out
     - ``out_clk``
     - ``out_data`` holds a word
   * - ``out_sync``
     - out
     - ``out_clk``
     - the word is channel 0's
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, at most 10 MHz, asynchronous to ``clk``
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, driven low outside read data
   * - ``lock``
     - out
     - ``out_clk``
     - the rate loop is locked
   * - ``irq``
     - out
     - ``clk``
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - static
     - scan test; 0 in operation
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable; 0 in operation
   * - ``scan_in[3:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - ``clk``
     - scan chain outputs
   * - ``bist_start``
     - in
     - async
     - a rising edge starts the memory BIST
   * - ``bist_done``
     - out
     - ``clk``
     - the BIST has finished
   * - ``bist_fail``
     - out
     - ``clk``
     - the BIST found a fault in some macro

ADC lanes
---------

A frame is 1,200 core cycles, or 75 bit periods of 16 cycles. ``adc_bclk``
falls at the start of each bit period and rises 8 cycles later. ``adc_fsync``
is high for the last bit period of a frame (bit 74), so the ADC sees it at the
rising edge of ``adc_bclk`` in that period, and sends the MSB of slot 0 from the
next falling edge on. The ADC drives each bit after a falling edge of
``adc_bclk``, and the chip samples the lanes two core cycles after the edge
that drives ``adc_bclk`` low, which leaves 17.4 ns for the pads and the ADC's
3.5 ns.

Lane ``l`` carries channel ``4l + s`` in slot ``s`` (0 to 3), in bits ``16s``
to ``16s + 15`` of the frame, MSB first. Bits 64 to 74 are ignored. Samples are
16-bit two's complement. The clocks run from the end of reset, whether or not
the datapath runs.

Output bus
----------

``out_clk`` is ``clk``/4 and has a fixed phase relative to the frame. The chip
changes ``out_data``, ``out_valid`` and ``out_sync`` after a falling edge of
``out_clk``; the receiver samples them at the rising edge. A word is valid for
exactly one ``out_clk`` period, and at most one word is sent per period. The
bus changes at exactly the ``clk`` edge that takes ``out_clk`` low, so at the
pins it changes two core cycles (17.36 ns), less the spread of the pads,
before and after each rising edge of ``out_clk``.

Each frame gives one word per channel, 32 in all, in arrival order: slot 0
(channels 0, 4, ..., 28), then slot 1 (channels 1, 5, ..., 29), and so on.
``out_sync`` is high with channel 0's word. The first word of slot ``s`` is
sampled within the latency limit below of the ``adc_bclk`` falling edge that
starts bit ``16s + 15``. Between words, and while the datapath is stopped,
``out_valid`` and ``out_sync`` are low and ``out_data`` is 0.

Latency is at most 20 core cycles from the ``adc_bclk`` falling edge that
starts the last bit of channel 0 (bit 15) to the ``out_clk`` rising edge that
samples channel 0's word. The longest gap between two complete 32-word frames
is 1,200 core cycles.

Output word
^^^^^^^^^^^

The words are the input channels retimed by the resampling ratio ``R`` (input
samples per output sample, Q2.30, 1.0 is ``0x4000_0000``). Each frame ``t``
has a lag ``L`` (0 to 240) and a 30-bit phase ``f``. Before frame ``t + 1``
they step as follows, with ``c`` the integer part of ``f + R`` (0 to 4)::

   f <- (f + R) mod 2^30
   L <- L + 1 - c

If the new ``L`` would be below 0 or above 240, ``L`` is set to the
``LAG_CENTRE`` register instead, and ``STATUS.SLIP`` is set. The phase index
``p`` is ``f[29:23]``. The word of channel ``c`` in frame ``t`` is::

   acc  = sum over n = 0..15 of x[t - L - n] * h[p][n]
   word = saturate16((acc + 2^14) >> 15)

with ``x`` the channel's samples (0 before the first frame of a run), ``h`` the
16-bit coefficients of phase ``p`` in Q1.15, and the shift arithmetic. At the
start of a run ``L`` is ``LAG_CENTRE``, ``f`` is 0 and ``R`` is
``RATIO_INIT``; ``R`` then follows the rate loop.

SPI port
--------

The SPI port is a slave in mode 0: the host changes ``spi_mosi`` after falling
edges of ``spi_sclk``, and both sides sample at rising edges. ``spi_sclk`` is
low while ``spi_cs_n`` falls and rises. A frame is 32 bits, MSB first:

.. list-table::
   :header-rows: 1

   * - bits
     - from host
     - from chip
   * - 31
     - 1 read, 0 write
     - 0
   * - 30:24
     - register address
     - 0
   * - 23:16
     - ignored (turnaround)
     - 0
   * - 15:0
     - write data, or ignored
     - read data, or 0

A write takes effect in the core at the fourth or fifth ``clk`` edge after
the 32nd rising edge of ``spi_sclk``. A write frame with fewer than 32 rising
edges before ``spi_cs_n`` rises is ignored. A read frame cut short after its
eighth rising edge has still read the register, which matters only for the
copies that reads of ``RATIO_HIGH`` and ``PEAK`` make. Read data is
the register's value some time after the eighth rising edge and before the
16th. The chip drives bit 15 of it after the 16th falling edge, so the
turnaround byte gives the core eight ``spi_sclk`` periods to answer.
``spi_cs_n`` must stay high for at least 100 ns between frames.

Registers
---------

Addresses are 7 bits and registers 16 bits. Unlisted addresses (0x21 to
0x7F) read 0 and ignore writes. Bits not listed read 0. A write to a
register whose access is R alone is ignored and sets no error.

``REVISION`` gives the release as a major and a minor byte and reads 0x0201,
release 2.1. The releases 1.x have no register at 0x20 and read 0 there, so
a host tells release 2.0 or later, which rounds the bins to nearest and
takes the sweep's sign (section Rate loop), from all of them with one read.
Among the releases 1.x, release 1.3 reads 0x0008 at ``WRAP_GUARD`` after
reset, release 1.2 reads 0 there and 0x0004 at ``RECENTRE_MARGIN``, and
release 1.1 reads 0 at both.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0xD5A1
     - chip identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``RUN``, bit 1 ``LOOP_ENABLE``
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0000
     - bit 0 ``LOCK``, bit 1 ``SLIP`` (sticky), bit 2 ``WRITE_ERROR``
       (sticky), bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL``, bit 5 ``CLEARING``,
       bit 6 ``ACTIVE``, bit 7 ``MEM_BUSY``, bit 8 ``RECENTRED`` (sticky),
       bit 9 ``RECENTRING``, bit 10 ``WRAP_HELD``
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - bit 1 ``SLIP``, bit 2 ``WRITE_ERROR``, bit 3 ``BIST_DONE``, bit 8
       ``RECENTRED``
   * - 0x04
     - ``RATIO_INIT_HIGH``
     - RW
     - 0x4000
     - bits 31:16 of the starting ratio
   * - 0x05
     - ``RATIO_INIT_LOW``
     - RW
     - 0x0000
     - bits 15:0 of the starting ratio
   * - 0x06
     - ``RATIO_HIGH``
     - R
     - 0x4000
     - bits 31:16 of the ratio; a read copies bits 15:0 into ``RATIO_LOW``
   * - 0x07
     - ``RATIO_LOW``
     - R
     - 0x0000
     - bits 15:0 of the ratio, as copied by the last read of ``RATIO_HIGH``
   * - 0x08
     - ``LOOP_GAIN``
     - RW
     - 0x0003
     - bits 3:0, the loop filter's shift
   * - 0x09
     - ``LOCK_TOLERANCE``
     - RW
     - 0x0100
     - largest error inside lock
   * - 0x0A
     - ``LOCK_COUNT``
     - RW
     - 0x0004
     - bits 7:0, blocks inside tolerance before lock
   * - 0x0B
     - ``POWER_THRESHOLD``
     - RW
     - 0x0010
     - least peak power of a valid block
   * - 0x0C
     - ``DRIFT_SCALE``
     - RW
     - 0x0800
     - time scale per bin of drift
   * - 0x0D
     - ``LAG_CENTRE``
     - RW
     - 0x0078
     - bits 7:0, the starting and re-centred lag (at most 240)
   * - 0x0E
     - ``LAG``
     - R
     - 0x0078
     - bits 7:0 ``L``, bits 14:8 phase index ``p``
   * - 0x0F
     - ``PEAK``
     - R
     - 0x0000
     - bits 4:0 peak bin, bits 15:8 fraction of the last valid block; a read
       copies the offset it was measured with into ``PEAK_REPLICA_OFFSET``
   * - 0x10
     - ``MEM_ADDRESS``
     - RW
     - 0x0000
     - bits 8:0 word address, bits 13:12 memory window
   * - 0x11
     - ``MEM_COMMAND``
     - W, R
     - 0x0000
     - write 1 to read a word, 2 to write one; reads bit 0 ``MEM_BUSY``
   * - 0x12 to 0x15
     - ``MEM_DATA0`` to ``MEM_DATA3``
     - RW
     - 0x0000
     - bits 15:0 to 63:48 of the word
   * - 0x16
     - ``BIST_RESULT``
     - R
     - 0x0000
     - bits 9:0, a failing macro each (see Memory BIST)
   * - 0x17
     - ``RESIDUAL``
     - R
     - 0x0000
     - error of the last block
   * - 0x18
     - ``RECENTRE_STEP``
     - RW
     - 0x0000
     - bits 8:0, replica offset step in samples, two's complement (-256 to
       255), with the sweep's sign; 0 turns re-centring off
   * - 0x19
     - ``RECENTRE_MARGIN``
     - RW
     - 0x0004
     - bits 3:0, width in bins of the trigger zone at each search edge
   * - 0x1A
     - ``REPLICA_OFFSET``
     - R
     - 0x0000
     - bits 8:0, offset of the entering replica read
   * - 0x1B
     - ``PEAK_REPLICA_OFFSET``
     - R
     - 0x0000
     - bits 8:0, the offset that ``PEAK`` was measured with, as copied by the
       last read of ``PEAK``
   * - 0x1C
     - ``WRAP_HOLD``
     - RW
     - 0x0000
     - bit 0, 1 turns the wrap hold on
   * - 0x1D
     - ``WRAP_GUARD``
     - RW
     - 0x0008
     - bits 7:0, guard of the wrap test in samples of sweep index (frames)
   * - 0x1E
     - ``SAMPLES_PER_BIN``
     - RW
     - 0x0040
     - bits 8:0, delay per bin of beat, two's complement Q5.3 in units of
       1/8 sample (-32.0 to +31.875); negative for a falling sweep, which
       also negates the block's drift
   * - 0x1F
     - ``BLOCK_COUNT``
     - R
     - 0x0000
     - bits 15:0, blocks judged since the start of the run, modulo 65,536
   * - 0x20
     - ``REVISION``
     - R
     - 0x0201
     - bits 15:8 major and bits 7:0 minor release (2.1)

``irq`` is high while any ``STATUS`` bit 1, 2, 3 or 8 is set together with
its ``IRQ_ENABLE`` bit. Writing 1 to ``STATUS`` bit 1, 2 or 8 clears it. The
sticky bits are cleared only that way and by ``rst_n``, not by setting
``RUN``.

Starting and stopping
^^^^^^^^^^^^^^^^^^^^^

``RUN`` is 0 after reset. While it is 0 the datapath is idle, ``out_valid``
stays low and the host loads the replica and coefficients. Setting ``RUN``
clears the history and bin-state memories (512 core cycles, ``CLEARING``),
loads ``RATIO_INIT``, ``LAG_CENTRE`` and a zero phase, sets both replica
offsets to 0, ends a re-centring hold, clears the wrap hold's run of held
blocks, ``WRAP_HELD`` and ``BLOCK_COUNT``, and restarts the rate loop. Capture
then starts at the next frame, the first of the run (``t`` = 0,
``ACTIVE``). A run takes ``RATIO_INIT`` and ``LAG_CENTRE`` as they stand in
the last cycle of clearing, and every slip reads ``LAG_CENTRE`` again
(section Output word).

Clearing ``RUN`` stops capture at the next frame start, after the 32 words of
the frame in progress. The rate loop still judges the run's last frame, so a
result that was due and the result of a block that ends with that frame
appear at their frame starts as in a run, up to two frames after the last
captured frame.

``RUN`` cleared during clearing starts no run, and the clearing still runs
its 512 cycles. When ``RUN`` is set again before the last frame of a
stopping run ends, that frame's 32 words are still sent, and clearing for the
new run starts at the next frame start. That clearing restarts the rate
loop, so the stopped run's last frame is not judged.

Memory windows
^^^^^^^^^^^^^^

The host reaches the memories by ``MEM_ADDRESS``, ``MEM_DATA*`` and
``MEM_COMMAND``. A command sets ``MEM_BUSY`` until it completes, which takes a
free cycle of the macro, at most 1,200 core cycles later and usually a few.
``MEM_ADDRESS`` then steps by one (modulo 512, in the same window). Read data
lands in ``MEM_DATA*``. A command written while ``MEM_BUSY`` is set is ignored
and sets ``WRITE_ERROR``.

.. list-table::
   :header-rows: 1

   * - window
     - memory
     - address
     - word
     - writes
   * - 0
     - replica
     - sweep index
     - bits 31:16 I, bits 15:0 Q, Q1.15
     - only while ``RUN``, ``CLEARING`` and ``ACTIVE`` are 0
   * - 1
     - coefficients
     - ``{p, g}``, phase and tap group
     - bits 63:48 tap ``4g``, 47:32 tap ``4g+1``, 31:16 tap ``4g+2``,
       15:0 tap ``4g+3``, Q1.15
     - only while ``RUN``, ``CLEARING`` and ``ACTIVE`` are 0
   * - 2
     - bin state of even bins
     - ``{channel, k[4:1]}``
     - bits 47:24 I, bits 23:0 Q
     - never
   * - 3
     - bin state of odd bins
     - ``{channel, k[4:1]}``
     - as window 2
     - never

A refused write changes no memory, sets ``WRITE_ERROR``, sets no
``MEM_BUSY`` and leaves ``MEM_ADDRESS`` as it was. The replica and
coefficients are refused while the datapath runs because a replica word
changed between a sample's entering and leaving reads leaves a residue in every
bin, and a phase rewritten over several frames mixes two filters. The
memories keep their contents through ``rst_n``, not through the BIST.

Where requests meet
^^^^^^^^^^^^^^^^^^^

- Host and datapath on one macro: the datapath has priority, and the host waits
  for a free cycle. A read of the bin state while running returns the word
  before or after that frame's update; which one is not specified.
- Two SPI writes to one register: the later frame wins, since frames are
  serial.
- A write to ``STATUS`` in the cycle in which the core sets a sticky bit: the
  bit stays set.
- ``RUN`` set while a memory command is pending: the command completes first
  if it was accepted; a write accepted before ``RUN`` rose is never refused.
- ``bist_start`` while the datapath runs: the BIST takes every macro at once
  and halts the datapath, whatever it was doing. Words of the frame in
  progress that were computed before the BIST start may still be sent, and
  the rate loop's registers freeze (section Memory BIST).
- An SPI write to ``MEM_ADDRESS`` or ``MEM_DATA*`` in the cycle in which a
  command completes: the write wins, so the step or the read data is lost.
  The host avoids it by polling ``MEM_BUSY`` first.
- ``MEM_COMMAND`` values other than 1 and 2 do nothing and set no error. A
  replica read clears ``MEM_DATA2`` and ``MEM_DATA3``; a bin-state read clears
  ``MEM_DATA3``.

Rate loop
---------

The rate loop settles one resampling ratio from the beat-frequency peak of all
channels. The units and use of ``LOOP_GAIN``, ``LOCK_TOLERANCE``,
``POWER_THRESHOLD``, ``DRIFT_SCALE``, ``RESIDUAL``, ``PEAK`` and the
re-centring and wrap hold registers are given in the datapath description,
section Rate loop registers, with the rules for a valid block and for lock.
The result of a block that ends with frame ``t`` appears in ``RATIO_HIGH``,
``RATIO_LOW``, ``PEAK``, the offset kept with ``PEAK``, ``RESIDUAL``, the
``LOCK`` bit, ``WRAP_HELD`` and ``BLOCK_COUNT`` one cycle after the start of
frame ``t + 2``. The ``lock`` pin
follows ``LOCK`` at the next falling edge of ``out_clk``, at most four core
cycles later, so it changes in the same phase as the output bus.

Each bin-state update is rounded to nearest, with a tie toward plus
infinity, as the datapath description, section Sliding DFT, gives bit for
bit. The bins that the memory windows 2 and 3 return, and every figure
derived from them (``PEAK``, ``RESIDUAL``, the ratio, the lag and phase and
the output words), follow that rounding.

Sweep sign
^^^^^^^^^^

A falling sweep moves the beat down as the echo's delay grows. When
``SAMPLES_PER_BIN`` is negative, the chip negates the drift of each block
before ``DRIFT_SCALE``, so the ratio settles at ``1 + s`` for a time scale
``s`` on a falling sweep as on a rising one. ``DRIFT_SCALE`` stays unsigned,
and 0 in ``SAMPLES_PER_BIN`` counts as a rising sweep. The sign applies
whether or not ``WRAP_HOLD`` is set, and ``RESIDUAL`` shows the error of
the negated drift.

The sign of ``SAMPLES_PER_BIN`` sets the wrap test and the drift only.
``RECENTRE_STEP`` stays signed and is never turned by it, so the host gives
the step the sweep's sign as well (section Sign of the step). The chip
takes the sign with the wrap test's settings at the start of a block's last
frame, so a write takes effect from the first block whose last frame starts
after the write (section Timing of a decision).

Re-centring
-----------

A steady time scale keeps the beat peak moving across the bins, and without
help it reaches a search edge (bin 2 or 29), where every block is invalid and
the ratio freezes. The chip re-centres the peak by moving the replica
index: the entering replica read of frame ``t`` uses the sweep index
``(t + O) mod 512`` instead of ``t mod 512``, and ``REPLICA_OFFSET`` shows
``O``. A sample leaves the window with the replica word it entered with, so
the bins stay a true sliding sum across a change. The trigger, its direction
and the hold that follows are given in the datapath description, section
Re-centring. This section gives what the host sets and reads, and when it
changes.

Settings
^^^^^^^^

``RECENTRE_STEP`` at 0, its reset value, turns re-centring off: both offsets
stay 0 and no block is held for a re-centre. The host derives the step from
the sweep it loads. A sweep that rises by ``B`` cycles per sample over its
512 samples moves the beat by ``beta = B / 2`` bins per sample of offset,
since the bins are 1/256 cycle per sample apart, and a falling sweep has a
negative ``B`` and ``beta``. The model's sweep (0.125 to 0.375 cycles per
sample) gives ``beta`` = 0.125 bin a sample, so a step of 104 samples
(0x068) brings a peak near bin 29 back to near bin 16, 13 bins away. The
step has the sweep's sign: positive for a rising sweep and negative for a
falling one (section Sign of the step).

``RECENTRE_MARGIN`` (``M``) is the width of the trigger zone at each edge: a
peak at bin ``2 + M`` or below, or at bin ``29 - M`` or above, triggers. An
edge peak always triggers. Values from 14 up make the two zones overlap. The
reset value of 4 comes from the model study (run record "Re-centring: model
study on a physical echo"), in which no peak reached an edge bin.

The chip does not check that a step leaves the peak inside the search. A
peak at ``29 - M`` that moves by ``|RECENTRE_STEP| x beta`` bins must stay
above ``2 + M``, so the product must be below ``27 - 2M`` bins. The sweep
wrap moves the fitted peak by up to 2 bins at the trigger and again after
the hold, so the host keeps the product below ``23 - 2M`` bins. For the
model's sweep at ``M`` = 4 this is 15 bins, a step of at most 119 samples,
and the step of 104 lands the peak at least 4 bins from the opposite
margin.

Reading the delay
^^^^^^^^^^^^^^^^^

``REPLICA_OFFSET`` changes at the start of a hold, while ``PEAK`` keeps the
last judged block's value until about 290 frames later. The offset that
``PEAK`` was measured with is therefore kept with ``PEAK`` and changes only
when ``PEAK`` does. A read of ``PEAK`` copies it into ``PEAK_REPLICA_OFFSET``
in the same cycle, so a read of ``PEAK`` and then of ``PEAK_REPLICA_OFFSET``
gives a matching pair at any time, hold or not.

With ``n`` the peak bin (``PEAK`` bits 4:0), ``F`` the signed fraction
(``PEAK`` bits 15:8, in 2^-8 bin) and ``O_p`` the value of
``PEAK_REPLICA_OFFSET``, the echo's delay in samples is::

   delay = ((n + F / 256) / beta - O_p) mod 512
         = (8 (n + F / 256) - O_p) mod 512        (model's sweep, rising)
         = (-8 (n + F / 256) - O_p) mod 512       (model's sweep, falling)

For example, a peak at 16.25 bins (``n`` = 16, ``F`` = 0x40) measured after
one re-centre with a step of 104 (``O_p`` = 408) gives 130 - 408 + 512 = 234
samples. The delay is known modulo the sweep's 512 samples. Two effects move
the peak away from this figure. The Doppler shift of the sweep adds
``256 s f`` bins at a time scale ``s`` and a sweep frequency ``f`` (below
0.02 bin at 200 ppm), and while the sweep wrap lies inside the window the fit
is pulled by up to about 1.5 bins (12 samples) in the model study. With
``WRAP_HOLD`` set, ``PEAK`` comes only from blocks whose last window is free
of the wrap, so that pull does not reach it.

Timing of a re-centre
^^^^^^^^^^^^^^^^^^^^^

The decision is made with the result of a block. For a block that ends with
frame ``t`` and triggers:

.. list-table::
   :header-rows: 1

   * - frame
     - event
   * - ``t``
     - The triggering block ends, and its last peak decides.
   * - ``t + 1``
     - The block's result and the decision are computed.
   * - start of ``t + 2``
     - The block's own result is applied as for any block. In the same cycle
       ``REPLICA_OFFSET`` takes its new value, ``RECENTRING`` rises and
       ``RECENTRED`` is set.
   * - ``t + 2`` to ``t + 257``
     - ``RECENTRING`` is high (256 frames), and the eight blocks that end
       with frames ``t + 32`` to ``t + 256`` are held.
   * - start of ``t + 258``
     - The leaving read takes the new offset, and ``RECENTRING`` falls.
   * - ``t + 288``
     - The first block judged again ends. Its result appears at the start of
       ``t + 290``.

A held block leaves the ratio, ``LOCK``, the lock count,
``PEAK``, ``RESIDUAL`` and the offset kept with ``PEAK`` unchanged, and it
cannot trigger. It is not an invalid block, so ``LOCK`` stays up through a
re-centre. The ratio therefore holds from ``t + 2`` to ``t + 289`` (288
frames, 3.0 ms), while the lag and phase keep stepping with it and ``SLIP``
works as before. Re-centres are at least 288 frames apart.

A block can trigger only when its last frame is 256 or later, so the
earliest re-centre of a run is decided with the block that ends with frame
287, and its hold starts at frame 289. A re-centre triggered inside the
margin keeps ``LOCK``. One triggered by a peak on bin 2 or 29 comes with an
invalid block, which clears ``LOCK`` at ``t + 2`` as any invalid block does,
and lock is then regained by the judged blocks after the hold.

Sign of the step
^^^^^^^^^^^^^^^^

The chip subtracts the step from ``O_enter`` at the upper edge and adds it
at the lower one, whatever the sign of ``SAMPLES_PER_BIN``. With the step
in the sweep's sign (96 on the model's rising sweep, -96 on its falling
one) the peak moves 12 bins back toward the centre. When the two signs
disagree, the re-centre moves the peak 12 bins away from the centre.
For example, with ``SAMPLES_PER_BIN`` 0x1C0 (falling) and ``RECENTRE_STEP``
+96, a peak near bin 25 moves to bin 37, outside the search:

- The block that triggers has its usual outcome, and the re-centring hold
  follows it.
- With a weak echo (1,000 and 500 LSB in the model study) every frame
  after the hold is weak. With ``WRAP_HOLD`` set, each block is held for
  its weak last frame, and the 17th held block in a row is judged invalid,
  which drops ``LOCK`` about 800 frames after the new offset (544 after the
  hold). With ``WRAP_HOLD`` at 0, the first judged block after the hold is
  invalid and drops ``LOCK``. No peak is left in the search to trigger a
  re-centre back, so ``LOCK`` stays low and the ratio holds until the
  echo's own drift brings the beat back into the search.
- With a strong echo (3,000 LSB in the study) the beat's leakage still puts
  a strong peak on a search edge. That peak triggers further re-centres,
  and the offset moves back and forth between two values every 288 to 576
  frames. Each re-centre starts a new hold and the
  count of held blocks starts again, so ``LOCK`` stays set on a ratio that
  no judged block updates.

The same holds with a rising sweep and a negative step. The chip does not
compare the two signs, so the host must set both to the sweep.

Requests during a re-centre
^^^^^^^^^^^^^^^^^^^^^^^^^^^

- A trigger in the block whose result also slips the lag: both happen. The
  bank re-centres the lag and sets ``SLIP``, and the rate loop moves the
  replica offset.
- ``RUN`` cleared during a hold: the datapath stops at the next frame start.
  ``REPLICA_OFFSET`` and ``RECENTRING`` keep their values and can be read,
  and the leaving offset and the hold's frame count stay as they are. The
  next start of a run sets both offsets to 0 and clears ``RECENTRING``,
  which ends the hold.
- ``rst_n`` during a hold: every re-centring register and bit returns to its
  reset value, and the hold ends.
- A write of ``RECENTRE_STEP`` or ``RECENTRE_MARGIN`` during a hold: the hold
  in progress is not changed. The new value is used from the next decision.
- A peak on an edge from the start of a run: no decision is made before the
  block that ends with frame 287, and that block triggers.
- ``bist_start`` during a hold: the BIST halts the datapath as before, and
  the offsets and ``RECENTRING`` freeze until ``rst_n`` clears them.
- A step that moves the peak past the opposite edge: the chip does not check
  it. After the hold the peak lies outside the search, or inside the other
  edge's margin and triggers back.
- A step whose sign disagrees with ``SAMPLES_PER_BIN``: the re-centre moves
  the peak away from the centre (section Sign of the step).
- A read of ``PEAK`` in the cycle in which ``PEAK`` changes: ``PEAK`` and the
  offset copied into ``PEAK_REPLICA_OFFSET`` are taken in the same cycle and
  always belong to the same block.
- A write to ``STATUS`` bit 8 in the cycle in which a re-centre sets
  ``RECENTRED``: the bit stays set, as for the other sticky bits.

Wrap hold
---------

The received sweep restarts ``D = (d + O) mod 512`` frames before the
replica does, with ``d`` the echo's delay. A window that holds that restart
holds two pieces of the beat, and a block that reads such a window measures
a false drift of thousands of ppm (specification, section Wrap hold). With
``WRAP_HOLD`` set, the chip holds every block whose windows may see the
restart, and every block whose last frame is weak. The rule and its
arithmetic are given in the datapath description, section Wrap hold. This
section gives what the host sets and reads, and when it changes.

Wrap hold settings
^^^^^^^^^^^^^^^^^^

``WRAP_HOLD`` at 0, its reset value, turns the hold off. No block is then
held by the wrap test, ``WRAP_HELD`` reads 0, and ``BLOCK_COUNT`` counts the
judged blocks as it does with the hold on. The sign of ``SAMPLES_PER_BIN``
still sets the sign of the drift (section Sweep sign).

``SAMPLES_PER_BIN`` (``S``) is the echo delay, in samples, that moves the
beat by one bin. For a sweep whose frequency changes by ``a`` cycles per
sample in each sample, ``S = 1 / (256 a)``, and its sign is the sweep's,
which also sets the sign of the drift. It is the inverse of the ``beta`` of
section Re-centring. ``S`` is a 9-bit two's complement number in units of
1/8 sample (Q5.3). The model's sweep rises by 0.25 cycle per sample over
512 samples, so ``a = 2^-11`` and ``S`` is +8.0 (0x040, the reset value).
The same sweep falling gives -8.0 (0x1C0).

``WRAP_GUARD`` (``G``) is added to the estimated delay, in samples. It
covers the rounding of the peak to a whole bin (half a bin, 4 samples with
the model's sweep) and the beat's Doppler shift (about a sample at 1,000
ppm). The reset value is 8, and the run record "Wrap hold: model study"
gives the guard that the study sets with the hold on.

``BLOCK_COUNT`` counts the judged blocks of the run, the first eight
blocks (invalid while the window fills) and every 17th held block included,
so the host sees how often the loop updates. Held blocks of either kind are
not counted. ``STATUS.WRAP_HELD`` is 1 while the last block to end was
held by the wrap test, and 0 after any other block. It is live, has no
``IRQ_ENABLE`` bit, and a write to it has no effect.

The wrap test
^^^^^^^^^^^^^

For the block that ends with frame ``t`` (``t mod 32`` = 31), the chip uses
the peak bin ``n`` found in that frame, which is the ``n`` that the
re-centring trigger uses, whether or not the block is valid. ``PEAK`` shows
it only after a valid judged block. With ``u_t = (t + REPLICA_OFFSET) mod
512``, the entering replica index of frame ``t``, and ``D_est = |S| x n``
rounded half up to whole samples:

.. list-table::
   :header-rows: 1

   * - ``SAMPLES_PER_BIN``
     - the block is free of the wrap when
   * - 0 or positive (rising sweep)
     - ``u_t >= 286 + D_est + G``
   * - negative (falling sweep)
     - ``286 <= u_t <= 511 - D_est - G``

No block is free once ``D_est + G`` is past 225. A block's last frame is
weak when its peak power ``P_n`` is below ``POWER_THRESHOLD x 2^12``, the
test of a valid frame and of the trigger. With ``WRAP_HOLD`` set, a block
whose last frame is 287 or later fails the test when it is not free or its
last frame is weak. Blocks that end earlier are judged without the test, so
an out-of-range ``RATIO_INIT`` is still clamped by the first block when
``LOOP_ENABLE`` is set.

Each block has one of four outcomes, taken in this order:

.. list-table::
   :header-rows: 1

   * - block
     - ratio, ``LOCK``, lock count, ``RESIDUAL``, ``PEAK`` and its offset
     - ``WRAP_HELD``
     - ``BLOCK_COUNT``
     - held blocks in a row
   * - ends inside a re-centring hold
     - unchanged (section Timing of a re-centre)
     - 0
     - unchanged
     - cleared
   * - fails the test, fewer than 16 held blocks in a row before it
     - unchanged; not an invalid block
     - 1
     - unchanged
     - one more
   * - fails the test, 16 held blocks in a row before it
     - judged invalid: ``LOCK`` and the count clear, ``RESIDUAL`` 0, the
       ratio holds, ``PEAK`` unchanged
     - 0
     - one more
     - cleared
   * - any other
     - judged (section Rate loop)
     - 0
     - one more
     - cleared

A block held by the wrap test still decides the re-centring trigger, as a
judged block does. With the model's sweep, ``G`` of 8 and an offset that is
a multiple of 32, a period of 512 frames has six passing blocks at bin 6,
three at bin 16 and one at bin 25 (block ends at ``u_t`` = 351 to 511, 447
to 511 and 511), and none from bin 28 on.

Timing of a decision
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - frame
     - event
   * - start of ``t``
     - The chip takes ``WRAP_HOLD``, ``WRAP_GUARD``, ``SAMPLES_PER_BIN``
       (its size and its sign) and ``u_t`` for the block that ends with
       ``t``.
   * - ``t``
     - The block's last frame, whose peak decides.
   * - ``t + 1``
     - The peak ``n`` is known, and the test and the block's outcome are
       decided. The validity of frame ``t`` takes ``POWER_THRESHOLD`` as it
       stands in frame cycle 129 of ``t + 1``, and the weak-frame and trigger
       tests take it in frame cycle 130.
   * - start of ``t + 2``
     - One cycle after the frame start, ``WRAP_HELD`` and ``BLOCK_COUNT``
       change in the same cycle as the ratio, ``LOCK`` and ``PEAK`` of a
       judged block. A re-centre that the block triggers starts in the
       same cycle.

Frame cycle 0 is the ``clk`` edge at which ``adc_bclk`` falls for bit 0 of a
frame, and frame cycle ``n`` follows it by ``n`` core cycles.

A write of ``WRAP_HOLD``, ``WRAP_GUARD`` or ``SAMPLES_PER_BIN`` that
completes before the start of frame ``t`` is used by the block that ends
with ``t``, for the wrap test and for the sign of its drift. A later write,
one in the cycle of that frame start included, is first used by the block
that ends with frame ``t + 32``. The host sees no frame number, so the
settings are best written before ``RUN`` is set, and a change during a run
takes effect within one block.

Guidance for the host
^^^^^^^^^^^^^^^^^^^^^

- ``SAMPLES_PER_BIN`` is set from the sweep that is loaded, with its sign,
  also with the hold off, because the sign sets the drift's.
- ``RECENTRE_STEP`` is a multiple of 32 samples with the sweep's sign: 96
  (12 bins) for the model's sweep, and -96 for it falling. Every block
  ends with a frame ``t mod 32`` = 31, so block ends sit where ``u mod 32
  = (31 + O) mod 32``. Only with an offset that is a multiple of 32 do
  they fall at ``u`` = 287, 319, ..., 511 in every period, which includes
  511, the last index at which a block of a rising sweep can pass, and 287,
  the first at which a block of a falling sweep can. Any other step moves
  the block ends away from these indices by up to 31 samples, and the bins
  near the margin then lose their only passing block.
- ``RECENTRE_MARGIN`` (``M``) is wide enough that ``(29 - M) x S + G <=
  225``, so that every bin short of the trigger zone has a passing block.
  At ``M`` = 4, ``S`` = 8 and ``G`` = 8 the left side is 208.
- ``WRAP_HOLD`` is set last, or together with the others before ``RUN``,
  so that no block is tested with a stale ``S`` or ``G``.

The run record "Wrap hold: model study" confirms this guidance and gives
the guard, margin and step that it chose, with the lock and ratio figures
they give.

Requests during a wrap hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^

- A block both held by the wrap test and inside a re-centring hold
  (``RECENTRING`` 1 when its outcome is decided): the re-centring hold
  wins. The block is held by it, ``WRAP_HELD`` reads 0 from ``t + 2``,
  the run of wrap-held blocks is cleared and ``BLOCK_COUNT`` does not
  change.
- A trigger in a block held by the wrap test: the re-centre happens. At the
  start of ``t + 2`` ``REPLICA_OFFSET`` takes its new value, ``RECENTRING``
  rises and ``RECENTRED`` is set, while the ratio, ``LOCK``, ``PEAK`` and
  its offset stay unchanged and ``WRAP_HELD`` reads 1.
- A write of ``WRAP_HOLD``, ``WRAP_GUARD`` or ``SAMPLES_PER_BIN`` in the
  middle of a block, or during a hold of either kind: the hold in progress
  is not changed. The new value, the sign of ``SAMPLES_PER_BIN`` included,
  is first used by the block whose last frame starts after the write
  completes. When ``WRAP_HOLD`` is cleared during a run of held blocks,
  the first block to use the new value is judged, unless it ends inside a
  re-centring hold, and either way the run is cleared.
- ``WRAP_HOLD`` set with ``RECENTRE_STEP`` at 0: blocks are held as above,
  but no re-centre brings the peak back. Once the peak has passed the last
  bin that can pass, every block fails, and every 17th is judged invalid.
  ``LOCK`` then falls within 17 blocks of the first failing block and the
  ratio holds.
- ``D_est + G`` past 225, from a large ``S`` or ``G`` or a peak beyond the
  last passing bin: the same as above. With re-centring on, the trigger
  still works in held blocks and can bring the peak back.
- ``RUN`` cleared while blocks are held: the datapath stops at the next
  frame start. Once the run's last frame is judged, up to two frames after
  the last captured frame, the run of held blocks, ``WRAP_HELD`` and
  ``BLOCK_COUNT`` keep their values and can be read. The next start of a
  run clears all three.
- ``rst_n`` while blocks are held: every wrap hold register and bit returns
  to its reset value, and the run of held blocks is cleared.
- ``bist_start`` while blocks are held: the BIST halts the datapath as
  before, and the run of held blocks, ``WRAP_HELD`` and ``BLOCK_COUNT``
  freeze until ``rst_n`` clears them.
- The 17th block in a row that fails the test: it is judged invalid as in
  the table above, so ``LOCK`` and the lock count clear, ``RESIDUAL`` reads
  0, the ratio holds and ``PEAK`` keeps its value. ``WRAP_HELD`` reads 0,
  ``BLOCK_COUNT`` steps and the run is cleared, so up to 16 more blocks can
  be held after it. Being judged, it can trigger a re-centre.
- A read of ``BLOCK_COUNT`` in the cycle in which it steps: the read
  returns the count before or after the step, whole.
- A change of the sign of ``SAMPLES_PER_BIN`` during a run: the first block
  that takes it uses the new sign for its whole drift and for its wrap
  test, so no block mixes the two signs, and its outcome follows the table
  above. A judged block whose drift turns against the ratio it holds gives
  an error near twice the time scale, which clears ``LOCK`` unless it lies
  within ``LOCK_TOLERANCE``.

Memory BIST
-----------

A rising edge on ``bist_start`` (synchronized inside) runs March C- on all ten
macros at once, both ports of the two-port macros, at the full clock. The run
takes 5,120 cycles of March C- and a few of setup and drain: ``bist_done``
rises with the ``clk`` edge 5,135 cycles after the first edge that samples
``bist_start`` high, or 5,136 where the synchronizer takes one edge more. The
datapath halts, ``RUN`` is ignored, and
the memories are left with test patterns; only ``rst_n`` restarts the datapath.
``bist_done`` rises at the end and stays high until reset; ``bist_fail`` rises
with it if any read differed. ``BIST_RESULT`` bits are: 0 to 3 history SRAMs
0 to 3, 4 replica, 5 to 8 bin state (even high, even low, odd high, odd low),
9 coefficients.

A memory command during or after the BIST still completes, and its data is
undefined until ``rst_n`` and a reload. Further rising edges of
``bist_start`` do nothing until ``rst_n``.

The BIST start is the first ``clk`` edge that samples ``bist_start`` high.
Of the frame in progress, the words computed before the BIST start may
still be sent, in channel order, and no other word is. From the BIST start
until ``rst_n`` no rate-loop register changes: ``RATIO_HIGH`` and
``RATIO_LOW``, ``LOCK`` and the ``lock`` pin, ``PEAK`` and the offset kept
with it (``PEAK_REPLICA_OFFSET``), ``RESIDUAL``, ``REPLICA_OFFSET``,
``RECENTRING``, ``RECENTRED``, ``WRAP_HELD`` and ``BLOCK_COUNT``. A frame
start within four cycles after the BIST start may still apply a result that
was due.

Resets
------

There is one reset pin. ``rst_n`` low must last at least 8 core cycles with
``clk`` running. It asserts asynchronously in the core and releases two cycles
after its rising edge. The memory enables are cleared synchronously, so a
write in progress either completes or does not happen, and the replica and
coefficients survive a reset. Every register returns to its reset value, the
datapath stops, and ``bist_done`` and ``bist_fail`` clear.

The SPI logic is held in reset while ``spi_cs_n`` is high, and a frame counts
only if the core had seen ``spi_cs_n`` high after the end of ``rst_n`` before
the frame's first rising edge of ``spi_sclk``. So a frame in progress when
``rst_n`` ends is ignored whole, never shifted. The first frame after reset
may start with a falling edge of ``spi_cs_n`` 100 ns after ``rst_n`` rises.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - func
     - 0
     - 0
     - 115.2 MHz
   * - bist
     - 0
     - 0
     - 115.2 MHz, BIST running
   * - shift
     - 1
     - 1
     - at most 25 MHz
   * - capture
     - 1
     - 0
     - at most 25 MHz

With ``test_mode`` high, the core resets follow ``rst_n`` directly and the SPI
logic is clocked by ``clk``, so every flip-flop is on one scan clock. The four
chains run from ``scan_in[i]`` to ``scan_out[i]``. Scan patterns leave the
chip in an unknown state: apply ``rst_n`` with ``test_mode`` low afterwards.

Port timing
-----------

These are the port budgets of the specification, which the constraints of
each mode state. Every port is timed with the board load of 5 pF and with its
input driven as by ``sg13g2_buf_4``. An input budget is the time after the
reference edge at which the outside world changes the input (earliest and
latest), and an output budget is the setup (latest) and hold (earliest) that
the receiver needs around the next reference edge. The core clock's ports are
counted from the mean arrival of ``clk`` at the registers, and ports of a
forwarded clock from that clock at its own pad.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - reference
     - input
     - output
   * - ``adc_sdata[7:0]``
     - func, bist
     - ``adc_bclk`` falling, at its pad
     - 0 to 3.5 ns
     -
   * - ``adc_fsync``
     - func, bist
     - ``adc_bclk`` rising, at its pad
     -
     - setup 4.3 ns, hold 0
   * - ``out_data[15:0]``, ``out_valid``, ``out_sync``
     - func, bist
     - ``out_clk`` rising, at its pad
     -
     - setup 4.3 ns, hold 0
   * - ``lock``
     - func, bist
     - ``out_clk`` rising, at its pad
     -
     - setup 4.8 ns, hold 0
   * - ``spi_mosi``, ``spi_cs_n``
     - func, bist
     - ``spi_sclk`` falling
     - 0 to 40% of the period
     -
   * - ``spi_miso``
     - func, bist
     - ``spi_sclk`` rising
     -
     - setup 40% of the period, hold 0
   * - ``rst_n``, ``bist_start``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - func, bist
     - ``clk`` at the registers
     - 0 to 2.0 ns
     -
   * - ``irq``, ``bist_done``, ``bist_fail``, ``scan_out[3:0]``, ``adc_bclk``,
       ``out_clk``
     - func, bist
     - ``clk`` at the registers
     -
     - setup 2.0 ns, hold 0
   * - every input
     - shift, capture
     - ``clk`` rising, at its pad
     - 5 to 10 ns
     -
   * - every output
     - shift, capture
     - ``clk`` rising, at its pad
     -
     - setup 5 ns, hold 0

``rst_n`` and ``bist_start`` are asynchronous. Their budget bounds only the
wire to their synchronizers, which must settle within one core period. In
shift and capture ``clk`` runs at 40 ns (25 MHz), and the tester's budgets are
12.5% and 25% of that period for the inputs and 12.5% for the outputs.
