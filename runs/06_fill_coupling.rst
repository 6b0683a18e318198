Fill coupling on flow run 10
============================

Timing and power read parasitics that are extracted from the routed database,
while the tiled metal fill of Metal1 to Metal5 is added to the GDS only, 0.45
µm from every wire. No slack therefore holds the fill's coupling to the signal
wires. We measured it with ``make fill-coupling`` on the database and the
rebuilt GDS of flow run 10 (``final.odb``, ``final.def`` and ``final.gds``,
fill on the manufacturing grid), with 3 threads. The whole run took 10 min 54
s.

Method
------

We read the 1,248,495 fill shapes of Metal1 to Metal5 from the GDS and put
them into a copy of the database as the wires of one grounded special net.
OpenRCX takes supply wires as the context of every signal wire, so the fill
adds ground capacitance and shields part of the net-to-net coupling. Both
extractions use sign-off's rules and corner. Without fill our parasitics equal
sign-off's slow file byte for byte apart from the header. Slow and fast take
the capacitance unit that sign-off's own files give (1.12 and 0.88 pF).

Each mode is timed at each corner in its own OpenROAD session, with the
mode's constraints, propagated clocks, on-chip variation, and recovery,
removal and clock-gating checks. Every endpoint's slack is written, so the
largest loss among the 100 worst endpoints of either run is known as well as
the change of the worst slack.

As a bound that does not rest on the extraction's model of the fill, we also
took the data nets of the 100 worst setup paths of each mode at slow (1,014
nets) and gave every wire of them fill on both sides along its whole length,
grounded, at 0.45 µm. Per µm and side, the rules give such a neighbour at
most 31 aF more than no neighbour on Metal1 and 44 to 47 aF on Metal2 to
Metal5. The 6.15 pF that this adds is put on the nets' nodes in the slow
parasitics without fill. Only more load is added to data nets, so this bounds
setup and says nothing about hold.

.. code-block:: text

   fill_coupling: 1248495 fill shapes in build/drs_chip/final.gds: Metal1 203155, Metal2 288955, Metal3 222004, Metal4 250260, Metal5 284121
   [INFO RCX-0045] Extract 56000 nets, 336481 rsegs, 336481 caps, 438117 ccs    (without fill)
   [INFO RCX-0045] Extract 56001 nets, 336481 rsegs, 336481 caps, 389022 ccs    (with fill)
   fill_coupling: net capacitance 448.3 pF without fill, 510.4 pF with (+13.9%); per net median +8.1%, 99th percentile +45.6%, largest +86.7%

Results
-------

Worst slack in ns. A loss is the largest drop of any endpoint among the 100
worst of either run. Shift and capture share their figures, as do func and
bist.

.. list-table:: Worst slack without and with the fill, flow run 10
   :header-rows: 1

   * - modes
     - corner, check
     - without fill
     - with fill
     - change
     - loss, 100 worst
     - lateral worst case
     - loss, 100 worst
   * - func, bist
     - slow, setup
     - +0.462
     - +0.325
     - -0.137
     - -0.336
     - -0.289
     - -1.173
   * - func, bist
     - slow, hold
     - +0.210
     - +0.237
     - +0.027
     - -0.070
     - not a bound
     -
   * - func, bist
     - fast, hold
     - +0.078
     - +0.085
     - +0.007
     - -0.027
     - not run
     -
   * - shift, capture
     - slow, setup
     - +6.782
     - +6.583
     - -0.199
     - -0.552
     - +6.492
     - -1.329
   * - shift, capture
     - slow, hold
     - +0.210
     - +0.237
     - +0.027
     - -0.070
     - not a bound
     -
   * - shift, capture
     - fast, hold
     - +0.078
     - +0.085
     - +0.007
     - -0.027
     - not run
     -

With the fill extracted, every mode still meets setup and hold at both
corners. The SRAM read path that bounds setup in sign-off run 4 (history SRAM
3 to its read register) goes from +0.658 to +0.525 ns. Over all endpoints the
largest setup loss is 0.72 ns, on paths with more slack. Hold gets better at
the worst endpoints, but some endpoints among the 100 worst lose up to 70 ps
at slow and 27 ps at fast. The
worst hold at fast stays +0.085 ns (coefficient SRAM ``A_BM[50]``).

The lateral worst case fails setup in func and bist on 30 endpoints, by at most
0.289 ns, on the MAC and sliding-DFT multipliers' partial products
(``g_column[0].u_mac_column.u_multiplier.partial_high[22]``: +0.884 ns
without fill, +0.645 with, -0.289 in the worst case). On each of the 1,014
nets, the extracted increase is at most 0.74 of the worst case's, and 0.15 at
the median. The worst case puts fill beside every wire,
which the fill cannot do where wires run at the routing pitch, so we take the
extracted figures as the fill's effect and the worst case as its bound.

Our worst setup in func and bist is a ``scan_in`` path to a history SRAM
write-data flop (+0.462 ns), for which sign-off run 4 gives +3.608 ns. Our
sessions count the ``scan_in`` budget from the clock arrival at its reference
register (3.146 ns at slow), as the constraints ask, and sign-off's figure for
that endpoint is larger by exactly that arrival. Every other figure without
fill equals sign-off run 4.

Not covered
-----------

- TopMetal1 and TopMetal2 fill, and Activ and GatPoly fill, are not in the
  extraction.
- The fill is taken as grounded. Floating fill couples less to ground but
  couples neighbouring nets through it, which is not modelled.
- The typical corner, power and static drop, slew and capacitance limits,
  clock insertion and skew, and noise were not rerun with the fill.
- The lateral worst case covers setup at slow only, and data nets only. Hold
  has no worst-case figure.
