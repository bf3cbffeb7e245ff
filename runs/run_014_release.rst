Runs 14 and 15: release sign-off
================================

Commit ``3f9b39e`` was cloned into a folder of its own with an empty
``build/`` folder, and built and signed off on 8 threads. CI (``.ci/run``
with an empty ``HOME``) ran on another clean checkout of the same commit at
the same time and passed in 526 seconds.

Run 14: ``make signoff``
------------------------

The flow rebuilt the layout from synthesis to GDS. Its final DEF is
identical to that of run 12. The whole sign-off then passed, its figures
within 2% of ``runs/signoff.csv``, and so did the project's own checks, the
scan shift and the comparison of the flow's timing with sign-off's. The
target took 1,162 seconds.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 890 s
           note: survivor 17 (all): rtl/ilr_req.sv:276: bit 0 of a constant inverted in 's3_row < 0', in the logic of u_req_1.rows_written
           note: survivor 22 (all): rtl/ilr_packer.sv:271: u_packer.start_beats[1] stuck at 0 in 'start_beats == 9'd1', ...
   PASS  ir           2 of 2 items passed, 962 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: pass
   check_slices: pass
   check_slvt: 6967 of 49287 cells are SLVT (14.1%, limit 28%)
   check_gating: 7756 of 8424 registers behind a clock gate (92.1%, least 90.0%)
   16 passed, 0 failed
   correlation: worst slacks within 15 ps of sign-off's

Run 15: ``signoff run signoff/ilr.toml --release``
--------------------------------------------------

The release bars leave nothing open and count only the design's own bench
for the mutants. The run passed in 822 seconds, while ``make views`` and
the mutant draws of seeds 1 and 2 ran beside it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 813 s
   PASS  drc          3 of 3 items passed, 816 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` wrote the hand-off from the same build and passed its check
in 1,000 seconds (``check_views: pass``; the largest model difference was
0.72 ps at the slow corner).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup slack, SS
     - 46.6 ps
     - 46.6 ps
   * - Hold slack, FF
     - 11.1 ps
     - 11.1 ps
   * - Mutants, all and control (seed 0)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Lines and branches covered
     - 100%, 98.7%
     - 100%, 98.7%
   * - Power on the workload (estimate)
     - 86.7 mW
     - 86.7 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.26%, 1.58%
     - 1.26%, 1.58%
   * - DRC markers judged
     - 0
     - 0

The mutant draws of seeds 1 and 2 on the release checkout caught 28 of 30
and 18 of 20, and 30 of 30 and 18 of 20; their survivors are those that
``doc/verification.rst`` lists with reasons.

The times were taken on a machine busy with the runs beside them and are
not a measure of the flow alone. The DRC windows are a sample (run 13), and
the SRAM-based figures are estimates.
