Runs 52 to 56: dropped rows' credits, a commit at a picture start, release 2.1
==============================================================================

Release 2.0 had two faults of function. A base row that the block took and
dropped kept the credit that the base core had spent on it, and a second
commit whose capture fell in the cycle of a picture's take was lost. Both
are mended in the RTL, and release 2.1 is laid out again from it with the
flow of release 2.0. ``make signoff`` now also runs the four-state bench run,
which no earlier ``make signoff`` ran; its last recorded pass was on release
1.3's RTL.

Dropped rows (run 52)
---------------------

The packer takes and drops a row past the picture's height in any plane, a
plane-3 row and a row sent before the first picture start after a core
reset (``drop``), and counted none of them. The row tracker sent credits
only for the grant after a core reset and for released rows
(``credit_luma <= (luma_init != 0) || luma_go``), so the credit that the base
core spent on a dropped luma, Cb or Cr row never came back. The bench's base
core sent such rows without a credit, so no run saw it.

The mend returns it. The packer keeps a signed count of Cb rows ahead of Cr
rows in the picture, taken or dropped, and pulses ``return_luma`` for a
dropped luma row and ``return_chroma`` for a dropped Cb or Cr row whose index
the other half has not reached, so a Cb and Cr pair returns one credit and a
plane-3 row none. The row tracker adds the pulses to an owed count per plane
and sends one owed credit in each cycle that has no grant or release credit
of that plane, so each plane still sends at most one pulse a cycle.

The bench's base core now spends a credit on every dropped row but plane 3,
and the ``errors`` run ends with the dropped-rows part (``+test=dropped_rows``
runs it alone). On the RTL of release 2.0:

.. code-block:: text

   BENCH FAIL errors: a row beyond the picture: credits not returned: luma
   1261 granted for 1241 rows, chroma 629 for 620 (1 and 0 taken by dropped
   rows) (cycle 25166, 21184000)

   el0 request 1 (x 0 y 24 w 16 h 8 plane 1) not accepted, el0_req_ready low
   base beat 1765 of 2569, 2 pictures started, rows sent 84 luma, 41 Cb, 42 Cr
   BENCH FAIL dropped rows: a Cr row past the picture's height: traffic
   stopped for 4000 cycles, base holds 3 luma and 0 chroma credits after
   spending 0 and 1 on dropped rows (cycle 6015, 5064000)

Each of the six parts of ``dropped_rows`` fails alone on that RTL: the extra
Cr row, a Cb row alone and a Cb and Cr pair before the nine-row Cb window, a
luma row past the height before a request whose last window row is F + 20,
and four luma rows before the first picture start stop the traffic; three
rows before it let the traffic finish and fail the credit count at the end
of the segment (``luma 85 granted for 67 rows``). After the mend every part
passes, and a copy of the mend that pays two credits for a Cb and Cr pair,
or none for a Cb row alone, fails.

A commit at a picture start (run 52)
------------------------------------

The row tracker loaded a new context from ``cfg_pending`` at the allocation
edge and raised ``cfg_take`` one cycle later, and ``ilr_cdc`` cleared
``cfg_pending_valid`` on it. When the capture of a second commit B fell on
the allocation edge, ``cfg_pending`` became B at that edge while the context
took A, and the late take then cleared the flag that now belonged to B.
``cfg_take`` is now the allocation itself, so it clears the flag at the edge
whose configuration it takes, and a capture at that edge, which has
priority, keeps the flag. The other set-and-clear flags of the block were
read for the same pattern (the packer's picture grant, the intake's band
record, the sticky errors and the fabric side's stored and sent states);
none clears from a registered copy of an event that a new set can meet.

The ``ahb`` run ends with the commit race (``+test=commit_race`` alone): B's
COMMIT is swept across picture Q's start one core cycle a point, from five
cycles before B's capture to five after. On the RTL of release 2.0:

.. code-block:: text

   commit race, Q's take -1 core cycles after B's capture: Q took A, STATUS
   0x00000001 after its blocks, R took B
   BENCH FAIL commit race, Q's take 0 core cycles after B's capture: Q took
   A, but STATUS reads 0x00000000 after its blocks, COMMIT_BUSY 0 with B not
   taken (cycle 10585, 8910000)

After the mend:

.. code-block:: text

   commit race, Q's take 0 core cycles after B's capture: Q took A, STATUS
   0x00000001 after its blocks, R took B
   commit race, Q's take 1 core cycles after B's capture: Q took B, STATUS
   0x00000000 after its blocks, R took B

Bench runs before and after (two-state, seconds in the simulator):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0 RTL
     - Release 2.1 RTL
   * - ``errors`` (with the dropped-rows part)
     - FAIL, row beyond the picture's credit
     - PASS, 1.7 s
   * - ``ahb`` (with the commit race)
     - FAIL, offset 0
     - PASS, 0.7 s
   * - ``+test=dropped_rows`` alone
     - FAIL, traffic stopped
     - PASS, 0.6 s
   * - ``+test=commit_race`` alone
     - FAIL, offset 0
     - PASS, 1.1 s
   * - The other ten runs
     - PASS
     - PASS
   * - ``sim-x``, ``ahb`` in four states
     - FAIL, offset 0
     - PASS, 1.2 s

What the tests leave out
------------------------

The dropped-rows part drops no chroma row before the first picture start
and no row of a picture that the next start closes early, and it checks
that every credit comes back, not in which cycle. The commit race judges
which configuration Q took from its output alone, since A and B differ
only in SCALE_X and the X offsets, and its sweep is placed from the block's
present latencies (capture three core edges after the toggle's ``hclk``
edge, take two after the start beat); the run fails if the offsets -1, 0
and 1 are not all met. Under Verilator its summary line prints the range
of offsets in key order (``takes from 0 to -1``), while every point's own
line gives its offset.

What failed on the way
----------------------

The two parts first went in as runs of their own, and the commits from
``121d14e`` to ``1a98873`` list thirteen and then fourteen runs. Sign-off
allows a bench of twelve runs at most, and its design check failed on them
(``fail bench/runs: 14 runs (at most 12)``, run 53). The parts now end the
``errors`` and ``ahb`` runs, each after both resets, and the twelve runs
take 14 s together. The pending rows of the dropped-rows test were in the
tree at ``121d14e`` only; no sign-off ran at that commit.

The working sign-off of run 53 ran in a tree that still held release 2.0's
bench, so its bench, coverage, mutants and gatesim checks failed on the
credit that release 2.0's base core did not spend (``luma credits: 1262
granted, 1240 rows sent``). The same checks with the new bench then passed
(bench 18 of 18, gatesim 28 of 28, mutants 2 of 2 with the survivors 17 and
22 of release 2.0, coverage 3 of 3).

