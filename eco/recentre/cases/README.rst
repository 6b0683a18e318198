Re-centring vectors
===================

These files are written by ``model/make_vectors.py --recentre-out
eco/recentre/cases`` from the reference model and must not be edited by hand.
They use the replica and coefficients of ``tests/cases``, and their format is
that of the scenario files there, with two changes:

- ``NAME_registers.hex`` also writes ``RECENTRE_STEP`` (0x18) and
  ``RECENTRE_MARGIN`` (0x19) before the last write, ``CONTROL``, which starts
  the run. The bench reads writes up to that one.
- ``NAME_status.hex`` holds 128 bits a frame, as below.

.. list-table::
   :header-rows: 1

   * - bits
     - value during frame ``t``
   * - 95:0
     - as in ``tests/cases``: ratio, ``RESIDUAL``, ``PEAK``, ``LAG``, bit 0
       ``LOCK``, bit 1 ``SLIP``
   * - 2
     - ``RECENTRING``
   * - 3
     - ``RECENTRED``, set since the run's start
   * - 104:96
     - ``REPLICA_OFFSET`` (``O_enter``)
   * - 120:112
     - the offset ``PEAK`` was measured with, which a read of ``PEAK`` copies
       into ``PEAK_REPLICA_OFFSET``

Other bits are 0.

``recentre_upper_bins.hex`` holds the bin state of ``recentre_upper`` after
frame 400, and ``recentre_lower_bins.hex`` that of ``recentre_lower`` after
frame 359. Both are in the format of ``bench_workload_bins.hex`` in
``tests/cases``: 1,024 words of 48 bits, I in 47:24 and Q in 23:0, on line
``{k[0], channel, k[4:1]}``. Lines 0 to 511 are therefore window 2 (even
bins) and lines 512 to 1023 window 3 (odd bins).

Scenarios
---------

Both echoes are physical: the model's sweep, repeated every 512 samples,
delayed by ``d(n) = d0 + s n`` samples, with its own phase and a gain of 0.8
to 1.0 on each channel, amplitude 3,000 LSB and white noise of 30 LSB rms.
The beat lies on bin ``(d + O) / 8``.

.. list-table::
   :header-rows: 1

   * - scenario
     - frames
     - echo
     - settings
     - expected
   * - ``recentre_upper``
     - 440
     - ``d0`` 204 (bin 25.5), ``s`` +200 ppm
     - ``RATIO_INIT`` 0x4003_46DC, ``LOCK_TOLERANCE`` 0xFFFF,
       ``LOCK_COUNT`` 1, ``DRIFT_SCALE`` 0x1000, ``RECENTRE_STEP`` 0x0069
       (105), ``RECENTRE_MARGIN`` 4, others at reset
     - the block ending frame 287 triggers on the upper side, ``O_enter``
       407 and ``RECENTRING`` from frame 289, ``LOCK`` from frame 289 and
       held to the end
   * - ``recentre_lower``
     - 440
     - ``d0`` 40 (bin 5), ``s`` -200 ppm
     - ``RATIO_INIT`` 0x3FFC_B924, others as ``recentre_upper``
     - the block ending frame 287 triggers on the lower side, ``O_enter``
       105 and ``RECENTRING`` from frame 289, ``LOCK`` from frame 289 and
       held to the end

The upper scenario shows a move of ``-RECENTRE_STEP`` and the lower one a move
of ``+RECENTRE_STEP``. In both, the blocks ending frames 319 to 415 are held,
so ratio, ``LOCK``, ``PEAK`` and ``RESIDUAL`` stay as the block ending frame
287 left them. ``RECENTRING`` stays high past the last frame (to frame 544),
so the bench clears ``RUN`` or asserts ``rst_n`` during the hold.

The bench clears ``RUN`` 100 cycles into frame 400 of ``recentre_upper``.
Capture stops at the next frame start (interface specification, section
Starting and stopping), so frame 400 is the last frame processed. It lies in
the hold, with ``O_enter`` at 407 and ``O_leave`` still 0, so the bin state
after it depends on both offsets and on the leaving index
``((t + O_leave) mod 512) xor 256``.

The bench asserts ``rst_n`` at core cycle 168 of frame 360 of
``recentre_lower``. The sliding-DFT lane takes the first slot of a frame at
cycle 251 and runs for 1,024 cycles, so the last bins of frame 359 are
written by cycle 84 of frame 360, and the lane is idle from there to cycle
250. The reset therefore leaves the bin state of frame 359 whole, and the
memories keep it through ``rst_n`` (interface specification, section Memory
windows). There ``O_enter`` is 105 and ``O_leave`` 0.

The step is 105 rather than the 104 of the model study, because the bin
state is the only place where the bench sees the offset that the replica
adder adds. The two offsets at the stops, 407 (0x197) and 105 (0x069),
together set all nine bits, so an offset bit held at 0 changes every word of
one of the two files. With 104 the offsets are 408 and 104, and bits 0 to 2
are 0 in both. A step of 105 samples moves the beat by 13.1 bins, below the
15 bins that the model study allows at a margin of 4.

The window of the block ending frame 287 still spans the sweep's wrap, which
moves the fitted peak by more than the time scale does. That block's error is
+5,048 ppm in ``recentre_upper`` and +143 ppm in ``recentre_lower``, against
61 ppm for ``LOCK_TOLERANCE`` at reset, so the widest ``LOCK_TOLERANCE``
(0xFFFF, 15,625 ppm) lets ``LOCK`` rise with that block. ``DRIFT_SCALE``
0x1000 is the value at which a physical echo's drift inside a block gives the
time scale.
