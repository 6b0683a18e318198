North strip: flow runs 14 to 16, sign-off runs 8 to 12
======================================================

Revision 1.1 moves row 4 under a strip of twelve logic rows along the north
core edge and takes the outline fixed at RTL freeze as figures (the
specification, sections Outline at RTL freeze and Macro rows). These runs
built and judged it at 8 threads for the flow and 4 or 8 for sign-off.

Flow run 14: release 1.0 again
------------------------------

Flow run 14 rebuilt release 1.0 through the ECO stage from commit 47edf8e,
whose flow files are those of release 1.0's basis commit 8b1413c, as the
baseline of the comparisons below. Sign-off run 8 (``--only slack,clocks``)
on it gives setup +0.458853 ns, hold +0.068893 ns and a clock skew figure of
0.647217 ns, the figures of release 1.0's sign-off runs to the last digit.
Its core is 1,999.20 µm wide, one site column narrower than the frozen
outline, and the floorplan check of revision 1.1 refuses it:

.. code-block:: text

   check_floorplan: core 1999.20 x 1999.62 um differs from the frozen 1999.68 x 1999.62 um
   check_floorplan: die 2729.76 x 2732.94 um differs from the frozen 2730.24 x 2732.94 um
   check_floorplan: row 4's top is 3.25 um under the core edge, not 47.36 to 51.14 um
   check_floorplan: north strip holds 0 full-width rows, not 12
   check_floorplan: FAIL

``scripts/check_pad_nets.py`` fails on it too, with each north pad's wire
from the pad cell's core pin to its first cell:

.. code-block:: text

   u_pad_spi_sclk   _00603_                clkbuf_0__00603_                     131.5 um
   u_pad_spi_cs_n   spi_cs_n_pad1          spi_cs_n_pad_buffer1                 327.1 um
   u_pad_spi_mosi   _00590_                rebuffer19157                        429.7 um
   u_pad_spi_miso   net19163               rebuffer19162                        678.0 um
   u_pad_lock       net12215               rebuffer12215                        411.1 um
   u_pad_irq        net9418                load_slew9418, u_core...macro_write_data\[9\]$_DFF_P_  1088.2 um
   check_pad_nets: FAIL

Flow run 15: the strip
----------------------

Flow run 15 placed row 4's top 48.61 µm under the core edge with a 2 µm halo
over it, twelve full-width rows above it, channel 3-4 at 700.74 µm and
channel 1-2 at 387.00 µm (432.36 µm in release 1.0). A buffer stands in the
strip's top row under each north signal pad, and the SPI region spans the
strip between the ``spi_sclk`` and ``spi_mosi`` pads. Each north pad net is
47.0 to 52.3 µm of wire. The router's noise estimate, read by ``make
noise-estimate``:

.. code-block:: text

   full: Switching neighbours could flip 3 net(s) ahead of set or reset pins: _00601_ may move by 0.91 of the supply. ...
   spi_cs_n: Switching neighbours could flip 1 net(s) ahead of set or reset pins: spi_cs_n may move by 0.73 of the supply. ...
   layout: no net flagged

``_00601_`` is the ``rst_n`` pad net (55.6 µm from the pad on the south edge
to a small repair buffer). With the ``rst_n`` pad taken off its port, only
the ``spi_cs_n`` port is flagged: its pad net no longer is. Sign-off run 9
(``--only slack,electrical,clocks,constrained``) passed with setup +0.743 ns
and hold +0.068 ns. The own clock-tree check gave insertion 2.359 to 2.896
ns and skew 0.537 ns at slow.

Flow run 16: rst_n buffered at its pad
--------------------------------------

The ``rst_n`` pad net, the chip's asynchronous reset, was now the worst net
of the estimate. Flow run 16 gives ``rst_n`` the ``spi_cs_n`` treatment: a
``sg13g2_buf_16`` fixed in the row nearest its pad, and a free track on each
side of both its wires. This is the layout of revision 1.1 (commit 31b57b2):
flow run 17, the clean build of release 1.1's basis commit a25279a, repeats
its netlist and routed DEF byte for byte (run record Release 1.1).

.. code-block:: text

   u_pad_spi_sclk   spi_sclk_pad_buffer_in1 spi_sclk_pad_buffer1                  52.3 um
   u_pad_spi_cs_n   spi_cs_n_pad_buffer_in2 spi_cs_n_pad_buffer2                  52.3 um
   u_pad_spi_mosi   spi_mosi_pad_buffer_in3 spi_mosi_pad_buffer3                  51.9 um
   u_pad_rst_n      rst_n_pad_buffer_in7   rst_n_pad_buffer7                     50.4 um
   u_pad_spi_miso   spi_miso_pad_driver_out4 spi_miso_pad_driver4                  47.0 um
   u_pad_lock       lock_pad_driver_out5   lock_pad_driver5                      47.0 um
   u_pad_irq        irq_pad_driver_out6    irq_pad_driver6                       47.5 um

   full: Switching neighbours could flip 2 net(s) ahead of set or reset pins: rst_n may move by 0.73 of the supply. ...
   spi_cs_n: Switching neighbours could flip 1 net(s) ahead of set or reset pins: spi_cs_n may move by 0.73 of the supply. ...
   layout: no net flagged

