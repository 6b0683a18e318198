Release 2.1: repairs
====================

Release 2.0's RTL had four faults and one eased figure. We mended each at
its cause, added a test that fails on release 2.0's RTL, and laid the chip
out again by the full flow on release 1.1's floorplan (flow run 28), since
the repairs add registers in five units and move the coefficient read by a
cycle. ``REVISION`` reads 0x0201. The repairs are in commit fcee44f (RTL and
bench), the accept-edge check in 995104f and the tracking power window in
4d5d67c.

Lag carry
---------

The polyphase bank formed ``f + R`` in 32 bits and took the carry from
bits 31:30, so a carry of 4 (``R`` of 3.0 or more) wrapped to 0 and the lag
stepped by +1 instead of -3. The sum now has 33 bits and the carry three.
The bench's own reference had the same two-bit carry. The ``slip`` run now
runs ``RATIO_INIT`` 3.75 from ``LAG_CENTRE`` 120 and from 5, down to a slip
below 0.

.. code-block:: text

   release 2.0:  ratio 3.75, frame 2: register 0x0e reads 0x4077, expected 0x4073
                 run frame 2 (L 0, p 64) channel 0: word 0x0000, expected 0xfd27

Words after a BIST start
------------------------

The history let a window read run through its delay line to
``window_valid`` while the SRAM wrapper dropped the read itself once the
BIST was active, so the MAC columns took whatever the macro held and the
output sent one more word. The history now clears that delay line while
the BIST's active flag is high. The polyphase bank's coefficient reads need
no such clear, because every window read of a frame comes after them. The
replica and bin-state reads feed only the sliding DFT and the rate loop,
which the next repair holds. The ``bist`` run starts nine BISTs in frame
cycles 241 to 281 of run frame 2, and every word after the start must be
the frame's next expected word, with none after the datapath has stopped.

.. code-block:: text

   release 2.0:  6 of 9 starts fail, e.g.
                 run frame 2 (L 2, p 0) channel 4: word 0x1d41, expected 0xfff6

Rate loop under the BIST
------------------------

The rate loop had no input from the BIST. The bins of slot 3 in the last
frame of a block reached it as BIST data, and it judged the block and
applied the result after the BIST start. Its outputs now hold from the
BIST's active flag (three edges after the first edge that samples
``bist_start``) until reset. The ``no_signal`` run carries its deep-peak
scenario to the last frame of block 319 and starts a BIST at frame cycle
1,080; the ``slip`` run starts one in frame 32 after the first block is
judged and before its clamp is applied.

.. code-block:: text

   release 2.0:  no_signal: lock changed to 1 1325 cycles after the BIST start
                 RATIO_LOW reads 0x1980, 0x3480 before the BIST
                 BLOCK_COUNT reads 0x000a, 0x0009 before the BIST
                 slip: BIST in frame 32 cycle 135: RATIO_HIGH reads 0x4100, 0x6000 before the BIST

Memory command at a reset
-------------------------

Registers that reset asynchronously fed the edge at which ``drs_registers``
accepts a memory command: ``core_rst_n`` in the request event,
``memory_address``, ``memory_data`` and ``memory_window``, ``RUN`` with
clearing and the active flag, and the SPI side's address and data. A
``rst_n`` edge just before the accept edge could take the command partly.
Now ``sync_rst_n`` masks the event, behind a three-stage synchronizer for
the request toggle, and ``RUN``, clearing and active reach the edge through
a register. The address, data and window registers reset from
``sync_rst_n``, and the SPI side's address and data have no reset. A write
now lands one cycle later, at the fourth or fifth ``clk`` edge after the
32nd ``spi_sclk`` edge. The bank's host handshake resets synchronously.

A zero-delay simulation cannot show this, so ``make check-accept-edge``
walks the netlist back from the registers that take the command. On the
first repaired RTL it still found the coefficient SRAM's own request edge
in the bank fed by ``frame_cycle``, ``active`` and the phase, all reset
asynchronously, so the coefficient read's request, phase and word are now
registered first (frame cycles 3 to 6 in place of 2 to 5).

