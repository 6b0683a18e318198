Release 2.1: release runs
=========================

The release runs of release 2.1 were made in a clean clone of commit
7f55f6f, with an empty ``build/`` linked to a folder of its own and the
locked limits beside the clone:

.. code-block:: text

   git clone <repository> main && cd main && git checkout 7f55f6f
   make signoff
   signoff run -j 6 signoff/drs_chip.toml --release --out build/signoff/release

``make signoff`` built the layout from synthesis (flow run 29), timed each
mode, ran the sign-off command (sign-off run 36) and then the own checks on
the routed layout. Sign-off run 37 ran ``--release`` on the same build,
started once the GDS was written, beside run 36. CI (``.ci/run``) ran on
another clean clone of the same commit during the first minutes.

Flow run 29
-----------

The flow took 800 s at 8 threads with CI beside it. Its netlist, final DEF
and GDS equal flow run 28's byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 20 digits
   * - ``synth.v``
     - 73c5eded4abce84941f9
   * - ``final.def``
     - f75330353d7d75d8a1b7
   * - ``final.gds``
     - 5008915479e124c37e10

Sign-off runs 36 and 37
-----------------------

Sign-off run 36 (inside ``make signoff``, 5,190 s) and sign-off run 37
(``--release``, 2,790 s at 6 threads, beside run 36) both gave SIGNOFF
PASS. Run 36 ran the kit's extra DRC rules (863 rules); run 37 left them
out, as the command does at a release of over 10,000 cells (591 rules).
Both compared the 22 figures of ``runs/signoff.csv`` that sign-off run 35
wrote, within 2%. The whole ``make signoff`` took 6,168 s and exited 0.

.. code-block:: text

   run 36:
   PASS  bench        16 of 16 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  slack        84 of 84 items passed, 255 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  lvs          27 of 27 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 5185 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

   run 37:
   PASS  drc          3 of 3 items passed, 2777 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drs_chip: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - runs 36 and 37
   * - worst setup, func and bist, slow, typical, fast
     - +0.525, +3.291, +4.310 ns
   * - worst setup, shift and capture, slow
     - +5.939 ns
   * - worst hold, slow, typical, fast
     - +0.215, +0.127, +0.072 ns
   * - BIST power; drop VDD, VSS
     - 99.94 mW; 0.283%, 0.223%
   * - logic cells, buffers and ties aside; synthesized cells
     - 38,656; 39,834
   * - lines, branches; mutants, control mutants
     - 98.984%, 98.494%; 28 of 30, 19 of 20
   * - DRC markers counted; LVS
     - 0 (777 inside the kit's pad cells not counted, as in release 2.0);
       27 of 27

Own checks
----------

The own checks of ``make signoff`` (``make check-routed``) passed on the
routed layout of flow run 29:

.. code-block:: text

   clock_tree slow insertion: 2.813 to 3.374 ns over 9044 sinks, limit 3.500 ns: PASS
   clock_tree slow skew: 0.562 ns, limit 0.600 ns: PASS
   clock_tree fast insertion: 1.238 to 1.478 ns over 9044 sinks, limit 3.500 ns: PASS
   clock_tree fast skew: 0.240 ns, limit 0.600 ns: PASS
   scan_shift chain 0: 2084 flops (16 on the falling edge), ... after exactly 2083 cycles: PASS
   scan_shift chain 1 to 3: 2083 flops each: PASS
   four_state_reset netlist build/drs_chip/eco.v: 0 of 12 control outputs unknown: PASS
   current_density Metal1: 0.1388 mA/um, limit 0.7 mA/um, ratio 0.198: PASS
   check_floorplan: PASS
   check_pad_nets: PASS (47.0 to 52.3 um)
   accept edge: PASS, 273 registers and 25 clock gates take the command, ...

Against release 2.0's release runs, insertion rose from 3.180 to 3.374 ns
and skew fell from 0.574 to 0.562 ns at slow, both within their limits and
over the plan's 3.0 and 0.4 ns. On the routed netlist the accept-edge check
sees 25 clock gates, the leaf copies of ``u_host_gate`` that the tree
builder made.

Bench time
----------

Sign-off's bench check timed the twelve runs at 38.0 s in run 36 and
29.7 s in run 37, each beside the other, against 42 and 46 s in release
2.0's runs 33 and 34, and gave no note of a slow bench. Sign-off run 35 timed
them at 23.6 s and the CI run at 30.9 s. No run was made with nothing else
on the machine.

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of d1d7d88, the
commit that describes release 2.1, in 446 s with nothing else on the
machine (85 model tests, the function checks, the flow through placement
with its checks, the early checks, the four-state reset check and the
accept-edge check with its refusal).