Sign-off run 10 (``--only slack,electrical,clocks,constrained``) passed
with setup +0.630 ns and hold +0.069 ns. The own clock-tree check gave
insertion 2.483 to 2.999 ns and skew 0.517 ns at slow, and 1.085 to 1.286
ns and 0.201 ns at fast.

Reading the noise estimate
--------------------------

The estimate names only the worst of the nets it flags, so ``make
noise-estimate`` runs it three times on the routed database, each as the ECO
stage does (wires extracted at slow, then the electrical repair, nothing
written): as built; with the ``rst_n`` pad's input taken off its port once
the wires are extracted, which leaves ``spi_cs_n``'s share; and with both
pads taken off, which leaves the layout's own share. A net that the
estimate does not flag reads under its threshold of about 0.62. On release
1.0's layout (flow run 14) the three runs give 4 nets with
``spi_cs_n_pad1`` worst at 0.91, 2 nets with ``spi_cs_n_pad1`` at 0.91, and
none. On revision 1.1 (flow run 16) they give the two ports at 0.73, the
``spi_cs_n`` port alone at 0.73, and none: the ``spi_cs_n`` and ``rst_n``
pad nets are not flagged even with the ports' share passed to them, so they
read under about 0.62, within the target of 0.78, and so does every net
behind their buffers. What stays is the ports' own 0.73, which the bond
pads' extracted capacitance sets (``signoff/pending``).

Record baseline
---------------

Moving rows 2 to 4 and the SPI logic moved the record's figures by more
than 2%: setup slack from +0.459 to +0.630 ns, hold from +0.0689 to +0.0692
ns (2% is 1.4 ps), and more wire and cells. Sign-off run 12, ``signoff run
signoff/drs_chip.toml --record --only
placement,routing,slack,power,ir,constrained,exceptions`` on flow run 16,
rewrote those figures in ``runs/signoff.csv`` (commit a25279a); the bench and
synthesis figures, which the frozen RTL sets, stay as sign-off run 5 wrote
them. Sign-off run 11 had run the same on a copy of the configuration in
``build/``, and wrote its rows under that copy's name; they were not kept.

.. code-block:: text

   figures: die_area_um2=7.4616e+06 core_area_um2=3.9986e+06 cell_area_um2=1.0092e+06 wire_length_um=3.1787e+06
            power_mw=99.368 period_ns=8.6806 setup_slack_ns=0.62986 hold_slack_ns=0.069241 timed_endpoints=77838
            exceptions=31 excepted_endpoints=1902 max_delays_ns=88.389 multicycles=29

Floorplan rules seen failing
----------------------------

``make check-floorplan-refusals`` (in CI) changes one thing in a copy of
flow run 16's placed DEF for each rule of the strip, and the floorplan check
must refuse each copy with that rule's message:

.. code-block:: text

   floorplan_refusals: outline  refused: die 2729.76 x 2732.94 um differs from the frozen 2730.24 x 2732.94 um
   floorplan_refusals: row4     refused: row 4's top is 3.25 um under the core edge, not 47.36 to 51.14 um
   floorplan_refusals: halo     refused: 1 cells inside the macro halos (40 um, 2 um over row 4)
   floorplan_refusals: strip    refused: north strip holds 0 full-width rows, not 12
   floorplan_refusals: PASS

Test-mode reset path
--------------------

The worst setup-side check of modes shift and capture at slow is the
recovery of the SPI flip-flops from ``rst_n`` in test mode: +5.083 ns on
flow run 16 against +5.479 ns in release 1.0, 0.396 ns lower, more than the
0.1 ns that the revision allows. In test mode ``rst_n`` resets the SPI
logic through the reset bypass mux at the south-west corner and the SPI
frame reset mux in the strip, about 2,000 µm apart and about 300 µm further
than in release 1.0; the repair strings about forty small buffers along it,
and hold repair adds a delay cell behind the frame reset mux for removal,
since the SPI flip-flops' clock passes the SPI clock mux and comes late in
test mode (4.03 ns at slow, against a mean of 3.18 ns). No change to it was
tried in this revision, and the item is listed as a miss.
