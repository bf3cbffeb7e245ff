Runs 31 to 34: the zero answer as an ECO
========================================

Release 1.3 answers a crossing request that the buffer cannot serve with a
zero block (``doc/eco.rst``, Zero answer to an unservable request). The RTL, bench, model and case changes are
the patches in ``eco/``, applied to a copy under ``build/eco/src``; the
layout change is the stage ``flow/eco_zero.tcl`` on the rebuilt routed
database of release 1.2 (``build/flow/12_final.odb``), which writes
``13_zero.odb``, its DEF, netlist, extraction and GDS beside it. The frozen
flow rebuilt the 1.2 database on this machine to the same figures as run 28
(setup +28.2 ps at the fast grade in the flow, 42,772 cells by the flow's
count).

The new cases, failing and then passing
---------------------------------------

The bench patch adds the run ``+test=zeros +seed=1
+cases=zero_luma_2x,zero_chroma_1p5x,zero_edges``. On the release 1.2 RTL,
with the probes' intake part left out (``ILR_NO_ZERO_ANSWER``), each part
stops at the first request that the rule answers with zeros, and the bench's
watchdog ends the run:

.. code-block:: text

   +test=zeros +seed=1 +cases=zero_luma_2x,...   rc=1
     base beat 1416 of 2304 (pictures started 1, credits 42/19, rows 40/19/19)
     el0 request 12 of 33, beat 218 of 612
   BENCH FAIL case zero_luma_2x: traffic stopped (cycle 22379, 18838000)
   +test=cases +cases=zero_chroma_1p5x   rc=1
   BENCH FAIL case zero_chroma_1p5x: traffic stopped (cycle 21681, 18250000)
   +test=cases +cases=zero_edges         rc=1
   BENCH FAIL case zero_edges: traffic stopped (cycle 21363, 17983000)
   +test=zeros +seed=1                   rc=1
   BENCH FAIL first beats of the zero block: not within 40000 cycles (cycle 40059, 33720000)

On the changed RTL every run of the changed ``design.json`` passes, the
eleven runs of release 1.2 with the same cycle counts as before:

.. code-block:: text

   PASS  test=zeros,seed=1,cases=zero_luma_2x,zero_chroma_1p5x,zero_edges    3.5 s
   case zero_luma_2x: el0 request 12 (x 20 y 60 w 10 h 13 plane 0) answered with zeros
   case zero_luma_2x: 1 zero blocks, latency at most 21 cycles with the stream ready
   case zero_chroma_1p5x: el1 request 8 (x 50 y 17 w 13 h 8 plane 1) answered with zeros

``make probes`` runs the same twelve runs with the array-index and
freshness probes bound inside the RTL; all pass, and the zero run prints 33
decisions checked. Each probe was seen to fail once in a scratch copy: the
line buffer's with ``read_busy`` taken as 3 entries (``wr_bank 7``), the
aligner's with ``st08_shift`` taken as 5 (``index 5``), and the freshness
probe with the settle limit lowered from 10 to 3 (``hold entry of context 0
from band 2, progress band 3``). Neither index probe fires on the frozen or
the changed RTL, so no RTL change was made for them.

How the changed logic was found
-------------------------------

