Istres-DRS releases
===================

Each release of ``drs_chip`` is named here by its basis commit, the commit
from whose files its release runs were made, and by those runs. A tag may
mark a release too, but nothing here rests on one. The newest release comes
first. The make targets that a release's section names are those of its
basis commit: release 2.1 builds and signs off from a checkout of e7dd530
(``make signoff``), release 2.0 from c7637ac, releases 1.1 to 1.3 from a
checkout of
7e0c3e1 (``make signoff``, ``make signoff-recentre``, ``make
signoff-base``), release 1.0 from 8b1413c.

Release 2.1
-----------

Release 2.1 has the basis commit e7dd530: its release runs were made from a
clone of that commit. It is release 2.0's RTL with four repairs, each named
with the bench run that failed on release 2.0 (run record "Release 2.1:
repairs"):

- the lag steps by the integer part of ``f + R`` up to 4, so a ratio of 3.0
  or more no longer moves it the wrong way;
- a BIST started while the datapath runs lets out only the words computed
  before its start;
- every rate-loop register and the ``lock`` pin hold from the BIST start
  until ``rst_n``;
- a memory command is taken whole or not at all when ``rst_n`` falls just
  before its accept edge, which a structural check of the netlist holds
  (``make check-accept-edge``). A register write lands one ``clk`` edge
  later than in release 2.0.

The tracking power is averaged over the tracked frames alone, and
``REVISION`` reads 0x0201. The chip is laid out by the full flow on release
1.1's floorplan (flow run 38), with the clock tree's inner levels all
``sg13g2_buf_16``, the SPI clock mux's branch without chained buffers and
0.4 ns of setup kept in hand before routing (run record "Release 2.1:
clock tree and setup restored"), and with the core ring's lines 5 µm apart
(run record "Release 2.1: core ring gap"). This layout replaces release
2.1's two earlier ones, of basis commits 7f55f6f (GDS
``5008915479e124c3...``) and 8729d17 (GDS ``ea9be0b580133461...``), whose
RTL is the same. Those two, like releases 1.0 to 2.0, have the core ring's
TopMetal2 lines 4 µm apart on the south and north edges, which breaks the
kit's recommended rule TM2.bR at two places. A host moving from release 2.0
reads the integration notes, section Changes from release 2.0. The commits
after e7dd530 change records, documents and pictures, and a comment of the
sign-off configuration.

Verdict
^^^^^^^

The chip is signed off: ``make signoff`` from a clean checkout with an empty
``build/`` gives SIGNOFF PASS of ``signoff/drs_chip.toml`` and the own
checks on the routed layout pass, and ``signoff run signoff/drs_chip.toml
--release`` on that build gives SIGNOFF PASS. The targets that are missed
stay listed (see Open items).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - wall time
   * - flow run 39
     - synthesis to the sealed and filled GDS, the first part of ``make
       signoff``, from an empty ``build/`` in a clean clone of e7dd530
     - netlist, final DEF and GDS equal to flow run 38 byte for byte
     - 693 s to the GDS at 8 threads, beside CI on another clone
   * - sign-off run 48
     - ``make signoff``: the timing of each mode, the sign-off command on
       ``signoff/drs_chip.toml``, then the own checks on the routed layout
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable;
       record 22 of 22); own checks PASS
     - about 4,800 s (drc, the longest check, 4,790 s); 5,931 s for the
       whole ``make signoff``, the build included
   * - sign-off run 49
     - ``signoff run -j 6 signoff/drs_chip.toml --release --out
       build/signoff/release`` on the same build, beside run 48
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable;
       record 22 of 22)
     - 3,129 s at 6 threads

The GDS of release 2.1 is written without its write time. Flow runs 38 (the
working build) and 39 (a clean clone with an empty ``build/``) gave the same
GDS, with the SHA-256
``e8396bd964780b54571652a74782275c87df08b6efced85ce7323a154d605e40``, and
the same final DEF (``d602cf68f08c399d2c83...``). The record of these runs
is the run record Release 2.1: core ring gap.

Main figures
^^^^^^^^^^^^

