Release 2.0: loop model study
=============================

The reference model of release 2.0 rounds the sliding-DFT update to
nearest, half up (``S <- sat24(floor((u x W + 2^21) / 2^22))``), and negates
a block's drift before the loop filter when ``SAMPLES_PER_BIN`` is negative.
The sign is taken with the wrap test's snapshot at the start of a block's
last frame, whatever ``WRAP_HOLD`` is, and the measured time scale is
``sat32((-drift x DRIFT_SCALE) >> 4)`` with a floor shift. Both changes can be
switched off, which gives release 1.3's model from the same code, so every
figure below is set beside release 1.3's.

Lock rule: ``LOCK_DROP_COUNT`` is not needed. The 16 runs at ±200 ppm (rising
and falling sweep, 3,000, 1,000 and 500 LSB, and 1,000 LSB with a second
noise seed) hold ``LOCK`` for 99.64% to 100% of the frames after first lock,
against the 95% of the test. The lowest is the rising sweep at -200 ppm and
500 LSB (6 drops). Release 1.3 read 6.84% on that run and 27.06% to 48.43% at
1,000 LSB with the second seed. A drop count of 2, replayed on the same
runs by the report, would take every one of them to 100%.

Every target of the study is met on both sweeps. The one outcome that
differs from the interface specification is the case where the signs of
``SAMPLES_PER_BIN`` and ``RECENTRE_STEP`` disagree, at 3,000 LSB (see
"Misses and causes").

Model and runs
--------------

.. list-table::
   :header-rows: 1

   * - model option
     - release 2.0
     - release 1.3
   * - ``rounding`` of the sliding-DFT update
     - ``nearest`` (default)
     - ``zero``, truncation toward zero
   * - ``sweep_sign``, drift negated for a negative ``SAMPLES_PER_BIN``
     - on (default)
     - off

The model carries no register map, so ``REVISION`` has no model
counterpart. The study script, ``model/loop_study.py``, takes every loop
register on its command line, saves each run with its registers, model
release and noise seed, and stops the report on a saved run made with
anything else. A moving echo runs until 8,192 frames after the re-centre
it needs (the second at 200 ppm, the fifth at 1,000 ppm), so the 200 ppm
runs are 0.78 to 0.84 million frames long against release 1.3's 1.2
million. Static echoes run 32,768 frames and the ±10,000 ppm runs 64,000.

Every figure comes from the commands below, run with the model of this
record on base commit c5fa202. The model change was not committed at the
time.

.. code-block:: text

   REG="--drift-scale 0x1000 --loop-gain 3 --lock-count 4 --lock-tolerance 0x0800 \
        --power-threshold 0x0010 --recentre-margin 4 --recentre-step 96 --wrap-guard 8 \
        --samples-per-bin 0x040"
   S=/var/cache/drs/h_model/study
   python3 model/loop_study.py $REG --jobs 7 --out $S/runs20
   python3 model/loop_study.py $REG --release 1.3 --jobs 7 --out $S/runs13 \
       'falling_*1000_a*' 'falling_static_*' 'falling_end_*' '*_seed11' '*_fast_*' \
       'disagree_*' repeat_static_d130_a3000
   python3 model/loop_study.py $REG --jobs 7 --out $S/runs20 --report --beside $S/runs13
   python3 model/loop_study.py $REG --release 1.3 --jobs 7 --out $S/runs13 --report \
       'falling_*1000_a*' 'falling_static_*' 'falling_end_*' '*_seed11' '*_fast_*' \
       'disagree_*' repeat_static_d130_a3000

``make model-study`` runs the first three commands with ``build/study`` as
the folder. The 2.0 runs took 1,243 s on seven processes while the layout flow shared
the machine. Each 200 ppm run took 306 to 356 s for 0.78 to 0.84 million
frames, which is 438 to 516 s per 1.2 million frames, close to release
1.3's 404 to 499 s. The release 1.3 runs took 441 s and each report 13 s.

Release 1.3's figures come from its run record ("Wrap hold: model study")
where it has the case, and otherwise from the model in release 1.3 mode
(column "1.3 from": record or model). The model in that mode repeats the
record's figures: its static echo at delay 130 and 3,000 LSB over 65,536
frames gives first ``LOCK`` 961, 17.94% and 100% as recorded, and its
free-block table below repeats the recorded one to the tenth of a ppm.