The changed RTL was synthesized whole (``build/eco/synth/ilr.v``, the
sign-off's ``files.synth``). Against the frozen netlist it has 13 more
registers, all new (two settle counts of 4 bits, two zero decisions, two
block flags, one walk flag); every register of release 1.2 keeps its name.
The registers whose next state the change alters follow from the RTL diff:
``startable`` of each intake (through the zero decision) and the position
generator's ``row_lanes`` (a zero walk has no active lane). Rather than copy
those registers' cones, which reach through the frozen rows-written check,
the change is made where the function differs:

- the new logic (the settle counts, the rule, the flags) is written as a
  module of its own, ``eco/zero_logic.sv``, whose inputs are the inverted
  register outputs that the layout's scan flops give, and synthesized alone
  (395 cells);
- ``startable`` takes the zero decision through the intake's own copies of
  the two picture contexts' closed flags (a NAND of the flag register's and
  the decision register's inverted outputs), so the frozen rows-written path
  gains no gate;
- ``row_lanes`` takes three gates on its next state.

The proof of the final netlist against the synthesized changed RTL
(sign-off ``equiv``) and against the changed RTL (``rtl``, and the own
``make equiv-eco``) shows the edit complete.
A proof of the frozen final netlist against the changed RTL, meant to list
the differing registers by the checker itself, ended inconclusive when its
1,500-second budget ran out (no relation between the registers was found),
so the list above rests on the RTL diff and the register names of the two
syntheses.

Run 31: trials of the stage
---------------------------

Each trial ran the stage on the rebuilt 1.2 database in about a minute and
was judged by its own timing report and then by parts of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Result
     - Cause and fix
   * - A
     - Setup -300.1 ps at SS through the change (first rule, 222 cells)
     - The zero term was ORed into ``startable``'s next state, behind 16
       levels of the rule, and ``u_req_0.s3_luma`` (an x1 flop) drove 31
       loads with a 278 ps slew. The rule was then extended by the review
       (second term), its result registered (``head_zero``) and taken by
       ``startable`` one cycle later.
   * - B
     - Setup -114.1 ps; the stage spent minutes counting instances
     - The frozen rows-written path into ``startable`` (+37.5 ps in 1.2) lost
       150 ps to the rule's loads on ``s3_luma`` and the OR at its end. The
       ``head_zero`` path missed by 104 ps, its flop placed beside its
       sibling 125 um east of its logic and ``s3_ctx`` driving 22 loads.
       Fixes: buffers of the change's own on ``s3_luma`` and ``s3_ctx``
       (``eco_zero_tap_*``); the decision enters ``startable`` through the
       intake's copies of the closed flags (a NAND each) instead of an OR;
       new flops placed by their logic; a quadratic count replaced by
       dictionaries.
   * - C
     - Setup +22.3 ps worst (frozen paths), +57.3 ps through the change;
       hold repaired with 17 cells
     - Sign-off then failed ``rtl``, ``structure`` and ``power`` to read the
       netlist (a tap buffer and its net had one name), ``equiv`` on the
       settle counts (synthesis numbers the scheduler's ``block_busy``
       output registers from the other end, so core 0's is
       ``block_busy[1]``), the design check on the bench (its probes reached
       inside the design), the floorplan check (five scan enable branches
       over the fanout of 24) and ``clocks`` (80 ps of clock slew at the
       settle flops, clocked from a leaf 126 um away). Every other check of
       that sign-off passed, mutants and DRC included.
   * - D
     - The stage of the release: setup +22.0 ps worst in the flow at the
       fast grade, +44.0 ps through the change, hold repaired with 16 cells
     - Each fix above: the net renamed, ``block_busy[1 - core]``, the probes
       moved to the project's own runs, each new flop on the nearest scan
       enable branch with room and on the nearest leaf of its gate's tree
       (19 to 31 ps of slew).

Run 32: sign-off of the change, own checks and views
----------------------------------------------------

In the working checkout the stage of trial D was signed off at each grade
with ``--record`` (which wrote the rows of ``ilr-eco-base`` and
``ilr-eco-fast`` in ``runs/signoff.csv``), 41 and 52 minutes on 8 threads:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 316 s
           note: clock_tree: frozen.except allows 13 changes
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  bench        16 of 16 items passed, 1116 s
   PASS  mutants      2 of 2 items passed, 2780 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=7030.2 power_mw=91.507 period_ns=0.76923 setup_slack_ns=0.034006 hold_slack_ns=0.004174 ...
   SIGNOFF PASS ilr-eco-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=7030.2 power_mw=87.201 period_ns=0.84175 setup_slack_ns=0.10653 hold_slack_ns=0.004174 ...
   SIGNOFF PASS ilr-eco-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change's own figures (``report.json``, both grades): ``cells_added``
428, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0,
``nets_rerouted`` 803. The project's own checks on the changed database:

.. code-block:: text

   check_floorplan: outline 286.79 x 220.32 um, utilization 55.6%
   check_floorplan: pass
   check_slices: pass
   check_slvt: 8421 of 43362 cells are SLVT (19.4%, limit 28%)
   check_gating: 7769 of 8437 registers behind a clock gate (92.1%, least 90.0%)
   hold cells: 545 of 43372 cells, 41.1 um2  (91 scan-in link, 171 data input, 281 port path, 2 other)
   16 passed, 0 failed                       (scan shift)
   Verdict: EQUIVALENT (exit 0)               (make equiv-eco)
   correlation: worst slacks within 15 ps of sign-off's   (slow setup: flow 22.0, sign-off 34.0)

``make views`` wrote the hand-off from the changed database in 68 minutes
beside the sign-off runs and then failed its check with 675 faults: every
unread input, in every model, had no clocked arc, because the check read
its list of unread inputs from ``signoff/ilr.toml``, whose allowances had
moved to the shared file. With the check pointed at the shared file, ``make
check-views`` passed in 27 minutes: the models lie within 0.71 ps of the
block's own timing (limit 2 ps), and every clock period and port slack of
the hand-off constraints equals the committed constraints'.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.2 base (run 28)
     - 1.2 fast (run 28)
     - Change, base (run 32)
     - Change, fast (run 32)
   * - Setup slack, SS
     - +106.4 ps
     - +33.9 ps
     - +106.5 ps
     - +34.0 ps
   * - Hold slack, FF and SS
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
   * - Placed cells, standard-cell area
     - 42,934, 6,981.8 um2
     - 42,934, 6,981.8 um2
     - 43,362, 7,030.2 um2
     - 43,362, 7,030.2 um2
   * - Power on the workload (estimate)
     - 87.16 mW
     - 91.46 mW
     - 87.20 mW
     - 91.51 mW
   * - Frozen items (ports, pins, pin order, outline, placement, clock tree, V7 to M9)
     - 
     - 
     - unchanged; 13 new sinks
     - unchanged; 13 new sinks
   * - Nets rerouted
     - 
     - 
     - 803
     - 803

What was not run on the changed layout: the DRC draws of seeds 1 to 8 (only
the sign-off's own draw), and a comparison of the shift and functional
models number by number.

Runs 33 and 34: release 1.3
---------------------------

Commit ``bc5e8db`` was cloned into a folder of its own with an empty
``build/`` folder. ``make signoff`` (run 33, 7 threads) rebuilt the frozen
database, whose final DEF is identical to the working build's, and the
change, whose DEF is identical to run 32's; it then signed off both grades
and ran the own checks. ``make release`` (run 34, 7 threads) started beside
it once the GDS stood. Both ended with exit 0:

.. code-block:: text

   SIGNOFF PASS ilr-eco-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-eco-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check_floorplan: pass
   check_slvt: 8421 of 43362 cells are SLVT (19.4%, limit 28%)
   check_gating: 7769 of 8437 registers behind a clock gate (92.1%, least 90.0%)
   hold cells: pass
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   16 passed, 0 failed
   correlation: worst slacks within 15 ps of sign-off's
   PASS  test=zeros,seed=1,cases=zero_luma_2x,zero_chroma_1p5x,zero_edges,case_dir=build_eco_src_tests_cases_    3.9 s
   (make release)
   SIGNOFF PASS ilr-eco-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-eco-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Run 33 took 119 minutes and run 34 109 minutes, side by side with each other
and, for part of the time, with CI and the views check. The lock check is
not applicable in a checkout that stands alone; it passed in the working
checkout.