From sign-off runs 48 and 49 and the own checks of the same ``make
signoff``, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 2.1
   * - worst setup slack, func and bist at slow
     - 0 ns at 8.6806 ns; at least +0.547 ns (releases 1.3 and 2.0)
     - +0.743 ns (the sliding DFT's partial product)
   * - worst setup-side slack, shift and capture at slow
     - 0 ns at 40 ns
     - +6.084 ns (SPI output register to ``spi_miso``)
   * - worst hold slack, every mode
     - 0 ns
     - +0.220 ns at slow, +0.055 ns at fast
   * - setup with the metal fill extracted
     - positive
     - +0.603 ns, func at slow (``make fill-coupling`` on flow run 38)
   * - clock insertion, slow
     - 3.5 ns limit; 3.0 ns planned; at most 3.180 ns (release 2.0)
     - 2.413 to 2.899 ns over 9,042 sinks (own check)
   * - clock skew over every clock pin, slow and fast
     - 0.6 ns limit; 0.4 ns planned on registers and macro pins
     - 0.486 ns and 0.207 ns; 0.246 ns at slow over the registers and SRAM
       clock pins (own check)
   * - north signal pad nets
     - 60 µm
     - 47.0 to 52.3 µm (own check)
   * - static drop, BIST run (the peak)
     - 1.6%
     - VDD 0.285% (3.43 mV), VSS 0.235% (2.81 mV), at 101.5 mW
   * - static drop, tracking over the tracked frames
     - 1.6%
     - VDD 0.199% (2.38 mV), VSS 0.195% (2.34 mV), at 73.2 mW
   * - current density at 1.25 times the BIST currents
     - 70% of the technology's DC limits
     - at most 30.2% of the limit (Metal1), own check
   * - logic cells, buffers and ties aside
     - 38,000 to 39,500 planned at COLUMNS = 2
     - 38,656
   * - scan
     - four balanced chains, every flop
     - 2,084, 2,083, 2,083 and 2,083 flops, each shifts on the routed netlist
   * - four-state reset and accept edge
     - no control output unknown after reset; no asynchronous reset into a
       memory command's accept edge
     - 0 of 12 on the routed netlist; accept edge held on the routed
       netlist
   * - DRC and LVS
     - no marker
     - clean with the density and extra rules (run 48) and without the
       extra rules (run 49, a release of over 10,000 cells); LVS 27 of 27;
       no marker of the eleven rules on the space beside wide lines (own
       check)
   * - latency; frame
     - 20 cycles (19 at COLUMNS = 2); 1,200 cycles
     - 19 cycles; 1,200 cycles
   * - bench, coverage, mutants
     - sign-off's bars, at least release 2.0's; twelve runs within 40 s
       together (plan)
     - lines 98.984% and branches 98.494%; mutants 28 of 30 and control
       mutants 19 of 20, release 1.1's three survivors; the gate-level
       bench on the synthesized and final netlists passes. The twelve runs
       took 36.0 and 31.8 s of simulation inside sign-off runs 48 and 49,
       which shared the machine with each other and with the working
       build's runs

The power figures are of ``make power-workloads`` on flow run 38, whose
layout flow run 39 repeats.

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` built the views of flow run 38, whose GDS, DEF and netlist
flow run 39 repeats, and ``make handoff-check`` passed against sign-off run
49: the netlist and slow SPEF in OpenROAD's timer gave setup +0.7434 ns and
hold +0.2202 ns in func at slow, equal to the sign-off run's; the GDS and
LEF each hold 64 bond pads on the frozen outline; and each timing model's
figures fall from slow to fast (slow: ``clk`` to ``out_clk`` 7.874 ns,
least ``clk`` period 7.938 ns). The LEF equals release 2.0's byte for byte.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256, first 16 digits
   * - GDS with seal ring and fill
     - ``drs_chip.gds``
     - e8396bd964780b54 (the release build's GDS)
   * - LEF abstract
     - ``drs_chip.lef``
     - 490009803fa9a585, equal to releases 1.1 to 2.0's
   * - Liberty, slow, typical, fast
     - ``drs_chip_slow.lib``, ``drs_chip_typ.lib``, ``drs_chip_fast.lib``
     - a63c31903e1f6019, c0705799951f5d9a, fabab3987726f208
   * - netlist, logical and physical
     - ``drs_chip.v``, ``drs_chip_physical.v``
     - 59c4c6625952fecc, c5f166aa64ffced9
   * - SDC, func, bist, shift, capture
     - ``drs_chip_func.sdc`` and the others
     - 10b7eb6c68fb3dcd (func and bist), 85b403103460bbb6,
       13f578bd7bdac7d4
   * - SPEF, slow, typical, fast
     - ``drs_chip_slow.spef`` and the others
     - carry their extraction time in ``*DATE``

``make pad-order`` on flow run 38 passes and leaves ``doc/pad_order.rst``
as it was: the pad order, edges and places are release 1.1's.

Open items
^^^^^^^^^^

- With the signs of ``SAMPLES_PER_BIN`` and ``RECENTRE_STEP`` disagreeing,
  a strong echo makes the offset bounce and ``LOCK`` stays set on a frozen
  ratio (interface specification, section Sign of the step).
- Noise on the reset ports, as in releases 1.1 to 2.0 (``signoff/pending``).
- Metal fill is in no view's parasitics; with the fill extracted, func
  setup at slow is +0.603 ns.
- Three mutants of release 1.1's logic survive; none changes a pin.
- The accept edge is held by a structural check, not by a simulation with
  delays.
- ``make timing`` reads func at slow -1.914 ns on the layout tool's
  own extraction of the pad nets, where sign-off reads +0.743 ns.
- The kit's rules on the space beside wide lines (TM2.bR, M1.e, M1.f, Mn.e,
  Mn.f) are held by the own check ``make check-wide-line-spacing`` alone,
  since sign-off's DRC reports no marker of them. It gives none on flow
  run 39's GDS.

Release 2.0
-----------

Release 2.0 has the basis commit c7637ac: its release runs were made from a
clone of that commit. Its RTL is one design with release 1.3's re-centring
and wrap hold, the sliding-DFT update rounded to nearest, the sweep's sign
in the drift and ``REVISION`` (the specification, section Release 2.0),
frozen at commit 51e6a9c and laid out by the full flow on release 1.1's
floorplan: the same outline, pads and pad order, macro places, grid and
clock plan. The design that ships is signed off by
``signoff/drs_chip.toml``. A host moving from release 1.3 reads the
integration notes, section Changes from release 1.3. The commits from
c7637ac to fad114e change only records and documents.

Verdict
^^^^^^^

The chip is signed off: ``make signoff`` from a clean checkout with an empty
``build/`` gives SIGNOFF PASS of ``signoff/drs_chip.toml`` and the own
checks on the routed layout pass, and ``signoff run signoff/drs_chip.toml
--release`` on that build gives SIGNOFF PASS. The targets that are missed
stay listed (see Open items).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - wall time
   * - flow run 27
     - synthesis to the sealed and filled GDS, the first part of ``make
       signoff``, from an empty ``build/`` in a clean clone of c7637ac
     - netlist, final DEF and GDS equal to flow runs 24 and 26 byte for
       byte
     - 907 s at 8 threads, about 70 s of it with synthesis stopped for a bench timing
   * - sign-off run 33
     - ``make signoff``: the timing of each mode, the sign-off command on
       ``signoff/drs_chip.toml``, then the own checks on the routed layout
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable; record 20 of 20); own checks PASS
     - 7,824 s; 9,027 s for the whole ``make signoff``, the build included
   * - sign-off run 34
     - ``signoff run -j 6 signoff/drs_chip.toml --release --out
       build/signoff/release`` on the same build, beside run 33
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable; record 20 of 20)
     - 5,263 s at 6 threads

The GDS of release 2.0 is written without its write time. Flow runs 24
(the working build), 26 and 27 (clean clones with an empty ``build/``)
gave the same GDS, with the SHA-256
``0636e45727bd043b73c5d91c135462fd5f1f26a2a78a4f1d5370fae060c46cb3``, and
the same final DEF (``74b2bc94ce52a3c3bbd3...``). The record of these runs
is the run record Release 2.0: release runs.

Main figures
^^^^^^^^^^^^

From sign-off runs 33 and 34 and the own checks of the same ``make
signoff``, unless the row says otherwise. The run records Release 2.0:
layout by the full flow and Release 2.0: sign-off set each against release
1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 2.0
   * - worst setup slack, func and bist at slow
     - 0 ns at 8.6806 ns; at least release 1.3's +0.547 ns
     - +0.695 ns (the sliding-DFT rotator's first product)
   * - worst setup-side slack, shift and capture at slow
     - 0 ns at 40 ns
     - +6.126 ns (SPI output register to ``spi_miso``)
   * - worst hold slack, every mode
     - 0 ns
     - +0.197 ns at slow, +0.074 ns at fast
   * - setup with the metal fill extracted
     - positive
     - +0.396 ns, func at slow (``make fill-coupling`` on flow run 24)
   * - clock insertion, slow
     - 3.5 ns limit; release 1.3's 3.022 ns; 3.0 ns planned
     - 2.606 to 3.180 ns over 9,074 sinks (own check)
   * - clock skew over every clock pin, slow and fast
     - 0.6 ns limit; release 1.3's 0.531 ns; 0.4 ns planned on registers
       and macro pins
     - 0.574 ns (registers and macro pins alone 0.574 ns) and 0.250 ns
       (own check)
   * - north signal pad nets
     - 60 µm
     - 47.0 to 52.3 µm (own check)
   * - static drop, BIST run (the peak)
     - 1.6%
     - VDD 0.232% (2.79 mV), VSS 0.238% (2.85 mV), at 103.3 mW
   * - static drop, tracking workload
     - 1.6%
     - VDD 0.157% (1.88 mV), VSS 0.151% (1.81 mV), at 59.6 mW (``make
       power-workloads`` in the release build)
   * - current density at 1.25 times the BIST currents
     - 70% of the technology's DC limits
     - at most 25.4% of the limit (Metal1), own check
   * - logic cells, buffers and ties aside
     - 38,000 to 39,500 planned at COLUMNS = 2
     - 38,355
   * - scan
     - four balanced chains, every flop
     - 2,081, 2,080, 2,080 and 2,080 flops, each shifts on the routed
       netlist
   * - four-state reset
     - no control output unknown after reset
     - 0 of 12 on the routed netlist
   * - DRC and LVS
     - no marker
     - clean with the density and extra rules (run 33) and without the
       extra rules (run 34, a release of over 10,000 cells); LVS 27 of 27
   * - latency; frame
     - 20 cycles (19 at COLUMNS = 2); 1,200 cycles
     - 19 cycles; 1,200 cycles
   * - bench, coverage, mutants
     - sign-off's bars, at least release 1.3's; twelve runs within 40 s
       together (plan)
     - lines 98.97% (98.970% against release 1.3's 98.973%) and branches
       98.46%; mutants 28 of 30 and control mutants 19 of 20, release 1.1's
       three survivors; the gate-level bench on the final netlist passes.
       The twelve runs took 36.2 and 32.3 s with nothing else on the
       machine

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` built the views in the release build (817 s), and ``make
handoff-check`` passed against sign-off run 33: the netlist and slow SPEF
in OpenROAD's timer gave setup +0.6949 ns and hold +0.1965 ns in func at slow,
equal to the sign-off run's; the GDS and LEF each hold 64 bond pads on the
frozen outline; and each timing model's figures fall from slow to fast
(slow: ``clk`` to ``out_clk`` 7.882 ns, least ``clk`` period 7.986 ns).
``make handoff-compare`` held the LEF to release 1.3's: the same size, pins
and pin shapes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256, first 16 digits
   * - GDS with seal ring and fill
     - ``drs_chip.gds``
     - 0636e45727bd043b (the release build's GDS)
   * - LEF abstract
     - ``drs_chip.lef``
     - 490009803fa9a585, equal to releases 1.1 to 1.3's
   * - Liberty, slow, typical, fast
     - ``drs_chip_slow.lib``, ``drs_chip_typ.lib``, ``drs_chip_fast.lib``
     - e139aa3aa047a40e, 598e939547097acb, 5c09ae9d97275967
   * - netlist, logical and physical
     - ``drs_chip.v``, ``drs_chip_physical.v``
     - affc59bfbbfe1a45, b6ec79a610355f17
   * - SDC, func, bist, shift, capture
     - ``drs_chip_func.sdc`` and the others
     - a7396c100d068ccb (func and bist), 85b403103460bbb6,
       13f578bd7bdac7d4
   * - SPEF, slow, typical, fast
     - ``drs_chip_slow.spef`` and the others
     - carry their extraction time in ``*DATE``; apart from that line
       equal to those of flow run 24's views

``make pad-order`` passes and leaves ``doc/pad_order.rst`` as it was: the
pad order, edges and places are release 1.1's.

Open items
^^^^^^^^^^

- Clock skew 0.574 ns and insertion 3.180 ns at slow, within their limits
  and over release 1.3's 0.531 and 3.022 ns and the plan's 0.4 and 3.0 ns.
  Three gate-balancing windows were tried; the gate balancing aims by
  placement estimates, which the routed tree misses by up to 0.4 ns between
  regions (run record Release 2.0: layout by the full flow).
- Line coverage 98.970% against release 1.3's 98.973%: the same 15 lines
  uncovered, five lines fewer in all.
- With the signs of ``SAMPLES_PER_BIN`` and ``RECENTRE_STEP`` disagreeing,
  a strong echo makes the offset bounce and ``LOCK`` stays set on a frozen
  ratio (interface specification, section Sign of the step).
- Noise on the reset ports, as in releases 1.1 to 1.3 (``signoff/pending``).
- Metal fill is in no view's parasitics; with the fill extracted, func
  setup at slow is +0.396 ns.
- Three mutants of release 1.1's logic survive; none changes a pin.
- The twelve bench runs take 36.2 and 32.3 s together with nothing else on
  the machine, within the plan's 40 s, but 42 and 46 s inside sign-off runs
  33 and 34, each with the other beside it; sign-off only notes it.
- ``make timing`` times each mode on the layout tool's own extraction,
  which gives each pad net 1.62 pF of bond-pad metal, so that the input
  pad cells take 2.3 to 2.5 ns on a falling edge: func at slow reads
  -1.671 ns there (``scan_in[0]`` to the SPI shift register's scan data
  pin) where sign-off, on its own extraction, reads +0.695 ns. Release
  1.3's ``make signoff`` showed the same (-1.868 ns). Only sign-off's
  figures count (run record Release 2.0: release runs).
- What sign-off leaves out, as its notes say, as for release 1.3.

Release 1.3
-----------

Release 1.3 has the basis commit 7e0c3e1: its last release runs were made
from a clone of that commit. It is release 1.2's routed layout with the
wrap hold added as a second functional ECO (the specification of its basis commit, section
Release 1.3 as a functional ECO). ``rtl/`` and ``tb/`` stay at release 1.1
and ``eco/recentre/`` at release 1.2; release 1.3's changes are the patches
``eco/wrap_hold/rtl.patch`` and ``eco/wrap_hold/bench.patch``, which make
applies after release 1.2's to a copy, and ``eco/patch.tcl`` puts the new
logic into release 1.2's routed database after its timing ECO stage. The
timing ECO stage of release 1.3 is ``eco/eco.tcl``. The pads, pinout,
outline, macros, grid, the clock tree's cells and every start cell's place
are release 1.2's, as the sign-off check ``frozen`` holds. The design that
ships is signed off by ``signoff/drs_chip_wrap_hold.toml``; releases 1.2
and 1.1 stay signable from a checkout of 7e0c3e1 with ``make
signoff-recentre`` and ``make signoff-base``. The commits after 7e0c3e1 change only records
and documents.

Verdict
^^^^^^^

The chip is signed off: ``make signoff`` on a clean checkout's build gives
SIGNOFF PASS of release 1.3's configuration, the own checks on the patched
layout pass, and ``signoff run signoff/drs_chip_wrap_hold.toml --release``
on that build gives SIGNOFF PASS. The model study's targets that are missed
stay listed (see Open items).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - wall time
   * - flow run 21
     - release 1.1's layout, synthesis to the sealed and filled GDS, from an
       empty ``build/`` in a clean clone of ffad14f
     - netlist and routed DEFs equal to flow runs 16 to 20 byte for byte
     - 1,170 s at 8 threads, beside another sign-off run
   * - release 1.2 in the same build
     - release 1.2's ECO, fill and GDS
     - ``eco.def`` equal to ECO runs 11 and 12 byte for byte
     - 535 s
   * - ECO run 15
     - the patched copy's synthesis, the patch, the timing ECO stage, fill
       and GDS of release 1.3
     - GDS and final DEF equal to ECO run 14's (the working build) byte for
       byte
     - 570 s
   * - sign-off run 25
     - ``make signoff``: the sign-off command on release 1.3's
       configuration, then the own checks on the patched layout
     - SIGNOFF FAIL: 30 passed, the record failed, since
       ``runs/signoff.csv`` had no rows for the configuration yet; own
       checks PASS
     - 10,425 s for the whole ``make signoff``, the build included
   * - sign-off run 27
     - ``signoff run signoff/drs_chip_wrap_hold.toml --release`` on the same
       build, after commit 7e0c3e1 brought the rows
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable)
     - 6,106 s
   * - sign-off run 28
     - ``make signoff`` again in the same clone and build at 7e0c3e1:
       nothing was rebuilt, the timing by mode ran again, then the sign-off
       command and the own checks
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable); own checks PASS
     - 9,435 s for the second ``make signoff``

