Wrap hold: model study
======================

The reference model now carries the wrap hold of revision 1.3: the snapshot
of ``WRAP_HOLD``, ``WRAP_GUARD`` and ``SAMPLES_PER_BIN`` at the start of a
block's last frame, the wrap test on that frame's peak bin, the weak-frame
rule, the limit of 16 held blocks, ``WRAP_HELD`` and ``BLOCK_COUNT``. Before
running it we replayed the recorded drifts of release 1.2's study with the
chip's own rule, to settle the lock rule. We then drove the model with the
same physical echo as release 1.2's study at three amplitudes.

Every figure below comes from these commands, run at commit d34b058 with
the model of this record. The replay took 3.4 s, the runs 1,998 s on six
processes while the layout flow shared the machine (404 to 499 s for each run
of 1.2 million frames), and the report 23 s. The report reads the saved runs
and stops if one was made with other registers than its command line gives.
Release 1.2's recorded runs were made again first with the command of its
run record ("Re-centring: model study on a physical echo"), in 476 s, and
its report repeated that record's figures.

.. code-block:: text

   REG="--drift-scale 0x1000 --loop-gain 3 --lock-count 4 --lock-tolerance 0x0800 \
        --power-threshold 0x0010 --recentre-margin 4 --recentre-step 96 --wrap-guard 8 \
        --samples-per-bin 0x040"
   python3 model/wrap_hold_study.py $REG --replay /var/cache/drs/model_study/runs
   python3 model/wrap_hold_study.py $REG --jobs 6 --out /var/cache/drs/study13/runs
   python3 model/wrap_hold_study.py $REG --out /var/cache/drs/study13/runs --report

The echo is release 1.2's physical echo (gain 0.8 to 1.0 and its own phase
per channel, white noise of 30 LSB rms, seed 7) at 3,000, 1,000 and 500 LSB.
The moving echoes start on bin 16. A falling sweep uses a replica and echo
from 0.375 down to 0.125 cycles per sample, so the beat on bin ``n`` sits at
delay ``(-8n - O) mod 512``. ``LOCK_TOLERANCE`` 0x0800 is 488.3 ppm, which is
also the ratio's target.

Replay of release 1.2's drifts
------------------------------

The drift of a block does not depend on the ratio, and a wrap-held block
still decides the re-centring trigger, so the offsets are the same with the
hold as without it. A replay of the recorded drifts through the chip's rule
(``D_est = (|S| x n + 4) >> 3``, the guard, ``u_t`` at the start of the last
frame, the weak-frame rule and the limit of 16) is therefore exact for
``LOCK`` and the ratio. Two model runs with the hold at release 1.2's step
of 104 confirm it: their ``LOCK`` and ratio equal the replay's in every
frame.

For the drop counts above 1, ``LOCK`` stays set until that many judged
blocks in a row fail the lock test, and an invalid block counts as failing.
LOCK share is over the frames from first lock to the end of the run. For the
step 0 runs it ends at the first frame with a strong peak on a search edge,
or at the result of the last block to pass the wrap test (frame 459,266 at
+200 ppm and 509,564 at -200 ppm, guard 8).

.. list-table::
   :header-rows: 1

   * - recorded run
     - guard
     - first LOCK
     - LOCK, drop count 1
     - drops
     - LOCK, drop count 2 to 4
     - ratio within 488 ppm
     - worst ratio error
   * - +200 ppm, step 104
     - 4 / 8 / 12
     - 961
     - 99.96% / 99.96% / 100%
     - 1 / 1 / 0
     - 100%
     - 100%
     - 330 / 330 / 333 ppm
   * - -200 ppm, step 104
     - 4 / 8 / 12
     - 961
     - 99.55% / 99.55% / 99.79%
     - 10 / 10 / 5
     - 100%
     - 100%
     - 335 / 335 / 363 ppm
   * - +200 ppm, step 0
     - 4 / 8 / 12
     - 961
     - 100%
     - 0
     - 100%
     - 100%
     - 277 / 277 / 310 ppm
   * - -200 ppm, step 0
     - 4 / 8 / 12
     - 961
     - 98.89% / 98.89% / 99.18%
     - 12 / 12 / 9
     - 100%
     - 100%
     - 262 / 262 / 328 ppm

With re-centring at guard 8, no drop falls within 384 frames of a new offset
(the 288-frame hold and the three blocks after it). Every drop comes from a
valid free block whose error lies just past the tolerance, by 2 to 30 ppm:

.. code-block:: text

   run             LOCK falls  peak bin  u    error (ppm)   re-centres (hold start)
   recentre_plus       925281      13   399      -496.5     294113, 813889
   recentre_minus       48033      15   415      +498.5     349857, 869953
   recentre_minus      205249      11   447      -516.4
   recentre_minus      205761      11   447      -492.1
   recentre_minus      242625      10   447      -510.1
   recentre_minus      243649      10   447      -518.6
   recentre_minus      244673      10   447      -502.6
   recentre_minus      286209       9   511      +512.8
   recentre_minus      685345      12   391      +504.3
   recentre_minus      844609       8   423      -498.2
   recentre_minus     1046241      16   431      +490.2

