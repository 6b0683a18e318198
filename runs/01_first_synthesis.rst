Flow run 1: first synthesis and layout at four columns
=====================================================

The first full-size synthesis of the whole RTL, with ``COLUMNS = 4``, was
taken through the flow to a filled GDS. Synthesis gave 42,740 cells with
8,479 registers, or 40,483 logic cells without buffers, ties, pads and macros
(0.724 mm2), well over the planned 30,000. With 0.867 mm2 of scan-inserted
cells and 1.308 mm2 of macros, 53% utilization gave a core of 2,026 x 2,026 um
and a die of 2,757 x 2,759 um.

Decisions taken in this run:

- Clock tree. Naming the trunk's end and the gated nets to the tree builder
  left the registers spread over 1.98 ns; a 150 um buffer spacing made the
  tree 24 levels deep with up to 6 ns of latency. Letting the builder start at
  the pad and keep the placed trunk brought the spread to 0.52 ns.
- Forwarded-clock ports. With both corners loaded in one session, hold repair
  padded ``out_data`` with 4.4 ns of delay cells, which then broke setup. Hold
  on those ports is now repaired one mode and corner at a time.
- Power grid. The first 6 um straps gave an own estimate of 4.6% (VDD) and
  9.2% (VSS): the straps started with VSS, so every pair was swapped against
  its pads, and stood half a width off the pad lines, and the Metal1 rails
  reached the grid only at sparse TopMetal1 straps. Straps of 10 um at a 50 um
  pitch with 30 um coarse straps on the supply-pad lines replaced them.
- The SPI slave placed by a region at the north-west took ``spi_miso`` from
  -0.098 to +0.130 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - TNS
     - hold
     - utilization
   * - place
     - -0.915 (forwarded clocks, ideal)
     - -7.6
     - not timed
     - 55.1%
   * - clock tree
     - +0.350
     - 0
     - +0.100
     - 57%
   * - route
     - -0.398
     - -3.3
     - +0.076
     - 57%

The one failing path after routing ran from ``rst_n`` to the reset pins of
the core registers (recovery, -0.398 ns at the slow corner in func and bist).
Synthesis had built the test-mode reset bypass of ``drs_reset_synchronizer``
as gates, through which the pad reached every reset pin in function mode,
where case analysis could not cut it. The fix went into the RTL (run 2).
