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
