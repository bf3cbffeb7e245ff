Runs 46 to 51: power recovery with the banks' clock gates
=========================================================

Release 2.0 gates each line buffer bank's clock by its access
(``doc/power.rst``). Release 1.5's sign-off put 31.97 mW of its 87.21 mW at
the base grade on the banks' clock pins, because the macro's Liberty charges
1.345 pJ on every edge of ``clk``, while each bank is accessed in only 7% to
9% of the workload's cycles. The RTL change is one clock gate in
``ilr_bank`` on ``ce_q``; the clock tree step puts each gate at the head of
its bank's chain of clock buffers. Run 46 rebuilt release 1.5 at the head
(``make release-1.5``), run 47 is the working build of release 2.0 and its
sign-off, run 48 ``make signoff`` from a clean checkout, run 49 ``make
release`` run 50 the timing of CI and run 51 release 1.5's sign-off at the head.

Trials and what failed
----------------------

The first probe run of the bank probe failed every bench run although each
ended with ``BENCH PASS``: the probe printed a count of edges in a ``final``
block, after that line, and the bench harness passes a run only on a last
line ``BENCH PASS``. The count was taken out; the probe reports only
failures.

The first bad copy for the proof's own test took bank 0's gate enable from
bank 1, as the plan proposed. The proof gave no answer in 25 minutes, and
again with a budget of 2,400 s (exit 2):

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end
   of its wall budget; no-ticks the designs differ if the clocks do not tick in
   step at first

The two enables are both 0 from the reset on and differ only once a
configuration is committed and the base stream writes one bank and not the
other, far deeper than the search reaches. ``make test-equiv`` instead takes
a copy with bank 0's gate left open (its enable on a tie cell), the gate of
release 1.5, and that copy fails with a counterexample in 10 frames:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   the designs differ at u_linebuf.u_bank_0.u_ram.clk in frame 10

The fresh review of the plan (``doc/design_review.rst``, P1 to P5) found the
bank lead without a floor. The clock tree step now fails if a bank's best
chain leads the registers' mean by less than the specification's 32 ps; a
copy of the settings with a floor of 80 ps stopped the step as it must:

.. code-block:: text

   Error: cts.tcl, 210 clock: u_linebuf.u_bank_0.u_ram leads the registers'
   mean by 35.3 ps at best, under the floor of 80.0 ps

``make check-spares`` now also requires room on each group's nearest scan
enable branch for the group's flops. On release 1.5's rebuilt
``14_spare.def`` it fails for all 43 groups (``group open1: its nearest flop
branch scan_en_buffer_353 has room for 0 loads, fewer than its 2 spare
flops``); release 2.0's branches that drive flops keep two of their 24 loads
free, and the check passes. ``make test-probes`` runs the bench with the
probes on a copy of the RTL whose gates are left open, and every run that
reaches a bank fails (``macro clock rose, enable 0 in the low phase before
it``).

Release 1.5 rebuilt (run 46)
----------------------------

``make release-1.5`` rebuilt release 1.2's database from ``frozen/``, then
release 1.3's change, release 1.4's spares and release 1.5's fix, in about
ten minutes. Its power at the fast grade (``signoff run
signoff/ilr_metal.toml -D grade=fast --only power,ir``) was 91.515 mW, run
41's figure, and its banks' leads and clock figures equal the integration
notes' to 0.1 ps, so the rebuild is release 1.5. The hand-off view
``signoff/handoff/ilr_1p5.def`` was written from its ``15_metal.def``.

Before and after
----------------

Power by part on the workload (mW; sign-off's power figures split by
``scripts/power_parts.py``; release 1.5 base from run 41, fast from run 46;
release 2.0 from run 47):

.. list-table::
   :header-rows: 1

   * - Part
     - 1.5 base
     - 1.5 fast
     - 2.0 base
     - 2.0 fast
   * - The banks' fixed estimate (4 mW each)
     - 40.00
     - 40.00
     - 40.00
     - 40.00
   * - The banks' clock pins
     - 31.97
     - 34.97
     - 2.51
     - 2.75
   * - The banks' other pins
     - 1.67
     - 1.72
     - 1.69
     - 1.73
   * - The clock tree
     - 4.22
     - 4.61
     - 3.40
     - 3.71
   * - The registers
     - 4.52
     - 4.95
     - 4.57
     - 4.99
   * - The other logic
     - 4.83
     - 5.27
     - 4.60
     - 5.02
   * - Total
     - 87.21
     - 91.52
     - 56.76
     - 58.20

