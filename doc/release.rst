Istres-DRS release 1.0
======================

Release 1.0 of ``drs_chip`` is the commit tagged ``v1.0``. The RTL, the
constraints, the flow's scripts and settings and the sign-off configuration
of that commit are those of commit 8b1413c, from which the release runs
below were made. The commits between 8b1413c and the tag change only records
and documents (``runs/``, ``doc/``, the README). The RTL is frozen at commit
74360ec.

Verdict
-------

The chip is signed off: ``make signoff`` from a clean checkout with an empty
``build/`` gives SIGNOFF PASS, the own checks on the routed layout pass, and
``signoff run signoff/drs_chip.toml --release`` on that build gives SIGNOFF
PASS. One weakness that no check measures stays listed (see Open items).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - wall time
   * - flow run 13
     - synthesis to the sealed and filled GDS, from an empty ``build/``
     - routed DEF equal to flow run 12's byte for byte
     - about 20 minutes at 8 threads
   * - sign-off run 6
     - ``make signoff``: the sign-off command, then the own checks
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable);
       own checks PASS
     - 8,242 s for the whole ``make signoff``, flow run 13 included
   * - sign-off run 7
     - ``signoff run signoff/drs_chip.toml --release``
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable)
     - 4,067 s

Both sign-off runs read the same 41 input files; the GDS has the SHA-256
``271d040039e41e56c1a99bf2a66ba978e0190dcb994da8bca151f48a09fb9dd1``. Run 6
ran the kit's DRC with the density rules and the extra rules; run 7, as a
release of over 10,000 cells, ran it without the extra rules. The record of
these runs, with report excerpts, is the run record Release runs: flow run
13, sign-off runs 6 and 7.

Main figures
------------

From sign-off run 6 and the own checks of the same ``make signoff``, all
equal to sign-off run 5's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - worst setup slack, func and bist at slow
     - 0 ns at 8.6806 ns (115.2 MHz)
     - +0.459 ns (rate loop squarer)
   * - worst setup slack, shift and capture at slow
     - 0 ns at 40 ns
     - +5.479 ns
   * - worst hold slack, every mode
     - 0 ns
     - +0.177 ns at slow, +0.069 ns at fast (history SRAM 3 write mask)
   * - timing with the metal fill extracted
     - none of its own
     - setup +0.166 ns, hold +0.077 ns at fast (``make fill-coupling`` on
       flow run 12, whose layout flow run 13 repeats)
   * - latency, channel 0 to its word
     - 20 cycles
     - 19 cycles with two MAC columns; 15 with four on the RTL
   * - gap between complete output frames
     - 1,200 cycles
     - 1,200 cycles
   * - clock insertion, slow
     - 3.5 ns (3.0 ns planned)
     - 2.115 to 2.616 ns over 8,918 sinks
   * - clock skew over every sink, slow and fast
     - 0.6 ns (0.4 ns planned)
     - 0.501 ns and 0.213 ns
   * - static drop, BIST run (the peak)
     - 1.6%
     - VDD 0.210%, VSS 0.219%, at 97.4 mW
   * - static drop, tracking workload
     - 1.6%
     - VDD 0.135%, VSS 0.140%, at 53.9 mW
   * - current density at 1.25 times the BIST currents
     - 70% of the technology's DC limits
     - at most 19.9% of the limit (Metal1)
   * - logic cells, scan inserted
     - 37,246 planned, 60,000 ceiling
     - 37,180
   * - die
     - 7,461,600 µm²
     - 2,730.24 x 2,732.94 µm, 7,460,270 µm²
   * - scan
     - four balanced chains, every flop
     - 2,056, 2,056, 2,055 and 2,055 flops, each shifts on the routed netlist
   * - DRC and LVS
     - no marker
     - clean; LVS 27 of 27
   * - bench, coverage, mutants
     - sign-off's bars
     - 15 of 15 bench items; lines 98.6%, branches 97.9%; mutants 28 of 30,
       control mutants 18 of 20
   * - gate-level bench on the routed netlist
     - every run passes
     - 11 runs, the BIST run included, all pass

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/drs_chip/handoff/``, and ``make handoff-check`` reads them back; the
integration notes, section Hand-off views, say what each is for. On the
release build, the check passed: the netlist and slow SPEF in OpenROAD's
timer gave setup +0.4589 ns and hold +0.1775 ns in func at slow, equal to
sign-off run 7's, the GDS and LEF each hold 64 bond pads on the die's
outline, and each timing model's figures fall from slow to fast.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256, first 16 digits
   * - GDS with seal ring and fill
     - ``drs_chip.gds``
     - 271d040039e41e56
   * - LEF abstract
     - ``drs_chip.lef``
     - dff503fc02d083b8
   * - Liberty, slow, typical, fast
     - ``drs_chip_slow.lib``, ``drs_chip_typ.lib``, ``drs_chip_fast.lib``
     - ceb05c4644705aa3, ffde5835ef3c743d, 7dde86674dc6ca10
   * - netlist, logical and physical
     - ``drs_chip.v``, ``drs_chip_physical.v``
     - 670f688bd1c16297, b645a800e2a7d2fa
   * - SPEF, slow, typical, fast
     - ``drs_chip_slow.spef``, ``drs_chip_typ.spef``, ``drs_chip_fast.spef``
     - 828ba7035b3b0fb4, ed71a60be54f0486, a8704272aed3d248
   * - SDC, func, bist, shift, capture
     - ``drs_chip_func.sdc`` and the others
     - 1b40fab767eb8947 (func and bist), 85b403103460bbb6,
       13f578bd7bdac7d4

