Runs 21 to 23: release 1.1
==========================

Commit ``dd3c3e7`` was cloned into a folder of its own with an empty
``build/`` folder and built and signed off on 8 threads. A first attempt on
commit ``9d7cee8`` (run 19) passed the same way but was not released: its
views showed a port hold margin short of what the models need (see
``runs/run_016_hold.rst``).

Run 21: ``make signoff``
------------------------

The flow rebuilt the layout from synthesis to GDS. Its final DEF is
identical to that of run 20, and its GDS equal to run 20's by ``strmcmp``.
The whole sign-off passed, its figures within 2% of ``runs/signoff.csv``,
and so did the project's own checks, the proof of the final netlist, the
scan shift and the comparison of the flow's timing with sign-off's. The
target took 974 seconds.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 699 s
   PASS  mutants      2 of 2 items passed, 730 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_floorplan: pass
   check_slices: pass
   check_slvt: 6750 of 40575 cells are SLVT (16.6%, limit 28%)
   check_gating: 7756 of 8424 registers behind a clock gate (92.1%, least 90.0%)
   hold cells: 1000 of 40585 cells, 68.7 um2
   hold cells: pass
   equiv-final: the final netlist is equal to the RTL
   16 passed, 0 failed
   correlation: worst slacks within 15 ps of sign-off's

The equivalence checker's own verdict line of this run is quoted in
tools/logs/equivalence_final.txt.

The lock check is not applicable in a checkout that stands alone; it passed
in the working checkout (``signoff lock``: 0 of 83 locked files missing or
changed, LOCK PASS), where run 20 also passed it.

The flow against sign-off, worst slack of each timer (ps):

.. code-block:: text

   fast setup     worst slack: flow 241.4, sign-off 246.6, gap -5.2; largest gap at one endpoint 7.2
   fast hold      worst slack: flow 5.4, sign-off 4.2, gap 1.2; largest gap at one endpoint 3.2
   slow setup     worst slack: flow 43.9, sign-off 50.7, gap -6.8; largest gap at one endpoint 32.5
   slow hold      worst slack: flow 17.4, sign-off 18.5, gap -1.2; largest gap at one endpoint 1.7

Run 22: ``signoff run signoff/ilr.toml --release`` and ``make views``
---------------------------------------------------------------------

The release bars leave nothing open. The run passed in 711 seconds, and
``make views`` ran beside it and passed its check in 1,230 seconds. Its
lines equal those of ``make views`` on run 20's build, which the integration
notes quote.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 706 s
   PASS  drc          3 of 3 items passed, 706 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_views: func slow model, largest difference from the block 0.72 ps (limit 2 ps)
   check_views: shift slow model, largest difference from the block 0.72 ps (limit 2 ps)
   check_views: func slow model with the driving cell: hold core_clk, largest difference +8.89 ps at scan_in[6] (fall)
   check_views: pass

Run 23: DRC draws
-----------------

The sign-off DRC ran on the layout of run 20, whose GDS ``strmcmp`` finds
equal to run 21's, with seeds 1 to 8, two or three side by side (``signoff run
signoff/ilr.toml --only drc --seed N --out build/signoff-drc-sN``, as ``make
drc-draws`` runs them; 13 to 25 minutes each, the first beside the release
runs). ``scripts/drc_windows.py`` joins them with seed 0 of the whole
sign-off of run 20, on the same layout:

.. code-block:: text

   draw                               windows   new union  share markers  stock
   signoff-r21                            134   134   134  20.1%       0  52781  pass
   signoff-drc-s1                         134    68   202  30.3%       0  54640  pass
   signoff-drc-s2                         134    45   247  37.0%       0  50353  pass
   signoff-drc-s3                         134    29   276  41.4%       0  53216  pass
   signoff-drc-s4                         134    20   296  44.4%       0  53361  pass
   signoff-drc-s5                         134    17   313  46.9%       0  55040  pass
   signoff-drc-s6                         134    24   337  50.5%       0  51960  pass
   signoff-drc-s7                         134    16   353  52.9%       0  52240  pass
   signoff-drc-s8                         134    15   368  55.2%       0  53861  pass
   368 of 667 windows judged, 299 never (222 of them over a bank)

No draw found a marker, so nothing in the flow needed a fix. Release 1.0
reached 366 windows over its nine draws. Of the 299 windows never judged,
222 lie over the banks, which are black boxes; the rest, in the bank
channels, the west end of the middle band and the east quarter, are
unchecked.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
   * - Placed cells, hold cells
     - 40,575, 1,000
   * - Standard-cell area
     - 6,722.9 um\ :sup:`2`
   * - Setup slack, SS
     - +50.7 ps
   * - Hold slack, FF and SS
     - +4.2 ps, +18.5 ps
   * - Mutants, all and control (seed 0)
     - 28 of 30, 20 of 20
   * - Lines and branches covered
     - 100%, 98.7%
   * - Power on the workload (estimate)
     - 86.47 mW: clock 3.91, sequential 4.55, combinational 4.36, leakage
       1.41, banks 73.64
   * - IR drop, VDD and VSS (estimate)
     - 1.26%, 1.58%
