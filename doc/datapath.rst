Tracking datapath
=================

The tracking datapath turns the raw channel samples into one resampling ratio.
The dechirp unit multiplies each entering and leaving sample by the chirp
replica, the sliding-DFT lane keeps 32 damped beat-frequency bins per channel,
and the rate loop finds the power peak, measures its drift over 32-frame blocks
and filters that into the ratio. The rate loop also moves the replica index
to keep the peak away from the search edges, and holds the blocks whose
windows see the sweep wrap. The polyphase bank then uses the ratio as the
interface specification, section Output word, describes.

The reference model (``model/drs_model.py``) is the arithmetic specification.
Every rounding and word length below is taken from it, and the RTL of
``drs_dechirp``, ``drs_sliding_dft`` and ``drs_rate_loop`` matches it bit for
bit. Frame ``t`` counts frames from the first frame of a run, so ``t mod 512``
is the timebase's ``frame_index``.

Dechirp
-------

Each frame, the replica SRAM is read twice, shortly after the frame start.
Both addresses carry a 9-bit offset, which re-centring moves (section
Re-centring):

.. code-block:: text

   entering   r[(t + O_enter) mod 512]
   leaving    r[((t + O_leave) mod 512) xor 256]

The leaving address is ``(t - 256 + O_leave) mod 512``, which is the same
sum with bit 8 inverted, so one 9-bit adder serves both reads. It adds
``O_enter`` for the entering read and ``O_leave`` for the leaving one, and
its sum is registered ahead of the SRAM wrapper's input flip-flops, off the
critical path. With both offsets at 0 the reads are ``r[t mod 512]`` and
``r[(t - 256) mod 512]``. A replica word holds I in
bits 31:16 and Q in bits 15:0, both Q1.15.

The leaving word is damped once per frame on the same multiplier pair:

.. code-block:: text

   G          = round(rho^256 * 2^16) = 61565          (Q0.16)
   r_damped   = (r_leaving * G + 2^15) >> 16           (I and Q)
   y_new      = (x[t] * r_new + 2^14) >> 15
   y_leaving  = (x[t-256] * r_damped + 2^14) >> 15
   d          = y_new - y_leaving                      (18 bits, I and Q)

All shifts are arithmetic, so each rounding is half up. ``x[t-256]`` is 0 for
the first 256 frames of a run. One complex-by-real multiplier pair does all 16
products of a slot, two cycles per channel, and ``d`` leaves six cycles after
the pair is accepted.

Sliding DFT
-----------

One bin is updated per cycle:

.. code-block:: text

   u   = S_k + d                                        (25 bits)
   v   = u * W_k                                        (exact, I and Q)
   S_k <- sat24(floor(v / 2^22) + v[21])
   W_k = rho * exp(j 2 pi k / 256),  k = 0..31,  Q1.22 in 24 bits

The table holds each component of ``W_k`` rounded to nearest. Each
component of the update is rounded to nearest, and a tie goes toward plus
infinity (half up): ``floor(v / 2^22) + v[21]`` is
``floor((v + 2^21) / 2^22)``. The rounding bit is added after the product,
in the saturation stage, so the partial-product stages of the rotator's
multipliers are unchanged. In exact arithmetic the leaving term cancels the
entering one 256 frames later, so ``S_k`` is a DFT over the last 256
samples with the window ``rho^m``.

We chose ``rho = 1 - 2^-12`` and rounding to nearest. Releases up to 1.3
truncated each component toward zero, because truncation never grows a
component and so cannot hold a limit cycle. It leaves each bin a residue of
a fixed number of LSBs, however, which fades over about ``1 / (1 - rho)`` =
4,096 frames. When the delay is off a multiple of 4 samples, the beat's
phase steps from one sweep period to the next, the residue no longer adds
in phase, and each block end reads its own steady error. The residue does
not scale with the echo, so the error grows as the echo weakens. Release
1.3's study (run record "Wrap hold: model study") measured the cost:

- ``LOCK`` held for 28.9% to 97.6% of the frames after first lock at
  1,000 LSB, and for 6.8% to 48.5% at 500 LSB,
- static echoes at delays off a multiple of 4 samples held ``LOCK`` for
  under 18% of their frames,
- in the study's free-block table, rounding the update to nearest took the
  error of a static echo at delay 130 and 500 LSB from about 1,800 ppm to
  under 63 ppm.

Rounding has a dead band instead. A lone state loses ``(1 - rho) |S|`` per
update, which rounds away while it is below half an LSB, so a component up
to about ``0.5 / (1 - rho)`` = 2,048 LSB can stay after the input stops.
The round-off that a live bin carries is bounded in the same way, because
each update adds at most half an LSB a component and shrinks what is
already there by ``rho``: at most ``0.5 sqrt(2) / (1 - rho)``, about 2,900
LSB in magnitude. Only bin 0, whose twiddle ``W_0 = rho`` is real, can hold
a full dead band. The other bins rotate, so the rounding of each component
changes from one update to the next. Bin 0 enters only ``P_1``, which the
peak search skips, so it enters no searched power.