Registers, on the command line: ``DRIFT_SCALE`` 0x1000, ``LOOP_GAIN`` 3,
``LOCK_COUNT`` 4, ``LOCK_TOLERANCE`` 0x0800 (488.3 ppm, also the ratio
target), ``POWER_THRESHOLD`` 0x0010, ``RECENTRE_MARGIN`` 4, ``WRAP_GUARD``
8 and ``WRAP_HOLD`` 1. The rising sweep takes ``RECENTRE_STEP`` 96 and
``SAMPLES_PER_BIN`` 0x040 (+8), the falling sweep -96 (0x1A0) and 0x1C0
(-8). The echo is release 1.3's physical echo (gain 0.8 to 1.0 and a phase
per channel, 30 LSB rms of noise, seed 7, and seed 11 where named). Moving
echoes start on beat bin 16.

Moving echoes
-------------

Targets: at least two re-centres at 200 ppm and five at 1,000 ppm, first
``LOCK`` within 24,000 frames, then ``LOCK`` in at least 95% of the frames,
no drop within 384 frames of a new offset, the ratio within 488 ppm of the
time scale in at least 95% of the frames and never at a clamp. The
re-centres and first ``LOCK`` are the 2.0 run's, and the other cells give
2.0 / 1.3. No 2.0 run reached a clamp.