The 1.2 million frames held 30,811 and 29,330 blocks and judged 6,672 and
8,153. No block was held for a weak frame and none reached the limit. We
confirm the figures of the earlier scratch replay (99.96% with 1 drop and
99.55% with 10 drops, ratio 100% within 488 ppm). LOCK stays above 95% at
both signs of 200 ppm, so by the plan's lock rule release 1.3 adds no
``LOCK_DROP_COUNT`` and keeps release 1.2's lock rule.

One recorded run already shows the limit of that evidence. The static echo
on bin 5.3 (delay 42.4) at step 0 holds LOCK for only 45.4% of its frames,
with 40 drops at ``u`` 383 and 447 and errors of +489 to +566 and -491 to
-509 ppm. A drop count of 2 would hold it at 100%. The study below finds the
same mechanism much larger at lower amplitudes.

Study with the hold
-------------------

Registers, stated on the command line:

.. list-table::
   :header-rows: 1

   * - register
     - value
     - note
   * - ``DRIFT_SCALE``
     - 0x1000
     - physical echo
   * - ``LOOP_GAIN``, ``LOCK_COUNT``, ``POWER_THRESHOLD``
     - 3, 4, 0x0010
     - reset values
   * - ``LOCK_TOLERANCE``
     - 0x0800
     - 488.3 ppm
   * - ``RECENTRE_MARGIN``
     - 4
     - ``(29 - 4) x 8 + 8 = 208 <= 225``
   * - ``RECENTRE_STEP``
     - 96 (0x060), -96 (0x1A0) for the falling sweep
     - 12 bins, a multiple of 32 samples
   * - ``WRAP_HOLD``
     - 1
     - 0 in the hold-off runs
   * - ``WRAP_GUARD``
     - 8
     -
   * - ``SAMPLES_PER_BIN``
     - 0x040 (+8), 0x1C0 (-8) for the falling sweep
     -

In every run with the hold, the model's held, judged and 17th blocks agree
with the rule recomputed from its own peaks, block for block, and
``BLOCK_COUNT`` ends at the number of judged blocks. With an echo present no
block reached the limit and no judged block was invalid. At 500 LSB up to
1,356 blocks a run were held for a weak last frame, which release 1.2 would
have judged invalid. Every approach to a margin was re-centred, and nearly
every trigger block was itself wrap-held.

Moving echoes (first LOCK target 24,000 frames, LOCK and ratio targets 95%
of the frames after first lock; no run reached a clamp):

.. list-table::
   :header-rows: 1

   * - run
     - re-centres
     - first LOCK
     - LOCK
     - drops (at a re-centre)
     - ratio within 488 ppm
     - mean ratio
     - result
   * - rising +200, 3,000 LSB
     - 2
     - 961
     - 99.96%
     - 1 (0)
     - 100%
     - +224.7 ppm
     - pass
   * - rising -200, 3,000 LSB
     - 2
     - 961
     - 99.39%
     - 15 (0)
     - 100%
     - -219.7 ppm
     - pass
   * - rising +1,000, 3,000 LSB
     - 6
     - 2,049
     - 100%
     - 0
     - 100%
     - +1,010.5 ppm
     - pass
   * - rising -1,000, 3,000 LSB
     - 5
     - 2,049
     - 100%
     - 0
     - 100%
     - -1,009.2 ppm
     - pass
   * - falling +200, 3,000 LSB
     - 2
     - 801
     - 99.02%
     - 24 (0)
     - 96.57%
     - -178.2 ppm
     - miss, ratio of the wrong sign
   * - falling -200, 3,000 LSB
     - 2
     - 801
     - 99.62%
     - 5 (0)
     - 89.09%
     - +173.9 ppm
     - miss, ratio
   * - rising +200, 1,000 LSB
     - 2
     - 961
     - 47.37%
     - 104 (2)
     - 86.11%
     - +261.7 ppm
     - miss, LOCK, drops, ratio
   * - rising -200, 1,000 LSB
     - 2
     - 961
     - 28.87%
     - 245 (0)
     - 90.50%
     - -254.2 ppm
     - miss, LOCK, ratio
   * - rising +1,000, 1,000 LSB
     - 5
     - 2,561
     - 97.64%
     - 22 (0)
     - 100%
     - +1,033.7 ppm
     - pass
   * - rising -1,000, 1,000 LSB
     - 5
     - 2,561
     - 89.42%
     - 87 (0)
     - 100%
     - -1,026.7 ppm
     - miss, LOCK
   * - falling +200, 1,000 LSB
     - 2
     - 801
     - 32.78%
     - 235 (0)
     - 63.15%
     - -142.3 ppm
     - miss, LOCK, ratio
   * - falling -200, 1,000 LSB
     - 2
     - 801
     - 45.08%
     - 109 (0)
     - 62.54%
     - +135.7 ppm
     - miss, LOCK, ratio
   * - rising +200, 500 LSB
     - 2
     - 961
     - 18.23%
     - 77 (2)
     - 54.64%
     - +297.8 ppm
     - miss, LOCK, drops, ratio
   * - rising -200, 500 LSB
     - 2
     - 993
     - 6.84%
     - 93 (0)
     - 70.55%
     - -293.5 ppm
     - miss, LOCK, ratio
   * - rising +1,000, 500 LSB
     - 5
     - 4,609
     - 48.50%
     - 151 (3)
     - 98.02%
     - +1,072.2 ppm
     - miss, LOCK, drops
   * - rising -1,000, 500 LSB
     - 5
     - 2,561
     - 28.33%
     - 196 (0)
     - 97.49%
     - -1,051.9 ppm
     - miss, LOCK
   * - falling +200, 500 LSB
     - 2
     - 801
     - 7.67%
     - 85 (0)
     - 48.79%
     - -104.6 ppm
     - miss, LOCK, ratio
   * - falling -200, 500 LSB
     - 2
     - 801
     - 18.44%
     - 86 (0)
     - 48.42%
     - +99.7 ppm
     - miss, LOCK, ratio

