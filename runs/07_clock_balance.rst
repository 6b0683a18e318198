Clock balance, spi_cs_n and the restated budgets
================================================

Flow runs 11 and 12 rebuild the chip from synthesis with three changes: the
port budgets restated under the changed limits, the clock gates balanced in
the tree, and the ``spi_cs_n`` wire brought into the SPI region. Sign-off run
5 is the whole run on flow run 12.

Clock gates in the tree
-----------------------

Flow run 10 missed the skew target over every sink (0.656 ns at slow against
0.6 ns). We listed every clock gate with its clock pin's arrival and the
arrivals of its registers, traced through the tree's buffers:

.. code-block:: text

   gate pin  registers      sinks  levels below  gate
   2.038     2.562  2.566   8      2             u_capture.u_lane_gate.u_cell_leaf_12
   2.040     2.485  2.488   8      1             u_capture.u_hold_gate.u_cell
   2.049     2.561  2.567   8      2             u_history.u_leaving_gate.u_cell_leaf_15

Of 388 gates, 295 had one level of buffers below them and 83 had two, even
with eight registers or fewer. The tree builder balances the registers, so a
gate sits where its branch leaves the tree and leads its registers by its own
delay and those buffers, 0.45 to 0.52 ns at slow. A gate with two registers
got two levels too, so copying the gates smaller does not help.

``flow/clock_balance.tcl`` now moves the buffers from below each gate to
above it, after the tree is built and before timing repair. The gate drives
up to two registers itself and more through one ``sg13g2_buf_4``, since a
gate driving four registers over 40 µm took 0.33 ns. Buffers ahead of the
gate's clock pin then bring its registers back to their arrival before, and
no earlier than 0.1 ns below the latest gated register, so that the gate's
pin stays within a gate delay of the latest sink. The leaf copies of a gate
also keep their registers within 40 µm in x and y. We judged each step on
the tree with placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree (placement estimate, slow)
     - skew over every sink
     - gate pins
   * - copies within 40 µm, no balance
     - 0.794 ns
     - 2.099 to 2.710 ns
   * - buffers moved above the gates
     - 0.563 ns
     - 2.308 to 2.686 ns
   * - leaf buffer past two registers, every gate aimed
     - 0.510 ns
     - 2.440 to 2.771 ns

Telling the tree builder to ignore the time behind the gates
(``-no_insertion_delay``) gave 1.5 ns of skew and was dropped.

spi_cs_n
--------

The ``spi_cs_n`` pad stands over the north SRAM row, which closes Metal1 to
Metal4, while Metal5 runs east and west only. Its wire had to run about
280 µm west to the channel beside the row and then back east, and the ECO's
buffer ended up 320 µm from the pad, on an 843 µm net. A ``sg13g2_buf_16``
now sits at the top of the west channel before placement, fixed, with both
its nets on Metal4 and Metal5 at double spacing, and the SPI region with the
select synchronizer lies at the channel's foot. The router's estimate fell
from 1.00 to 0.91 of the supply on the pad net, and every net behind the
buffer reads 0.38 or less. The pad net's 327 µm is set by the floorplan, and
its estimate would need about 55 µm, so the item stays listed.

Runs
----

Flow run 11 used buffer names made from the gates' names. The layout tool
escaped the brackets in them, and sign-off's extraction wrote names that its
own timer refused (``STA-1670 ... syntax error``), so no timing check ran.
Its routed timing also showed ``rst_n``, ``bist_start`` and ``scan_in``
failing their wire bounds by up to 3.59 ns: with the restated budgets their
input delay starts at the mean clock arrival, while the bounds still counted
from the edge. The bounds now add the mean latency, and the new buffers get
plain names.

In flow run 12 sign-off's timing passes in every mode. The flow's own routed
report still shows the ``scan_in`` and ``bist_start`` bounds failing by up to
1.49 ns, because the layout tool reads the constraints before the parasitics
and computes the mean latency without them; sign-off, which times with the
parasitics loaded, passes them.

.. list-table::
   :header-rows: 1

   * - figure
     - flow run 10
     - flow run 12
   * - skew over every sink, slow (own check)
     - 0.656 ns
     - 0.501 ns
   * - skew over every sink, fast (own check)
     - 0.280 ns
     - 0.213 ns
   * - insertion from the pad, slow
     - 2.04 to 2.70 ns
     - 2.12 to 2.62 ns
   * - worst setup slack (sign-off)
     - +0.658 ns
     - +0.459 ns
   * - worst hold slack (sign-off, fast)
     - +0.078 ns
     - +0.069 ns
   * - setup with the metal fill extracted
     - +0.325 ns
     - +0.166 ns
   * - noise estimate on the ``spi_cs_n`` pad net
     - 1.00 of the supply
     - 0.91 of the supply
   * - utilization after routing
     - 57.4%
     - 57.8%

The skew is within its 0.6 ns limit but not at the plan's 0.4 ns: the
flip-flops alone spread 0.37 ns at slow, and the earliest gate pins lead
their registers by a gate and a leaf buffer. The worst setup path is now
inside the rate loop's squarer (sign-off run 5).