The GDS of release 1.3 is written without its write time. ECO run 14 on the
working build and ECO run 15 in the clean clone gave the same GDS, with the
SHA-256
``1894bdb90bdc6b7558c9176c8900fe4dd5c3422e16f205623cd5ea4343aec4d3``, and
the same final DEF (``44c69aa70cf5da7a99ea...``). The record of these runs
is the run record Release 1.3.

Main figures
^^^^^^^^^^^^

From sign-off run 28 and the own checks of the same ``make signoff``,
unless the row says otherwise. The run record Wrap hold ECO on release
1.2's layout sets each against release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.3
   * - worst setup slack, func and bist at slow
     - 0 ns at 8.6806 ns; no more than 0.1 ns under release 1.2's +0.630 ns
     - +0.547 ns (release 1.2's re-centring target path)
   * - worst setup-side slack, shift and capture at slow
     - 0 ns at 40 ns
     - +4.990 ns (recovery of the SPI flip-flops from ``rst_n``), 0.048 ns
       under release 1.2's
   * - worst hold slack, every mode
     - 0 ns; no more than 0.1 ns under release 1.2's +0.069 ns
     - +0.200 ns at slow, +0.069 ns at fast (coefficient SRAM write mask)
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - the plan's estimate: 30 to 70 flip-flops, 300 to 900 cells by the
       patch, isolation buffers included
     - 1,009 (949 by the patch: 60 flip-flops, 173 isolation buffers; 60 by
       the timing ECO stage), 239, 1, 0; 2,320 nets. The patch's cells lie
       49 above the estimate
   * - north signal pad nets
     - 60 µm
     - 47.0 to 52.3 µm (own check)
   * - clock insertion, slow
     - 3.0 ns planned, 3.5 ns limit
     - 2.491 to 3.022 ns over 9,083 sinks, the new registers included (own
       check)
   * - clock skew over every sink, slow and fast
     - 0.4 ns planned, 0.6 ns limit
     - 0.531 ns and 0.204 ns (own check)
   * - static drop, BIST run (the peak)
     - 1.6%
     - VDD 0.241% (2.89 mV), VSS 0.221% (2.65 mV), at 100.2 mW
   * - static drop, tracking workload
     - 1.6%
     - VDD 0.153% (1.83 mV), VSS 0.142% (1.70 mV), at 56.7 mW (``make
       wrap-power-workloads`` on ECO run 14)
   * - current density at 1.25 times the BIST currents
     - 70% of the technology's DC limits
     - at most 24.3% of the limit (Metal1), own check
   * - logic cells, buffers and ties aside
     - 60,000 ceiling
     - 38,746
   * - scan
     - four balanced chains, every flop
     - 2,091, 2,091, 2,090 and 2,090 flops, each shifts on the routed netlist
   * - DRC and LVS
     - no marker
     - clean with the density and extra rules (sign-off runs 25 and 28) and
       without the extra rules (run 27); LVS 27 of 27
   * - bench, coverage, mutants
     - sign-off's bars; twelve runs within 40 s together (plan)
     - twelve bench runs, the wrap hold case in run ``recentre``; lines
       99.0% and branches 98.3%; mutants 28 of 30 and control mutants 19 of
       20, the survivors of release 1.2; the gate-level bench on the final
       netlist passes. The twelve runs took 43 s together at a load of
       about 2 (sign-off run 26), over the 40 s aimed at

Hand-off views
^^^^^^^^^^^^^^

``make wrap-handoff`` built the views of ECO run 14 in
``build/wrap_hold/handoff``; ECO run 14's GDS and final DEF equal the
release build's. ``make wrap-handoff-check`` passed against sign-off run 22
on the same layout: the netlist and slow SPEF in OpenROAD's timer gave
setup +0.5469 ns and hold +0.1996 ns in func at slow, equal to the sign-off
run's; the GDS and LEF each hold 64 bond pads on the frozen outline; and
each timing model's figures fall from slow to fast (slow: ``clk`` to
``out_clk`` 7.701 ns, least ``clk`` period 8.136 ns).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256, first 16 digits
   * - GDS with seal ring and fill
     - ``drs_chip.gds``
     - 1894bdb90bdc6b75 (the release build's GDS)
   * - LEF abstract
     - ``drs_chip.lef``
     - 490009803fa9a585, equal to releases 1.1's and 1.2's
   * - Liberty, slow, typical, fast
     - ``drs_chip_slow.lib``, ``drs_chip_typ.lib``, ``drs_chip_fast.lib``
     - 0eba8d8e44437ef6, b414e57096e89586, d30150720413d8a4
   * - netlist, logical and physical
     - ``drs_chip.v``, ``drs_chip_physical.v``
     - 3b05a0430264b98d, e39730f8a572d254
   * - SDC, func, bist, shift, capture
     - ``drs_chip_func.sdc`` and the others
     - 785541941dde1e03 (func and bist), 85b403103460bbb6,
       13f578bd7bdac7d4

``make wrap-pad-order`` passes and leaves ``doc/pad_order.rst`` as it was:
the pad order, edges and places are release 1.1's.

Open items
^^^^^^^^^^

- With the wrap hold on, the model study met its targets with a 3,000 LSB
  echo on the rising sweep, but missed lock at 1,000 and 500 LSB (28.9% to
  97.6% and 6.8% to 48.5% of the frames), lock for static echoes at
  delays 58, 130 and 194 off a multiple of 4 samples, and the ratio of a
  falling sweep, which settles at ``1 - s`` (run record "Wrap hold: model
  study"; datapath description, section Limitations).
- The patch added 949 cells, 49 above the plan's 900.
- The twelve bench runs take 43 s together, over the plan's 40 s; sign-off
  only notes it.
- Noise on the reset ports, as in releases 1.1 and 1.2 (``signoff/pending``).
- Clock skew 0.531 ns and insertion 3.022 ns, within their limits and above
  the plan's 0.4 and 3.0 ns.
- Metal fill is in no view's parasitics; its cost was measured on release
  1.2's layout (0.208 ns of func setup slack) and not again.
- Three mutants of release 1.1's logic survive, as in release 1.2.
- Sign-off's rtl check rests 399 compare points, in the dechirp
  multipliers, on random cycles (395 in release 1.2).
- What sign-off leaves out, as its notes say, as for release 1.2.

Release 1.2
-----------

Release 1.2 has the basis commit dae7af5: the release runs below were made
from a clean checkout of it with an empty ``build/``. It is release 1.1's
routed layout with the re-centring of the beat peak added as a functional
ECO (the specification of its basis commit, section Release 1.2 as a functional ECO). The RTL
and bench stay at release 1.1 in ``rtl/`` and ``tb/``; their changes are the
patches ``eco/recentre/rtl.patch`` and ``eco/recentre/bench.patch``, which
make applies to a copy, and ``eco/recentre/patch.tcl`` puts the new logic
into release 1.1's routed database after its ECO stage. The pads, pinout,
outline, macros, grid and every start cell's place are release 1.1's, as
the sign-off check ``frozen`` holds. The design that ships is signed off
by ``signoff/drs_chip_recentre.toml``; release 1.1 stays signable from the
same checkout with ``make signoff-base``. The commits after dae7af5 change
only records and documents.

Verdict
^^^^^^^

The chip is signed off: ``make signoff`` from a clean checkout of dae7af5
with an empty ``build/`` gives SIGNOFF PASS of the ECO's configuration, the
own checks on the patched layout pass, and ``signoff run
signoff/drs_chip_recentre.toml --release`` on that build gives SIGNOFF
PASS. What no check measures, and the model study's targets that are
missed, stay listed (see Open items).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - wall time
   * - flow run 19
     - release 1.1's layout, synthesis to the sealed and filled GDS, from an
       empty ``build/``
     - netlist and routed DEFs equal to flow runs 16 to 18 byte for byte
     - 793 s at 8 threads
   * - ECO run 12
     - the patched copy's synthesis, the patch, the timing ECO stage, fill
       and GDS
     - routed DEF equal to ECO run 11's byte for byte
     - 244 s at 8 threads, then 25 s of timing by mode
   * - sign-off run 18
     - ``make signoff``: the sign-off command on the ECO's configuration,
       then the own checks on the patched layout
     - killed by the kernel for want of memory after 26 of its checks had
       passed, with DRC and LVS running; the own checks ran and passed
     - 2,534 s for the whole ``make signoff``, the build included
   * - sign-off run 19
     - ``signoff run signoff/drs_chip_recentre.toml --release``, beside run
       18
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable)
     - 2,806 s
   * - sign-off run 20
     - ``make signoff`` again in the same clone and build, alone on the
       machine: nothing was rebuilt, the timing by mode ran again, then the
       sign-off command and the own checks
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable);
       own checks PASS
     - 5,068 s for the second ``make signoff``