Each bank's share of cycles with ``ce_in`` high is the same in both
releases and at both grades: 0.081 for banks 0 to 3, 0.070 for banks 4 to 6,
0.091 for bank 7 and 0.081 for banks 8 and 9. In release 1.5 every bank's
clock pin saw an edge in every cycle; in release 2.0 it sees one in exactly
that share of cycles (the pins' activity in sign-off's power run).

Each bank's clock lead on the registers' mean (ps; ``make bank-report``):

.. list-table::
   :header-rows: 1

   * - Bank
     - 1.5 fast
     - 1.5 slow
     - 2.0 fast
     - 2.0 slow
     - 2.0 chain
   * - 0
     - 54.9
     - 88.2
     - 39.0
     - 58.5
     - gate and 5 buffers from the root net
   * - 1
     - 57.7
     - 91.5
     - 45.5
     - 68.1
     - gate and 5 buffers from the root net
   * - 2
     - 48.8
     - 85.0
     - 63.9
     - 96.8
     - gate and 4 buffers from the root net
   * - 3
     - 48.6
     - 86.0
     - 69.2
     - 103.4
     - gate and 4 buffers from the root net
   * - 4
     - 54.1
     - 92.3
     - 66.5
     - 102.5
     - gate and 2 buffers from ``clknet_1_0__f``
   * - 5
     - 51.2
     - 88.6
     - 68.1
     - 103.4
     - gate and 4 buffers from the root net
   * - 6
     - 61.6
     - 106.1
     - 70.1
     - 105.6
     - gate and 4 buffers from the root net
   * - 7
     - 54.1
     - 88.9
     - 65.2
     - 101.0
     - gate and 2 buffers from ``clknet_1_0__f``
   * - 8
     - 52.4
     - 81.1
     - 66.1
     - 101.3
     - gate and 2 buffers from ``clknet_1_0__f``
   * - 9
     - 53.1
     - 85.8
     - 74.1
     - 112.6
     - gate and 2 buffers from ``clknet_1_0__f``

The clock tree step aims every chain at 45 ps from the placement's
estimate; after routing the leads came out 39.0 to 74.1 ps, against 48.5 to
61.6 ps in release 1.5. The larger leads put the banks' read data early at
the aligner's first-word registers, where hold repair added 231 cells.

