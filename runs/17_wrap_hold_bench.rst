Wrap hold: bench case
=====================

Release 1.3 extends the bench run ``recentre`` by the wrap hold's scenario
(vectors in ``eco/wrap_hold/cases``, described in their README) and moves
the register tables, the reset values and the unlisted range of the
``registers``, ``resets`` and ``random`` runs to the grown register map. The
sign-off bench keeps its twelve runs. We ran the patched bench first on
release 1.2's RTL, unchanged. It fails there, and that failure, with the
model study (run record "Wrap hold: model study"), is the reason for
changing the RTL after release 1.2.

The scenario
------------

After ``rst_n``, the run drives a physical echo on bin 25.5 at +200 ppm
from offset 0, with ``WRAP_HOLD`` set, ``WRAP_GUARD`` 8, ``SAMPLES_PER_BIN``
+8, ``RECENTRE_STEP`` 96 and ``LOCK_TOLERANCE`` 0x0800. The block that ends
with frame 287 is wrap-held and triggers a re-centre. During the hold the
host writes ``WRAP_GUARD`` 0x50 (frame 400) and ``SAMPLES_PER_BIN`` 0x042
(frame 450), so that block 575 is wrap-held; ``WRAP_HOLD`` is cleared in
frame 575 and set again in frame 638. Block 607 is judged, ``LOCK`` rises at
frame 609 and ``PEAK_REPLICA_OFFSET`` reads 416. The echo ends after frame
660; sixteen blocks in a row are then held and the 17th (block 1151) is
judged invalid, so ``LOCK`` falls at frame 1153. ``RUN`` is cleared in frame
1190, and the bin state is compared while both offsets are 416. Every frame's
32 words, the ``lock`` and ``irq`` pins, and per frame ``PEAK``, the offsets,
``STATUS`` and ``BLOCK_COUNT`` are compared with the model's vectors.

The command, on a copy of the repository with release 1.2's RTL::

   $ patch -p1 -d COPY < eco/recentre/rtl.patch
   $ patch -p1 -d COPY < eco/recentre/bench.patch
   $ patch -p1 -d COPY < eco/wrap_hold/bench.patch
   $ cd COPY && RUNS=recentre tb/run.sh
   $ cd COPY && RUNS=recentre PLUSARGS=+keep_going tb/run.sh

Release 1.2 RTL
---------------

The run stops at its 20th error. The first is the reset value of the new
registers, read after ``rst_n`` in the re-centring hold of the lower
scenario, since addresses 0x1C to 0x1F are unlisted in release 1.2:

.. code-block:: text

   FAIL  recentre     16.2 s  16330365.4 ns BENCH ERROR after rst_n in the hold: register 0x1d reads 0x0000, expected 0x0008 (mask 0xffff)
   17323269.9 ns BENCH ERROR wrap hold frame 33: BLOCK_COUNT reads 0x0000, expected 0x0001
   19983065.9 ns BENCH ERROR wrap hold frame 289: PEAK reads 0x7419, expected 0x0000
   19989765.9 ns BENCH ERROR wrap hold frame 289: STATUS reads 0x0340, expected 0x0740
   BENCH FAIL: 20 errors

With ``+keep_going`` (30,323 errors) the first failure of each check, and
how often it failed:

.. list-table::
   :header-rows: 1

   * - check
     - first failure
     - errors
   * - new registers' reset values after ``rst_n``
     - 0x1D reads 0x0000, expected 0x0008
     - 2
   * - ``BLOCK_COUNT``
     - frame 33 reads 0, expected 1
     - 57
   * - ``PEAK`` (release 1.2 judges block 287 and loads its peak)
     - frame 289 reads 0x7419, expected 0x0000
     - 773
   * - ``STATUS`` (``WRAP_HELD``, ``LOCK``)
     - frame 289 reads 0x0340, expected 0x0740
     - 255
   * - ratio
     - frame 291 reads 0x4023_20A0, expected 0x4000_0000
     - 29
   * - words
     - frame 293 channel 0 0x042D, expected 0x0455
     - 28,569
   * - ``RESIDUAL``
     - frame 293 reads 0x7FFF, expected 0x0000
     - 27
   * - ``LAG``
     - frame 294 reads 0x0178, expected 0x0078
     - 28
   * - ``WRAP_GUARD`` after its write
     - frame 401 reads 0x0000, expected 0x0050
     - 1
   * - ``SAMPLES_PER_BIN`` after its write
     - frame 451 reads 0x0000, expected 0x0042
     - 1
   * - ``PEAK_REPLICA_OFFSET``
     - frame 577 reads 0x01A0, expected 0x0000
     - 32
   * - ``lock`` pin
     - frame 609 reads 0, expected 1
     - 512
   * - ``WRAP_HOLD`` after its write
     - frame 639 reads 0x0000, expected 0x0001
     - 1
   * - ``STATUS`` while stopped and three frames after the stop
     - 0x0100, expected 0x0500
     - 8

Release 1.2 judges block 287, whose windows hold the wrapped frames, and
loads its error of thousands of ppm: the ratio leaves 1.0, the words follow
it, and the block judged valid at frame 607 in the model never locks the
chip. The bin check after the stop passes on release 1.2, since the offsets
are 416 there too.

Patched RTL
-----------

On a copy with both patches of release 1.2 and both of release 1.3, the
twelve runs of the sign-off bench pass with ``tb/run.sh``, one run at a
time:

.. code-block:: text

   $ patch -p1 -d COPY < eco/recentre/rtl.patch
   $ patch -p1 -d COPY < eco/recentre/bench.patch
   $ patch -p1 -d COPY < eco/wrap_hold/rtl.patch
   $ patch -p1 -d COPY < eco/wrap_hold/bench.patch
   $ cd COPY && tb/run.sh
   PASS  workload      9.7 s
   PASS  still         1.7 s
   PASS  registers     1.3 s
   PASS  memory        2.8 s
   PASS  bist          1.1 s
   PASS  slip          1.4 s
   PASS  lag_zero      0.2 s
   PASS  no_signal     7.6 s
   PASS  resets        3.4 s
   PASS  capture       0.2 s
   PASS  random        1.8 s
   PASS  recentre     21.7 s
   12 passed, 0 failed

These times, 52.9 s in all, were taken while the layout flow and the model
study ran on the same machine, and are not the bench's time on an idle
machine; the run records of release 1.3's sign-off give those.