Sign-off runs 19 and 20 read the same 41 input files; the GDS has the
SHA-256 ``ba08fa0f63359196b253f80e4364435cefff9421420ff5df065f00d1c843279e``.
Run 20 ran the kit's DRC with the density rules and the extra rules; run 19,
as a release of over 10,000 cells, without the extra rules (591 rules). Both
compare the lock and hold the figures to the configuration's own rows of
``runs/signoff.csv`` (record, 20 of 20). The record of these runs is the run
record Release 1.2: flow run 19, ECO run 12, sign-off runs 18 to 20.

Main figures
^^^^^^^^^^^^

From sign-off run 20 and the own checks of the same ``make signoff``,
unless the row says otherwise. The run record Re-centring ECO on release
1.1's layout sets each against release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.2
   * - worst setup slack, func and bist at slow
     - 0 ns at 8.6806 ns; no more than 0.1 ns under release 1.1's +0.630 ns
     - +0.630 ns (sliding-DFT lane's second multiplier, as in release 1.1)
   * - worst setup-side slack, shift and capture at slow
     - 0 ns at 40 ns
     - +5.038 ns (recovery of the SPI flip-flops from ``rst_n``), 0.045 ns
       under release 1.1's
   * - worst hold slack, every mode
     - 0 ns; no more than 0.1 ns under release 1.1's +0.069 ns
     - +0.201 ns at slow, +0.069 ns at fast (coefficient SRAM write mask)
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - the plan's estimate: 50 to 80 flip-flops, 400 to 900 cells
     - 951 (80 flip-flops, 173 isolation buffers, 88 by the timing ECO
       stage), 211, 2, 0; 2,269 nets
   * - north signal pad nets
     - 60 µm
     - 47.0 to 52.3 µm (own check)
   * - clock insertion, slow
     - 3.0 ns planned, 3.5 ns limit
     - 2.487 to 3.015 ns over 9,023 sinks, the new registers included (own
       check)
   * - clock skew over every sink, slow and fast
     - 0.4 ns planned, 0.6 ns limit
     - 0.529 ns and 0.202 ns (own check)
   * - static drop, BIST run (the peak)
     - 1.6%
     - VDD 0.241% (2.89 mV), VSS 0.220% (2.65 mV), at 99.8 mW
   * - static drop, tracking workload
     - 1.6%
     - VDD 0.152% (1.83 mV), VSS 0.141% (1.69 mV), at 56.3 mW (``make
       eco-power-workloads`` on ECO run 11)
   * - current density at 1.25 times the BIST currents
     - 70% of the technology's DC limits
     - at most 24.3% of the limit (Metal1), own check
   * - logic cells, buffers and ties aside
     - 60,000 ceiling
     - 37,716
   * - scan
     - four balanced chains, every flop
     - 2,076, 2,076, 2,075 and 2,075 flops, each shifts on the routed netlist
   * - DRC and LVS
     - no marker
     - clean with the density and extra rules (sign-off run 20) and without
       the extra rules (run 19); LVS 27 of 27
   * - bench, coverage, mutants
     - sign-off's bars
     - twelve bench runs; mutants 28 of 30 and control mutants 19 of 20;
       the gate-level bench on the final netlist passes

Hand-off views
^^^^^^^^^^^^^^

``make eco-handoff`` (605 s at 4 threads) built the views of the patched
layout on the release build in ``build/recentre/handoff``, and ``make
eco-handoff-check ECO_SIGNOFF=build/signoff/release`` passed against
sign-off run 19: the netlist and slow SPEF in OpenROAD's timer gave setup
+0.6299 ns and hold +0.2011 ns in func at slow, equal to sign-off run 19's;
the GDS and LEF each hold 64 bond pads on the frozen outline, 2,730.24 x
2,732.94 µm; and each timing model's figures fall from slow to fast (slow:
``clk`` to ``out_clk`` 7.696 ns, least ``clk`` period 8.051 ns).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256, first 16 digits
   * - GDS with seal ring and fill
     - ``drs_chip.gds``
     - ba08fa0f63359196 (sign-off runs 19 and 20 read this GDS)
   * - LEF abstract
     - ``drs_chip.lef``
     - 490009803fa9a585, equal to release 1.1's
   * - Liberty, slow, typical, fast
     - ``drs_chip_slow.lib``, ``drs_chip_typ.lib``, ``drs_chip_fast.lib``
     - ebcf88cae9904341, 8c8c50df25b6d9bf, bfe968a3efe683a3
   * - netlist, logical and physical
     - ``drs_chip.v``, ``drs_chip_physical.v``
     - eed41e0e3fe459f2, e8c0e53b9bcd7903
   * - SDC, func, bist, shift, capture
     - ``drs_chip_func.sdc`` and the others
     - b0c99fcb8c61cd4f (func and bist), 85b403103460bbb6,
       13f578bd7bdac7d4

