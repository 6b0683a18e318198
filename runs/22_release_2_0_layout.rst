Release 2.0: layout by the full flow
====================================

Release 2.0's RTL (commit 51e6a9c) was laid out by the full flow from
synthesis, on release 1.1's floorplan scripts: the frozen core and die, the
north strip, the macro rows, the pads and their order, the grid and the
clock plan are unchanged. The timing ECO stage carries release 1.3's rule
(a resized start cell that would overlap a neighbour takes its old size
back). Four flow runs decided the settings. Each ran in a folder of its own
outside ``build/`` with 8 threads (flow 25 with 6), beside the model study,
the bench work and each other. Slacks are sign-off's (``signoff run
signoff/drs_chip.toml --only slack,electrical,clocks``) unless marked; the
clock tree figures are the own check (``make check-clock-tree``) at the slow
corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, func and bist (slow)
     - hold (fast)
     - clock insertion
     - skew over every clock pin
     - sign-off run
   * - release 1.3 (ECO run 15)
     - as released
     - +0.547
     - +0.069
     - 2.491 to 3.022
     - 0.531
     - 28
   * - flow 22
     - release 1.1's settings on the new RTL
     - +0.454
     - +0.075
     - 2.179 to 2.782
     - 0.603, over the 0.6 limit
     - 29
   * - flow 23
     - setup margin 0.8 in placement and after the tree, gate window 0
     - not timed (router's own timer +0.600)
     - not timed
     - not measured
     - not measured
     - none
   * - flow 24
     - synthesis late cell derate 1.10, gate window 0
     - +0.695
     - +0.074
     - 2.606 to 3.180
     - 0.574
     - 30
   * - flow 25
     - flow 24 with a gate window of 0.05 ns, from the tree
     - +0.674
     - +0.073
     - 2.596 to 3.312
     - 0.716, over the limit
     - 31

Flow 24 is release 2.0's layout. Its settings are committed in 22db1e5
(synthesis) and 8e86019 (the gate window).

Setup
-----

In flow 22 the worst path of func and bist is release 1.1's: the
sliding-DFT rotator's first product, from ``operand_twiddle[14]`` into
``u_product_1.partial_high[35]``, 33 cells and 7.48 ns of logic.

.. code-block:: text

   Startpoint: u_core.u_sliding_dft.operand_twiddle[14]$_DFF_P_
   Endpoint: u_core.u_sliding_dft.u_product_1.partial_high[35]$_DFF_P_
     3.0448 ^ u_core.u_sliding_dft.operand_twiddle[14]$_DFF_P_/CLK
    10.5239   data arrival time
    10.9782   data required time
     0.4543   slack (MET)

Synthesis meets its own estimate of this path with 0.01 ns to spare and
builds it no faster, and the new RTL gave a slower partial-product stage
than release 1.1's netlist. A larger setup margin in layout (flow 23: 0.8
ns where release 1.1 keeps 0.15) moved the router's figure for this path
from +0.572 to +0.600 only, because its depth is logic that sizing does not
shorten, and the margin was taken back. A late cell derate of 1.10 in
synthesis, 5% above the constraints', took it to +0.695 ns in flow 24, for
159 more cells in synthesis (39,645 against 39,486). Flow 23's layout was
overwritten before its clock tree was measured, by a second make in the same
folder without the run's settings, which rebuilt the layout with flow 22's
(its clock tree figures then repeated flow 22's to the picosecond). Flow 23
therefore has no clock or sign-off figures.

Clock tree
----------

Every clock gate is copied to drive at most eight registers, and before the
tree is built the buffers below each copy move above it until its registers
arrive no earlier than a window below the latest gated branch, by
placement estimates. Routed, the estimates are off by up to 0.4 ns between
regions, and the window decides which end of the tree sets the skew:

- Flow 22 (window 0.1 ns): the 277 copies of the rate loop's power-sum
  gate sat at 2.179 to 2.489 ns, 0.603 ns ahead of the latest register,
  while the registers and SRAM pins alone spread over only 0.375 ns (2.407
  to 2.782 ns).
- Flow 24 (window 0): every gated register comes after the ungated ones.
  The gates sit at 2.652 to 2.982 ns and the registers at 2.606 to 3.180 ns,
  the latest the capture unit's lane registers at the west edge, so the
  skew is 0.574 ns and the insertion 3.180 ns.
- Flow 25 (window 0.05 ns) moved the capture lane registers later still
  (3.312 ns), so the figure does not fall between the two.

.. code-block:: text

   flow 24, make check-clock-tree
   clock_tree slow flip-flops: 8248, 2.606 to 3.180 ns
   clock_tree slow clock gates: 798, 2.652 to 2.982 ns
   clock_tree slow SRAM clock pins: 28, 2.652 to 2.801 ns
   clock_tree slow skew: 0.574 ns, earliest at u_core.u_polyphase_bank.u_coefficient_sram.macro_write_mask[52]$_DFF_P_/CLK, limit 0.600 ns: PASS
   clock_tree fast skew: 0.250 ns, limit 0.600 ns: PASS

Release 2.0 therefore meets the limits (3.5 ns and 0.6 ns) and misses
release 1.3's figures (3.022 and 0.531 ns) and the plan's (3.0 and 0.4 ns),
over the registers and macro pins alone as well (0.574 ns). The cause is the
gate balancing's aim, which rests on placement estimates. A balance measured
on the routed tree would have to add or move clock cells after routing,
which the timing ECO stage is not allowed to do (sign-off's check
``frozen`` keeps the clock tree of the routed layout); it was not tried.

Other figures
-------------

- Routing: no overflow, the router's last pass with 0 violations in every
  run; antenna repair put 218 jumpers on 193 nets in flow 22.
- Placement utilization 58.3% of the core after the timing repairs in flow
  22.
- Hold of the modes at both corners met in every run; the worst is into the
  fast corner's register pins, +0.073 to +0.075 ns.

Flow 24 was copied into a clone of commit 8e86019, where ``make gds
timing`` re-ran synthesis (the script's comments had changed) and gave the
same netlist byte for byte (SHA-256 ``169a21d523c4be78...``), so nothing
after it was rebuilt; the fill re-ran on its newer script file and gave the
same GDS (``0636e45727bd043b...``). Sign-off run 32 and the own checks of the
run record "Release 2.0: sign-off" are on that build.