The SPEF carry their extraction date, and the GDS the date of each
structure, so those hashes change on every rebuild; the other views
repeat exactly. The pad table is ``doc/pad_order.rst``, written by ``make
pad-order`` from the routed DEF and held to the interface specification.

Open items
----------

- Noise on ``spi_cs_n``. The router's noise estimate puts the pad net at
  0.91 of the supply (threshold about 0.62). The pad stands over the north
  SRAM row, so the 327 µm from the pad to its buffer is set by the
  floorplan; every net behind the buffer reads 0.38 or less. The net is the
  SPI logic's asynchronous reset, and no noise analysis rules a glitch out.
  It stays listed in ``signoff/pending`` after three attempts.
- Clock skew: 0.501 ns at slow, within the 0.6 ns limit and above the
  plan's 0.4 ns. The flip-flops alone spread 0.37 ns.
- Metal fill is in no view's parasitics. Its measured cost is 0.293 ns of
  func setup slack; floating fill, TopMetal fill and a hold worst case are
  not modelled (run record Fill coupling on flow run 10).
- Four mutants survive every bench run (mutants 3, 16, 104 and 110), within
  sign-off's bars; the testbench notes say why no run reaches them.
- Sign-off's match of the final netlist to the RTL (its rtl check) rests 395
  of 27,260 compare points, in the dechirp multipliers, on 20,000 random
  cycles rather than a proof; its equiv check proves the final netlist equal
  to the synthesized one. The project's own proof of the placed netlist
  against the RTL, which CI runs, reports them equivalent, with scan_en held
  at 0 and the scan outputs not compared.
- What sign-off leaves out, as its notes say: antenna rules at the inputs
  of the bond pads and output pads (their LEF has no gate area), the 777
  markers inside the kit's cells where a bond pad meets its I/O cell, glitch
  power, the pads' own current and the IOVDD and IOVSS rails in the drop
  analysis, and slew at the 30 pad pins that face the board.
- Known limitations of the design, in the integration notes: the beat
  peak is not re-centred at the edge of the search; replica and
  coefficients cannot be written while the datapath runs; scan and BIST end
  with a reset and a reload.
