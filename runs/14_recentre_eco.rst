Re-centring ECO on release 1.1's layout
=======================================

Release 1.2 adds the re-centring to release 1.1's routed layout as a
functional ECO. ``rtl/``, ``tb/``, ``flow/`` and the base configuration stay
at release 1.1; ``make`` builds the base as before, applies the RTL and bench
patches of ``eco/recentre`` to a copy in ``build/recentre/src``, synthesizes
the copy with the same script, and patches the base's database after its ECO
stage, before fill. The base's own timing ECO stage, fill, seal ring and GDS
then run in ``build/recentre``, and ``signoff/drs_chip_recentre.toml`` signs
the result off.

Base
----

Flow run 18 rebuilt release 1.1 from the committed files at commit fe3864a,
in a clean copy with an empty ``build/``, at 8 threads. Its netlist and
routed DEFs are equal byte for byte to those of flow run 16, which flow run
17 (the release 1.1 build) repeats byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (flow runs 16, 17 and 18)
   * - ``synth.v``
     - ``32214a43d3332afdb480b4278ac103fc76f15a1375e56d083535efd648aac9d8``
   * - ``route.def``
     - ``8325da3f7346f3c47e020f55cfa2442fa73751742dbc44c8f1938e29d7c33161``
   * - ``eco.def`` (the ECO's start)
     - ``23f2f7db0b28d54a9fd099bce393169f6b088599a26b7e69bfc27369a6c40485``

The patch
---------

``eco/recentre/cone_patch.py`` reads the base's synthesized netlist, the new
one and the base's layout netlist. Every input pin of a register, clock gate,
pad or macro is a compare point, named by its cell (registers keep their
names through synthesis). Both netlists are simulated on the same 16,384
random values of every register, pad and macro output. A point is changed
where its values differ or its cone reads a new register. The run found 43
changed registers and 80 new ones, the same lists that the RTL patch names:

- changed: the replica SRAM's address register (9), the rate loop's
  ``block_valid``, ``pending`` and lock count (8), its next ``PEAK`` (13,
  the start-of-run fix), ``irq`` and ``register_read_data[9:0]``;
- new: the registered replica address (9), both offsets (18), the hold and
  its count (9), the trigger's request and target (10), the peak's offset
  and its copy (18), ``RECENTRE_STEP`` (9), ``RECENTRE_MARGIN`` (4), the
  interrupt enable and the sticky flag.

The new netlist's fan-in cone of each point is copied into the layout, back
to existing registers and pads, except where a net of the cone has the same
random values and the same leaves as a net that the layout already has
(122 nets, such as the write strobe and most of the read multiplexer). The
cells that then drive nothing are swept (211). ``eco/recentre/patch.tcl``
applies the lists to the database:

- every start cell is locked, the placer spreads the new cells over free
  sites from the mean place of what they join, and the legalizer puts them
  on rows; no start cell moved;
- a pin that reads an existing signal takes its nearest buffered copy with
  room under the fanout limit of 8; where a signal's new pins lie more than
  60 µm from those copies, all of them hang on a ``sg13g2_buf_4`` at the
  signal's root (173 isolation buffers);
- each new register joins the nearest leaf net of its own clock with room
  under 8 sinks, and the scan chains at the nearest register of the same
  clock, 20 a chain;
- only the nets whose pins changed are rerouted, after incremental global
  routing and antenna repair.

``eco/recentre/frozen.toml``, which the generator writes and make compares
with the committed copy, lists the 211 removed cells and the 80 new clock
sinks for the ``[frozen]`` table.

Attempts
--------

The layout of ``build/recentre`` was built eleven times while the scripts
were written. Each run fed the next:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ECO 1
     - whole cones copied (1,071 new cells)
     - three loops of gates: a new buffer took its own output as the
       nearest copy of its input
   * - ECO 2
     - new buffers are no copies
     - sign-off: parasitics failed, 273 nets unannotated, because the new
       names kept unescaped brackets
   * - ECO 3
     - names escaped as the database keeps them
     - sign-off: every check passed but the record (no rows yet); setup
       +0.264 ns, the new write strobe took the synchronous reset from the
       end of a chain of 30 repair buffers
   * - ECO 4
     - copies chosen by buffer depth as well as distance
     - the early buffers of the reset chain were overloaded; patch stage at
       -2.25 ns, stopped there
   * - ECO 5
     - nets reused by their values in the base's synthesis
     - sign-off: equivalence failed on 70 registers; the layout's repairs
       had moved inversions between nets that kept their synthesized names
   * - ECO 6
     - values taken from the layout itself
     - a random comparison of the patched netlist with the new one showed
       six registers off: a net that differs from another in 1 of 16,384
       values had matched; stopped before sign-off
   * - ECO 7
     - a reused net must also read the same leaves
     - sign-off: equivalence passed; setup +0.174 ns, new loads on a weak
       inverter of the base slowed its own path to the history SRAM
   * - ECO 8
     - every new load on an existing net behind an isolation buffer
     - patch stage at +0.732 ns (the base's path), with 370 isolation
       buffers; stopped there for the cell count
   * - ECO 9
     - isolation only for loads over 60 µm from their copy, at that copy
     - sign-off: setup +0.139 ns at the new replica address, behind three
       weak copies of ``clearing``
   * - ECO 10
     - isolation at the signal's root
     - sign-off: setup +0.051 ns; the timing ECO stage had sized the
       isolation buffer down to ``buf_1`` on 258 fF
   * - ECO 11
     - isolation buffers kept from down-sizing
     - sign-off run 15: every check passes; worst setup is the base's own
       path, +0.630 ns

Sign-off run 15 (ECO 11)
------------------------

Sign-off run 15 ran every check of ``signoff/drs_chip_recentre.toml`` but
DRC and LVS on the layout of ECO 11, and sign-off run 16 DRC and LVS. The
frozen figures:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           note: placement: frozen.except allows 211 changes
           note: clock_tree: frozen.except allows 80 changes
   cells_added 951   cells_removed 211   cells_resized 2   cells_moved 0   nets_rerouted 2269

Of the 951 added cells, 863 come from the patch (80 registers, 173
isolation buffers, 9 tie cells and 601 logic cells) and 88 from the timing
ECO stage's repairs. The plan estimated 50 to 80 flip-flops and 400 to 900
cells; the net change is 740 cells.

.. list-table:: Timing against release 1.1 (sign-off runs 13 and 15)
   :header-rows: 1

   * - mode, corner
     - release 1.1
     - release 1.2
   * - func and bist, slow: setup
     - +0.630
     - +0.630 (the same path, ``u_sliding_dft``)
   * - func and bist, fast: hold
     - +0.069
     - +0.069
   * - func and bist, slow: hold
     - +0.201
     - +0.201
   * - func and bist, typical and fast: setup
     - +3.405, +4.356
     - +3.407, +4.357
   * - shift and capture, slow: setup side (recovery of the SPI flip-flops
       from ``rst_n``)
     - +5.083
     - +5.038
   * - shift and capture, fast: setup side
     - +8.012
     - +7.995

No new register is on any of the worst paths. Every figure is within
0.1 ns of release 1.1's; the largest fall, 0.045 ns on the recovery of the
SPI flip-flops from ``rst_n`` in shift and capture, runs through the core
reset's bypass multiplexer, whose output now also drives the isolation
buffer of the new registers' synchronous reset (two loads, 11.9 fF); that
extra load is the likely cause. Sign-off's other figures:
wire 3.251e6 µm (3.179e6 in release 1.1), drop 0.241% at the BIST run,
``clock_skew_ns`` 1.013 (1.011).

Own checks on the ECO layout
----------------------------

.. code-block:: text

   clock_tree slow insertion: 2.487 to 3.015 ns over 9023 sinks ... limit 3.500 ns: PASS
   clock_tree slow skew: 0.529 ns ... limit 0.600 ns: PASS
   clock_tree fast skew: 0.202 ns ... limit 0.600 ns: PASS
   scan_shift chain 0: 2076 flops (16 on the falling edge) ... PASS
   scan_shift chain 1: 2076 flops ... PASS
   scan_shift chain 2: 2075 flops ... PASS
   scan_shift chain 3: 2075 flops ... PASS
   four_state_reset netlist build/recentre/eco.v: 0 of 12 control outputs unknown ... PASS
   current_density Metal1: 0.1701 mA/um ... ratio 0.243: PASS
   check_floorplan: PASS
   check_pad_nets: PASS

Insertion rose from 2.999 to 3.015 ns at the latest sink and skew from
0.517 to 0.529 ns, both within the limits of 3.5 and 0.6 ns and above the
plan's 3.0 and 0.4 ns, as in release 1.1.

Not checked
-----------

- The ECO's scripts find the changed registers by random simulation; a
  register whose new logic differs from the old only on values that 16,384
  random ones never reach would be left unpatched. Sign-off's equivalence
  proof of the patched netlist against the new synthesis is what closes
  this, and it passes.
- The metal fill is in no view's parasitics, as in release 1.1.
