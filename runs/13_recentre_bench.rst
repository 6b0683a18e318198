Re-centring bench run
=====================

Release 1.2 adds the bench run ``recentre`` and moves the registers, resets
and random runs to the grown register map. We ran the patched bench first on
release 1.1's RTL, unchanged. The run fails there, and that failure, with
design review R14, is the reason for changing the RTL after freeze.

The run
-------

The run uses the model's sweep and coefficients and two scenarios of the
re-centring vectors, each with a physical echo at a steady time scale,
``RECENTRE_STEP`` 105 and ``RECENTRE_MARGIN`` 4:

- ``recentre_upper``: the beat starts on bin 25.5 and moves at +200 ppm. The
  block that ends with frame 287 triggers on the upper side, and frames 289
  to 544 are its hold. ``RUN`` is cleared 100 cycles into frame 400.
- ``recentre_lower``: the beat starts on bin 5 and moves at -200 ppm, and the
  same block triggers on the lower side. ``rst_n`` is asserted at core cycle
  168 of frame 360, while the sliding-DFT lane is idle.

Every frame's 32 words, the ``lock`` pin and the ``irq`` pin (with only
``RECENTRED`` enabled) are compared with the model's vectors. Each frame also
reads ``PEAK``, then ``PEAK_REPLICA_OFFSET`` and one more register, and each
read is compared with the vector line of the frame in which it was sampled.
While stopped in the first hold, the bench reads the offset, ``STATUS`` and
``PEAK``, writes ``STATUS`` with 0 in ``RECENTRED``, and checks that the new
start of ``RUN`` clears the offset and ``RECENTRING`` but not ``RECENTRED``.
After ``rst_n`` every register must read its reset value, and the bin state
of frame 359 must still be in the memories.

The sections up to Bin state at the stop ran the first form of the run, with
``RECENTRE_STEP`` 104, ``rst_n`` 800 cycles into frame 360 and no bin check
after it. Section Every offset bit in the bins gives the reason for the
change.

The command, from a copy of the repository with the release 1.1 RTL::

   $ patch -p1 -d COPY < eco/recentre/bench.patch
   $ cd COPY && RUNS="recentre registers resets" tb/run.sh

Release 1.1 RTL
---------------

Frames 0 to 288 of ``recentre_upper`` pass bit for bit. The block that ends
with frame 287 gives the model's result in release 1.1 too, so the ratio,
``PEAK`` and ``LOCK`` applied at frame 289 agree. From frame 289 the chip has
no offset, no hold and no ``RECENTRED``, and the run stops at its 20th error:

.. code-block:: text

   FAIL  recentre      6.7 s  10654660.9 ns BENCH ERROR run frame 289: irq 0, expected 1 (SLIP 0, RECENTRED 1, IRQ_ENABLE 0x0100)
   10655693.6 ns BENCH ERROR upper frame 289: REPLICA_OFFSET reads 0x0000, expected 0x0198
   10666110.4 ns BENCH ERROR upper frame 290: STATUS reads 0x0041, expected 0x0341
   BENCH FAIL: 20 errors

With ``+keep_going`` the first failure of each check is:

.. list-table::
   :header-rows: 1

   * - check
     - frame
     - read
     - expected
   * - ``irq`` (``RECENTRED``)
     - upper 289
     - 0
     - 1
   * - ``REPLICA_OFFSET``
     - upper 289
     - 0x0000
     - 0x0198
   * - ``STATUS``
     - upper 290
     - 0x0041
     - 0x0341
   * - ``PEAK`` (block ending 319 judged, not held)
     - upper 321
     - 0x7D19
     - 0x7619
   * - ratio
     - upper 323
     - 0x4012_CDD0
     - 0x400D_9D80
   * - ``RESIDUAL``
     - upper 325
     - 0x2982
     - 0x52B5
   * - words
     - upper 330
     - channel 0 0x04D7
     - 0x0500
   * - ``PEAK``
     - lower 33
     - 0x821A
     - 0x0000

The ``registers`` and ``resets`` runs fail on the first new reset value,
because addresses 0x18 to 0x1B are unlisted in release 1.1:

.. code-block:: text

   FAIL  registers     0.5 s  87218.2 ns BENCH ERROR reset value: register 0x19 reads 0x0000, expected 0x0004 (mask 0xffff)
   FAIL  resets        3.0 s  104141.0 ns BENCH ERROR after a reset alone: register 0x19 reads 0x0000, expected 0x0004 (mask 0xffff)

The other nine runs of the sign-off bench pass unchanged on release 1.1.

