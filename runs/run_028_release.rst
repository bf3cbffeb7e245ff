Runs 28 to 30: release 1.2
==========================

Commit ``1e1955d`` was cloned into a folder of its own with an empty
``build/`` folder and built and signed off on 8 threads. Its layout inputs
are those of runs 25 and 27; the final DEF is identical to run 27's and the
GDS equal to run 27's by ``strmcmp``.

Run 28: ``make signoff``
------------------------

The flow rebuilt the layout from synthesis to GDS at the fast grade. The
whole sign-off then ran at the base grade and at the fast grade on the same
database, each with its figures within 2% of its own rows of
``runs/signoff.csv``, and the project's own checks, the proof of the final
netlist, the scan shift and the comparison of the flow's timing with
sign-off's passed. The target took 3,051 seconds; CI (613 seconds) and
``make views`` ran beside it for part of that time.

.. code-block:: text

   signoff, base grade
   PASS  ir           2 of 2 items passed, 973 s
   PASS  mutants      2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1366 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=21 bench_block_cycles=96 synth_cells=36204 die_area_um2=63186 core_area_um2=63186 cell_area_um2=6981.8 wire_length_um=7.2692e+05 power_mw=87.161 period_ns=0.84175 setup_slack_ns=0.10639 hold_slack_ns=0.004181 timed_endpoints=39272 exceptions=10 excepted_endpoints=400 max_delays_ns=0.84175
   SIGNOFF PASS ilr-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff, fast grade
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 1448 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=21 bench_block_cycles=96 synth_cells=36204 die_area_um2=63186 core_area_um2=63186 cell_area_um2=6981.8 wire_length_um=7.2692e+05 power_mw=91.464 period_ns=0.76923 setup_slack_ns=0.033873 hold_slack_ns=0.004181 timed_endpoints=39272 exceptions=10 excepted_endpoints=400 max_delays_ns=1.611
   SIGNOFF PASS ilr-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_floorplan: outline 286.79 x 220.32 um, utilization 55.5%
   check_floorplan: scan_en reaches 8574 pins through 375 buffers
   check_floorplan: pass
   check_slices: pass
   check_slvt: 8268 of 42934 cells are SLVT (19.3%, limit 28%)
   check_gating: 7756 of 8424 registers behind a clock gate (92.1%, least 90.0%)
   hold cells: 529 of 42944 cells, 40.1 um2
   hold cells: scan-in link      81
   hold cells: data input       173
   hold cells: port path        275
   hold cells: other              0
   hold cells: pass
   16 passed, 0 failed
   correlation: worst slacks within 15 ps of sign-off's

``make equiv-final`` passed: the final netlist is equal to the RTL with
scan off. The equivalence checker's own verdict line of this run is quoted
in tools/logs/equivalence_final.txt.

The goals of each grade (``goals``, 5 of 5 at each) are the period (at most
0.84175 ns at the base grade, 0.76923 ns at the fast one), the cell area (at
most 7,400 um\ :sup:`2`), the die, the latency and the block time. The
sign-off's figures by grade, from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - Fast grade
   * - Setup slack, func, SS / TT / FF
     - +106.4 / +210.9 / +258.8 ps
     - +33.9 / +138.4 / +186.3 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +21.8 / +11.9 / +4.2 ps
     - +21.8 / +11.9 / +4.2 ps
   * - Power on the workload (estimate)
     - 87.16 mW
     - 91.46 mW
   * - of it clock, sequential, combinational
     - 4.20, 4.50, 4.82 mW
     - 4.59, 4.93, 5.26 mW
   * - of it leakage
     - 1.43 mW
     - 1.43 mW
   * - of it the banks (estimate)
     - 73.64 mW
     - 76.69 mW
   * - Internal and switching power
     - 40.05, 5.68 mW
     - 43.82, 6.21 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.26% (8.8 mV), 1.58% (11.0 mV)
     - 1.31% (9.2 mV), 1.64% (11.5 mV)
   * - Clock slew at typical
     - 35.2 ps
     - 35.2 ps

The power groups (clock, sequential, combinational, banks) add up to the
total, so leakage lies within them and is also given alone. The worst setup
path at the fast grade runs from ``u_sched.walk[87]`` to
``u_posgen.row_pos[22]``, one of the classes that release 1.1's layout
failed (``runs/run_024_grade.rst``).

