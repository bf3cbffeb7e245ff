Runs 35 to 38: spare cells
==========================

Release 1.4 adds 43 groups of spare cells, tied off, to the free space of
the release 1.3 layout (``doc/spares.rst``). The stage ``flow/spare.tcl``
starts from the rebuilt ``build/flow/13_zero.odb`` and writes
``14_spare.odb``, its DEF, netlist, extraction and GDS beside it. The clean
checkout of run 37 rebuilt ``13_zero.def`` and ``14_spare.def``
byte-identical to the working build of run 36.

Trials of the stage
-------------------

The first runs of the stage, each a few minutes, failed or were changed:

- The channel search took the next bank of a row that did not touch the
  west one, so that back-to-back banks (1 and 2, 3 and 4) gave a 51 um
  "channel" and 46 sites. The search now takes the nearest bank to the east
  and skips a pair that touches.
- The grid check stopped the stage: ``the grid leaves u_ahb.ctrl_q[1] 37.8 um
  from a site``. About 145 registers of the middle band's east end spill into
  the 14 um of open rows east of banks 4 and 9, which no site served. Two
  sites in each of those rows were added (``open0`` to ``open3``).
- The refill put fillers back over the tie cells (``DPL-0033``, ``FILLER_746_5107
  overlaps spare_strip5_tielo_1``): it counts only cells of class CORE as
  placed, and a tie cell is CORE TIELO. The stage now drops the taken fillers
  that a tie covers before it refills.
- The first mix of 23 cells and 4 ties a group gave 989 spares and 172 ties,
  2.6% of the placed cells with the ties. One OR2 less and 18 inputs a tie
  give 946 spares and 129 ties, 2.1% and 2.4% of 44,437 placed cells.