For scale, a 500 LSB echo's peak bin is near 64,000 LSB, and 30 LSB rms of
noise gives each bin about 480 LSB rms. Three neighbouring bins at the
bound on all 32 channels would give ``h`` = 32 a component and ``P`` =
65,536, exactly the reset threshold, so the bound alone does not keep a
stopped tone out of the search. The model therefore measures what the dead
band actually leaves after a tone stops. Its test records the largest state
left in any bin, with no input and no noise, and asserts that the largest
searched power ``P`` left is under a quarter of the reset threshold. The
run record "Release 2.0: loop model study" gives the measured figures.

With ``2^-12`` the window tapers to ``rho^255 = 0.94`` at its oldest sample,
which the Hann weighting tolerates. A smaller damping would taper less, but
the dead band and the time the bins take to forget a residue both grow as
``1 / (1 - rho)``. Without the ``rho^256`` factor on the leaving term, a
tone on a bin centre decays, and the model test of a 100,000-frame tone
fails.

Bin-state storage
^^^^^^^^^^^^^^^^^

Bank ``k[0]`` holds the bin, at address ``{channel, k[4:1]}``. Each bank is a
two-port 512x32 macro holding bits 23:8 of I (31:16) and Q (15:0) and a
two-port 512x16 macro holding bits 7:0 of I (15:8) and Q (7:0). Port A reads
and port B writes. The lane reads each (channel, bin) once per frame and writes
it back nine cycles later, so a read never meets a pending write of the same
word. Setting ``RUN`` clears all 512 words of both banks through port B.

Host reads of the bin state take port A of the requested bank in a cycle in
which the lane reads the other bank, which happens every other cycle during a
burst. The word is I in bits 47:24 and Q in bits 23:0.

Rate loop
---------

Bin power
^^^^^^^^^

The lane delivers the bins of a channel in order, k = 0 to 31. For k = 1 to
30 the rate loop forms the Hann-weighted bin and its power:

.. code-block:: text

   h_k = (2 S_k - S_(k-1) - S_(k+1)) >> 8               (18 bits, I and Q)
   P_k = sum over the 32 channels of h_k,I^2 + h_k,Q^2  (41 bits)

``h_k`` is ``H_k / 64`` with ``H_k = S_k/2 - (S_(k-1) + S_(k+1))/4``, rounded
down. The 30 sums circulate through a shift register, so every channel adds
into its head. For a real echo of amplitude ``A`` LSB on every channel (a beat
of ``A/2``), ``P`` at the peak is close to ``32 A^2``.

Peak and fit
^^^^^^^^^^^^

When the last channel of a frame has passed, the peak ``n`` is the first
maximum of ``P_2`` to ``P_29``. A log-parabolic fit gives its fraction:

.. code-block:: text

   l(P)    = e * 2^16 + T[i] + ((T[i+1] - T[i]) * f) >> 11      (Q6.16)
   a, b, c = l(P_(n-1)), l(P_n), l(P_(n+1))
   D       = 2 (2b - a - c)
   delta   = sign(c - a) * floor(|c - a| * 2^16 / D)           (16 restoring steps)
   q       = n * 2^16 + delta                                    (bins, Q5.16)

Here ``e`` is the position of the leading one of ``P``, ``i`` the next five
bits and ``f`` the eleven after them, and ``T[j] = round(2^16 log2(1 + j/32))``
for j = 0 to 32. ``l(0)`` is 0. Because ``b`` is the largest of the three,
``|delta|`` never exceeds half a bin.

A frame is valid when all of these hold:

- ``P_n >= POWER_THRESHOLD * 2^12``,
- ``n`` is neither 2 nor 29,
- ``D > 0``,
- ``t >= 256``, so the DFT window is full.

``delta`` is 0 in a frame that fails one of the first three. The fourth rule
keeps out the first eight blocks of a run, whose peaks narrow as the window
fills and would read as drift.

Drift and loop filter
^^^^^^^^^^^^^^^^^^^^^

Blocks are frames 32b to 32b + 31. A block is valid when every one of its
frames is valid. Its drift and the loop filter are:

.. code-block:: text

   drift = sum of q over frames 16..31 - sum of q over frames 0..15   (2^-16 bin)
   sd    = -drift if SAMPLES_PER_BIN < 0, else drift
   m     = sat32((sd * DRIFT_SCALE) >> 4)                              (2^-30)
   e     = m - (R - 2^30)            for a valid block, else 0
   R     <- clamp(R + (e >> LOOP_GAIN), RATIO_MIN, RATIO_MAX)          if LOOP_ENABLE