The lock check is not applicable in a checkout that stands alone; it passed
in the working checkout (``signoff lock``: 0 of 83 locked files missing or
changed, LOCK PASS).

The flow against sign-off at the fast grade, worst slack of each timer (ps):

.. code-block:: text

   fast setup     worst slack: flow 185.5, sign-off 186.3, gap -0.8; largest gap at one endpoint 20.6
   fast hold      worst slack: flow 5.2, sign-off 4.2, gap 1.0; largest gap at one endpoint 1.5
   slow setup     worst slack: flow 28.2, sign-off 33.9, gap -5.7; largest gap at one endpoint 8.0
   slow hold      worst slack: flow 22.7, sign-off 21.8, gap 0.9; largest gap at one endpoint 1.8
   typical setup  worst slack: flow 133.6, sign-off 138.4, gap -4.8; largest gap at one endpoint 4.8
   typical hold   worst slack: flow 12.4, sign-off 11.9, gap 0.6; largest gap at one endpoint 1.5

CI
--

``.ci/run`` ran on the same commit in another clean checkout with an empty
home folder and passed in 613 seconds (``make ci``: the model's tests, the
checks' bad-input tests, synthesis through placement with its checks, the
placed netlist's proof, the early sign-off and the sign-off's lock, design,
bench, coverage and mutants groups at the fast grade).

Run 29: ``make release`` and ``make views``
-------------------------------------------

``make release`` applied the release bars to each grade in turn on the run
28 database; nothing was open, and both passed in 2,939 seconds, with
``make views`` and then the DRC draws beside it:

.. code-block:: text

   release, base grade
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release, fast grade
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each grade's figures equal those of run 28.

``make views`` wrote the views of ``func_base``, ``func_fast`` and
``shift`` at each corner and passed its check (``check_views: pass``) in
2,123 seconds. Every model, constraint file, abstract and netlist that it
wrote is byte for byte that of run 27's ``make views``, and its printed
lines are the same. The integration notes quote them.

.. code-block:: text

   views func_fast slow: 28 inputs start no timed path: scan_en, bl_tdata (24 bits), haddr (2 bits), htrans[0]
   check_views: func_fast slow: 1634 clock periods and port slacks, largest difference from the committed constraints 0.000 ps
   check_views: func_base slow model, largest difference from the block 0.71 ps (limit 2 ps)
   check_views: func_fast slow model, largest difference from the block 0.71 ps (limit 2 ps)
   check_views: shift slow model, largest difference from the block 0.71 ps (limit 2 ps)
   check_views: func_fast slow model with the driving cell: hold core_clk, largest difference +6.04 ps at el1_req_last (fall), arc 237.07 ps
   check_views: pass


Run 30: DRC draws of seeds 1 to 8
---------------------------------

``make drc-draws DRC_JOBS=2 DRC_CORES=4`` ran the sign-off DRC on the run 28
database with seeds 1 to 8, two draws side by side on 4 cores each, seed 0
being run 28's fast-grade sign-off. It took 5,298 seconds, 20 to 25 minutes
a draw. No draw found a marker. The union of judged windows
(``scripts/drc_windows.py``):

.. code-block:: text

   draw                               windows   new union  share markers  stock
   signoff-fast                           134   134   134  20.1%       0  53830  pass
   signoff-drc-s1                         134    65   199  29.8%       0  55403  pass
   signoff-drc-s2                         134    44   243  36.4%       0  52000  pass
   signoff-drc-s3                         134    30   273  40.9%       0  53955  pass
   signoff-drc-s4                         134    25   298  44.7%       0  54180  pass
   signoff-drc-s5                         134    15   313  46.9%       0  56192  pass
   signoff-drc-s6                         134    23   336  50.4%       0  53605  pass
   signoff-drc-s7                         134    16   352  52.8%       0  52927  pass
   signoff-drc-s8                         134    16   368  55.2%       0  54806  pass

   368 of 667 windows judged, 299 never (221 of them over a bank)

The union is 368 windows, as on the release 1.1 layout (222 of whose
never-judged windows lay over the banks); here 78 windows off the banks are
never judged. The stock
column counts markers in the rules that the kit's own blocks break too,
which the deck does not judge.