.. list-table::
   :header-rows: 1

   * - run (ppm)
     - re-centres
     - first LOCK
     - LOCK
     - drops (at a re-centre)
     - ratio within 488 ppm
     - mean ratio (ppm)
     - 1.3 from
     - 2.0 result
   * - rising +200, 3,000 LSB
     - 2
     - 961
     - 100% / 99.96%
     - 0 (0) / 1 (0)
     - 100% / 100%
     - +199.9 / +224.7
     - record
     - pass
   * - rising +1,000, 3,000 LSB
     - 5
     - 1,985
     - 100% / 100%
     - 0 (0) / 0
     - 100% / 100%
     - +998.3 / +1,010.5
     - record
     - pass
   * - rising -200, 3,000 LSB
     - 2
     - 961
     - 100% / 99.39%
     - 0 (0) / 15 (0)
     - 100% / 100%
     - -199.9 / -219.7
     - record
     - pass
   * - rising -1,000, 3,000 LSB
     - 5
     - 1,985
     - 100% / 100%
     - 0 (0) / 0
     - 100% / 100%
     - -999.5 / -1,009.2
     - record
     - pass
   * - rising +200, 1,000 LSB
     - 2
     - 961
     - 100% / 47.37%
     - 0 (0) / 104 (2)
     - 100% / 86.11%
     - +199.1 / +261.7
     - record
     - pass
   * - rising +1,000, 1,000 LSB
     - 5
     - 1,985
     - 100% / 97.64%
     - 0 (0) / 22 (0)
     - 100% / 100%
     - +998.9 / +1,033.7
     - record
     - pass
   * - rising -200, 1,000 LSB
     - 2
     - 961
     - 100% / 28.87%
     - 0 (0) / 245 (0)
     - 100% / 90.50%
     - -200.1 / -254.2
     - record
     - pass
   * - rising -1,000, 1,000 LSB
     - 5
     - 1,985
     - 100% / 89.42%
     - 0 (0) / 87 (0)
     - 100% / 100%
     - -998.6 / -1,026.7
     - record
     - pass
   * - rising +200, 500 LSB
     - 2
     - 961
     - 99.76% / 18.23%
     - 2 (0) / 77 (2)
     - 100% / 54.64%
     - +197.5 / +297.8
     - record
     - pass
   * - rising +1,000, 500 LSB
     - 5
     - 2,497
     - 99.89% / 48.50%
     - 1 (0) / 151 (3)
     - 100% / 98.02%
     - +1,000.3 / +1,072.2
     - record
     - pass
   * - rising -200, 500 LSB
     - 2
     - 993
     - 99.64% / 6.84%
     - 6 (0) / 93 (0)
     - 100% / 70.55%
     - -200.4 / -293.5
     - record
     - pass
   * - rising -1,000, 500 LSB
     - 5
     - 1,985
     - 99.79% / 28.33%
     - 1 (0) / 196 (0)
     - 100% / 97.49%
     - -996.9 / -1,051.9
     - record
     - pass
   * - rising +200, 1,000 LSB, seed 11
     - 2
     - 961
     - 100% / 48.43%
     - 0 (0) / 75 (2)
     - 100% / 86.32%
     - +198.4 / +263.2
     - model
     - pass
   * - rising -200, 1,000 LSB, seed 11
     - 2
     - 961
     - 100% / 27.06%
     - 0 (0) / 190 (0)
     - 100% / 91.89%
     - -199.5 / -248.6
     - model
     - pass
   * - falling +200, 3,000 LSB
     - 2
     - 801
     - 100% / 99.02%
     - 0 (0) / 24 (0)
     - 100% / 96.57%
     - +200.0 / -178.2
     - record
     - pass
   * - falling +1,000, 3,000 LSB
     - 5
     - 1,857
     - 100% / 100%
     - 0 (0) / 0 (0)
     - 100% / 0.00%
     - +998.3 / -988.5
     - model
     - pass
   * - falling -200, 3,000 LSB
     - 2
     - 801
     - 100% / 99.62%
     - 0 (0) / 5 (0)
     - 100% / 89.09%
     - -199.8 / +173.9
     - record
     - pass
   * - falling -1,000, 3,000 LSB
     - 5
     - 1,857
     - 100% / 100%
     - 0 (0) / 0 (0)
     - 100% / 0.00%
     - -999.1 / +986.0
     - model
     - pass
   * - falling +200, 1,000 LSB
     - 2
     - 801
     - 100% / 32.78%
     - 0 (0) / 235 (0)
     - 100% / 63.15%
     - +200.1 / -142.3
     - record
     - pass
   * - falling +1,000, 1,000 LSB
     - 5
     - 1,857
     - 100% / 87.88%
     - 0 (0) / 67 (0)
     - 100% / 0.00%
     - +997.4 / -967.9
     - model
     - pass
   * - falling -200, 1,000 LSB
     - 2
     - 801
     - 100% / 45.08%
     - 0 (0) / 109 (0)
     - 100% / 62.54%
     - -200.2 / +135.7
     - record
     - pass
   * - falling -1,000, 1,000 LSB
     - 5
     - 1,857
     - 100% / 96.13%
     - 0 (0) / 19 (0)
     - 100% / 0.00%
     - -1,002.5 / +961.3
     - model
     - pass
   * - falling +200, 500 LSB
     - 2
     - 801
     - 99.94% / 7.67%
     - 1 (0) / 85 (0)
     - 100% / 48.79%
     - +200.6 / -104.6
     - record
     - pass
   * - falling +1,000, 500 LSB
     - 5
     - 1,857
     - 99.88% / 39.28%
     - 1 (0) / 164 (1)
     - 100% / 0.00%
     - +996.1 / -937.7
     - model
     - pass
   * - falling -200, 500 LSB
     - 2
     - 801
     - 100% / 18.44%
     - 0 (0) / 86 (0)
     - 100% / 48.42%
     - -200.2 / +99.7
     - record
     - pass
   * - falling -1,000, 500 LSB
     - 5
     - 2,401
     - 99.79% / 57.87%
     - 1 (0) / 87 (0)
     - 100% / 0.00%
     - -1,006.6 / +922.5
     - model
     - pass
   * - falling +200, 1,000 LSB, seed 11
     - 2
     - 801
     - 100% / 29.94%
     - 0 (0) / 178 (0)
     - 100% / 64.54%
     - +199.2 / -147.9
     - model
     - pass
   * - falling -200, 1,000 LSB, seed 11
     - 2
     - 801
     - 100% / 47.37%
     - 0 (0) / 63 (0)
     - 100% / 63.79%
     - -200.7 / +135.1
     - model
     - pass

Release 1.3 settles every falling-sweep run at ``1 - s``, by the missing
sign, and misses all but two ``LOCK`` targets below 3,000 LSB, by the
truncation.

Static echoes
-------------