A falling sweep moves the beat down as the delay grows, so its drift has
the opposite sign for the same time scale. Negating it makes ``R - 1``
settle at the time scale on either sweep, while ``DRIFT_SCALE`` stays
unsigned. The drift is negated before the product and the shift floors the
result, so a drift of 10,241 at ``DRIFT_SCALE`` 3 gives ``m`` = 1,920 on a
rising sweep and -1,921 on a falling one. The drift fits in 26 bits (16
frames of at most 29.5 bins on each side), so negating it cannot overflow
its 28-bit register.

The sign is the one taken with the wrap test's snapshot at the start of the
block's last frame (section Wrap hold), whether or not ``WRAP_HOLD`` is
set, and a 0 counts as a rising sweep. A write of ``SAMPLES_PER_BIN``
therefore changes the sign from the first block whose last frame starts
after the write, for that block's whole drift.

``m`` is the time scale measured from the input alone, which does not depend
on ``R``. The filter therefore integrates the difference between the
measurement and the time scale that ``R`` already holds, and ``R - 1`` settles
at ``m``. ``RATIO_MIN`` and ``RATIO_MAX`` are ``1 -/+ 2^-6``. With
``LOOP_ENABLE`` at 0, ``R`` holds while ``RESIDUAL``, ``PEAK`` and the lock
still update.

A block counts toward lock when it is valid and ``|e| <= LOCK_TOLERANCE *
2^8``. The count saturates at 255 and clears on any other judged block.
After each judged block, ``LOCK`` is 1 exactly when that block counts and
the count is then ``LOCK_COUNT`` or more. Lock therefore drops at the first
block without a valid measurement.

The bins of frame ``t`` are complete early in frame ``t + 1``. The result of
a block that ends with frame ``t`` is computed then and applied at the frame
start of frame ``t + 2``: ``ratio``, ``locked``, ``PEAK`` and ``RESIDUAL``
change together in the cycle after that ``frame_start`` pulse and hold for the
rest of the frame. The polyphase bank steps with the ratio it sees at
``frame_start``, which is the ratio of the frame that ends. During clearing,
``ratio`` is ``RATIO_INIT``, and ``LOCK``, the lock count, ``RESIDUAL``,
``PEAK`` and the offset kept with it, ``WRAP_HELD`` and ``BLOCK_COUNT`` are
0. ``PEAK`` stays 0 until the first valid block of the run, because the
start of a run also clears the peak that the rate loop keeps for ``PEAK``.

The BIST takes the bin-state SRAMs from the reads in flight, so the bins
that reach the rate loop after its start are the BIST's. From the cycle in
which the BIST's active flag rises, three edges after the first edge that
samples ``bist_start``, until ``rst_n``, the rate loop's outputs hold: the
ratio, ``locked``, ``PEAK`` and its offset, ``RESIDUAL``, both replica
offsets, ``RECENTRING`` and the re-centre start, ``WRAP_HELD`` and
``BLOCK_COUNT``. The history likewise clears its window-read pipeline while
that flag is high, so a window whose read the BIST dropped never reaches
the MAC columns.

Re-centring
^^^^^^^^^^^

A steady time scale ``s`` keeps the beat moving. The delay of a physical echo
grows by ``s`` samples a frame, and with the model's sweep the beat moves
0.125 bin per sample of delay, so over whole sweep periods the peak moves
0.125 ``s`` bin a frame. From bin 16 the model's peak reached bin 29 after
479,437 frames at +200 ppm and bin 2 after 509,564 frames at -200 ppm (about
5 s). From there every block is invalid. The rate loop brings the peak back
by moving the replica index, as the dechirp's offsets allow (section
Dechirp).

The offsets follow these rules:

- ``O_enter`` and ``O_leave`` are 9 bits, modulo 512. Both are 0 after
  ``rst_n`` and at every start of a run, when ``RATIO_INIT`` is loaded.
- ``O_leave`` takes the value of ``O_enter`` 256 frames after ``O_enter``
  changed. Every sample then leaves with the replica word it entered with,
  and ``S_k`` stays a true sliding sum across the change.

The decision is made with the result of a block. A block that ends with
frame ``t`` triggers when all of these hold:

- ``RECENTRE_STEP`` is not 0,
- ``RECENTRING`` is 0 when the block's result is computed, so no earlier
  change is still in the window,
- ``t >= 256``, the rule that makes a frame usable,
- the peak ``n`` of frame ``t`` has ``P_n >= POWER_THRESHOLD * 2^12``,
- ``n <= 2 + M`` or ``n >= 29 - M``, with ``M`` = ``RECENTRE_MARGIN``.