``make eco-pad-order`` on the release build passes and leaves
``doc/pad_order.rst`` as it was: the pad order, edges and places are release
1.1's.

Open items
^^^^^^^^^^

- A physical echo of the model's sweep is not tracked: most windows hold the
  beat from both sides of the received sweep's restart, so the model
  study's targets of lock between re-centres and a ratio within
  ``LOCK_TOLERANCE`` are missed, in release 1.1 as well. Re-centring itself
  met its targets (16 of 16 approaches re-centred). The cure the study
  found, holding the blocks whose window sees the restart, changes the
  architecture and is not built (run record "Re-centring: model study on a
  physical echo").
- The bench never reads a non-zero ``PEAK_REPLICA_OFFSET``, and the leaving
  offset is 0 at both of its bin checks, so a fault in the leaving read's
  offset passes the bench (run record Re-centring bench run).
- Noise on the reset ports, as in release 1.1 (``signoff/pending``).
- Clock skew 0.529 ns and insertion 3.015 ns, within their limits and above
  the plan's 0.4 and 3.0 ns.
- Metal fill is in no view's parasitics, as in release 1.1. Its measured
  cost on the ECO layout is 0.208 ns of func setup slack (setup +0.422 ns
  with the fill extracted, ``make fill-coupling`` on ECO run 11).
- Three mutants of release 1.1's logic survive (two in the SRAM wrappers'
  BIST paths, one enable in the rate loop), within sign-off's bars.
