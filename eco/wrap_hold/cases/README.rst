Wrap hold vectors
=================

These files are written by ``model/make_vectors.py --wrap-hold-out
eco/wrap_hold/cases`` from the reference model and must not be edited by
hand. They use the replica and coefficients of ``tests/cases``, and their
format is that of the re-centring files in ``eco/recentre/cases``, with these
changes:

- ``wrap_hold_registers.hex`` also writes ``WRAP_GUARD`` (0x1D),
  ``SAMPLES_PER_BIN`` (0x1E) and ``WRAP_HOLD`` (0x1C), in that order, before
  ``CONTROL``.
- ``wrap_hold_writes.hex`` holds the writes made while the run goes on, 40
  bits each: the frame in which the write completes in 39:24, the address in
  23:16 and the data in 15:0. The model applies such a write from the start
  of the next frame, which is what the wrap test's snapshot sees.
- ``wrap_hold_status.hex`` holds 144 bits a frame, as below.
- ``wrap_hold_bins.hex`` holds the bin state after frame 1190, in the format
  of ``bench_workload_bins.hex`` in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - bits
     - value during frame ``t``
   * - 127:0
     - as in ``eco/recentre/cases``: ratio, ``RESIDUAL``, ``PEAK``, ``LAG``,
       ``LOCK``, ``SLIP``, ``RECENTRING``, ``RECENTRED``, ``REPLICA_OFFSET``
       and the offset ``PEAK`` was measured with
   * - 4
     - ``WRAP_HELD`` (``STATUS`` bit 10)
   * - 143:128
     - ``BLOCK_COUNT``

Scenario
--------

The echo is physical, as in the re-centring files: the model's sweep delayed
by ``d(n) = 204 + 0.0002 n`` samples (bin 25.5 at +200 ppm), amplitude 3,000
LSB with a gain of 0.8 to 1.0 and its own phase on each channel, and white
noise of 30 LSB rms. The echo stops after frame 660, and from frame 661 the
samples are noise alone. The run has 1,200 frames.

The settings are ``LOCK_TOLERANCE`` 0x0800, ``LOCK_COUNT`` 1, ``DRIFT_SCALE``
0x1000, ``RECENTRE_STEP`` 0x0060 (96), ``RECENTRE_MARGIN`` 4, ``WRAP_GUARD``
8, ``SAMPLES_PER_BIN`` 0x040 (+8.0) and ``WRAP_HOLD`` 1, with the others at
reset (``RATIO_INIT`` 1.0). The writes during the run are these:

.. list-table::
   :header-rows: 1

   * - frame
     - register
     - value
   * - 400
     - ``WRAP_GUARD``
     - 0x0050 (80)
   * - 450
     - ``SAMPLES_PER_BIN``
     - 0x0042 (+8.25)
   * - 575
     - ``WRAP_HOLD``
     - 0x0000
   * - 638
     - ``WRAP_HOLD``
     - 0x0001

Blocks are named by their last frame ``t``, and ``u`` is that frame's replica
index. A block's outcome shows from frame ``t + 2``.

.. list-table::
   :header-rows: 1

   * - block
     - ``u``, ``n``
     - outcome
   * - 31 to 255
     - ``t``
     - judged and invalid (frames before 256): ``BLOCK_COUNT`` 1 to 8 from
       frames 33 to 257
   * - 287
     - 287, 25
     - wrap-held, and its peak lies in the upper margin, so it triggers:
       ``REPLICA_OFFSET`` 416, ``RECENTRING``, ``RECENTRED`` and
       ``WRAP_HELD`` from frame 289, with ratio, ``LOCK`` and ``PEAK``
       unchanged
   * - 319 to 543
     - 
     - held by the re-centring hold (``RECENTRING`` to frame 544),
       ``WRAP_HELD`` 0 from frame 321
   * - 575
     - 479, 14
     - wrap-held: ``D_est`` = (66 x 14 + 4) >> 3 = 116 exceeds 479 - 286 - 80
       = 113. With only one of the two writes it would pass (112 against 113,
       or 116 against 185). ``WRAP_HOLD`` is cleared in its last frame,
       after its snapshot, so the hold stands. ``WRAP_HELD`` from frame 577
   * - 607
     - 511, 14
     - judged with ``WRAP_HOLD`` 0 and valid, error +185 ppm: ``LOCK``, the
       ratio 0x4000_60C0 (+23.1 ppm), ``RESIDUAL`` 774, ``PEAK`` 0x850E and
       ``PEAK_REPLICA_OFFSET`` 416 from frame 609, ``BLOCK_COUNT`` 9,
       ``WRAP_HELD`` 0
   * - 639 to 1119
     - 31 to 511
     - ``WRAP_HOLD`` is set again in frame 638, before the last frame of
       block 639. Sixteen blocks in a row are held, by the wrap up to block
       831 and then because the last frame is weak. ``LOCK`` stays 1
   * - 1151
     - 31
     - the 17th failing block in a row is judged invalid: ``LOCK`` and
       ``RESIDUAL`` clear at frame 1153, ratio and ``PEAK`` stay,
       ``BLOCK_COUNT`` 10, ``WRAP_HELD`` 0
   * - 1183
     - 63
     - wrap-held again, ``WRAP_HELD`` from frame 1185

The bench clears ``RUN`` 100 cycles into frame 1190, so frame 1190 is the
last frame processed, with ``WRAP_HELD`` 1 and ``BLOCK_COUNT`` 10 to be read
while stopped. ``O_enter`` and ``O_leave`` have both been 416 since frame
545, so the bin state after frame 1190 depends on both non-zero offsets.

``LOCK_COUNT`` is 1 because the writes hold block 575, which leaves block
607 as the only judged block with the echo present. Block 575 and block 607
would both give a valid error within ``LOCK_TOLERANCE``.
