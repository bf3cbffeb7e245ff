Release 1.0
===========

Release 1.0 of the inter-layer reference resampler is commit ``3f9b39e``.
Later commits add the equivalence proof of the final netlist to ``make
signoff`` and otherwise change only documents and run records. The release
was built and signed off from a clean checkout of that commit with an empty
``build/`` folder, on 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 14
     - ``make signoff``
     - SIGNOFF PASS, 29 passed; the project's own checks pass
     - 19.4 minutes
   * - 15
     - ``signoff run signoff/ilr.toml --release``
     - SIGNOFF PASS, 29 passed, under the release bars
     - 13.7 minutes
   * - 15
     - ``make views``, beside the run above
     - ``check_views: pass``
     - 16.7 minutes

Run 14 rebuilt a final DEF identical to that of run 12, so the layout
figures of runs 12 and 13 hold for the release. ``runs/run_014_release.rst``
has the verdict lines and figures of both runs.

Hand-off
--------

``make views`` writes the hand-off into ``build/flow/views/`` and checks it.
The views and their check are described in :doc:`integration`.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - File
     - Make target
     - Written by
   * - ``ilr.gds``
     - ``gds``, copied by ``views``
     - The final DEF streamed with the cells' layouts; the banks are black
       boxes
   * - ``ilr.lef``
     - ``views``
     - ``flow/views.tcl``, abstract session
   * - ``ilr.v``
     - ``finish``, copied by ``views``
     - ``flow/final.tcl``, without fill, decap and tap cells
   * - ``ilr_slow.lib``, ``ilr_typical.lib``, ``ilr_fast.lib``
     - ``views``
     - ``flow/views_model.tcl``, one session a corner
   * - ``ilr_slow.spef``, ``ilr_typical.spef``, ``ilr_fast.spef``
     - ``views``
     - ``flow/views.tcl``, one session a corner
   * - ``ilr_func_slow.sdc`` to ``ilr_shift_fast.sdc``
     - ``views``
     - ``flow/views_sdc.tcl``, one session a mode and corner
   * - ``pin_order.cfg``
     - ``views``
     - a copy of ``flow/pin_order.cfg``
   * - ``slices.tcl``
     - ``views``
     - a copy of ``flow/slices.tcl``

Figures and their runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Latency, 16x16 luma block time
     - 21 cycles, 96 cycles
     - 14, sign-off bench
   * - Setup slack, SS, functional mode
     - +46.6 ps
     - 14, sign-off slack
   * - Hold slack, FF and SS
     - +11.1 ps, +26.8 ps
     - 14, sign-off slack
   * - Clock slew at typical, port register skew
     - 34.4 ps, 26.5 ps
     - 14, sign-off clocks
   * - SLVT share
     - 14.1% of 49,287 cells
     - 14, ``check_slvt``
   * - Registers behind a clock gate
     - 92.1% of 8,424
     - 14, ``check_gating``
   * - Outline
     - 286.794 x 220.320 um, 63,186.5 um\ :sup:`2`
     - 14, sign-off placement and goals
   * - IR drop, VDD and VSS
     - 1.26%, 1.58% (estimate)
     - 14, sign-off ir
   * - Power on the workload
     - 86.7 mW, 73.6 mW of it the banks (estimate)
     - 14, sign-off power
   * - DRC
     - 0 markers; 366 of 667 windows judged over nine draws
     - 14 (seed 0) and 13 (seeds 1 to 8)
   * - Coverage
     - 100% of lines, 98.7% of branches
     - 14, sign-off coverage
   * - Mutants caught, all and control
     - seed 0: 28 of 30, 20 of 20; seed 1: 28 of 30, 18 of 20; seed 2: 30
       of 30, 18 of 20
     - 14 (seed 0), draws of seeds 1 and 2 on the release checkout
   * - Flow slack against sign-off's
     - within 6.4 ps (setup) and 0.4 ps (hold)
     - 14, ``make correlation``
   * - Model arcs against the block
     - at most 0.72 ps
     - 15, ``make views``
   * - Final netlist against the RTL, scan off
     - equal, 3,291 compare points, none open
     - layout of 14, ``make equiv-final`` (``runs/equivalence_final.rst``)

Closed in this release
----------------------

- Clock gating throughout, with the share measured on the final netlist.
- The flow's timing within 15 ps of sign-off's, so that repair works on the
  picture that the block is signed off on.
- The fabric reset alone at its minimum length in mid-traffic, with an AHB
  access in its first cycle after.
- Three mutant draws, each survivor caught by a test or listed with its
  reason.
- DRC over nine draws of windows.
- Hand-off constraints that read with nothing but the views, timing models
  checked arc by arc, and integration figures for the top.

Open
----

- The SRAMs have no layout in the kit. They are black boxes in the GDS, the
  DRC and the LVS, to be merged and checked at the top with the memory's
  own layout.
- Their timing view is typical only, so paths through the banks are
  estimates. Their power (4 mW a bank at full rate) is an estimate, and so
  are the total power and the IR drop that rest on it.
- The IR drop assumes that the SoC feeds each bump site through a pad at
  least 16 um long.
- 301 of the die's 667 windows were never judged by the DRC deck, 223 of
  them over the banks (``runs/run_013_drc_draws.rst``).
- Eight mutants of the three draws survive. Each changes nothing at the
  ports under any input that the specification allows, by reasons argued in
  :doc:`verification` and not proved.
- The hand-off timing models cover the functional mode only.
- The flow reads setup 5 to 8 ps worse than sign-off, from the difference
  of the two extractions (``runs/run_010_correlation.rst``).
