Re-centring: model study on a physical echo
===========================================

The reference model now carries the re-centring of revision 1.2: the two
replica offsets, the trigger decided with each block result, the 256-frame
hold and the new register fields, with ``RECENTRE_STEP`` 0 and
``RECENTRE_MARGIN`` 4 at reset. At step 0 it writes every file of
``tests/cases`` byte for byte as before, and the model's tests check that
in CI. We drove it with a physical echo and ran it long enough to see
the peak reach the search edges with and without re-centring.

Every figure below comes from one command, which ran in 3 min 21 s on six
processes. The study skips the output words and leaves the arithmetic as it
is.

.. code-block:: text

   python3 model/recentre_study.py --out /var/cache/drs/model_study/runs
   python3 model/recentre_study.py --out /var/cache/drs/model_study/runs --report

The echo has an amplitude of 3,000 LSB on every channel, with its own phase
and a gain of 0.8 to 1.0 per channel, and white noise of 30 LSB rms. The loop
registers are at reset except ``DRIFT_SCALE`` (0x1000, derived below) and
``RECENTRE_STEP`` (0 or 104). ``LOCK_TOLERANCE`` at reset is 61.0 ppm.

Physical echo
-------------

The echo is the model's sweep, repeated every 512 samples with its phase
continuous inside a period, received with a delay ``d(n) = d0 + s n``. The
beat lies on bin ``(d + O) / 8`` and moves 0.125 bin per sample of delay. In
every window free of the wrap, in every run, the fitted peak lies within
0.025 bin of that figure plus the sweep's Doppler shift, and
``test_physical_echo_beat_sits_at_delay_over_8`` checks delays of 100, 101
and 104 samples.

The time scale also shifts the received sweep's frequency by ``1 - s``, so
the beat sits on bin ``(d + O) / 8 + 256 s f(u)``, with ``f(u)`` the sweep's
frequency in cycles per sample at its own index ``u``. Inside a sweep period
the peak therefore moves 0.25 ``s`` bins a frame, half from the delay and
half from the Doppler shift, and the Doppler half falls back by 64 ``s`` bins
each time the received sweep restarts. Over a whole period the peak moves
0.125 ``s`` bins a frame, as the delay alone gives.

A block measures the movement inside the period. With a slope of 0.25 ``s``
bins a frame its drift is ``256 x 0.25 s x 2^16``, and the measured word is
``drift x DRIFT_SCALE / 16 = 2^18 x DRIFT_SCALE x s``, against ``2^30 x s``
for a ratio of ``1 + s``. A physical echo therefore needs ``DRIFT_SCALE`` =
2^12 = 0x1000, not the 0x2000 that the delay alone suggests, which would
give ``1 + 2s``. In windows free
of the wrap the measured time scale over ``s`` is 0.992 at +10,000 ppm and
1.003 at -10,000 ppm. At ±200 ppm it is 1.02 to 1.16, where the remainder
error described below is as large as the time scale itself.

Direction: every re-centre on the upper side moved ``O_enter`` by -104 and
the peak 13 bins down, and every one on the lower side by +104 and 13 bins up,
as the specification states for the model's upward sweep.

Release 1.1 on this echo
------------------------

With ``RECENTRE_STEP`` 0, from bin 16 (``d0`` = 128):

.. list-table::
   :header-rows: 1

   * - time scale
     - frames
     - first LOCK
     - LOCK lost
     - frames with LOCK
     - peak on a search edge from
     - ratio within 61 ppm of ``s``
   * - +200 ppm
     - 600,000
     - 40,961
     - 40,993
     - 32
     - 479,437 (bin 29)
     - 1.8% of frames
   * - -200 ppm
     - 600,000
     - never
     - never
     - 0
     - 509,564 (bin 2)
     - 4.4% of frames

The peak reaches the edge after about 480,000 and 510,000 frames, close to
the architecture's estimate of 520,000. Lock, however, is not lost at the
edge. It is held once for 32 frames at +200 ppm and never at -200 ppm, and
the ratio swings between the clamps at ±15,625 ppm. The cause is the sweep
wrap (below), not the edge.

The ratio figures count the frames from 2,048 on, and leave out the frames
with the peak on an edge bin and, with re-centring, each hold and the 2,048
frames after it.

With re-centring
----------------

``RECENTRE_STEP`` 104 and ``RECENTRE_MARGIN`` 4, from bin 16:

.. list-table::
   :header-rows: 1

   * - time scale
     - frames
     - re-centres
     - beat bin at the trigger
     - peak bin after the hold
     - frames on a search edge
     - frames with LOCK
     - ratio within 61 ppm of ``s``
     - worst ratio error
   * - +200 ppm
     - 1,200,000
     - 2 (blocks ending 294,111 and 813,887), upper
     - 23.35
     - 10
     - 0
     - 160, in four short spells
     - 3.4%
     - 15,825 ppm (clamp)
   * - -200 ppm
     - 1,200,000
     - 2 (349,855 and 869,951), lower
     - 7.25
     - 20
     - 0
     - 0
     - 4.2%
     - 15,825 ppm (clamp)
   * - +10,000 ppm
     - 64,000
     - 6 in a row, upper
     - 23.04 to 24.08
     - 11 to 12
     - 0
     - 0
     - 0.1%
     - 25,625 ppm (opposite clamp)
   * - -10,000 ppm
     - 64,000
     - 6 in a row, lower
     - 6.88 to 7.56
     - 19 to 20
     - 0
     - 0
     - 0.0%
     - 25,625 ppm (opposite clamp)

Against the study's three criteria:

- Every approach to an edge was re-centred, 16 of 16, and no frame of these
  runs had its peak on bin 2 or 29. The re-centring function works as
  specified.
- Lock drops at no re-centre, but only because it is not held at any
  re-centre. The criterion is not shown.
- The ratio does not stay within ``LOCK_TOLERANCE`` of the time scale
  between re-centres. The worst error is the clamp.

The last two fail for release 1.1 in the same way. Re-centring neither causes
them nor cures them.

The sweep wrap
--------------

The received sweep restarts ``D = (d + O) mod 512`` frames before the
replica does. For those ``D`` frames of every 512 the beat lies about 64 bins
away, and its phase steps by ``2 pi D / 4`` from one sweep period to the
next. A frame's 256-sample window holds wrapped samples for ``D + 255`` of
every 512 frames. While the wrap sits inside a window, the window holds two
pieces of the beat with different phases, and the fitted peak moves by up to
about 1.5 bins near the upper edge (a peak bin of 25 with the beat on bin
23.04 in the +10,000 ppm run). The peak power falls to 3% of its full value
at bin 16 and to 0.04% at bin 25 (1st against 99th percentile). The block
drift turns this movement into time scales of tens of thousands of ppm. The
blocks stay valid, because the peak stays well above ``POWER_THRESHOLD`` and
off the edges:

.. list-table::
   :header-rows: 1

   * - run
     - window of the block
     - share of judged blocks
     - median error
     - 90th percentile
     - worst
     - within 61 ppm
   * - +200 ppm, step 0
     - free of the wrap
     - 12.7%
     - 94 ppm
     - 295 ppm
     - 541 ppm
     - 34.8%
   * -
     - wrap at one end
     - 71.6%
     - 694 ppm
     - 7,856 ppm
     - 354,297 ppm
     - 7.3%
   * -
     - split by the wrap
     - 15.7%
     - 42,291 ppm
     - 175,153 ppm
     - 659,015 ppm
     - 0.3%
   * - static, bin 16.3
     - free of the wrap
     - 18.8%
     - 299 ppm
     - 335 ppm
     - 365 ppm
     - 1.3%
   * -
     - wrap at one end
     - 56.3%
     - 724 ppm
     - 1,543 ppm
     - 2,311 ppm
     - 1.1%
   * -
     - split by the wrap
     - 24.9%
     - 47,760 ppm
     - 62,172 ppm
     - 66,018 ppm
     - 0.0%

Even blocks free of the wrap err by 100 to 600 ppm, unless ``D`` is a
multiple of 4 samples so that the beat's phase steps by whole turns. For a
static echo without noise:

.. code-block:: text

   delay  phase step (turns)  median  worst (ppm)
   132.0  0.00                   6.4     10.5
   136.0  0.00                   3.9      7.9
   133.0  0.25                 126.8    166.4
   130.0  0.50                 241.2    314.5

The model's bins keep a small remainder of samples that have left the
window. It comes from the rounding of the recursive update and fades with
``rho`` over about 4,096 frames. After a phase step this remainder pulls the
fitted peak by about ±0.002 bin, while an exact 256-sample window of the same
dechirped samples holds it still. At a delay of 130, through the frames of
the sweep period that are free of the wrap:

.. code-block:: text

   frame  model's bins  exact window
   384    16.2685       16.2655
   448    16.2646       16.2655
   496    16.2678       16.2655

At 200 ppm the block drift of the time scale is only 0.0016 bin, so these
small movements already matter.

The study also replayed the model's own block update on the recorded drifts
of the step 0 runs, with every block whose windows see the wrap held like a
re-centring block. The drift does not depend on the ratio, so the replay is
exact for the loop figures. At ``LOCK_TOLERANCE`` 0x0100, +200 ppm holds LOCK
for 42% of the frames (32 drops) and -200 ppm for 1%. At 0x0800 (488 ppm),
+200 ppm holds it from frame 513 without a drop and -200 ppm for 89% of the
frames. The ratio then stays within 275 ppm of ``s``, and within 61 ppm for
61% and 75% of the frames. Such a hold is an architecture change and is not
in the model. The chip could find the wrapped frames as those whose replica
index ``(t + O_enter) mod 512`` lies below ``8 x PEAK``.

Margin and step
---------------

We keep ``RECENTRE_MARGIN`` at 4. The wrap moves the fitted peak ahead of
the beat, so the triggers came with the beat on bins 23.0 to 24.1 on the
upper side and 6.9 to 7.6 on the lower side. None of the runs reached an
edge bin. After a 104-sample step the peak landed on bins 10 to 12
or 19 to 20, at least 4 bins from the opposite margin (bins 6 and 25), which
is more than the wrap moves the peak. By the same figures a margin of 6
would land the peak within about 1 bin of the opposite margin, so 5 is the
most this step allows. A smaller margin lets the beat reach a larger ``D``
at the upper edge, where the wrap is longest and its errors largest (bin 25
in the tables above). No margin brings lock, because every delay in the
search has a wrap.

The host's step for the model's sweep is 104 samples (13 bins), positive for
its upward sweep. In general ``|RECENTRE_STEP| / 8`` should stay below
``27 - 2 x RECENTRE_MARGIN - 4`` bins, which is 15 at margin 4. The 4 bins
allow for the wrap moving the peak by up to 2 bins, both at the trigger and
after the landing. Another sweep needs ``1 / (256 x sweep rate)`` samples a bin in place of 8,
and a negative step if it sweeps down.

Bench vectors
-------------

``python3 model/make_vectors.py --recentre-out eco/recentre/cases`` writes
the two scenarios of the bench run. Both use the physical echo,
``DRIFT_SCALE`` 0x1000, ``RECENTRE_STEP`` 104, ``RECENTRE_MARGIN`` 4,
``LOCK_COUNT`` 1 and the widest ``LOCK_TOLERANCE`` (0xFFFF). The first judged
block's window spans the wrap, and its error is +5,048 ppm and +143 ppm.

.. code-block:: text

   echo on bin 25.5 at +200 ppm: trigger at the block ending frame 287, hold from frame 289 (to 544), LOCK frames 289 to 439, REPLICA_OFFSET 408, error of the block ending 287 +5048 ppm
   echo on bin 5 at -200 ppm: trigger at the block ending frame 287, hold from frame 289 (to 544), LOCK frames 289 to 439, REPLICA_OFFSET 104, error of the block ending 287 +143 ppm

Checks
------

``python3 -m pytest -q -p no:cacheprovider model`` runs 27 tests in about 13
s. Two of them regenerate ``tests/cases`` and ``eco/recentre/cases`` into a
temporary folder and compare them byte for byte. Four of them check the
re-centring rule on 300 to 600 frames: the trigger, the offsets, the hold
frames, the held blocks, the side and the strong test. Each new check failed
once on a bad input before it was kept:

- ``O_enter`` at 1 after reset: both vector tests fail, at
  ``bench_workload_bins.hex`` and ``recentre_lower_output.hex``.
- ``+RECENTRE_STEP`` on the upper side: the rule test finds triggers
  ``[287, 575]``, and ``recentre_upper_status.hex`` differs.
- A hold one frame longer: the rule test finds ``O_leave`` still 0 at frame
  545.

Not covered
-----------

- One echo amplitude and one noise level. A weaker echo would also fail the
  strong test in split windows near the upper edge, where the peak power
  falls to 0.04%.
- A trigger in a block that also slips the lag, and ``RUN`` or ``rst_n``
  during a hold. The bench run covers these. The model ends a run only by
  ending the ``Datapath``.
- The RTL. The vectors are not yet checked by the bench.