Static echoes are placed by beat bin, so that both sweeps see the same
beat. Targets as for the moving echoes, with the ratio held to 1. The
re-centres and first ``LOCK`` are the 2.0 run's, and the other cells give
2.0 / 1.3.

.. list-table::
   :header-rows: 1

   * - echo
     - re-centres
     - first LOCK
     - LOCK
     - ratio within 488 ppm
     - 1.3 from
     - 2.0 result
   * - rising, delay 58 (bin 7.25), step 96, 3,000 LSB
     - 1
     - 449
     - 100% / 10.08%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 130 (bin 16.25), step 96, 3,000 LSB
     - 0
     - 961
     - 100% / 17.94%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 194 (bin 24.25), step 96, 3,000 LSB
     - 1
     - 1,089
     - 100% / 100%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 48 (bin 6), step 0, 3,000 LSB
     - 0
     - 449
     - 100% / 100%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 200 (bin 25), step 0, 3,000 LSB
     - 0
     - 2,049
     - 100% / 100%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 58 (bin 7.25), step 96, 1,000 LSB
     - 1
     - 449
     - 100% / 3.00%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 130 (bin 16.25), step 96, 1,000 LSB
     - 0
     - 961
     - 100% / 2.38%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 194 (bin 24.25), step 96, 1,000 LSB
     - 0
     - 2,049
     - 100% / 6.45%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 48 (bin 6), step 0, 1,000 LSB
     - 0
     - 449
     - 100% / 100%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 200 (bin 25), step 0, 1,000 LSB
     - 0
     - 2,049
     - 100% / 100%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 58 (bin 7.25), step 96, 500 LSB
     - 1
     - 449
     - 100% / 2.21%
     - 100% / 95.18%
     - record
     - pass
   * - rising, delay 130 (bin 16.25), step 96, 500 LSB
     - 0
     - 961
     - 98.29% / 0.69%
     - 100% / 11.06%
     - record
     - pass
   * - rising, delay 194 (bin 24.25), step 96, 500 LSB
     - 0
     - 2,049
     - 100% / 3.33%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 48 (bin 6), step 0, 500 LSB
     - 0
     - 449
     - 98.61% / 99.31%
     - 100% / 100%
     - record
     - pass
   * - rising, delay 200 (bin 25), step 0, 500 LSB
     - 0
     - 2,049
     - 100% / 100%
     - 100% / 100%
     - record
     - pass
   * - falling, delay 454 (bin 7.25), step -96, 3,000 LSB
     - 1
     - 385
     - 100% / 18.97%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 382 (bin 16.25), step -96, 3,000 LSB
     - 0
     - 801
     - 100% / 30.63%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 318 (bin 24.25), step -96, 3,000 LSB
     - 1
     - 1,281
     - 100% / 100%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 464 (bin 6), step 0, 3,000 LSB
     - 0
     - 385
     - 100% / 100%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 312 (bin 25), step 0, 3,000 LSB
     - 0
     - 1,825
     - 100% / 100%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 454 (bin 7.25), step -96, 1,000 LSB
     - 1
     - 385
     - 100% / 4.74%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 382 (bin 16.25), step -96, 1,000 LSB
     - 0
     - 801
     - 100% / 3.40%
     - 100% / 99.50%
     - model
     - pass
   * - falling, delay 318 (bin 24.25), step -96, 1,000 LSB
     - 1
     - 1,825
     - 100% / 13.30%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 464 (bin 6), step 0, 1,000 LSB
     - 0
     - 385
     - 100% / 100%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 312 (bin 25), step 0, 1,000 LSB
     - 0
     - 1,825
     - 100% / 100%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 454 (bin 7.25), step -96, 500 LSB
     - 1
     - 385
     - 100% / 1.58%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 382 (bin 16.25), step -96, 500 LSB
     - 0
     - 801
     - 100% / no lock
     - 100% / no lock
     - model
     - pass
   * - falling, delay 318 (bin 24.25), step -96, 500 LSB
     - 0
     - 1,825
     - 100% / 1.55%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 464 (bin 6), step 0, 500 LSB
     - 0
     - 385
     - 98.52% / 98.52%
     - 100% / 100%
     - model
     - pass
   * - falling, delay 312 (bin 25), step 0, 500 LSB
     - 0
     - 1,825
     - 100% / 100%
     - 100% / 100%
     - model
     - pass

