Release 2.0: testbench, vectors and bench time
==============================================

Release 2.0's testbench is release 1.3's, the bench of release 1.1 with the
re-centring and wrap hold patches, written as one bench. The re-centring and
wrap hold cases moved from the ECO folders into ``tests/cases``, and every
vector was written again by the 2.0 model (``python3 model/make_vectors.py``).
Three new cases check what 2.0 changes: the sign of a falling sweep's drift,
the sliding-DFT state under rounding to nearest, and the ``REVISION``
register. We ran the bench first on the merged RTL of release 1.3, where all
three fail, and then on the 2.0 RTL, where every run passes.

The RTL of both runs was taken outside ``rtl/``: release 1.3's merged RTL as
``rtl/`` held it before the 2.0 changes (function of release 1.3), and the 2.0
RTL with rounding, sweep sign and ``REVISION``. Each had its own copy of
``design.json`` and a sign-off configuration that includes the locked limits
and differs from ``signoff/drs_chip.toml`` only by the design file and by
leaving out the ``[frozen]`` table, which these checks do not read.

Pricing
-------

The bench's time is its simulated time. We priced a frame and a replica load
with a pricing run added to a copy of the bench (not kept), built with the
sign-off check's simulator options, the least of three or five runs at a
load average of about 11:

.. list-table::
   :header-rows: 1

   * - item
     - simulated
     - wall
   * - one frame, ``RUN`` off
     - 10.42 us (1,200 cycles)
     - 4.0 ms
   * - one frame with the datapath running and three reads in it
     - 10.42 us
     - 4.5 ms
   * - replica load, 512 words of 3 SPI frames
     - 5.07 ms
     - 2.07 s
   * - flat replica load, 512 SPI frames
     - 1.69 ms
     - 0.71 s
   * - one coefficient phase, 20 SPI frames
     - 66 us
     - 0.035 s

Every item costs about 0.4 s of wall time per simulated millisecond, so a
replica load costs as much as 490 frames, and a frame costs nearly the same
whether the datapath runs or not. Release 1.3's twelve runs, run one after
another on an idle machine from the binary of its sign-off bench check, took
44.5 s for 72.5 ms, 0.61 s per millisecond. The plan below therefore counts
simulated time.

Run plan
--------

The new cases take no frames of their own:

- The falling sweep's sign is checked in run ``recentre``, which now loads
  the falling replica in place of the rising one. Its lower re-centring
  scenario and the wrap hold scenario run on the falling sweep with
  ``SAMPLES_PER_BIN`` 0x1C0 (-8.0) and negative steps. The rising sweep is
  seen in the workload, and its wrap test in the tone on bin 2.
- The upper re-centring scenario (400 frames) was dropped. Its checks moved
  to the lower scenario, which now has ``RECENTRE_STEP`` written in its hold,
  ``RUN`` cleared in the hold with the bin state read, and ``rst_n`` after
  that stop. The lower step of -97 (``O_enter`` 415, 0x19F) and the wrap hold
  scenario's step of -96 (``O_enter`` 96, 0x060) set all nine offset bits in
  the two bin files.
- The wrap hold scenario was laid out again for the falling sweep (1,290
  frames against 1,200), so that two judged blocks move the ratio toward
  1 + s, one of them after the re-centre.
- The workload stops at frame 492. With rounding, the 2.0 model locks at
  frame 481 as before but has no drop before frame 641, so frames 493 to 584
  added only more of the same tracking.
- The rounding is checked by the bin files of the workload, the lower
  scenario and the wrap hold, and by one new read after the noise-only
  scenario (64 bin words), whose blocks are all invalid.
- ``REVISION`` is in the register table of runs ``registers`` and
  ``resets``, and in the reads of run ``random``.