Other figures (sign-off of each release; clock figures from the final
stage's clock report):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 base
     - 1.5 fast
     - 2.0 base
     - 2.0 fast
   * - ``core_clk`` insertion, fast corner (mean, skew)
     - 172.1 to 204.8 ps (189.3, 32.8)
     - same
     - 198.8 to 228.8 ps (218.1, 30.0)
     - same
   * - ``core_clk`` insertion, slow corner (mean, skew)
     - 278.3 to 321.2 ps (298.2, 42.9)
     - same
     - 305.7 to 345.3 ps (328.1, 39.7)
     - same
   * - Setup slack, SS
     - +106.5 ps
     - +34.0 ps
     - +99.4 ps
     - +26.9 ps
   * - Hold slack, FF and SS
     - +4.2, +22.2 ps
     - +4.2, +22.2 ps
     - +4.7, +18.3 ps
     - +4.7, +18.3 ps
   * - Gate enables, setup (SS) and hold (FF)
     - no gate
     - no gate
     - at least +246 ps, +188.4 ps
     - at least +173.6 ps, +188.4 ps
   * - IR drop, VDD and VSS
     - 1.26%, 1.58%
     - 1.31%, 1.64%
     - 1.03%, 1.12%
     - 1.11%, 1.22%
   * - Placed cells (hold cells)
     - 44,437 (545)
     - same
     - 43,340 (1,039)
     - same
   * - Standard-cell area
     - 7,161.8 um2
     - same
     - 7,045.9 um2
     - same

The worst setup end at the fast grade is ``u_req_0.head_zero`` from the row
tracker's hold registers, +26.9 ps, a path of release 1.3's change that the
gates do not touch; the banks' read data reach the aligner with at least
+315 ps, and their write data reach the banks with +144 ps (SS, fast grade).
The banks' inputs keep at least +18.8 ps of hold at FF.

Sign-off of the working build (run 47)
--------------------------------------

``signoff run signoff/ilr2.toml --record`` at each grade, side by side on 7
threads, took 30 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
       note: survivor 17 (all): rtl/ilr_req.sv:290 ...
       note: survivor 22 (all): rtl/ilr_packer.sv:271 ...
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS ilr2-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilr2-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table compared the ports, pins, pin order, outline and the M8,
V8 and M9 shapes with release 1.5's hand-off view and found 0 changes in
each. The mutant draw caught 28 of 30; the survivors are the old 17 and 22,
and no mutant lay in the bank gates. The own checks on the same database
passed: floorplan, slices, SLVT 20.9%, gating 92.0%, hold cells 1,039,
check-spares (34.0 and 30.7 um, every group with room on its nearest flop
branch), the proof of the routed netlist (EQUIVALENT), scan shift 16 of 16,
the correlation (setup within 5.7 ps, hold within 0.5 ps, fast grade) and
the probes on all twelve bench runs.

Clean checkout (run 48)
-----------------------

``make signoff THREADS=7`` in a clean checkout of ``e8d5079`` with an empty
build folder ended with exit 0 after 5,435 s (91 minutes). The flow rebuilt
``13_spare.def`` in three minutes, byte-identical to run 47's. Both sign-off
runs took 27 minutes side by side:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS ilr2-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr2-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a checkout outside the project's own
folder, where the locked files are not found; run 47, in the project's
folder, passed it. The own checks then passed in turn: the routed-design
checks, the spare check and its test, the proof of the routed netlist
(EQUIVALENT) and its test on the open-gate copy (a counterexample at
``u_linebuf.u_bank_0.u_ram.clk``), scan shift 16 of 16, the correlation, the
probes on twelve runs and their test on open gates. The sign-off DRC on the
draws of seeds 1 to 8, four side by side on 3 threads each, took about 25
minutes a draw and passed every draw:

.. code-block:: text

   draw                               windows   new union  share markers  stock
   signoff-ilr2-fast                      134   134   134  20.1%       0  53933  pass
   signoff-ilr2-drc-s1                    134    69   203  30.4%       0  55216  pass
   ...
   signoff-ilr2-drc-s8                    134    16   375  56.2%       0  55612  pass

   375 of 667 windows judged, 292 never (216 of them over a bank)

Release bars (run 49) and CI (run 50)
-------------------------------------

Run 50 timed CI with no other run on the machine: ``.ci/run`` in a clean
checkout of ``f3c3749`` with ``HOME`` empty and ``THREADS=8`` passed in 573 s
(9.6 minutes). The model tests, the checks' bad inputs, the flow through
placement with its checks, the proof of the placed netlist, the early
sign-off, the probes and ``signoff run signoff/ilr2.toml --only
lock,design,bench,coverage,mutants`` all passed; the mutant check took
418 s of it, and the lock check was not applicable outside the project's
folder.

Run 49, ``make release THREADS=7`` in run 48's checkout after it had ended,
applied the release bars at both grades side by side and took 1,542 s:

.. code-block:: text

   SIGNOFF PASS ilr2-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr2-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.5 signed off at the head (run 51)
-------------------------------------------

After the flow's changes for release 2.0 (the bank gates' place in the
chains, the lead floor, the scan enable room and the spare stage's start,
each of which leaves a design without bank gates or with no room asked as it
was), ``make release-1.5`` rebuilt ``15_metal.def`` byte-identical to run
46's, and ``signoff run signoff/ilr_metal.toml`` at each grade, side by side
on 7 threads, took 25 minutes:

.. code-block:: text

   SIGNOFF PASS ilr-metal-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-metal-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed on release 1.5's copy of the bench, and the record
check against run 41's figures.

What was not run
----------------

- Release 1.5's own checks (its proof, mask and layout comparisons, probes)
  and its DRC draws were not run again at the head; run 51 is its sign-off
  alone.
- The proof on the swapped-enable copy ended without an answer, as above.
- RTL change after freeze: the reason is sign-off's power report of release
  1.5, as ``doc/power.rst`` gives it.