Echo end
--------

A static echo on beat bin 16 (delay 128 rising, 384 falling) is stopped at
eight points 64 frames apart over one sweep period, from frame 16,384,
leaving the noise. Target: ``LOCK`` falls within 1,024 frames.

.. list-table::
   :header-rows: 1

   * - sweep
     - amplitude
     - LOCK at the stop
     - LOCK falls after (frames)
     - cause of the fall
     - 1.3
     - result
   * - rising
     - 3,000
     - 8 of 8
     - 193 to 673
     - 6 by the 17th held block, 2 by the error
     - 129 to 673 at every amplitude (record, stops from 32,768)
     - pass
   * - rising
     - 1,000
     - 8 of 8
     - 161 to 673
     - 6 and 2
     - as above
     - pass
   * - rising
     - 500
     - 8 of 8
     - 161 to 673
     - 7 and 1
     - as above
     - pass
   * - falling
     - 3,000
     - 8 of 8
     - 193 to 705
     - 7 and 1
     - 161 to 641 (model)
     - pass
   * - falling
     - 1,000
     - 8 of 8
     - 161 to 641
     - 6 and 2
     - 161 to 641 (model)
     - pass
   * - falling
     - 500
     - 8 of 8
     - 161 to 641
     - 6 and 2
     - 97 to 577 (model)
     - pass

Signs that disagree
-------------------

A falling sweep (``SAMPLES_PER_BIN`` 0x1C0) with ``RECENTRE_STEP`` +96, the
rising sweep's step. The echo starts on beat bin 8 at +200 ppm, where it
moves down to the lower margin, and on bin 24 at -200 ppm, where it moves
up. The interface specification expects the beat to be moved away from the
centre and out of the search, and the 17th held block to drop ``LOCK``.
"Strong" counts the frames with a peak at or above the threshold once the
first hold is over.

.. list-table::
   :header-rows: 1

   * - run
     - first re-centre (frame, peak bin)
     - re-centres
     - LOCK falls (frames after the new offset)
     - strong frames, peak bins, largest power
     - result
   * - +200 ppm, 3,000 LSB
     - 29,793, bin 6
     - 17
     - never
     - 3,806, bins 2, 3, 27 and 29, 60.1 x threshold
     - miss
   * - -200 ppm, 3,000 LSB
     - 4,129, bin 25
     - 22
     - never
     - 5,538, bins 2 to 5 and 23 to 29, 14.9 x threshold
     - miss
   * - +200 ppm, 1,000 LSB
     - 29,793, bin 6
     - 2
     - 1,216, by the 17th held block
     - 173, bin 2, 5.15 x threshold
     - as specified
   * - -200 ppm, 1,000 LSB
     - 20,545, bin 25
     - 1
     - 800, by the 17th held block
     - none (0.94 x threshold)
     - as specified
   * - +200 ppm, 500 LSB
     - 29,793, bin 6
     - 1
     - 800, by the 17th held block
     - none (0.95 x threshold)
     - as specified
   * - -200 ppm, 500 LSB
     - 20,705, bin 25
     - 1
     - 800, by the 17th held block
     - none (0.25 x threshold)
     - as specified

Where ``LOCK`` falls it stays clear to the end of the run. A fall 800
frames after the new offset is 544 frames after the 256-frame hold. Release 1.3's
model shows the same re-centres at 3,000 LSB (18 and 19). Below that its
``LOCK`` is mostly clear already when the beat leaves, and only the -200
ppm run at 500 LSB drops it by the 17th held block, 800 frames after the
re-centre.

±10,000 ppm
-----------

Recorded without a target. Each cell gives 2.0 / 1.3, all from the model.
No run reached a clamp.

