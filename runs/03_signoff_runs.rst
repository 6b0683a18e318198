Sign-off runs 1 to 3 and flow run 4
===================================

Sign-off run 1 took the RTL and the layout of flow run 2. Lock, design, size,
bench (all eleven runs), coverage and gatesim on the synthesized netlist
passed. Mutants caught 25 of 30, one short of the bar; one survivor was
``DRIFT_SCALE`` bit 7 stuck at 0, which the workload could not see, because
its ``DRIFT_SCALE`` of 0x0800 has that bit at 0. The workload vectors now use
0x07FF, and run 3 caught 26 of 30 and 17 of 20 in control logic.

Every layout check of run 1 stopped at the same line::

   [WARNING ODB-0092] error: unknown library cell referenced (bondpad_70x70)

Sign-off reads a DEF with the kit's standard-cell and macro views only, so the
pad and bond-pad cells were unknown. The flow now writes ``final.odb`` from
the routed DEF in OpenROAD, with every view the layout used, and sign-off
reads that. Run 2 then stopped on the netlist that sign-off writes::

   ERROR: Cannot add cell `\clk_trunk_0' because a signal with the same name was already created

The clock trunk's buffers and nets had the same names. They are now
``clk_trunk_buffer_N`` and ``clk_trunk_net_N`` (flow run 3).

Run 3 was a whole run on flow run 3. These lines of its report decide the
next work:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       26 of 26 items passed
   FAIL  routing      fail top_layer: 50 nets above Metal5: adc_bclk on TopMetal2 ...
   FAIL  slack        fail output_hold/func/slow_1p08V_125C: -1.1113 ns, u_core.u_output.out_data[7] to out_data[7]
   FAIL  crossings    2130 crossings with no [[crossing]] entry
   FAIL  electrical   1 pins over; worst load_slew9313/X 316.1 fF (at most 300)

.. list-table:: Timing of sign-off run 3 (worst slack, ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func
     - +3.015
     - +6.355
     - +0.940
     - +0.343
   * - bist
     - +3.015
     - +6.355
     - +0.940
     - +0.343
   * - capture
     - +9.267
     - +9.672
     - +2.437
     - +3.851
   * - shift
     - +9.267
     - +9.672
     - +2.437
     - +3.851

Register hold and setup are met everywhere; the output bus misses hold
against ``out_clk`` at its pad in func and bist (11 of 28 endpoints). Static
drop was 0.14% on VDD at the tracking workload of 44.7 mW. The DRC deck found
fill and density rules open (M2Fil.h to M5Fil.h, GFil.g, AFil.g, 22 density
markers), beside the kit's Pad.fR markers that sign-off notes and does not
count.

Fixes made after run 3, not yet re-run: signal ports on Metal5 of their bond
pads (flow run 4 built them), the crossing entries, reasons on the two test
case analyses, and one-period bounds on the scan paths between the SPI and
core domains in place of false paths that matched no path. The sdc and
electrical misses of the test modes come from locked limits that bind the
port budgets and divided clocks to func alone; they stand in
``signoff/pending`` with that reason. Unchecked: the BIST workload's power,
the own current-density and clock-tree scripts on the routed layout, and the
scan shift on the routed netlist.