The last row of the table is a fault of release 1.1 that no earlier run
could show. A start of ``RUN`` clears ``PEAK``, but the rate loop keeps the
last valid block's peak in the register that the next block result loads
(``peak_bin_next`` and ``peak_offset_next`` in ``drs_rate_loop``). The first
block of the new run is invalid (``t`` < 256) and puts the previous run's peak
back at frame 33, where the model, which restarts the rate loop, shows 0. No
release 1.1 run starts a run after one with a valid block. Both registers
must be cleared at the start of a run, as ``PEAK`` itself is.

Patched RTL
-----------

We applied the RTL patch and then the bench patch to a fresh copy of the
repository and ran the twelve runs of the sign-off bench with ``tb/run.sh``,
one run at a time:

.. code-block:: text

   $ patch -p1 -d COPY < eco/recentre/rtl.patch
   $ patch -p1 -d COPY < eco/recentre/bench.patch
   $ cd COPY && tb/run.sh

On the first version of the RTL patch the upper scenario passed whole: the
trigger at the block that ends with frame 287, the offset 408 and
``RECENTRING`` from frame 289, ``LOCK`` held through the held blocks, the
stop in the hold and the write-one-to-clear rule. The lower scenario failed
in frames 33 to 288 with the fault described above, and with no other error
(``+keep_going``, 256 errors, all on ``PEAK``):

.. code-block:: text

   FAIL  recentre      5.9 s  12294537.3 ns BENCH ERROR lower frame 33: PEAK reads 0x7619, expected 0x0000
   11 passed, 1 failed

The value 0x7619 is the upper scenario's ``PEAK`` from frame 289. The RTL was
wrong, not the vectors: the interface specification (section Starting and
stopping) restarts the rate loop at every start of ``RUN``, and the model
shows ``PEAK`` at 0 until the first valid block of a run. The RTL patch now
clears ``peak_bin_next`` and ``peak_offset_next`` during clearing, and all
twelve runs pass:

.. code-block:: text

   PASS  recentre      7.4 s
   12 passed, 0 failed

.. list-table:: Bench runs, patched bench, seconds on one thread
   :header-rows: 1

   * - run
     - release 1.1 RTL
     - first RTL patch
     - RTL patch
     - with the bin check
   * - ``workload``
     - pass, 5.7
     - pass, 6.6
     - pass, 8.8
     - pass, 4.7
   * - ``still``
     - pass, 1.4
     - pass, 1.3
     - pass, 1.1
     - pass, 0.7
   * - ``registers``
     - fail, 0.9
     - pass, 0.9
     - pass, 1.0
     - pass, 0.5
   * - ``memory``
     - pass, 2.6
     - pass, 2.8
     - pass, 2.0
     - pass, 1.4
   * - ``bist``
     - pass, 0.9
     - pass, 1.1
     - pass, 0.6
     - pass, 0.5
   * - ``slip``
     - pass, 1.3
     - pass, 1.4
     - pass, 1.1
     - pass, 0.7
   * - ``lag_zero``
     - pass, 0.3
     - pass, 0.3
     - pass, 0.2
     - pass, 0.2
   * - ``no_signal``
     - pass, 5.1
     - pass, 6.4
     - pass, 5.0
     - pass, 4.2
   * - ``resets``
     - fail, 3.0
     - pass, 3.4
     - pass, 1.9
     - pass, 2.0
   * - ``capture``
     - pass, 0.2
     - pass, 0.2
     - pass, 0.1
     - pass, 0.1
   * - ``random``
     - pass, 1.5
     - pass, 1.2
     - pass, 0.9
     - pass, 0.8
   * - ``recentre``
     - fail at upper frame 289, 6.7
     - fail at lower frame 33, 5.9
     - pass, 7.4
     - pass, 6.2

The twelve runs on the RTL patch take 30.1 s together, against the bench's
limit of 40 s. The machine carried other jobs (load average 3 to 7), so the
times of one run vary by up to 50% between columns.

Bin state at the stop
---------------------

While a block is held, the bins reach no pin and no register, so the run as
first written could not show that the dechirp reads the replica with the
offsets. The bench now reads the bin state of ``recentre_upper`` while it is
stopped in the hold, through windows 2 and 3, and compares it with
``recentre_upper_bins.hex``, which the model writes with the other
re-centring vectors. The bench clears ``RUN`` 100 cycles into frame 400 and
checks that the run ends with that frame, as the interface specification
(section Starting and stopping) requires, so the file holds the bins after
frame 400. There the entering read has used ``O_enter`` (408 at step 104)
since frame 289 and the leaving read ``O_leave`` 0, so every bin depends on
both offsets.
The bench reads bin ``7c mod 32`` of channel ``c``, which covers every
channel and every bin once, 16 even and 16 odd.