.. list-table::
   :header-rows: 1

   * - run (ppm)
     - re-centres
     - LOCK
     - ratio within 488 ppm
     - mean ratio (ppm)
   * - rising +10,000, 3,000 LSB
     - 7 / 7
     - 3.99% / 4.11%
     - 100% / 100%
     - +9,955.4 / +9,921.5
   * - rising -10,000, 3,000 LSB
     - 6 / 6
     - 1.75% / 1.81%
     - 100% / 100%
     - -10,039.3 / -10,014.5
   * - rising +10,000, 1,000 LSB
     - 6 / 6
     - 2.15% / 5.18%
     - 100% / 100%
     - +9,957.5 / +9,846.8
   * - rising -10,000, 1,000 LSB
     - 6 / 6
     - 1.81% / 2.39%
     - 100% / 100%
     - -10,038.0 / -9,963.3
   * - rising +10,000, 500 LSB
     - 6 / 6
     - 3.70% / 4.79%
     - 100% / 97.57%
     - +9,961.5 / +9,732.8
   * - rising -10,000, 500 LSB
     - 6 / 6
     - 5.36% / 6.41%
     - 100% / 100%
     - -10,036.6 / -9,887.3
   * - falling +10,000, 3,000 LSB
     - 6 / 6
     - 3.22% / 4.73%
     - 100% / 0.00%
     - +9,957.1 / -9,984.8
   * - falling -10,000, 3,000 LSB
     - 7 / 7
     - 3.17% / 3.17%
     - 100% / 0.00%
     - -10,065.7 / +10,116.0
   * - falling +10,000, 1,000 LSB
     - 6 / 6
     - 4.46% / 4.64%
     - 100% / 0.00%
     - +9,958.9 / -10,044.3
   * - falling -10,000, 1,000 LSB
     - 6 / 6
     - 3.17% / 4.89%
     - 100% / 0.00%
     - -10,063.2 / +10,211.1
   * - falling +10,000, 500 LSB
     - 6 / 6
     - 3.44% / 4.51%
     - 100% / 0.00%
     - +9,961.3 / -10,125.8
   * - falling -10,000, 500 LSB
     - 6 / 6
     - 3.17% / 3.91%
     - 100% / 0.00%
     - -10,062.3 / +10,343.5

Free blocks
-----------

The report's table of the free-block error (rising static echo, no noise,
loop off, median measured time scale at each free block end ``u``, in
ppm) shows what the rounding removes:

.. code-block:: text

   amplitude  delay  rounding   u = 447    u = 479    u = 511
   3000       130    zero        -342.2     +308.6     +367.0
   3000       130    nearest       -2.7       +0.1       -0.7
   1000       130    zero        -919.3     +882.6    +1004.7
   1000       130    nearest      +27.3       +8.9      -19.3
    500       130    zero       -1628.6    +1566.9    +1801.5
    500       130    nearest      +62.8       +8.5      -22.5
    500       128    zero         -48.3      -16.1      +26.0
    500       128    nearest      +15.7       +1.9      -39.6

Rounding tests
--------------

The model's tests of the rounding, with the figures they print
(``python3 -m pytest -q -p no:cacheprovider model -s -k "steady_tone or
full_scale or state_left or dead_band or sweep or negates or half_up"``,
17 passed in 29.6 s; the whole suite passes, 84 tests in 37 s):