Static echoes (target: lock, and the ratio within 488 ppm of 1 in 95% of
the frames after first lock). The echoes at 58 and 194 samples are
re-centred once, by +96 to delay 154 and by -96 to delay 98. A step of 96
leaves the delay's remainder modulo 4 as it was, so both stay half-turn
cases.

.. list-table::
   :header-rows: 1

   * - delay, step
     - 3,000 LSB: first LOCK, LOCK, ratio
     - 1,000 LSB
     - 500 LSB
   * - 58, 96
     - 449, 10.08% (miss), 100%
     - 449, 3.00% (miss), 100%
     - 449, 2.21% (miss), 95.18%
   * - 130, 96
     - 961, 17.94% (miss), 100%
     - 961, 2.38% (miss), 100%
     - 1,025, 0.69% (miss), 11.06% (miss)
   * - 194, 96
     - 1,089, 100%, 100%
     - 1,569, 6.45% (miss), 100%
     - 2,049, 3.33% (miss), 100%
   * - 48 (bin 6), 0
     - 449, 100%, 100%
     - 449, 100%, 100%
     - 449, 99.31%, 100%
   * - 200 (bin 25), 0
     - 2,049, 100%, 100%
     - 2,049, 100%, 100%
     - 2,049, 100%, 100%

Echo end. A static echo at delay 128 was stopped, leaving the noise, at
eight points 64 frames apart over one sweep period, from a locked state each
time. LOCK fell 129 to 673 frames after the stop (target 1,024) at every
amplitude. Six of the eight falls came from the 17th held block and two
from a judged block whose windows were emptying. All three amplitudes pass.

±10,000 ppm (no target) re-centred 6 or 7 times in 64,000 frames with the
ratio within 488 ppm in 97.6% to 100% of the frames, and held LOCK for only
1.8% to 6.4%, as release 1.2's replay already showed for the free blocks at
that time scale.

Hold off
--------

With ``WRAP_HOLD`` 0 and release 1.2's study registers (step 104,
``LOCK_TOLERANCE`` 0x0100) every per-frame array and block row of the ±200
ppm runs at 3,000 LSB equals release 1.2's recorded runs, so its misses are
repeated exactly. LOCK was held for 160 frames at +200 ppm and never at
-200 ppm, and the ratio reached the clamp. With the hold off and the study's
own registers:

.. list-table::
   :header-rows: 1

   * - run
     - first LOCK
     - LOCK
     - drops
     - ratio within 488 ppm
     - frames at a clamp
   * - +200 ppm, hold off
     - 449
     - 4.11%
     - 493
     - 25.44%
     - 20,896
   * - +200 ppm, hold on
     - 961
     - 99.96%
     - 1
     - 100%
     - 0
   * - -200 ppm, hold off
     - 417
     - 6.56%
     - 873
     - 32.83%
     - 13,280
   * - -200 ppm, hold on
     - 961
     - 99.39%
     - 15
     - 100%
     - 0

Misses and their causes
-----------------------