Run 35 signed off that first layout (sites at the floorplan's points, the
groups' inputs shared out by place): every check passed at both grades but
the record, which had no row yet (``error run: runs/signoff.csv has no row
for ilr-spare-base: run once with --record``). 170 nets were rerouted, of
which 129 are the new tie nets, and the stage found 87 of the start design's
900 worst setup ends with less slack than before (0.97 ps at most with the
first mix; that figure was not kept for run 35's).

Start paths that lost slack
---------------------------

No start net gains or loses a pin, but the router moved 41 start nets beside
the new tie wires, and a tie wire one track from a start wire couples to it.
Both come from where a group sits. A group legalized between busy cells
spreads over the gaps, and its tie wires then run on M2 and M3 beside the
start design's wires, where a group in free rows keeps its ties over its own
cells. Two changes were tried in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Trial
     - Ties
     - Start nets rerouted
     - Worst setup ends that lost slack
     - Largest loss
   * - A: sites at the floorplan's points (run 35)
     - 129
     - 41
     - 87
     - not kept (0.97 ps with the first mix)
   * - B: one tie for each row of a group
     - 190
     - 46
     - 65
     - 0.86 ps
   * - C: each site moved to the emptiest window near it (runs 36 to 38)
     - 129
     - 35
     - 24
     - 1.00 ps

B adds ties, so more wires and more rerouted nets, and it breaks the 2.5%
share. C moves each site to the window of 6 um by three rows with the most
fill, within 6 um across and six rows up or down. Its first try moved a lane
2 site away from its lane's corner and stopped at the grid check (37.7 um);
a move now has to keep every register that the site serves within 34 um,
and, after the first run of C put ``spare_strip3_nand2x1_0`` 3.3 um from the
pin ``el0_tvalid``, 6 um clear of the die's edges.

With C, 24 of the 900 worst setup ends at the flow's grade lose slack, all
in the lanes, the bank 7 enable, the packer and ``hresp``, by 0.06 to 1.00 ps,
and no hold end loses any:

.. code-block:: text

   spare: setup slack of u_lane_0.st19_vsum[13]$_DFF_P_/D fell 1.00 ps to 64.4 ps
   spare: setup slack of u_lane_0.st10_hsum[9]$_DFF_P_/D fell 0.47 ps to 54.1 ps
   spare: setup slack of u_lane_2.st10_hsum[11]$_DFF_P_/D fell 0.18 ps to 54.8 ps
   spare: setup slack of u_lane_2.st10_hcarry[12]$_DFF_P_/D fell 0.18 ps to 68.2 ps
   spare: setup slack of u_lane_1.st19_vsum[12]$_DFF_P_/D fell 0.18 ps to 51.9 ps
   spare: 24 of the 900 worst setup ends lost slack
   spare: 0 of the 800 worst hold ends lost slack

The largest, on ``u_lane_0.st19_vsum[13]``, runs through ``u_lane_0._1516_``,
whose M3 wire now has the tie wire ``spare_lane0_2_tie_0`` on the next
track; no net of that path changed its extracted capacitance by 0.001 fF or
more, and none was rerouted, so the loss is the coupling that the timer
counts to the tie wire. The worst slack at every corner and both grades is
that of release 1.3, so no further move was made; moving ``lane0_2``'s tie
would be the fix if that end ever mattered.

Run 36
------

The working build of the final stage, signed off with ``--record`` at each
grade (``signoff run signoff/ilr_spare.toml -D grade=GRADE --record``, 7 and
6 threads side by side, 52 and 61 minutes), then the project's own checks
on the same database:

.. code-block:: text

   SIGNOFF PASS ilr-spare-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilr-spare-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       13 of 13 items passed
           note: netlist: frozen.except allows 1075 changes
           note: logic: frozen.except allows 86 changes
           note: clock_tree: frozen.except allows 86 changes
   PASS  goals        10 of 10 items passed
   check_spares: farthest from a spare flop: u_lane_1.st18_vdigit[0]$_DFF_P_ at (249.2, 70.9), 33.5 um to spare_lane1_1_sdfhx1_1
   check_spares: farthest from a spare gate: u_lane_1.st18_vdigit[0]$_DFF_P_ at (249.2, 70.9), 29.8 um to spare_lane1_1_nand2x1_0
   check_spares: 2322 spare inputs, 0 floating, on 129 tie nets
   check_spares: 35 of 48311 start nets have other wires than in the start design
   check_spares: pass
   check_gating: 86 spare flip-flops (spare_*) left out, 86 with the clock on a tie cell
   check_gating: 7769 of 8437 registers behind a clock gate (92.1%, least 90.0%)
   scan shift: 16 chains, the longest of 558 flops, 686 cycles
   Verdict: EQUIVALENT (exit 0)
   correlation: worst slacks within 15 ps of sign-off's

Sign-off's structure, equivalence, gate simulation, crossings and timing
checks pass on the tied spare flops and gates without an allowance. The spare
check's copy without the group ``strip2`` fails as it must (``make
test-check-spares``): 107 registers of ``u_out_0`` and ``u_sched`` then lie
beyond 40 um of a spare flop, the farthest 49.4 um. The gating share counts
no spare flop: a spare has no clock until a fix joins it to a leaf, and the
leaf that the plan requires then makes it gated or not by its function.

``make views`` wrote the hand-off from the 1.4 database on 2 threads beside
the sign-off runs, and its check passed.

Runs 37 and 38
--------------

``make signoff`` from a clean checkout of ``f0d2235`` with an empty build
folder (run 37, 7 threads) rebuilt ``13_zero.def`` and ``14_spare.def``
byte-identical to the working build, and ``make release`` in the same
checkout (run 38, 7 threads, 109 minutes) ran beside it:

.. code-block:: text

   SIGNOFF PASS ilr-spare-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-spare-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed
   check_spares: pass
   test-check-spares: failed as expected
   Verdict: EQUIVALENT (exit 0)
   16 passed, 0 failed
   correlation: worst slacks within 15 ps of sign-off's

Run 38 gave SIGNOFF PASS at both grades under the release bars. The lock
check is not applicable in a checkout that stands alone. ``.ci/run`` passed
in another clean checkout of ``f0d2235`` with an empty home folder in 17.6
minutes on 8 threads, beside run 37.

Figures before and after
------------------------

Release 1.3 is run 32 (``ilr-eco-*``), release 1.4 run 36 (``ilr-spare-*``);
run 37 repeated run 36's figures within the record's 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, base
     - 1.3, fast
     - 1.4, base
     - 1.4, fast
   * - Placed cells
     - 43,362
     - 43,362
     - 44,437
     - 44,437
   * - Cell area
     - 7,030.2 um2
     - 7,030.2 um2
     - 7,161.8 um2
     - 7,161.8 um2
   * - Leakage (typical corner)
     - 1.4339 mW
     - 1.4339 mW
     - 1.4353 mW
     - 1.4353 mW
   * - Power on the workload (estimate)
     - 87.201 mW
     - 91.507 mW
     - 87.202 mW
     - 91.509 mW
   * - Setup slack, SS
     - +106.5 ps
     - +34.0 ps
     - +106.5 ps
     - +34.0 ps
   * - Hold slack, FF and SS
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
     - +4.2, +22.3 ps
     - +4.2, +22.3 ps
   * - IR drop, worst rail (estimate)
     - 1.58%
     - 1.64%
     - 1.58%
     - 1.64%
   * - Cells added, removed, resized, moved
     - 428, 0, 0, 0 (on 1.2)
     - 428, 0, 0, 0 (on 1.2)
     - 1,075, 0, 0, 0
     - 1,075, 0, 0, 0
   * - Nets rerouted (goal 2,500)
     - 803 (on 1.2)
     - 803 (on 1.2)
     - 164 (129 tie nets, 35 start nets)
     - 164
   * - Frozen table
     - 11 of 11
     - 11 of 11
     - 13 of 13
     - 13 of 13
   * - DRC (sign-off draw, seed 0)
     - 0, stock markers 54,257
     - 0
     - 0, stock markers 53,952
     - 0

The decap area fell from 26,283.2 to 26,144.8 um2 where the groups took
its place.

DRC draws
---------

``make signoff`` in run 37 runs the sign-off DRC on the draws of seeds 1 to
8 last, two side by side on 4 cores each, 22 to 36 minutes a draw. Every
draw passed, and together with seed 0 they judged 378 of the die's 667
windows; 213 of the 289 never judged lie over a bank:

.. code-block:: text

   seed 1: PASS  drc  3 of 3 items passed, 2130 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 55175 markers lie in 12 rules that stock blocks break too, and are not judged
   seed 2: PASS  drc  3 of 3 items passed, 2088 s
           note: 52548 markers lie in 13 rules that stock blocks break too, and are not judged
   seeds 3 to 8: PASS  drc  3 of 3 items passed, 1319 to 1683 s each
   378 of 667 windows judged, 289 never (213 of them over a bank)

Seed 0, the whole run's draw, passed at both grades in runs 36 and 37
(53,952 markers in the stock rules).

Not run
-------

- No fix uses a spare, so the rules for joining a spare flop (a free-running
  or covering leaf, a chain link on one leaf, a split scan enable branch)
  were not tried on the layout; review findings S1, S3, S7 and S8 rest on
  the plan.
- The scan enable tree has 3 of its 374 branches under the fanout of 24, and
  the groups in the channels lie up to 85.7 um from the nearest branch.