Only the block's last frame counts, and the fit does not. A peak on bin 2 or
29 therefore triggers at any margin, although its block is invalid. The
step is signed, and the offset moves as follows:

.. code-block:: text

   n >= 29 - M    O_enter <- (O_enter - RECENTRE_STEP) mod 512
   n <= 2 + M     O_enter <- (O_enter + RECENTRE_STEP) mod 512

When both hold (``M`` of 14 or more), the second line wins. With the
model's sweep the beat sits at ``(delay + O_enter) / 8`` bins on the rising
sweep and at ``(-(delay + O_enter) / 8) mod 64`` bins on the falling one,
so the peak moves back toward the centre when the step has the sweep's
sign: 96 on the rising sweep and -96 on the falling one. The sign of
``SAMPLES_PER_BIN`` does not enter the step. A step of the other sign moves
the peak away from the centre, and the interface specification, section
Re-centring, gives what follows.

The triggering block has the outcome of any other block (it may be
wrap-held, section Wrap hold), and a judged result is applied at the start
of frame ``t + 2``. At that frame start ``O_enter`` takes its new value,
``RECENTRING`` rises and the sticky ``RECENTRED`` is set. At the start of
frame ``t + 258`` ``O_leave`` takes the new value and ``RECENTRING`` falls,
so it is high for exactly 256 frames.

A block whose result is computed while ``RECENTRING`` is 1 is held. It leaves
``R``, ``LOCK``, the lock count, ``PEAK``, ``RESIDUAL`` and the offset kept
with ``PEAK`` unchanged, sets no pending update and cannot trigger. Its drift
and validity restart at its end as for any block. The windows of frames
``t + 2`` to ``t + 256`` mix two offsets, and they all fall in the eight held
blocks that end with frames ``t + 32`` to ``t + 256``. The block that ends
with frame ``t + 288`` is judged again. A held block is not an invalid block,
so lock stays, and the lag and phase keep stepping with the held ratio. The
drift is measured inside each block, so no reference crosses the change.

The offset kept with ``PEAK`` is updated together with ``PEAK``, and so only
by a judged, valid block, to the ``O_enter`` of that block's last frame.