Remainder error of the bins. Every LOCK miss at 1,000 and 500 LSB, the
static misses and the drops counted at a re-centre share one cause. The
sliding DFT truncates each update toward zero, and the bins keep a small
residue of that truncation, which fades over about 4,096 frames. When the
delay is not a multiple of 4 samples the beat's phase steps from one sweep
period to the next, the residue no longer adds in phase, and each free block
end ``u`` reads its own steady error. The residue is a fixed number of LSBs,
so the error grows as the echo weakens. With a static echo, no noise and the
loop off (the report's free-block table):

.. code-block:: text

   amplitude  delay  sliding DFT step   u = 447    u = 479    u = 511  (ppm)
   3000       130    model              -342.2     +308.6     +367.0
   1000       130    model              -919.3     +882.6    +1004.7
    500       130    model             -1628.6    +1566.9    +1801.5
    500       130    rounded to nearest   +62.8      +8.5      -22.5
    500       128    model                -48.3     -16.1      +26.0

The ratio settles at the mean of these errors, so the lock test sees their
spread about it. At 3,000 LSB and delay 130 the block at ``u`` 447 reads
about 450 ppm below the mean without noise, and the noise takes it past 488
ppm often enough that LOCK holds for 17.9%. A moving echo passes through
every remainder, so lock comes and goes. The drops counted at a re-centre (2
at +200 ppm and 1,000 LSB, 2 and 3 at 500 LSB) fall 288 or 384 frames after
the new offset, at the first or third judged block after the hold, at ``u``
479 on bin 12 with errors of -510 to -1,504 ppm. Errors of that size occur
all through those runs, and no 3,000 LSB run has such a drop, so we take
them for the same remainder error. None falls inside a hold.

No setting of the hold removes this error. Replayed on the study's own runs,
guards of 4, 8, 16 and 32 leave rising +200 ppm at 1,000 LSB between 47.4%
and 65.5% LOCK, and the ratio share falls as the guard grows. A drop count
would not reach the target either: drop counts 2, 3 and 4 give 65.9%,
88.4% and 92.8% at rising +200 ppm and 1,000 LSB, and at most 51.0% for any
±200 ppm run at 500 LSB. Drop count 2 or more brings every 3,000 LSB run to
100%. Rounding the sliding DFT step to nearest takes the error under 63 ppm
at 500 LSB, but it changes the datapath of every release, so we only state
it.

Falling sweep. A falling sweep moves the beat down as the delay grows, so
the block drift has the opposite sign for the same time scale (the
Doppler half of the drift turns with it). ``DRIFT_SCALE`` is unsigned and
nothing else in the loop takes the sweep's sign, so the loop settles at
``1 - s``. The mean ratio is -178.2 ppm at +200 ppm and +173.9 ppm at -200
ppm. At +200 ppm the ratio target is met by the figure only, because 400
ppm lies inside 488 ppm, and at ±1,000 ppm the error would be 2,000 ppm. The
wrap test itself works for the falling sweep. LOCK is 99.02% and 99.62% at
3,000 LSB, and the model agrees with the rule block for block. A signed
drift scale, or a drift negated when ``SAMPLES_PER_BIN`` is negative, would
be needed, which is a change of the function.

Host guidance
-------------

With the hold on, the study supports these settings for the model's sweep:

- ``SAMPLES_PER_BIN`` is ``1 / (256 x sweep rate)`` in eighths of a
  sample, with the sweep's sign: 0x040 (+8) for the rising sweep and 0x1C0
  (-8) for the falling one. The falling sweep's ratio still needs the sign
  fix above.
- ``WRAP_GUARD`` 8. With ``S`` of 8 and an offset that is a multiple of
  8, block ends sit at ``u`` = 7 modulo 8 and ``286 + 8n`` at 6 modulo 8,
  so every guard from 2 to 9 makes the same decisions, and guards 4 and 8
  gave identical runs. A guard of 8 therefore costs no judged block against
  a guard of 2, and it covers the rounding of ``n`` and the Doppler shift
  at 1,000 ppm, where both 3,000 LSB runs kept LOCK for 100%. Guard 12 gave
  99.79% against 99.55% in the -200 ppm replay, with fewer judged blocks.
- ``RECENTRE_MARGIN`` 4, with ``(29 - M) x |S| + G <= 225`` (208). Every
  approach to a margin was re-centred at peak bin 25 or 6, and no drop fell
  inside a hold.
- ``RECENTRE_STEP`` 96, a multiple of 32 samples (12 bins), and -96 for a
  falling sweep. Over two re-centres at ±200 ppm and 3,000 LSB a step of
  96 gave LOCK of 99.96% and 99.39%, and a step of 104 99.96% and 99.55%.

Not covered
-----------

- More than two re-centres at step 104, where a step that is not a multiple
  of 32 is expected to leave no passing block near the upper margin for a
  long time. The runs do not separate the steps of 96 and 104.
- A falling sweep at ±1,000 ppm, and the echo end of a moving echo.
- Writes of the new registers during a run, ``RUN`` and ``rst_n`` with
  blocks held, and the RTL. The bench case covers them.
- One noise level and one seed.