.. list-table::
   :header-rows: 1

   * - test
     - figure
     - limit
   * - 100,000-frame tone on bin 5, one channel, 3,000 LSB
     - bin power 0.9959 to 1.0051 of the expected
     - within 1%, and the first and last 20,000 frames within 0.2%
   * - the same at 500 LSB
     - 0.9971 to 1.0066
     - as above
   * - full-scale tone (32,767) on every channel, beat bin 2, 16 or 29
     - largest state 4,098,735, 4,106,027 and 4,202,717, at most 0.501 of
       the rail
     - below 8,388,607
   * - state left after a 1,024-frame tone on every channel, frames 4,096 to
       8,191 after its end
     - bin 16.25 at 3,000 LSB: largest state 33, largest searched power 50.
       Bin 5 at 3,000 LSB: 102 and 48. Bin 13.3 at full scale: 95 and 49.
     - power below 16,384, a quarter of the reset threshold
       ``{0x0010, 12'd0}`` = 65,536

The dechirp rounds every product, which makes the bin power ripple by up to
0.7% over a sweep, so the pass band of the steady tone is 1%. Release 1.3's
truncation loses 1 to 2% of the power at 3,000 LSB and 8% at 500 LSB (the
failures below). The state left after a tone is small because the window
subtracts the leaving samples, so only the rounding residue stays. A lone
state can stay in the dead band of 0.5 / (1 - rho) = 2,048 LSB a component,
which the lone-state test allows, and only bin 0 (``W_0`` = rho) can fill
it. Bin 0 enters no searched power.

Each new test was seen to fail once on a bad input, run by hand from the
repository's root with ``P="import sys; sys.path.insert(0, 'model');
import drs_model as m"``:

.. list-table::
   :header-rows: 1

   * - command
     - failure
   * - ``python3 -c "$P; m.ROUNDING['nearest'] = m.truncate_toward_zero; import
       test_model as t; t.test_steady_tone_keeps_bin_power(3000)"``, and
       the same with 500
     - AssertionError, bin power 0.9823 to 0.9914 and 0.9163 to 0.9252 of
       the expected
   * - ``python3 -c "$P; m.BIN_WIDTH = 22; import test_model as t;
       t.test_full_scale_tone_saturates_no_bin(16.0)"``
     - AssertionError, largest state 2,097,152, at the rail
   * - ``python3 -c "$P; m.POWER_THRESHOLD_SHIFT = 0; import test_model as t;
       t.test_state_left_after_a_tone_stays_under_the_threshold(16.25,
       3000)"``
     - AssertionError, power 50 against a limit of 4 (threshold 16)
   * - ``python3 -c "$P; m.ROUNDING['nearest'] = m.truncate_toward_zero; import
       test_model as t; t.test_rounding_is_half_up()"``
     - AssertionError
   * - ``python3 -c "$P; import test_model as t;
       t.test_falling_sweep_negates_the_drift(0x1C0, False, -1921)"``
     - AssertionError, release 1.3's 1920
   * - ``python3 -c "$P; m.RateLoop.__init__.__defaults__ = (False,); import
       test_model as t; t.test_falling_sweep_settles_above_one()"``, and
       the same with ``test_sweep_sign_is_taken_at_the_start_of_the_last_frame()``
     - AssertionError in both
   * - ``python3 -c "$P; import test_model as t;
       t.test_lone_state_decays_into_the_dead_band('nearest', 0)"``
     - AssertionError, a state above 0 is left

The "zero" rounding does not make the state-left test fail, because
truncation leaves nothing (``python3 -c "$P; m.ROUNDING['nearest'] =
m.truncate_toward_zero; import test_model as t;
t.test_state_left_after_a_tone_stays_under_the_threshold(16.25, 3000)"``
prints a largest state of 0 and a power of 0). The test is seen to fail on
its limit only, which lies more than 300 times above the power that
rounding leaves.

Misses and causes
-----------------

- Signs that disagree, at 3,000 LSB. The beat is moved 12 bins out of the
  search as specified (to about bin 37 at -200 ppm and bin -6 at +200 ppm),
  but its leakage still gives a strong peak on or next to a search edge,
  up to 60 times the threshold (table above). A re-centre needs a strong
  peak within the margin, not a valid one, so the offset moves again every
  288 to 576 frames, between two values that both keep the beat outside
  (416 and 320 at -200 ppm, 96 and 192 at +200 ppm). Each new hold starts
  the count of held blocks again, so the 17th held block never comes, and
  ``LOCK`` and the ratio stay as the last judged block left them. At 1,000
  and 500 LSB ``LOCK`` falls by the 17th held block as specified, at +200
  ppm and 1,000 LSB after one more re-centre on a leak of 5.15 times the
  threshold. The interface specification's outcome therefore holds for
  this echo at 1,000 LSB and below, and not at 3,000 LSB. The model keeps
  the chip's rule. Changing the rule (for example no re-centre on a peak on
  a search edge) would change the function.
- No other 2.0 target is missed. Release 1.3's misses in the tables have
  the causes of its run record: the remainder error of the truncated
  update below 3,000 LSB, and the falling sweep's ratio at ``1 - s``.

Not covered
-----------

- The RTL. The bench compares it with vectors written by this model.
- Writes of the registers during a run, ``RUN`` and ``rst_n`` with blocks
  held. The model's unit tests cover the sign's snapshot.
- One noise level, two seeds at 1,000 LSB and one seed elsewhere.
- Release 1.3's 200 ppm figures from its record span 1.2 million frames,
  the 2.0 runs 0.78 to 0.84 million.