The check uses the task with which the workload run reads its bin state. That
task compared only the low 32 of the 48 bits of a bin word, so bits 47:32 of
I went unchecked, in the workload run too. Its mask now covers every half
word read, and the workload and memory runs still pass.

To see the check fail, we applied the RTL patch to a copy and made the
leaving read in ``drs_dechirp`` take the entering offset:

.. code-block:: systemverilog

   assign address_offset = entering_offset_next;

The rest of the run still passes, and all 32 bin words fail
(``+keep_going``):

.. code-block:: text

   FAIL  recentre      6.9 s  11895945.7 ns BENCH ERROR upper, stopped: bin 0 of channel 0: window 2 word 0x000 reads 0x0000ffd9f600206d, expected 0x0000fff485000d0a
   11912695.7 ns BENCH ERROR upper, stopped: bin 7 of channel 1: window 3 word 0x013 reads 0x0000ffca570082fa, expected 0x0000fff3dd004cf3
   11929445.7 ns BENCH ERROR upper, stopped: bin 14 of channel 2: window 2 word 0x027 reads 0x0000ffae3f01dbdd, expected 0x0000002e60010706

The words read are those of the model with the leaving offset following
``O_enter``, and a test of the model checks that this fault changes every
word of the file. A copy whose entering read drops the offset also fails on
all 32 words. A copy whose leaving read drops the offset passes, because
``O_leave`` is still 0 at the stop. With the copy's ``drs_dechirp`` restored,
the run passes.

We ran the twelve runs on a fresh copy with both patches (last column of the
table above). They take 22.0 s together, 31.7 s with the build, at a load
average of 8 to 11. Run back to back three times each, the recentre run took
6.1, 6.5 and 6.6 s without the bin check and 6.0, 6.4 and 6.3 s with it. The
32 reads add 0.54 ms of simulated time with the datapath stopped, which is
lost in the spread.

.. code-block:: text

   $ python3 model/make_vectors.py --recentre-out eco/recentre/cases
   $ patch -p1 -d COPY < eco/recentre/rtl.patch
   $ patch -p1 -d COPY < eco/recentre/bench.patch
   $ cd COPY && tb/run.sh

Every offset bit in the bins
----------------------------

The mutant check of sign-off on the patched design left one survivor in the
new logic:

.. code-block:: text

   note: survivor 12 (all): build/recentre/src/rtl/drs_dechirp.sv:77: u_core.u_dechirp.address_offset[5] stuck at 0 (Yosys's $mux, pin Y, bit 5 of 9)

``address_offset`` is the offset that the one replica adder adds to the
frame index. The run saw it only in the bin state at the stop of
``recentre_upper``, where ``O_enter`` was 408 (bits 3, 4, 7 and 8) and
``O_leave`` 0, so any of bits 0, 1, 2, 5 and 6 could be held at 0 unseen.
The offset of ``recentre_lower``, 104 (bits 3, 5 and 6), never reached the
bins. We changed the run and its vectors, not the design:

- The bench also reads the bin state of ``recentre_lower``, after ``rst_n``
  in its hold. The memories keep their contents through ``rst_n``
  (interface specification, section Memory windows), provided the reset
  does not cut a bin update. The slots of a frame complete at core cycles
  243, 499, 755 and 1,011. The lane takes the first slot's difference at
  cycle 251 and then runs 1,024 cycles without a break (datapath
  description, section Unit links), so its last write of frame ``t`` lands
  at cycle 84 of frame ``t + 1``, and it stays idle to cycle 250. The bench
  asserts ``rst_n`` at cycle 168 of frame 360, in the middle of that gap.
  After the reset values it reads bin ``(7c + 16) mod 32`` of channel ``c``
  and compares it with ``recentre_lower_bins.hex``, the model's bins after
  frame 359, where ``O_enter`` is 105 and ``O_leave`` 0.
- ``RECENTRE_STEP`` is 105. The offsets at the two bin reads are then 407
  (0x197) and 105 (0x069), which together set all nine bits. The model study
  keeps the step below 15 bins at a margin of 4, and 105 samples are 13.1
  bins. Both scenarios still trigger with the block ending frame 287, hold
  from frame 289 and lock from frame 289, and the output words are
  unchanged. Only ``RECENTRE_STEP`` and the offset fields of the vectors
  change.

We checked the moment with a probe in a scratch copy of the bench, which the
bench itself may not do: the lane's queue, read pipeline, rotator and write
port were idle in cycles 85 to 250 of every frame of the run, and at the
falling edge of ``rst_n``. The first try timed the reset from frame 0 of the
run and landed on cycle 190, not 160. The clock's half period rounds to
4.340 ns at the bench's 1 ps precision, so by frame 360 the chip runs 29
cycles ahead of times counted at 8.6806 ns. The bench therefore times the
reset from the ADC record of frame 359. The lower scenario's register reads
now end with frame 359, since a read in frame 360 would still run at the
reset.

A model test holds each of the nine offset bits at 0 in both replica reads
and checks that every word of the file whose offset has that bit set
changes. With step 104 it fails for bits 0, 1 and 2, which neither offset
sets. Another test checks ``recentre_lower_bins.hex`` against the model's
bins before the reset.

To see the new check fail, we made two copies of the patched RTL with one
bit of ``address_offset`` held at 0, bit 5 (set only in 105) and bit 1 (set
only in 407, mask 9'h1FD):

.. code-block:: systemverilog

   assign address_offset = ((frame_step == 3'd1) ? leaving_offset : entering_offset_next) & 9'h1DF;

With ``+keep_going`` each copy fails on exactly the 32 bin reads of one stop
and on nothing else. The first word read in each is the one that the model
gives with the same fault:

.. code-block:: text

   bit 5:  FAIL  recentre      6.9 s  16340415.4 ns BENCH ERROR lower, after rst_n: bin 16 of channel 0: window 2 word 0x008 reads 0x000000cfe7ffe783, expected 0x0000ff64b9003d2f
   bit 1:  FAIL  recentre      6.9 s  11895945.7 ns BENCH ERROR upper, stopped: bin 0 of channel 0: window 2 word 0x000 reads 0x0000000517ffe730, expected 0x0000001cba00178c

With the true ``drs_dechirp`` the run passes. The mutant check, run again
after ``make eco-sources``, now catches mutant 12: the recentre run fails on
the lower bin reads, as the bit 5 copy does.

.. code-block:: text

   $ signoff run signoff/drs_chip_recentre.toml --only lock,design,bench,coverage,mutants --out OUT
   PASS  bench        16 of 16 items passed, 27 s
   PASS  mutants      2 of 2 items passed, 265 s

.. list-table::
   :header-rows: 1

   * - mutant check
     - step 104, upper bins only
     - step 105, both bin reads
   * - all modules
     - 27 of 30
     - 28 of 30
   * - control logic
     - 19 of 20
     - 19 of 20
   * - survivors
     - 3, 12, 16 and 106
     - 3, 16 and 106

The three that survive lie in release 1.1 logic, outside the re-centring:
the BIST paths of the replica and history SRAM wrappers (3 and 16) and the
enable of the previous-bin registers in ``drs_rate_loop`` (106).

The new reads add 0.53 ms of simulated time to the recentre run (16.88 ms
against 16.35 ms), with the datapath stopped. Run back to back with the
earlier bench at a load average of 16 to 22, the twelve runs took 29.9 and
27.8 s against 26.5 and 32.1 s, and the recentre run 9.7 and 8.3 s against
7.4 and 7.5 s. Sign-off's bench check took 27 s against 28 s before, inside
the limit of 40 s.

The commands, from a copy of the repository:

.. code-block:: text

   $ python3 model/make_vectors.py --recentre-out eco/recentre/cases
   $ python3 -m pytest model
   $ patch -p1 -d COPY < eco/recentre/rtl.patch
   $ patch -p1 -d COPY < eco/recentre/bench.patch
   $ cd COPY && tb/run.sh

Not covered
-----------

- Both scenarios end inside their hold, so the leaving read's switch at
  ``t + 258``, the fall of ``RECENTRING`` and the first judged block after a
  hold are not reached. The two bin reads show every bit of the entering
  offset at 1 and a leaving read at ``O_leave`` 0, 256 words away, but not
  that the leaving read follows ``O_leave`` once it differs from 0. A
  leaving read that ignores its offset, or holds one of its bits at 0,
  passes the run.
- The reset in the lower hold comes while the lane is idle and no word is
  on the output bus, so this run no longer resets the chip in mid-traffic.
  The resets run covers that case.
- ``PEAK_REPLICA_OFFSET`` reads 0 in every frame, because the only judged
  valid block of each scenario is measured before the offset moves. It is
  applied in the frame in which the offset moves, so the run does show that
  the copy keeps the block's own offset, but a copy other than 0 is never
  read.
- Three reads fit in a frame at 10 MHz. ``REPLICA_OFFSET`` and ``STATUS`` are
  read every other frame, except in both frames around each change of
  ``REPLICA_OFFSET`` (upper) and of ``STATUS`` (lower). The ratio,
  ``RESIDUAL`` and ``LAG`` are read once a block.
- A loss of lock on release 1.1 takes about 520,000 frames at 200 ppm, far
  beyond the bench, and is left to the model study.