Simulated time of each run (``frames checked in ... ms`` in the run's log),
release 1.3's bench on release 1.3's RTL against 2.0's bench on the 2.0 RTL:

.. list-table::
   :header-rows: 1

   * - run
     - 1.3 frames
     - 1.3 ms
     - 2.0 frames
     - 2.0 ms
   * - ``workload``
     - 585
     - 12.87
     - 493
     - 11.09
   * - ``still``
     - 87
     - 1.95
     - 87
     - 1.97
   * - ``registers``
     - 5
     - 1.52
     - 5
     - 1.55
   * - ``memory``
     - 62
     - 3.66
     - 62
     - 3.66
   * - ``bist``
     - 8
     - 1.49
     - 8
     - 1.49
   * - ``slip``
     - 127
     - 2.02
     - 127
     - 2.02
   * - ``lag_zero``
     - 18
     - 0.36
     - 18
     - 0.36
   * - ``no_signal``
     - 903
     - 11.41
     - 935
     - 12.87
   * - ``resets``
     - 7
     - 4.68
     - 7
     - 4.68
   * - ``capture``
     - 17
     - 0.29
     - 17
     - 0.29
   * - ``random``
     - 53
     - 2.15
     - 53
     - 2.15
   * - ``recentre``
     - 1,955
     - 30.07
     - 1,617
     - 25.66
   * - total
     - 3,827
     - 72.47
     - 3,812
     - 67.79

The two replica loads (10.1 ms), the flat replica (1.7 ms) and the wrap hold
scenario's 1,290 frames (13.4 ms) are the largest items left. The 17th held
block, which ends the wrap hold scenario's lock, cannot come earlier than 16
blocks after the last judged one.

Release 1.3's RTL
-----------------

``signoff run /var/cache/drs/h_bench/bench13.toml --only bench -j 4 --out
/var/cache/drs/h_bench/failfirst13``, with the bench and vectors of this
record on release 1.3's merged RTL:

.. code-block:: text

   FAIL  bench        11 of 16 items passed, 26 s
     fail run/test=workload,seed=1: BENCH FAIL: 20 errors, after: 8601968.3 ns BENCH ERROR workload frame 292: ratio reads 0x4001_7491, the model has 0x40017f10
     fail run/test=registers,seed=1: BENCH FAIL: 7 errors, after: 110659.5 ns BENCH ERROR reset value: register 0x20 reads 0x0000, expected 0x0200 (mask 0xffff)
     fail run/test=no_signal,seed=1: BENCH FAIL: 20 errors, after: 4987220.1 ns BENCH ERROR noise, stopped: bin 0 of channel 0: window 2 word 0x000 reads 0x0000ffff87000000, expected 0x0000fffeec000000
     fail run/test=resets,seed=1: BENCH FAIL: 1 errors, after: 127582.3 ns BENCH ERROR after a reset alone: register 0x20 reads 0x0000, expected 0x0200 (mask 0xffff)
     fail run/test=recentre,seed=1: BENCH FAIL: 20 errors, after: 9843028.2 ns BENCH ERROR lower frame 291: RATIO_HIGH reads 0x3ffd, expected 0x3ffc

The other seven runs pass there. With ``+keep_going`` (the same bench and
RTL, built by hand with the sign-off check's options), the three new cases
fail as follows:

.. list-table::
   :header-rows: 1

   * - case
     - first failure
     - errors
   * - falling sweep's sign, lower scenario
     - ``lower frame 291: RATIO_HIGH reads 0x3ffd, expected 0x3ffc``
     - 6 register reads, and the words from frame 312
   * - falling sweep's sign, wrap hold
     - ``wrap hold frame 293: RESIDUAL reads 0xfd58, expected 0x02a6``,
       then ``frame 323: RATIO_HIGH reads 0x3ffe, expected 0x4001``
     - 120 register reads, and the words from frame 290
   * - bins under rounding, noise only
     - ``noise, stopped: bin 0 of channel 0: window 2 word 0x000 reads
       0x0000ffff87000000, expected 0x0000fffeec000000``
     - 64 of 64 bin words
   * - bins under rounding, other stops
     - ``bin 11 of channel 0 at the end: window 3 word 0x005 reads
       0x0000ff94afffa4fe, expected 0x0000ff9458ffa4e5`` (workload)
     - 24 of 24 (workload), 64 of 64 (lower), 32 of 32 (wrap hold)
   * - ``REVISION``
     - ``reset value: register 0x20 reads 0x0000, expected 0x0200``
     - 7 (``registers``), 1 (``resets``, ``recentre``)

The words of run ``recentre`` fail 31,481 times in all. On the falling sweep
release 1.3's RTL moves the ratio away from 1 + s. The model's ``Datapath``
with ``rounding="zero"`` and ``sweep_sign=False`` on the wrap hold
scenario's samples gives 1 -81.1 ppm after block 287, where 2.0 gives 1
+80.8 ppm. Rounding alone, with the sign kept, moves that ratio by 0.3 ppm
and the lower scenario's by 1.0 ppm, well under the 61 ppm of one step of
``RATIO_HIGH``, so the ratio failures above are the sign's. The workload and
the deep peak also fail on the rounding alone, from the first valid block
(frame 292): the fitted peaks move and the ratio with them.

Release 2.0's RTL
-----------------

``signoff run /var/cache/drs/h_bench/bench20.toml --only
design,bench,coverage,mutants -j 4 --out /var/cache/drs/h_bench/function``
on the 2.0 RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 777 s

``BUILD=/var/cache/drs/h_bench/runsh RUNS=bist_stuck tb/run.sh`` passed on
``rtl/`` as it stood (release 1.3's function, whose BIST 2.0 keeps), with
``BIST_RESULT reads 0x0004 with macro 2 stuck``.

Two variants of the 2.0 RTL, built in the build folder only, checked the
parts that the mutant draw did not reach:

- the drift's sign taken from ``SAMPLES_PER_BIN`` as it stands when the
  block's drift is scaled, instead of from the snapshot: run ``recentre``
  fails at ``run frame 290 (L 120, p 0) channel 0: word 0x09e3, expected
  0x09e6``, from the write of ``SAMPLES_PER_BIN`` in the last frame of block
  287;
- negative ties rounded away from zero instead of up: the bench without the
  read of bin 0 in every channel passed ``no_signal``, ``workload`` and
  ``recentre``, since only bin 0 meets exact ties and the other reads take
  bin 0 of one channel. With that read, ``no_signal`` fails at ``noise,
  stopped: bin 0 of channel 10: window 2 word 0x0a0 reads
  0x0000fffba2000000, expected 0x0000fffba3000000``.

Bench time
----------

``signoff run /var/cache/drs/h_bench/bench20.toml --only bench --out
/var/cache/drs/h_bench/bench_time`` on the 2.0 RTL, with the machine's
default number of cores:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 41 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The load average was 3.83 before and 4.00 after (``uptime``), with a fill
run of the layout at about a tenth of a core beside the bench. The twelve
runs took 42 s together, a miss of 2 s against the 40 s aimed at.

The same command moves far more with the machine than with the bench. We
ran it in turn on this bench and on release 1.3's (its bench, vectors and
RTL copied to the build folder), each line a sign-off run:

.. list-table::
   :header-rows: 1

   * - time
     - beside it
     - 2.0 bench, s
     - release 1.3 bench, s
     - load average
   * - 22:03 to 22:07
     - the model study, then the router's clock-tree step
     - 28.9, 31.9, 54.8
     - 32.1, 35.5
     - 10.1 falling to 3.4, then 5.5
   * - 22:32 to 22:36
     - the fill run
     - 44.8, 41.5, 46.8, 42.0
     - 48.1, 43.7
     - 3.8 to 6.2

The 2.0 runs from 22:03 to 22:07 lacked the read of bin 0 in every channel
(0.53 ms). 54.8 s came with the clock-tree step at three cores beside it.
Release 1.3's bench took 43 s at a load of about 2 in its own record
(sign-off run 26) and 54 s on an idle machine before this work
(``signoff run signoff/drs_chip_wrap_hold.toml --only bench``), where these
runs give 32 to 48 s. Against release 1.3's bench in the same minutes, the
2.0 bench takes 3% to 10% less, in line with its 6.5% less simulated time,
which leaves it near 40 s in the quiet minutes of this machine.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (sign-off run 27)
     - release 2.0 (this record)
   * - lines
     - 98.97% (1,446 of 1,461)
     - 98.97% (1,441 of 1,456)
   * - branches
     - 98.32% (643 of 654)
     - 98.46% (641 of 651)
   * - mutants
     - 28 of 30
     - 28 of 30
   * - control mutants
     - 19 of 20
     - 19 of 20

The 15 lines left uncovered are release 1.3's: the output queue's arms for
a push and a pop in one cycle, the rate loop's default state, the lock
counter held at 255, both saturation arms of ``RESIDUAL``, the saturation
of ``PEAK``'s offset, both saturation arms of the bin state, and the SPI bit
counter past 32 edges. The 2.0 RTL has five lines fewer, since rounding
half up needs none of the correction for negative values that truncation
toward zero had, so the same 15 lines give 98.970% against release 1.3's
98.973%. Read as an exact figure this is a miss by 0.003 points. ``RESIDUAL`` saturates only on a judged block whose error
passes 7,800 ppm, which needs a ratio far from the measurement and so most
of the 128 phases loaded (8.4 ms of SPI frames), and we left it out.
Branches rise because the falling sweep reaches the wrap test's negated
``SAMPLES_PER_BIN``, which no release 1.3 run did.

The survivors are release 1.3's three, none of which changes a pin, and
there is no new one:

- the replica wrapper's BIST compare flag without its synchronous clear,
- history SRAM 0 taking the BIST read strobe on the BIST's writes too,
- the rate loop's previous-bin registers loading in every cycle.

The draw put no mutant into the sweep sign, the rounding carry or
``REVISION``. The variants above and the failing runs on release 1.3's RTL
stand in for it.

Later, on the committed bench and RTL with only one single-threaded DRC
process of sign-off run 32 beside it (load average 1.00 before, 1.85 after),
``signoff run signoff/drs_chip.toml --only bench`` passed in 26 s with the
twelve runs at 30.3 s together (figure ``rtl_simulation_s``), within the 40
s aimed at. A machine with nothing at all beside the bench was not
available in this work, so that figure stands for the idle one.

Not checked
-----------

- The bench was not run on a netlist (gate-level check) nor in the team's
  simulator.
- ``RESIDUAL``'s saturation is reached by no run, as above.
- ``rst_n`` now comes in a re-centring hold after ``RUN`` was cleared there,
  where release 1.3's bench asserted it in a running hold while the
  sliding-DFT lane was idle. The resets run keeps ``rst_n`` in mid-traffic.
- The bench time varies by a factor of two with other work on the
  machine: 42 s at a load of about 4, 30.3 s with one DRC process beside
  it; no run had the machine to itself.
