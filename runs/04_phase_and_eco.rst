Flow runs 5 to 9: port phases, leaf clock gates and the ECO stage
=================================================================

Flow run 5 repeated flow run 4 on the balanced scan chains and was stopped at
the GDS merge once the output-bus cause below was found. Flow runs 6 to 9 each
went to a filled GDS, and each was checked by sign-off with every layout and
timing check but DRC and LVS (partial runs f6, f7 and f8, with the layout
files given to a copy of the configuration).

Output bus and lock
-------------------

Sign-off run 3 failed hold on the bus against ``out_clk`` by 1.11 ns at slow,
while setup on ``out_valid`` left only 0.56 ns:

.. code-block:: text

   output_hold/func/slow_1p08V_125C: -1.1113 ns, u_core.u_output.out_data[7]$_DFFE_PN0P_/Q to out_data[7]; 11 of 28 endpoints miss
   output_setup/func/slow_1p08V_125C: 0.56109 ns, u_core.u_output.out_valid$_DFFE_PN0P_/Q to out_valid

Hold padding from the flow had put six delay cells on ``out_valid`` and
buffers on some data bits, so the bits' delays spread by about 5 ns, which no
window of 4.4 ns holds. The timer takes each ``clk`` edge as a launch, but the
bus only changes at the edge that takes ``out_clk`` low. The constraints now
give that phase (multicycle 2 for setup, 3 for hold), and an assertion in
``u_output`` and the bench's output monitor check it; both fail when the bus
is launched one cycle late. On flow run 6 every output hold passed (f6).

On flow run 7 (leaf clock gates, below) ``lock`` missed its single-cycle hold
by 1.82 ns at slow: route-stage setup repair, which timed both corners at once,
had stripped the hold buffers of the per-corner repair. ``lock`` is now
registered in ``u_output`` at the bus's edge and takes the same paths, with
the pin at most four cycles after ``LOCK``. On flow run 8 ``adc_fsync`` missed
hold against ``adc_bclk`` by 0.36 ns for the same reason. It changes only at
the ``adc_bclk`` falling edge, so it now has multicycle 8 and 15, with an
assertion in ``u_timebase`` and a tighter clock checker in the bench.

Scan chain ends
---------------

The four-state check on the placed netlist found ``scan_out`` unknown after
reset, because every chain ended on a flop without reset (history SRAM input
registers). The stitcher now ends each chain on the nearest flop with an
asynchronous reset that is no synchronizer stage. On flow run 6, 0 of 12
control outputs were unknown over 200 cycles, and the scan shift passed on
every chain (2,056, 2,055, 2,055 and 2,055 flops).

Clock gates
-----------

The clock-tree check on flow run 3's routed layout read 1.04 ns of skew at
slow over every sink. Flip-flops and SRAM pins alone spread 0.19 ns; the rest
was the 23 clock gates, whose clock pins sat a subtree ahead of their
registers (``u_rate_loop.u_sums_gate`` drives 1,230). Copies of each gate now
drive at most 8 registers each, grouped by halving along the longer side, 365
copies in all. Measured at placement, before routing:

.. list-table:: Slow-corner clock arrival from the pad, estimated wires (ns)
   :header-rows: 1

   * - tree
     - flip-flops
     - clock gates
     - skew over all sinks
   * - one gate per enable (flow 6)
     - 2.438 to 2.623
     - 1.538 to 1.913
     - 1.084
   * - copies of 8, stripes
     - 2.633 to 2.830
     - 2.195 to 2.522
     - 0.635
   * - copies of 4, stripes
     - 2.444 to 2.809
     - 2.050 to 2.470
     - 0.759
   * - copies of 8, halving (kept)
     - 2.548 to 2.686
     - 2.078 to 2.465
     - 0.608
   * - copies of 6, halving
     - 2.419 to 2.618
     - 1.940 to 2.371
     - 0.678
   * - copies of 8, tree without gate delays
     - 2.323 to 3.073
     - 2.354 to 2.437
     - 0.750

Routed, the kept tree reads 0.716 ns at slow (flow run 8: flops 2.280 to
2.584, gates 1.868 to 2.296) and 0.364 ns at fast. The gates' own clock pins
still lead their registers by a gate delay, so the target of 0.6 ns over
every sink is missed at slow and stays open.

ECO stage
---------

``flow/eco.tcl`` works on the routed database. Sign-off on flow run 6 failed
one SRAM output, ``u_history_sram3`` ``A_DOUT[55]`` at 65.39 fF against
64 fF, a 440 µm wire to a repair buffer. The stage buffers every SRAM output
whose load is within 15% of the limit, repairs slew, capacitance and hold with
margins, and reroutes only the changed nets. On flow run 7 it added 23 cells
and rerouted 40 nets, and sign-off's electrical check passed all 37 items.
Sign-off's frozen check compares the result with the routed start; on flow
run 8 it found one repair buffer moved by one site, since resized cells were
left free in legalization. Every cell that was there before is now locked.

The router's noise estimate warns that neighbours can flip the ``spi_cs_n``
net by up to the full supply. A strong buffer at the pad and doubled spacing
on the net did not clear the warning. Sign-off has no noise analysis, and this
stays listed as a weakness.

.. list-table:: Partial sign-off runs on flow runs 6 to 8
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - failed
   * - f6
     - +0.389
     - +0.031
     - frozen (start DEF unreadable), electrical (SRAM output), sdc (locked limits)
   * - f7
     - +0.458
     - -1.821 (``lock``)
     - slack, sdc
   * - f8
     - see flow run 9
     - -0.364 (``adc_fsync``)
     - frozen (one moved buffer), slack, sdc

Power
-----

Sign-off's power check on flow run 7 with the BIST run between its
``bist_start_ns`` and ``bist_end_ns`` figures (44.6 µs) gave 92.7 mW, of which
50.8 mW in the macros, and 0.21% of static drop on VDD and VSS. The tracking
workload gave 44.7 mW in sign-off run 3, so [power] names the BIST run in mode
bist.
