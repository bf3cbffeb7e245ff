Run 9: sign-off from a fresh clone at RTL freeze
================================================

A fresh clone at commit 4ab1a45, with the outline fixed at the freeze
figures, ran ``make signoff``: synthesis to GDS, the whole sign-off in both
modes at every corner, then the checks on the routed design and the scan
shift test. It took 17 minutes on this machine. The final DEF is
byte-identical to run 8's, and the verdict and figures are run 8's.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  crossings    6 of 6 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  macros       7 of 7 items passed, 112 s
   PASS  bench        15 of 15 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        36 of 36 items passed, 146 s
   PASS  corners      11 of 11 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 224 s
   PASS  constrained  19 of 19 items passed, 401 s
   PASS  exceptions   3 of 3 items passed, 401 s
   PASS  clocks       16 of 16 items passed, 401 s
   PASS  sdc          23 of 23 items passed, 402 s
   PASS  gatesim      22 of 22 items passed, 404 s
   PASS  routing      6 of 6 items passed, 420 s
   PASS  rtl          7 of 7 items passed, 438 s
   PASS  power        4 of 4 items passed, 460 s
   PASS  ir           2 of 2 items passed, 590 s
   PASS  drc          3 of 3 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 612 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=21 bench_block_cycles=96 synth_cells=36490 die_area_um2=63186 core_area_um2=63186 cell_area_um2=8191.1 wire_length_um=7.5875e+05 power_mw=88.947 period_ns=0.84175 setup_slack_ns=0.082143 hold_slack_ns=0.010479 timed_endpoints=39204 exceptions=10 excepted_endpoints=400 max_delays_ns=0.84175
   SIGNOFF PASS ilr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed passed: ``check_floorplan``, ``check_slices``,
``check_slvt`` on the final DEF, and the scan shift (16 passed, 0 failed).
Nothing failed and nothing was left out of the run.