The model study of re-centring (run record "Re-centring: model study on a
physical echo") ran a physical echo on the rising sweep from bin 16 with
``DRIFT_SCALE`` 0x1000 and the other loop registers at reset, with and
without re-centring (step 104, margin 4), before the wrap hold and with the
update truncated toward zero:

.. list-table::
   :header-rows: 1

   * - time scale
     - step
     - frames
     - re-centres
     - first frame on a search edge
     - frames with ``LOCK``
     - ratio within 61 ppm of the time scale
   * - +200 ppm
     - 0
     - 600,000
     -
     - 479,437
     - 32
     - 1.8%
   * - -200 ppm
     - 0
     - 600,000
     -
     - 509,564
     - 0
     - 4.4%
   * - +200 ppm
     - 104
     - 1,200,000
     - 2, upper side
     - none
     - 160
     - 3.4%
   * - -200 ppm
     - 104
     - 1,200,000
     - 2, lower side
     - none
     - 0
     - 4.2%
   * - +10,000 ppm
     - 104
     - 64,000
     - 6 in a row, upper side
     - none
     - 0
     - 0.1%
   * - -10,000 ppm
     - 104
     - 64,000
     - 6 in a row, lower side
     - none
     - 0
     - 0.0%

The ratio column counts the frames from 2,048 on, without those on an edge
bin, the holds and the 2,048 frames after each hold. Every approach to an edge
was re-centred, 16 of 16. Each moved the peak 13 bins, and it landed on bins
10 to 12 or 19 to 20, at least 4 bins from the opposite margin. Lock and the
ratio were no better with re-centring than without it, because of the sweep
wrap (section Wrap hold).

Wrap hold
^^^^^^^^^

A physical echo's received sweep restarts ``D = (d + O_enter) mod 512``
frames before the replica does. Frames whose entering replica index
``u = (t + O_enter) mod 512`` lies below ``D`` dechirp the restart to a
beat about 64 bins away, so for ``D + 255`` of every 512 frames the window
holds two pieces of the beat with different phases. The fitted peak then
moves by up to about 1.5 bins, the blocks stay valid, and their drift reads
as time scales of thousands of ppm (run record "Re-centring: model study on
a physical echo"). The window of frame ``t`` holds frames ``t - 255`` to
``t``, so the 32 windows of the block that ends with frame ``t`` span
frames ``t - 286`` to ``t``, and replica indices ``u_t - 286`` to ``u_t``.
For a rising sweep the wrapped indices are 0 to ``D - 1``, and the block is
free of the wrap when ``u_t - 286 >= D``. For a falling sweep they are
``512 - D`` to 511, ending at the replica's restart, and the block is free
when ``u_t - 286 >= 0`` and ``u_t <= 511 - D``. The chip estimates ``D``
from the peak bin and holds the blocks that may not be free, with a guard
for the estimate's error.

Snapshot. At the start of the last frame of each block (``t mod 32`` = 31)
the rate loop takes:

- ``hold_enable = WRAP_HOLD``,
- ``magnitude = |S|``, with ``S`` = ``SAMPLES_PER_BIN`` signed (9 bits, 0
  to 256 in 1/8 sample),
- ``falling = S < 0``, which also sets the sign of the block's drift
  (section Drift and loop filter),
- the limit, from ``u_t = (t + O_enter) mod 512`` and ``G`` =
  ``WRAP_GUARD``:

.. code-block:: text

   S >= 0                  limit = u_t - 286 - G
   S < 0, u_t >= 286       limit = 511 - G - u_t
   S < 0, u_t < 286        limit = -1

A write that completes before that frame start is used by the block that
ends with ``t``, and a later one by the block that ends with ``t + 32``.

Test. In frame ``t + 1``, in the fit of the block's last frame and beside
the re-centring decision, with ``n`` the peak bin of frame ``t`` (2 to 29,
the ``n`` of the trigger, whether or not the fit is valid):

.. code-block:: text

   D_est     = (magnitude * n + 4) >> 3                  (whole samples)
   free      = D_est <= limit
   weak      = P_n < POWER_THRESHOLD * 2^12
   wrap_fail = hold_enable and t >= 287 and (not free or weak)

With ``S`` = +8 a block is free when ``u_t >= 286 + 8n + G``, and with
``S`` = -8 when ``286 <= u_t <= 511 - 8n - G``. The limit is never above
225, so no block is free once ``D_est + G`` is past 225. The condition
``t >= 287`` is the trigger's ``t >= 256`` at a block end, so the first
eight blocks of a run are judged without the test. They are invalid, and
when ``LOOP_ENABLE`` is set the first of them still clamps an out-of-range
``RATIO_INIT``.

Hold. A run count ``H`` (0 to 16) counts the blocks held by the wrap test
in a row. Each block end takes the first of these that applies:

1. The block's result is computed while ``RECENTRING`` is 1: it is held by
   the re-centring hold (section Re-centring). ``H`` is cleared and
   ``WRAP_HELD`` set to 0.
2. ``wrap_fail`` and ``H < 16``: the block is wrap-held. ``R``, ``LOCK``,
   the lock count, ``RESIDUAL``, ``PEAK`` and the offset kept with it stay
   as they are, no pending update is set, and the block is not invalid.
   ``H`` steps and ``WRAP_HELD`` is set to 1. The re-centring trigger is
   decided for the block exactly as for a judged block, and a re-centre
   that it triggers moves the offset at the start of ``t + 2``.
3. ``wrap_fail`` and ``H`` = 16: the block is judged invalid (``e`` = 0,
   lock and the count clear, ``RESIDUAL`` 0, ``R`` clamped and so held,
   ``PEAK`` unchanged). ``H`` and ``WRAP_HELD`` are cleared.
4. Any other block is judged (section Drift and loop filter). ``H`` and
   ``WRAP_HELD`` are cleared.

``BLOCK_COUNT`` steps with every judged block (cases 3 and 4), modulo
65,536. ``WRAP_HELD`` and ``BLOCK_COUNT`` change at the start of frame
``t + 2``, in the cycle in which a judged block's ``R``, ``LOCK`` and
``PEAK`` change. ``H``, ``WRAP_HELD`` and ``BLOCK_COUNT`` are cleared by
``rst_n`` and by every start of a run (``clearing``), keep their values
while ``RUN`` is 0 once the run's last frame is judged, and freeze under the BIST until ``rst_n``. With
``WRAP_HOLD`` at 0 no block fails, ``WRAP_HELD`` stays 0, and every block
that ends outside a re-centring hold is judged. The sign of ``S`` still
sets the sign of the drift.

The weak-frame rule comes from the wrap's effect on power. A split window
keeps as little as 3% of the peak's power at bin 16 and 0.04% near the upper
edge (bin 25), so a 500 LSB echo falls below ``POWER_THRESHOLD`` in some of
the wrapped frames. A block that ends on such a frame would be judged
invalid and clear lock, and with only one or two passing blocks a period at
bins 20 to 24 a ``LOCK_COUNT`` of 4 would never be reached. Held instead, it
leaves lock alone. A free window holds the whole beat, so a weak free
block means that the echo is lost or too weak to track.

The signed ``S`` serves a falling sweep. There the segment outside the
search ends at the replica's restart (indices 384 to 511 for a beat on bin
16), and the rising rule would pass the blocks ending at 447, 479 and 511,
whose windows hold it, and hold the free ones that end at 287 to 383.

The limit of 16 is one sweep period of blocks. With an offset that is a
multiple of 32 a block ends at ``u`` = 511 (and at 287 for a falling sweep)
in every period, so a present echo with ``D_est + G <= 225`` passes at least
once every 16 blocks and never reaches the limit. Without it, a lost echo,
or a peak past the last passing bin with the step at 0, would hold every
block and keep ``LOCK`` on a frozen ratio for as long as it lasted. With
the hold off, lock drops at the first invalid block instead. With the limit,
``LOCK`` falls at the 17th failing block and the ratio holds. The blocks of
a re-centring hold clear ``H``, so a re-centre never drops lock with the
echo present.

Sizes. ``|S|`` is 9 bits (0 to 256), and ``|S| * n + 4`` is at most 7,428,
13 bits, so ``D_est`` is 10 bits (0 to 928). The limit lies between -541 and
225. It is formed once, at the snapshot, from ``u_t``, ``G`` and the sign of
``S``, and only its sign and, when it is not negative, its low 8 bits are
kept. The fit then needs one small product, a shift and one compare, off
the critical path. ``H`` is 5 bits and ``BLOCK_COUNT`` 16 bits.

The model study of release 1.3 (run record "Wrap hold: model study")
replayed the recorded drifts of the re-centring study with this rule
(integer ``D_est``, the guard, the block-end replica index, the weak-frame
rule and the limit of 16). ``LOCK`` after first lock stayed above 95% of
frames at both signs of 200 ppm with re-centring, so lock keeps the rule of
section Drift and loop filter, with no count of failing blocks. The model
study of release 2.0 (run record "Release 2.0: loop model study") runs the
physical echo with the hold on, on both sweeps, against the targets of the
specification, section Wrap hold.

Rate loop registers
-------------------

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - unit and use
   * - ``LOOP_GAIN``
     - 0x0003
     - bits 3:0, the shift ``e >> LOOP_GAIN``; the ratio follows ``m`` with a
       time constant near ``2^LOOP_GAIN`` blocks
   * - ``LOCK_TOLERANCE``
     - 0x0100
     - bits 15:0, unsigned, in units of 2^-22 of the ratio (0.238 ppm); the
       reset value is 61 ppm
   * - ``LOCK_COUNT``
     - 0x0004
     - bits 7:0, blocks inside tolerance before ``LOCK``
   * - ``POWER_THRESHOLD``
     - 0x0010
     - bits 15:0, unsigned, in units of 2^12 of ``P``; the reset value asks for
       ``P_n >= 65,536``, an echo of about 45 LSB on every channel
   * - ``DRIFT_SCALE``
     - 0x0800
     - bits 15:0, unsigned; ``m = (sd * DRIFT_SCALE) >> 4`` with ``sd`` the
       drift in the sweep's sign, so one bin of block drift is
       ``DRIFT_SCALE * 2^-18`` of time scale
   * - ``RESIDUAL``
     - 0x0000
     - ``sat16(e >> 8)``, signed, in units of 2^-22 of the ratio, from the last
       block; 0 after an invalid block
   * - ``PEAK``
     - 0x0000
     - bits 4:0 ``n`` and bits 15:8 ``sat8(delta >> 8)``, signed, in units of
       2^-8 bin, from the last frame of the last valid block; a held block
       leaves it
   * - ``RECENTRE_STEP``
     - 0x0000
     - bits 8:0, two's complement, in samples of sweep index; the change of
       ``O_enter`` at a re-centre, with the sweep's sign, 0 to turn
       re-centring off
   * - ``RECENTRE_MARGIN``
     - 0x0004
     - bits 3:0, unsigned, in bins; the width of the trigger zone at each
       search edge
   * - ``REPLICA_OFFSET``
     - 0x0000
     - bits 8:0, ``O_enter``
   * - ``PEAK_REPLICA_OFFSET``
     - 0x0000
     - bits 8:0, the offset kept with ``PEAK``, copied by a read of ``PEAK``
   * - ``WRAP_HOLD``
     - 0x0000
     - bit 0, 1 turns the wrap hold on
   * - ``WRAP_GUARD``
     - 0x0008
     - bits 7:0, unsigned, in samples of sweep index; ``G`` of the wrap
       test
   * - ``SAMPLES_PER_BIN``
     - 0x0040
     - bits 8:0, two's complement Q5.3, in 1/8 sample of delay per bin of
       beat; ``S`` of the wrap test, ``1 / (256 a)`` for a sweep whose
       frequency changes by ``a`` cycles per sample each sample, negative
       for a falling sweep; its sign also sets the sign of the drift
   * - ``BLOCK_COUNT``
     - 0x0000
     - bits 15:0, judged blocks since the start of the run, modulo 65,536

``DRIFT_SCALE`` depends on how far the beat moves per frame for a given time
scale, which the sweep sets. For a peak that moves ``kappa`` bins per frame
per unit of time scale, the block drift is ``256 kappa`` bins per unit, and
``DRIFT_SCALE = 1024 / kappa``. The reset value is for ``kappa = 0.5``, which
a sweep across the whole sample rate in 512 samples gives from the delay change
alone. An upward drift raises the ratio on a rising sweep, and a downward
drift raises it on a falling one.

A physical echo of the model's sweep moves ``kappa = 0.25`` bin a frame per
unit of time scale inside a sweep period, half from its growing delay and
half from the Doppler shift of the sweep, and the Doppler half falls back
when the received sweep restarts. The block drift sees the movement inside
the period, so such an echo needs ``DRIFT_SCALE`` = 0x1000. The model
measures 0.992 and 1.003 of the time scale with it at +10,000 and -10,000 ppm
in windows free of the sweep wrap (run record "Re-centring: model study on a
physical echo").

``POWER_THRESHOLD`` must sit above the noise peak. The model's noise-only
runs give a largest peak ``P`` of about 850 for white noise of 30 LSB rms on
every channel, 10,000 for 100 LSB and 92,000 for 300 LSB. The last one passes
the reset threshold and walks the ratio by 0.8% in 600 frames.

Word lengths
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample ``x``
     - 16 bits, signed
   * - replica ``r``, damped replica
     - Q1.15
   * - damping ``G``
     - Q0.16, unsigned
   * - difference ``d``
     - 18 bits, signed, I and Q
   * - twiddle ``W_k``
     - Q1.22 in 24 bits
   * - bin state ``S_k``
     - 24 bits, signed, I and Q
   * - Hann bin ``h_k``
     - 18 bits, signed
   * - power sum ``P_k``
     - 41 bits, unsigned
   * - ``l(P)``
     - Q6.16, unsigned
   * - peak position ``q``
     - Q5.16
   * - block drift
     - 28 bits, signed, 2^-16 bin
   * - measured time scale ``m``
     - 32 bits, signed, 2^-30
   * - error ``e``
     - 34 bits, signed, 2^-30
   * - ratio ``R``
     - Q2.30, unsigned
   * - ``|SAMPLES_PER_BIN|``
     - 9 bits, unsigned, 1/8 sample
   * - estimated delay ``D_est``
     - 10 bits, unsigned, samples
   * - wrap limit
     - a sign and 8 bits, samples

Unit links
----------

.. list-table::
   :header-rows: 1

   * - link
     - signals
     - rule
   * - history to dechirp
     - ``pair_valid``, ``pair_ready``, ``pair_channel``, ``pair_new``,
       ``pair_leaving``
     - the dechirp accepts a pair every other cycle, not in frame cycles 1 to 6
       (replica reads and damping), and only while ``diff_ready`` is high
   * - dechirp to sliding DFT
     - ``diff_valid``, ``diff_ready``, ``diff_channel``, ``diff_i``, ``diff_q``
     - ``diff_ready`` is high while at most five differences wait, which leaves
       room for the three the dechirp may still deliver; the queue holds eight
   * - sliding DFT to rate loop
     - ``bin_valid``, ``bin_channel``, ``bin_index``, ``bin_i``, ``bin_q``
     - the 32 bins of a channel in order, one per cycle, ten cycles after the
       lane takes the difference; no handshake

The lane starts a channel as soon as its difference waits and runs its 32
bins back to back, so a slot takes 256 cycles and the lane is idle for 176
cycles of each frame. The rate loop counts channels, not slots, so it needs
only that every channel of a frame passes before the next frame's first.

Limitations
-----------

- A physical echo is tracked only with ``WRAP_HOLD`` set. With it at 0 the
  blocks that see the sweep wrap drive the ratio to its clamp, and the
  re-centring study held ``LOCK`` for 160 frames of 1.2 million at +200
  ppm (section Re-centring). With the hold on, the loop judges only the
  blocks that pass the wrap test (section Wrap hold). The run record
  "Release 2.0: loop model study" gives lock and the ratio against their
  targets on both sweeps at 3,000, 1,000 and 500 LSB.
- With the hold on, the loop updates only with the passing blocks: six a
  sweep period at bin 6, three at bin 16 and one at bin 25, with the
  model's sweep, a guard of 8 and an offset that is a multiple of 32. Its
  time constant of about ``2^LOOP_GAIN`` judged blocks is then up to 16
  times longer in frames than with every block judged. ``BLOCK_COUNT``
  shows the rate.
- The chip does not check that ``RECENTRE_STEP`` has the sign of
  ``SAMPLES_PER_BIN``. A step of the wrong sign moves the peak away from
  the centre, and with the model's step of 96 out of the search, at the
  first re-centre (interface specification, section Re-centring).
- A signal that starts during a run fills the window over 256 frames. Its first
  blocks read the narrowing peak as drift, unless they stay below
  ``POWER_THRESHOLD``.
- The drift gain of the Hann and log-parabolic fit varies across the bin.
  Release 1.3's model gave a mean gain of 1.08, 0.98 and 0.90 for beats at
  offsets 0, 0.25 and 0.5 bin, and the model test holds it within 0.8 to
  1.1, so the settled ratio carries that error of the time scale.
- Block-to-block scatter of the drift is about 10% of a 200 ppm time scale in
  the model's workload, so ``LOCK_TOLERANCE`` below about 30 ppm can drop lock
  at that scale.

Model and vectors
-----------------

The model runs with NumPy. ``python3 -m pytest model`` runs its tests, and
``python3 model/make_vectors.py`` rewrites the vector files in
``tests/cases``, which that folder's README describes. Every vector comes
from the model of release 2.0. ``make model-study`` runs the model study of
release 2.0 (``model/loop_study.py``), whose run record gives its commands.
The studies of re-centring and of the wrap hold are in the release 1.3
basis commit (7e0c3e1) with their run records.

.. list-table:: Model tests
   :header-rows: 1

   * - test
     - result
   * - steady tone on bin 5 for 100,000 frames, at 3,000 and 500 LSB
     - bin power within 1% of the ideal from frame 20,000 on, with no trend
   * - full-scale tone on every channel, on bins 2, 16 and 29
     - no bin state reaches the rail
   * - tone stopped (3,000 LSB on bins 16.25 and 5, full scale on bin 13.3),
       then 8,192 frames of no input and no noise
     - largest state left and largest searched power printed; that power
       under a quarter of the reset threshold from the 4,096th quiet frame
       on
   * - lone state, no input, 20,000 updates
     - within 2,048 LSB a component rounded to nearest, 0 when truncated
   * - update with ``W`` = 1/2, so every odd ``u`` is a tie
     - -3, -1, 1, 3 give -1, 0, 1, 2 (half up)
   * - drift gain at offsets 0, 0.25, 0.5 bin
     - mean gain within 0.8 to 1.1
   * - ratio exactly 1.0
     - lag and phase stand still for 5,000 frames
   * - ratio 1 + 2^-10
     - phase index rises every 8 frames, lag falls at frames 1,024 and 2,048
   * - all-zero input, and noise of 100 LSB rms
     - ratio stays at its start value, no lock
   * - beat on bin 2 or 29
     - every block invalid, residual 0
   * - beat at 13.3 bins with 200 ppm, ``LOOP_GAIN`` 1
     - ratio settles within 15% of 1 + 200 ppm and locks
   * - block drift 10,241 at ``DRIFT_SCALE`` 3
     - ``m`` = 1,920 with ``SAMPLES_PER_BIN`` 0x040 or 0, -1,921 with 0x1C0
   * - a rising peak track at ``SAMPLES_PER_BIN`` 0x040, and its mirror at
       0x1C0
     - both settle at the same ratio, above 1
   * - ``SAMPLES_PER_BIN`` written just before and just after the start of
       a block's last frame
     - the new sign is used by that block, or first by the next
   * - vectors regenerated
     - equal byte for byte to the committed ones
   * - physical echo with a delay of 100, 101 and 104 samples
     - peak within 0.02 bin of ``delay / 8``
   * - physical echo on bin 25.5 at +200 ppm, step 104
     - triggers with the block ending frame 287 only, ``O_enter`` 408 from
       frame 289, ``O_leave`` 408 from frame 545, ``RECENTRING`` in frames
       289 to 544, blocks ending 319 to 543 held, and the first judged block
       with its peak on bin 12 or 13 and its offset 408
   * - peak on bin 2 from the start
     - triggers with the block ending frame 287, ``O_enter`` 104
   * - margin 15 with the peak in both zones
     - the lower side wins
   * - noise of 100 LSB rms, margin 15
     - no trigger, since no peak is strong
   * - bins of the lower re-centring and the wrap hold scenarios, and the
       lower one with the leaving read on ``O_enter``
     - equal to ``recentre_lower_bins.hex`` and ``wrap_hold_bins.hex``, and
       every word of the lower one changes with the fault
   * - each offset bit held at 0 in turn
     - every bin word of a scenario whose offset has that bit set changes
