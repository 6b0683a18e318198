Runs
====

One row for each run that decided something. Slacks are at the slow corner
in ns unless marked; hold is the worst register hold over both corners.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - flow 1, four columns
     - filled GDS
     - -0.398 (rst_n recovery)
     - -3.3
     - +0.076
     - 0
     - 0 router markers
     - 42,740 cells, 2.98 mm2 with pads and macros, core 57%
     - 01_first_synthesis.rst
   * - flow 2, two columns
     - filled GDS
     - met (router's report)
     - 0
     - met
     - 0
     - 0 router markers
     - 39,188 cells, core 57.2%
     - 02_two_columns.rst
   * - sign-off 1
     - function checks; layout checks could not read the DEF
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 39,164 synthesized cells
     - 03_signoff_runs.rst
   * - sign-off 3
     - whole run on flow 3 (flow 2 with renamed trunk)
     - +3.015
     - 0
     - +0.343 (fast); output bus -1.111
     - 0
     - fill and density rules open, LVS clean
     - 57.2% utilization
     - 03_signoff_runs.rst
   * - flow 4
     - filled GDS with signal ports on Metal5
     - not re-timed
     - not re-timed
     - not re-timed
     - 0
     - not re-run
     - as flow 3
     - 03_signoff_runs.rst
