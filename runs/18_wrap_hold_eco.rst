Wrap hold ECO on release 1.2's layout
=====================================

Release 1.3 adds the wrap hold to release 1.2's routed layout as a second
functional ECO, in the form that release 1.2 used. ``rtl/``, ``tb/``,
``flow/`` and the base configuration stay at release 1.1, ``eco/recentre/``
and ``signoff/drs_chip_recentre.toml`` at release 1.2. ``make`` builds
release 1.1, then release 1.2 in ``build/recentre``, applies the patches of
both ECOs to a copy in ``build/wrap_hold/src``, synthesizes the copy with
the same script, and patches release 1.2's database after its timing ECO
stage, before fill. The timing ECO stage, fill, seal ring and GDS then run
in ``build/wrap_hold``, and ``signoff/drs_chip_wrap_hold.toml`` signs the
result off. The GDS is written without its write time.

Base
----

Flow run 20 rebuilt release 1.1, and then release 1.2 in the same build,
from the files that commit ffad14f holds, on an empty ``build/``, at 8
threads; ECO runs 13 and 14 below then built release 1.3 on it. The cone
comparison, patch script and picture script moved from ``eco/recentre`` to
``eco/`` for both ECOs (commit d34b058), and the patch script now clears the
dont-touch flag of a cell that it removes. Both builds still repeat the
released ones byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
     - equal to
   * - ``build/drs_chip/synth.v``
     - ``32214a43d3332afdb480b4278ac103fc76f15a1375e56d083535efd648aac9d8``
     - flow runs 16 to 19 (release 1.1)
   * - ``build/drs_chip/route.def``
     - ``8325da3f7346f3c47e020f55cfa2442fa73751742dbc44c8f1938e29d7c33161``
     - flow runs 16 to 19
   * - ``build/drs_chip/eco.def``
     - ``23f2f7db0b28d54a9fd099bce393169f6b088599a26b7e69bfc27369a6c40485``
     - flow runs 16 to 19
   * - ``build/recentre/eco.def`` (the ECO's start)
     - ``b6185216437a1c01faaf...``
     - ECO runs 11 and 12 (release 1.2)

The patch
---------

``eco/cone_patch.py`` compared the netlist of the copy with release 1.2's
synthesized netlist and release 1.2's layout netlist, as in release 1.2
(run record Re-centring ECO on release 1.1's layout):

.. code-block:: text

   cone_patch: 60 new registers, 716 new cells (0 tie cells), 167 old nets reused, 26 pins reconnected, 239 cells removed

The 60 new registers are those that the RTL patch names: ``WRAP_HOLD`` (1),
``WRAP_GUARD`` (8), ``SAMPLES_PER_BIN`` (9), the snapshot's hold enable,
closed flag, magnitude and limit (19), ``wrap_fail``, the run of held blocks
(5), ``WRAP_HELD`` and ``BLOCK_COUNT`` (16). The 26 changed points are the
register read data, the rate loop's lock, result and re-centring enables
that the hold now gates. The 239 cells removed are the old cones of those
points, among them release 1.2's own ECO cells and isolation buffers on
them. ``eco/patch.tcl`` placed the cones on release 1.2's database:

.. code-block:: text

   patch: 26 pins taken off their cones, 239 cells removed
   patch: 173 isolation buffers
   patch: 949 new cells, 0 start cells moved, 1427 nets rerouted

Each new register joined the nearest leaf net of its clock with room under
eight sinks (leaf nets of 4 to 8 sinks after it), and the scan chains at
the nearest register of the same clock, 15 a chain. The generated
``[frozen]`` exceptions, ``eco/wrap_hold/frozen.toml``, list the 239 removed
cells and the 60 new clock sinks, each with its group and reason.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ECO 13
     - the patch, then the stage of ``flow/eco.tcl``
     - stopped in the stage's placement check (DPL-0033): the slew repair
       resized ``load_slew24399``, a cell of the start layout, from
       ``buf_1`` to ``buf_2`` and put it back at its place, where it now
       overlapped ``hold23530``, which abuts it. The stage locks every
       cell of the start layout, resized ones too, so the legalizer could
       move neither
   * - ECO 14
     - the timing ECO stage of release 1.3 is ``eco/eco.tcl``: the stage of
       ``flow/eco.tcl`` with one rule added. A resized cell of the start
       layout that overlaps another at its place takes its old size back,
       is kept from the repair, and the repairs run once more
     - one cell took its old size back, the second round inserted 1 buffer
       and 11 hold buffers; 61 new, resized or moved cells, 99 nets
       rerouted, 0 routing violations. Sign-off runs 22 to 24 on it

``flow/eco.tcl`` stays at release 1.1, since a change there would touch the
stage that releases 1.1 and 1.2 rebuild with.

Cells and nets changed
----------------------

Sign-off's frozen check against release 1.2's final database (sign-off run
23, on ECO run 14):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 124 s
           note: placement: frozen.except allows 239 changes
           note: clock_tree: frozen.except allows 60 changes
   cells_added 1009   cells_removed 239   cells_resized 1   cells_moved 0   nets_rerouted 2320

Of the 1,009 added cells, 949 come from the patch (60 registers, 656 logic
cells and 173 isolation buffers) and 60 from the timing ECO stage's repairs.
The plan estimated 30 to 70 flip-flops and 300 to 900 cells added by the
patch, isolation buffers included. The flip-flops are within it; the patch's
949 cells lie 49 (5%) above it, because the register read multiplexer's cone
for the four new addresses was copied whole where the comparison could not
reuse its old nets. The net change is 770 cells.

Placement of the new cells
--------------------------

915 of the 949 patch cells lie in the window of the close-up (x 1,100 to
1,800 µm, y 1,420 to 1,900 µm), around the rate loop and the registers in
channel 3-4; the other 34 are isolation buffers at the roots of the signals
that they copy. No start cell moved.

.. image:: ../doc/images/drs_chip_wrap_cells.png
   :width: 720
   :alt: the rate loop's part of channel 3-4 with release 1.3's new cells in red

Scan and clock
--------------

The four chains grew from 2,076, 2,076, 2,075 and 2,075 flip-flops to
2,091, 2,091, 2,090 and 2,090, and every one shifts on the routed netlist.
The clock tree gained 60 sinks on existing leaf nets and no buffer:

.. code-block:: text

   clock_tree slow insertion: 2.491 to 3.022 ns over 9083 sinks, limit 3.500 ns: PASS
   clock_tree slow skew: 0.531 ns, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.089 to 1.293 ns over 9083 sinks, limit 3.500 ns: PASS
   clock_tree fast skew: 0.204 ns, limit 0.600 ns: PASS

Against release 1.2 the latest insertion rose from 3.015 to 3.022 ns and
the skew from 0.529 to 0.531 ns at slow (0.202 to 0.204 ns at fast), within
the limits of 3.5 and 0.6 ns and, as in releases 1.1 and 1.2, above the
plan's 3.0 and 0.4 ns.

Timing by mode
--------------

Sign-off run 22, on ECO run 14, against release 1.2 (sign-off runs 19 and
20). Every mode meets setup and hold at every corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.2
     - release 1.3
   * - func and bist, slow: setup
     - +0.630
     - +0.547, ``recentre_margin[1]`` to ``recentre_target[8]`` (release
       1.2's logic)
   * - func and bist, fast: hold
     - +0.069
     - +0.069, the same path
   * - func and bist, slow: hold
     - +0.201
     - +0.200
   * - func and bist, typical and fast: setup
     - +3.407, +4.357
     - +3.409, +4.358
   * - shift and capture, slow: setup side
     - +5.038
     - +4.990
   * - shift and capture, fast: setup side
     - +7.995
     - +7.975

The worst setup path is now release 1.2's own re-centring target path, from
``RECENTRE_MARGIN`` through release 1.2's ECO cells to ``recentre_target``;
no cell of release 1.3 lies on it. Its start register's output now drives 6
loads and 91.5 fF with a 0.58 ns slew at slow; the read multiplexer that
the patch replaced reads ``RECENTRE_MARGIN`` from that net, so its new load
and wire are the likely cause. The path lost 0.083 ns against release 1.2's
worst path, within the 0.1 ns allowed. Hold is unchanged.

Own checks and drop
-------------------

On ECO run 14, with the currents of sign-off run 22:

.. code-block:: text

   scan_shift chain 0: 2091 flops (16 on the falling edge) ... PASS
   scan_shift chain 1: 2091 flops ... PASS
   scan_shift chain 2: 2090 flops ... PASS
   scan_shift chain 3: 2090 flops ... PASS
   scan_shift unchained scan flops: 0 of 8362: PASS
   four_state_reset netlist build/wrap_hold/eco.v: 0 of 12 control outputs unknown over 200 cycles after reset: PASS
   current_density Metal1: 0.1699 mA/um ... ratio 0.243: PASS
   check_floorplan: PASS
   check_pad_nets: PASS (47.0 to 52.3 um)

Sign-off's drop at the BIST run is 0.241% (2.893 mV) with 100.2 mW, against
0.241% and 99.8 mW in release 1.2. The two workloads' power and drop are in
the run record Release 1.3.

Bench on the final netlist
--------------------------

The runs ``recentre``, ``registers`` and ``resets`` of the patched bench
pass on the final netlist of ECO run 14 (``build/wrap_hold/eco.v``), in
1,143, 49 and 154 s::

   $ cd COPY && NETLIST=build/wrap_hold/eco.v RUNS="recentre registers resets" tb/run.sh

Sign-off's gatesim check runs every run on the synthesized and final
netlists as well (24 of 24 items passed in sign-off run 22).

Not checked
-----------

- As in release 1.2, the cone comparison finds changed registers by random
  simulation; sign-off's equivalence and RTL checks passed on the result.
- ``eco/eco.tcl`` undoes a resize only where the larger cell overlaps a
  cell of the start layout; it does not look for a smaller legal size.