- The ECO's scripts find changed logic by random simulation; sign-off's
  equivalence proof of the patched netlist is what rules out a missed
  change, and it passes. Sign-off's rtl check rests 395 compare points, in
  the dechirp multipliers, on random cycles, as in release 1.1.
- What sign-off leaves out, as its notes say, as for release 1.1.

Release 1.1
-----------

Release 1.1 has the basis commit a25279a: the release runs below were made
from a clean checkout of it with an empty ``build/``. It changes the layout
only. The RTL stays frozen at commit 74360ec, and the pinout and pad order
are release 1.0's. Row 4 stands under a strip of twelve logic rows along the
north core edge, so that each north signal pad has its first cell under it
(the specification, section Macro rows), ``rst_n`` gets the same strong
buffer at its pad, and the floorplan takes the outline fixed at RTL freeze
as figures. The commits after a25279a change only records and documents.

Verdict
^^^^^^^

The chip is signed off: ``make signoff`` from a clean checkout of a25279a
with an empty ``build/`` gives SIGNOFF PASS, the own checks on the routed
layout pass, and ``signoff run signoff/drs_chip.toml --release`` on that
build gives SIGNOFF PASS. What no check measures, and one target of the
revision that is missed, stay listed (see Open items).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
     - wall time
   * - flow run 17
     - synthesis to the sealed and filled GDS, from an empty ``build/``
     - netlist and routed DEF equal to flow run 16's byte for byte
     - 630 s at 8 threads
   * - sign-off run 13
     - ``make signoff``: the sign-off command, then the own checks
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable);
       own checks PASS
     - 5,499 s for the whole ``make signoff``, flow run 17 included
   * - sign-off run 14
     - ``signoff run signoff/drs_chip.toml --release``
     - SIGNOFF PASS (31 passed; rebuilt, levels and faults not applicable)
     - 2,919 s