Release 2.1 (runs 53 and 54)
----------------------------

The flow ran from synthesis to ``13_spare`` with release 2.0's settings in
about four minutes on 8 threads; ``make signoff`` from a clean checkout
rebuilt ``13_spare.def`` byte-identical (run 54, from a clean checkout of
``0546f2e`` in the project's folder) and ended with exit 0 after 105
minutes: SIGNOFF PASS for ``ilr2-base`` and ``ilr2-fast``, 30 checks each
with the lock and the record (17 of 17), then every own check. The
four-state run passed (``PASS  test=ahb  0.7 s``), the proof of the final
netlist gave EQUIVALENT and its bad copy NOT-EQUIVALENT, the scan shift
passed on all 16 chains, the flow's worst slacks stood within 6.1 ps of
sign-off's, the probes passed and failed on open gates, and the DRC draws
of seeds 1 to 8 passed, 374 of the 667 windows judged over seeds 0 to 8.
The mutant draw caught 28 of 30 and 20 of 20, with survivors 17 and 22 as
in release 2.0, and coverage reached 100% of 1,043 lines and 469 of 475
branches. ``runs/excerpts/signoff_2.1_fast.txt`` holds the check lines. ``make
release`` in the same checkout after it (run 55) gave SIGNOFF PASS for both
grades under the release bars, 30 checks each, in 44 minutes side by side on
7 threads.

CI (``.ci/run`` from a clean checkout of ``33c2ba1`` with an empty home
folder, 8 threads, nothing beside it) passed in 1,206 s (run 56), 6 s over
its aim of 20 minutes, where release 2.0's took 573 s (run 50). Its sign-off
part ended at 920 s with the mutant check (design 23 s, bench 467 s,
coverage 472 s); the mutant runs repeat the ``ahb`` run, which the commit
race took from 0.1 s to 5.0 s under Verilator (``walltime 4.986 s`` in run
54's bench check). The cause was read from those times, not profiled.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 base
     - 2.0 fast
     - 2.1 base
     - 2.1 fast
   * - Power on the workload (estimate)
     - 56.76 mW
     - 58.20 mW
     - 57.17 mW
     - 58.64 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.03%, 1.12%
     - 1.11%, 1.22%
     - 0.95%, 0.99%
     - 1.04%, 1.05%
   * - Setup slack, SS
     - +99.4 ps
     - +26.9 ps
     - +100.6 ps
     - +28.1 ps
   * - Hold slack, FF and SS
     - +4.7, +18.3 ps
     - same
     - +4.4, +17.0 ps
     - same
   * - Banks' lead, fast corner
     - 39.0 to 74.1 ps
     - same
     - 42.7 to 72.2 ps
     - same
   * - Placed cells, hold cells
     - 43,340, 1,039
     - same
     - 44,044, 728
     - same
   * - Standard-cell area
     - 7,045.9 um\ :sup:`2`
     - same
     - 7,184.6 um\ :sup:`2`
     - same
   * - SLVT share
     - 20.9%
     - same
     - 21.4%
     - same
   * - Registers behind a clock gate
     - 92.0%
     - same
     - 91.9% (7,781 of 8,465)
     - same

The frozen table passed 7 of 7 against release 1.5's hand-off view with 0
changes at both grades. Hold cells fell from 1,039 to 728, and the banks'
leads lie closer together (42.7 to 72.2 ps at the fast corner, from
``make bank-report``).

After run 56 the reading of ``make test-equiv``'s proof moved into the tools'
include, so that the Makefile names no tool. Run again in run 54's checkout
with that change, the bad copy failed with a counterexample at bank 0's
clock pin (``test-equiv: failed with a counterexample at bank 0's clock pin,
as expected``), and the same reading with bank 1's pin given failed (``the
counterexample is not at u_linebuf.u_bank_1.u_ram.clk``).