.. code-block:: text

   release 2.0:     accept edge: FAIL, 128 findings
   first repair:    accept edge: FAIL, 19 findings (fraction[29:23], frame_cycle, active)
   flow run 28:     accept edge: PASS, 273 registers and 1 clock gate take the command,
                    cones of 131 further registers through 280 cells, no port,
                    13 handshake registers without asynchronous reset

Tracking power window
---------------------

``make power-workloads`` averaged the tracking workload over the whole run,
which spends about half its time loading the replica and coefficients
with ``RUN`` at 0. The workload run now prints the start and end of its
493 tracked frames, and the tracking table takes that window as the BIST
table takes the BIST. The BIST stays the peak.

.. list-table::
   :header-rows: 1

   * - workload
     - release 2.0 (whole run, release build)
     - flow run 28 (windowed)
   * - tracking
     - 59.6 mW over 12.9 ms, drop 0.157% and 0.151%
     - 71.6 mW over 5.135 ms, drop VDD 0.201%, VSS 0.169%
   * - BIST
     - 103.3 mW, drop 0.232% and 0.238%
     - 99.9 mW, drop VDD 0.283%, VSS 0.223%

Bench and function checks
-------------------------

The twelve sign-off runs pass on the repaired RTL. On release 2.0's RTL
(with ``REVISION`` set back) ``bist``, ``slip`` and ``no_signal`` fail and
the other nine pass. With ``tb/run.sh`` building into an empty folder at a
load average of about 2 the twelve runs took 38.1 s, the build about 11 s
of it, and 41 to 44 s with other jobs on the machine. The additions cost
about 1.5 s.

``signoff run signoff/drs_chip.toml --only
lock,design,bench,coverage,mutants`` on the repaired RTL passed: lines
98.984% (1,461 of 1,476; 15 lines uncovered, as in release 2.0), branches
98.494%, mutants 28 of 30 and control mutants 19 of 20, with the same three
survivors.

Layout
------

Flow run 28 ran the full flow from synthesis on the repaired RTL, with the
settings of release 2.0, in 15 minutes. Sign-off's timing checks (``--only
slack,electrical,clocks``) and crossing checks (``--only
crossings,structure,frozen``) passed on it, and sign-off run 35 (``signoff
run signoff/drs_chip.toml --record`` with the checks that give the main
figures) passed and wrote the rows of ``runs/signoff.csv``, because the
figures had moved beyond 2% of release 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (sign-off run 32)
     - flow run 28 (sign-off run 35)
   * - worst setup, func and bist at slow
     - +0.695 ns
     - +0.525 ns
   * - worst hold
     - +0.074 ns
     - +0.072 ns
   * - synthesized cells
     - 39,621
     - 39,834
   * - wire length
     - 3.274 m
     - 3.313 m
   * - BIST power
     - 103.3 mW
     - 99.9 mW
   * - excepted endpoints
     - 2,038
     - 1,946

The worst setup path is no repair's: the dechirp multiplier's operand
register to a partial-product register (``operand_q[11]`` to
``partial_high[23]``), 11.020 ns of arrival against 11.545 ns required. It
lies below release 1.3's +0.547 ns, which release 2.0 had kept as a target.

``make handoff`` built the views of flow run 28, and ``make
handoff-check`` against sign-off run 35 passed: setup +0.5253 ns and hold
+0.2154 ns in OpenROAD's timer, 0.0 ps from sign-off; slow ``clk`` to
``out_clk`` 8.214 ns and least ``clk`` period 8.156 ns (release 2.0: 7.882
and 7.986 ns). The LEF has the SHA-256 ``490009803fa9a585...``, release
2.0's.

``make fill-coupling`` on flow run 28 (495 s at 3 threads): func setup at
slow +0.525 ns without fill and +0.302 ns with the GDS fill extracted
(release 2.0: +0.695 and +0.396 ns); hold at fast +0.072 and +0.088 ns. The
lateral worst case, a bound and not a layout, reads -0.708 ns (release 2.0:
-0.636 ns).

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
7f55f6f in about 7.5 minutes, beside the release runs.

Not checked here
----------------

The full ``make signoff`` and the ``--release`` run are in the run record
"Release 2.1: release runs". No simulation with delays was run for the
accept edge; the structural check stands for it.