Both sign-off runs read the same 41 input files; the GDS has the SHA-256
``f72af996cda6374b5c9dd457dd0dffe35c2067eeb182cc7f413f4dbe262ee264``. Run
13 ran the kit's DRC with the density rules and the extra rules (863 rules);
run 14, as a release of over 10,000 cells, without the extra rules. The
record of these runs, with report excerpts and the comparison with release
1.0, is the run record Release 1.1: flow run 17, sign-off runs 13 and 14.

Main figures
^^^^^^^^^^^^

From sign-off run 13 and the own checks of the same ``make signoff``,
unless the row says otherwise. The run record Release 1.1 sets each against
release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 1.1
   * - worst setup slack, func and bist at slow
     - 0 ns at 8.6806 ns (115.2 MHz)
     - +0.630 ns (sliding-DFT lane's second multiplier)
   * - worst setup-side slack, shift and capture at slow
     - 0 ns at 40 ns; no more than 0.1 ns under release 1.0's +5.479 ns
     - +5.083 ns (recovery of the SPI flip-flops from ``rst_n``): the
       revision's target is missed by 0.296 ns
   * - worst hold slack, every mode
     - 0 ns
     - +0.201 ns at slow, +0.069 ns at fast (coefficient SRAM write mask)
   * - timing with the metal fill extracted
     - setup positive
     - setup +0.422 ns, hold +0.088 ns at fast (``make fill-coupling`` on
       flow run 16, whose netlist and routed DEF flow run 17 repeats)
   * - north signal pad nets
     - 60 µm from the pad cell's core pin to its first cell
     - 47.0 to 52.3 µm (own check)
   * - router's noise estimate, ``spi_cs_n`` pad net
     - at most 0.78 of the supply
     - not flagged (under about 0.62); the ``rst_n`` and ``spi_cs_n`` ports
       at 0.73 (``make noise-estimate``)
   * - clock insertion, slow
     - 3.0 ns planned, 3.5 ns limit
     - 2.483 to 2.999 ns over 8,943 sinks (own check)
   * - clock skew over every sink, slow and fast
     - 0.4 ns planned, 0.6 ns limit
     - 0.517 ns and 0.201 ns (own check)
   * - static drop, BIST run (the peak)
     - 1.6%
     - VDD 0.240% (2.88 mV), VSS 0.220% (2.64 mV), at 99.4 mW
   * - static drop, tracking workload
     - 1.6%
     - VDD 0.152% (1.82 mV), VSS 0.140% (1.68 mV), at 55.9 mW (``make power-workloads``)
   * - current density at 1.25 times the BIST currents
     - 70% of the technology's DC limits
     - at most 24.3% of the limit (Metal1), own check
   * - logic cells, scan inserted
     - 37,246 planned, 60,000 ceiling
     - 37,180
   * - die
     - 7,461,600 µm²
     - 2,730.24 x 2,732.94 µm, the outline fixed at RTL freeze, 7,461,582
       µm²
   * - scan
     - four balanced chains, every flop
     - 2,056, 2,056, 2,055 and 2,055 flops, each shifts on the routed netlist
   * - DRC and LVS
     - no marker
     - clean with and without the extra rules; LVS 27 of 27
   * - bench, coverage, mutants
     - sign-off's bars
     - 15 of 15 bench items; mutants 28 of 30 and control mutants 18 of 20; gate-level bench on the final netlist 22 of 22 items

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` (876 s at 4 threads) built the views on the release
build, and ``make handoff-check SIGNOFF_OUT=build/signoff/release`` passed
against sign-off run 14: the netlist and slow SPEF in OpenROAD's timer gave
setup +0.6299 ns and hold +0.2007 ns in func at slow, equal to sign-off run
14's; the GDS and LEF each hold 64 bond pads on the frozen outline,
2,730.24 x 2,732.94 µm; and each timing model's figures fall from slow to
fast (slow: ``clk`` to ``out_clk`` 7.689 ns, least ``clk`` period 8.051 ns).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - SHA-256, first 16 digits
   * - GDS with seal ring and fill
     - ``drs_chip.gds``
     - f72af996cda6374b (sign-off runs 13 and 14 read this GDS)
   * - LEF abstract
     - ``drs_chip.lef``
     - 490009803fa9a585
   * - Liberty, slow, typical, fast
     - ``drs_chip_slow.lib``, ``drs_chip_typ.lib``, ``drs_chip_fast.lib``
     - cd433a875af08701, a67e41eb238ef17c, 20f7ac1b524d685a
   * - netlist, logical and physical
     - ``drs_chip.v``, ``drs_chip_physical.v``
     - 0ffb015d07b0f74b, 07005dec0998a697
   * - SPEF, slow, typical, fast
     - ``drs_chip_slow.spef``, ``drs_chip_typ.spef``, ``drs_chip_fast.spef``
     - 3bf623979c0fa614, fa52097100f34058, 2d72813075b20d12
   * - SDC, func, bist, shift, capture
     - ``drs_chip_func.sdc`` and the others
     - b2541c68762b9636 (func and bist), 85b403103460bbb6,
       13f578bd7bdac7d4

The SPEF carry their extraction date and the GDS the date of each
structure, so those hashes change on every rebuild. ``make pad-order`` on
the release build passes; against release 1.0 the pad order and edges are
unchanged, and only the east edge's bond pads moved, 1 µm east, with the
outline correction.

Open items
^^^^^^^^^^

- Noise on the reset ports. The router's estimate counts the ``rst_n`` and
  ``spi_cs_n`` ports at 0.73 of the supply (threshold about 0.62), because
  their bond pads extract as 1.6 pF of wire. No floorplan changes that
  share; their pad nets and every net behind their buffers are not
  flagged. No noise analysis rules a glitch out (``signoff/pending``).
- The setup side of shift and capture at slow, the SPI flip-flops'
  recovery from ``rst_n`` in test mode, is 0.396 ns below release 1.0's,
  against the revision's 0.1 ns (run record North strip).
- Clock skew: 0.517 ns at slow, within the 0.6 ns limit and above the
  plan's 0.4 ns.
- Metal fill is in no view's parasitics. Its measured cost is 0.208 ns of
  func setup slack; floating fill, TopMetal fill and a hold worst case are
  not modelled.
- Four mutants survive every bench run (mutants 3, 16, 104 and 110), within
  sign-off's bars.
- Sign-off's rtl check rests 395 of 27,260 compare points, in the dechirp
  multipliers, on random cycles rather than a proof; the project's own
  proof of the placed netlist against the RTL, which CI runs, reports them
  equivalent, with ``scan_en`` held at 0 and the scan outputs not compared.
- What sign-off leaves out, as its notes say: antenna rules at the inputs
  of the bond pads and output pads, the markers inside the kit's cells
  where a bond pad meets its I/O cell, glitch power, the pads' own current
  and the IOVDD and IOVSS rails in the drop analysis, and slew at the 30
  pad pins that face the board.
- Known limitations of the design, in the integration notes, are release
  1.0's.

Release 1.0
-----------

Release 1.0 has the basis commit 8b1413c: the release runs below were made
from a clean checkout of it. Commit 47edf8e, which records these runs,
changes only records and documents (``runs/``, ``doc/``, the README). The
RTL is frozen at commit 74360ec. Release 1.0 stays buildable: ``make
signoff`` on a clean checkout of 8b1413c with an empty ``build/`` repeats
flow run 13 and sign-off run 6.

As built, release 1.0's outline is not the one fixed at RTL freeze. Its flow
derived the core from the netlist's area on each run, and the cell area had
moved by 0.1% after the freeze, so its core is 1,999.20 x 1,999.62 µm and
its die 2,729.76 x 2,732.94 µm (7,460,270 µm²), one site column (0.48 µm)
narrower than the frozen 1,999.68 x 1,999.62 µm core and 2,730.24 x
2,732.94 µm die. Release 1.0's hand-off GDS and LEF have that narrower
outline. Release 1.1 builds the frozen outline.

Verdict
^^^^^^^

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
^^^^^^^^^^^^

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
     - 2,729.76 x 2,732.94 µm as built (one site column under the frozen
       outline), 7,460,270 µm²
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
^^^^^^^^^^^^^^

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
^^^^^^^^^^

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
