Releases
========

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again from its RTL with two mends of
function, and the same outline, port pins, pin order and M8 to M9 grid as
releases 1.5 and 2.0, so it drops into the SoC's floorplan in their place.
Its sign-off configuration is release 2.0's, ``signoff/ilr2.toml``
(``ilr2-base``, ``ilr2-fast``), with the ``[frozen]`` table that holds the
ports, pins, pin order, outline and M8, V8 and M9 shapes to release 1.5's
hand-off view. ``make signoff`` now also runs the bench in four states from
unknown registers (``make four-state``), and fails if a control output is
unknown once the resets have acted.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 52
     - the bench's runs on the RTL before and after each mend
     - each fault's test fails before its mend and passes after it
     - seconds a run
   * - 53
     - the working build, ``signoff run signoff/ilr2.toml`` at each grade
       (with the bench of release 2.0), ``--only
       lock,design,bench,coverage,mutants,gatesim`` with the new bench, the
       own checks and ``make views``
     - every layout, timing, power and drop check passes at each grade; the
       new bench passes on the RTL and both netlists, but its fourteen runs
       broke the limit of twelve
     - 30 minutes side by side on 7 threads, then 20
   * - 54
     - ``make signoff`` from a clean checkout of ``0546f2e``
     - exit 0: SIGNOFF PASS at each grade, 30 passed with the lock and the
       record; ``13_spare.def`` byte-identical to run 53's; own checks, the
       four-state run and the DRC draws of seeds 1 to 8 pass
     - 105 minutes, the sign-off runs 39 minutes side by side on 6 threads
   * - 55
     - ``make release`` in the same checkout
     - SIGNOFF PASS at each grade under the release bars, 30 passed
     - 44 minutes side by side on 7 threads
   * - 56
     - ``.ci/run`` from a clean checkout of ``33c2ba1``, empty home folder
     - passed
     - 1,206 s on 8 threads, over the aim of 20 minutes by 6 s

``runs/run_052_fixes.rst`` records the two faults, their tests before and
after the mends, and what failed on the way.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- Every base row that the block takes and drops returns the credit that the
  base core spent on it: a row past the picture's height in each plane, and
  a row before the first picture start after a core reset. A dropped Cb row
  and Cr row of one index return one chroma credit, and a plane-3 row
  returns none. Release 2.0 kept those credits, so later legal traffic could
  stop: after one extra Cr row, a Cb request whose window needs all nine
  chroma rows was never accepted. The packer pulses ``return_luma`` and
  ``return_chroma``, and the row tracker sends the owed credits in cycles
  with no other credit of their plane.
- A commit whose handshake reaches the core side in the cycle in which a
  picture start takes the pending configuration stays pending for the next
  picture start. In release 2.0 the take acted a cycle late and cleared the
  flag of the new commit, so that commit was lost with COMMIT_BUSY reading
  0. ``cfg_take`` now acts at the allocation edge itself.
- ``make signoff`` runs the four-state bench run among its own checks.
- The bench's base core spends a credit on every dropped row but plane 3,
  and the runs ``errors`` and ``ahb`` end with the dropped-rows part and the
  commit race (:doc:`verification`).

Figures beside release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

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
   * - Static IR drop, VDD and VSS (estimate)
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
   * - Placed cells (hold cells)
     - 43,340 (1,039)
     - same
     - 44,044 (728)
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
   * - Free spares (flops), ties
     - 946 (86), 129
     - same
     - 946 (86), 129
     - same

Masks
~~~~~

Every mask from the wells to M7 is new, since the layout is built again from
the RTL. The M8, V8 and M9 shapes, the outline and the port pins are those
of releases 1.5 and 2.0, shape for shape (sign-off's frozen table).

Hand-off
~~~~~~~~

``make views`` writes the hand-off from release 2.1's
``build/flow/13_spare.*``. Its clock, model, power and drop figures replace
release 2.0's in :doc:`integration`.

Open points
~~~~~~~~~~~

- The saving of the banks' clock gates rests on the memory's Liberty view,
  as in release 2.0.
- The proof gave no answer on a copy whose bank 0 gate takes bank 1's
  enable; a copy with the gate left open fails with a counterexample.
- Two mutants survive, as in release 2.0 (``rtl/ilr_req.sv`` line 290 and
  ``rtl/ilr_packer.sv`` line 278).

Release 2.0
-----------

Release 2.0 is a new base-layer spin of release 1.5 (commit ``5dd85b9``) whose
one change of function gates each line buffer bank's clock by its access
(:doc:`power`). The changes of releases 1.3 and 1.5 are rolled into the main
sources: ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``design.json`` hold
release 1.5's function as plain RTL, identical to release 1.5's patched copy,
and the placed netlist of that RTL was proved equal to release 1.5's patched
RTL before the gates went in (``make equiv-1.5``,
``tools/logs/equivalence_rollin.txt``). The flow builds release 2.0 from
synthesis to GDS with the spare groups of release 1.4's plan on the routed
design, and both grades are signed off on that one database with
``signoff/ilr2.toml`` (``ilr2-base``, ``ilr2-fast``): the locked limits, each
grade's file and power goal, the shared part, and a ``[frozen]`` table that
holds the ports, pins, pin order, outline and M8, V8 and M9 shapes to
release 1.5's hand-off view ``signoff/handoff/ilr_1p5.def``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 46
     - ``make release-1.5``, then ``signoff run signoff/ilr_metal.toml -D
       grade=fast --only power,ir``
     - release 1.5 rebuilt at the head; 91.515 mW at the fast grade, run 41's
       figure
     - about 10 minutes, then 20
   * - 47
     - the working build, ``signoff run signoff/ilr2.toml --record`` at each
       grade, then the own checks and ``make views``
     - SIGNOFF PASS at each grade, 29 passed; own checks pass
     - 30 minutes side by side on 7 threads
   * - 48
     - ``make signoff`` from a clean checkout of ``e8d5079``
     - exit 0: SIGNOFF PASS at each grade, 29 passed, the record within 2%;
       ``13_spare.def`` byte-identical to run 47's; own checks and the DRC
       draws of seeds 1 to 8 pass
     - 91 minutes, the sign-off runs 27 minutes side by side on 7 threads
   * - 49
     - ``make release`` in the same checkout
     - SIGNOFF PASS at each grade under the release bars, 29 passed
     - 26 minutes side by side on 7 threads

CI (``.ci/run``) passed in 9.6 minutes on 8 threads with no other run beside
it (run 50). Run 51 rebuilt release 1.5 at the head (``make release-1.5``),
its ``15_metal.def`` byte-identical to run 46's, and its sign-off at both
grades with ``signoff/ilr_metal.toml`` gave SIGNOFF PASS, 30 checks each,
the lock and the record of run 41 among them. ``runs/run_046_power.rst`` records the trials and what failed.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- Each bank's macro clock passes ``ilr_icg`` on ``ce_q``, with ``scan_en`` as
  its test enable, so the macro sees an edge only in a cycle in which it is
  accessed, and in every cycle of scan shift. The reason is sign-off's power
  report of release 1.5: 31.97 mW of 87.21 mW at the base grade, and 34.97 of
  91.52 mW at the fast grade, on the banks' clock pins, which see an edge in
  every cycle while ``ce_in`` is high in 7% to 9% of them.
- The clock tree step puts each bank's gate at the head of its chain of clock
  buffers, so the chains are still with their banks, and fails if a bank
  leads the registers by less than 32 ps.
- Every scan enable branch that drives flops keeps two of its 24 loads free,
  so each spare group's flops can join the branch nearest them without a
  split; ``make check-spares`` requires it.
- A bank probe checks every macro clock edge in the project's probe runs.

Figures beside release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.5 base
     - 1.5 fast
     - 2.0 base
     - 2.0 fast
   * - Power on the workload (estimate)
     - 87.21 mW
     - 91.52 mW
     - 56.76 mW
     - 58.20 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.26%, 1.58%
     - 1.31%, 1.64%
     - 1.03%, 1.12%
     - 1.11%, 1.22%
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
   * - Banks' lead, fast corner
     - 48.6 to 61.6 ps
     - same
     - 39.0 to 74.1 ps
     - same
   * - Placed cells (hold cells)
     - 44,437 (545)
     - same
     - 43,340 (1,039)
     - same
   * - Standard-cell area
     - 7,161.8 um\ :sup:`2`
     - same
     - 7,045.9 um\ :sup:`2`
     - same
   * - SLVT share
     - 19.0%
     - same
     - 20.9%
     - same
   * - Free spares (flops), ties
     - 933 (83), 129
     - same
     - 946 (86), 129
     - same

Masks
~~~~~

Every mask is new: release 2.0 is laid out from its RTL, so every cell,
wire and via from the wells to M7 stands anew. The M8, V8 and M9 shapes of
the power grid are those of release 1.5, shape for shape (sign-off's frozen
table), as are the outline and the port pins, so the bump sites and the
SoC's floorplan stay as they were; their masks are cut with the rest.

Hand-off
~~~~~~~~

``make views`` writes the hand-off from ``build/flow/13_spare.*``, with the
file list of :doc:`integration`. Its figures (clock insertion, the banks'
leads, budgets' reference registers, power and drop) are release 2.0's and
replace release 1.5's.

Open points
~~~~~~~~~~~

- The saving rests on the memory's Liberty view, which charges the clock's
  energy on every edge; a real memory that spends less while not enabled
  would save less.
- The proof gave no answer on a copy whose bank 0 gate takes bank 1's
  enable; a copy with the gate left open fails with a counterexample.
- Hold cells rose from 545 to 1,039, 231 of them at the aligner's
  first-word registers behind banks that lead by 65 to 74 ps.
- Release 2.0 keeps the credit of a base row that it drops, so later legal
  traffic can stop, and loses a second commit that reaches the core side in
  the cycle in which a picture start takes the pending configuration.
  Release 2.1's new layout mends both.

Release 1.6
-----------

Release 1.6 is release 1.5's layout (commit ``5dd85b9``) with a metal-only
mend of the two faults of function that release 2.1 mends in a new layout:
every base row that the block takes and drops returns the credit that the
base core spent on it, and a commit captured in the cycle of a picture's
take stays pending for the next picture start. The mend is two metal-only
changes on release 1.5's spares (:doc:`mend`):

- The first (``16_mend``) uses 77 spares of eight groups, from
  ``eco/mend_rtl.patch`` and ``eco/mend_connections.txt``, and counts the
  dropped Cb rows ahead of the dropped Cr rows in 5 bits.
- The second (``17_count``) widens that count to 12 bits with 60 spares of
  eight more groups, from ``eco/count_rtl.patch`` and
  ``eco/count_connections.txt``.

Both are runs of release 1.5's stage ``flow/metal.tcl``, and only route
shapes of M2 to M7 and vias V1 to V6 change. Every cell of release 1.5, fill
and taps included, keeps its master, place and orientation. The RTL patches
are applied after release 1.5's to a copy under ``build/count-1.6/src``.
Release 1.5's bench gets the dropped-rows part and the commit race of release
2.1's bench (``eco/mend_bench.patch``), and release 1.6's bench two inputs
that lead one chroma plane's dropped rows far ahead of the other's
(``eco/count_bench.patch``). Release 1.6's sign-off configuration is
``signoff/ilr_count.toml`` (``ilr-count-base``, ``ilr-count-fast``), with the
locked limits, each grade's file, a ``[frozen]`` table that keeps the first
change's ports, logic, clock trees, base layers, pins, pin order, outline and
V7 to M9, and the second change's goals. The outline, port pins and top grid
are release 1.5's, so release 1.6 drops into the SoC in release 1.5's place.
The first change's own configuration, ``signoff/ilr_mend.toml``, last ran at
commit ``f1e820b`` (runs 63 and 64) and is no longer run by make.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 57
     - ``make release-1.6`` with the dropped rows' terms unregistered
     - the stage's timing missed setup by 537.4 ps at the fast grade
     - 1 minute
   * - 58
     - the same with the terms registered and both flops of four groups
     - ``make check-spares`` failed: 1,135 registers beyond 40 um of a free
       spare flop
     - 1 minute
   * - 59
     - one flop of most groups; ``signoff run signoff/ilr_mend.toml
       --record`` at each grade
     - slew failed at the count's clear (0.3335 ns, at most 0.32 ns); equiv
       failed, since ``eco/mend_rtl.patch`` still held the first RTL
     - stopped after 30 minutes
   * - 60
     - the clear from an ``INVx4`` and the patch made again; the same
       sign-off
     - equiv failed on ``drop_cr``: a start net held a row count compare
     - stopped after 20 minutes
   * - 61
     - the Cr plane decoded from the plane bits, a 5-bit count; the
       working build's frozen check, spare check and the review's cases
     - pass
     - minutes
   * - 62
     - ``make signoff-1.6`` from a clean checkout of ``81735d5``
     - ``16_mend.def`` byte-identical to run 61's; SIGNOFF FAIL at each
       grade, 28 passed: rtl (``u_rowtrack.allocated`` paired with the
       take's idle register) and record (no row yet); the own proof gave
       no answer in 2,476 s; stopped in the own checks
     - 45 minutes
   * - 63
     - the take's register held at 0 and the counts' RTL enable kept; the
       working build, ``signoff run signoff/ilr_mend.toml --record`` at each
       grade and the own checks
     - SIGNOFF PASS at each grade, 29 passed, record written; own checks
       pass, the proof EQUIVALENT
     - 43 minutes side by side on 6 threads each
   * - 64
     - ``make signoff-1.6`` from a clean checkout of ``f1e820b``
     - ``16_mend.def`` byte-identical to run 63's; SIGNOFF PASS at each
       grade, 30 passed with the lock and the record of run 63; every own
       check passes; the DRC draws of seeds 1 to 8 had
       not ended when that record was written and are not judged
     - sign-off 41 minutes side by side on 6 threads
   * - 65
     - the count's second change, its flops on leaf 35 and the zero
       through band11
     - the stage's timing missed setup by 57.5 ps at the fast grade
     - 1 minute
   * - 66
     - the flops on band0's buffer from leaf 23, strong drivers east
     - the stage stopped on a spare tie left with no load
     - 1 minute
   * - 67
     - band9's other ``AO22``
     - the stage met setup by 5.0 ps at the fast grade; the scan link from
       ``skid_count[1]`` cost the packer 29.8 ps
     - 1 minute
   * - 68
     - the flops chained after bit 1; the working build of ``c863191``,
       ``signoff run signoff/ilr_count.toml --record`` at each grade, the
       own checks and ``make views``
     - SIGNOFF PASS at each grade, 29 passed, record written; own checks
       pass, the proof EQUIVALENT; views pass
     - 41 minutes side by side on 6 threads
   * - 69
     - ``make signoff-1.6`` from a clean checkout of ``24dba75``
     - ``16_mend.def`` and ``17_count.def`` byte-identical to run 68's;
       SIGNOFF PASS at each grade, 30 passed with the lock and the record of
       run 68; every own check passes, and the DRC draws of seeds 1 to 8
       pass; the target's exit status is 0
     - 111 minutes (sign-off 41 minutes side by side on 6 threads, the DRC
       draws about an hour)
   * - 70
     - ``make release-bars-1.6`` from a second clean checkout of
       ``24dba75``, after run 69
     - ``17_count.def`` byte-identical to run 68's; SIGNOFF PASS at each
       grade under the release bars, 30 passed; the target's exit status is 0
     - 35 minutes side by side on 7 threads
   * - 72
     - ``make signoff-1.6`` from a clean checkout of ``841101f`` on a
       replaced machine, with an empty build folder and no lock folder
       beside the checkout
     - every stage rebuilt from synthesis; ``16_mend.def`` and
       ``17_count.def`` byte-identical to run 68's; SIGNOFF PASS at each
       grade, 29 passed with the record (the lock not applicable); every own
       check and the DRC draws of seeds 1 to 8 pass; exit 0
     - 128 minutes on 6 threads
   * - 74
     - ``make release-bars-1.6`` from a clean checkout of ``841101f`` in
       the project's folder, after run 72
     - both DEFs byte-identical to run 68's; SIGNOFF PASS at each grade
       under the release bars, 30 passed with the lock and the record; exit 0
     - 52 minutes on 7 threads
   * - 76
     - release 1.6's bench in the simulator on copies with three one-line
       faults of the frozen RTL, then ``make bench-1.6`` and ``make
       test-bench-1.6``, which CI now runs
     - each fault fails 12 of 12 runs; no target of CI had built release
       1.6's RTL before
     - 1 minute

``runs/run_057_mend.rst`` records the two faults' tests before and after the
first change and what failed on the way, ``runs/run_065_count.rst`` the
count's test and second change, and ``runs/run_076_frozen_faults.rst`` the
bench runs that CI makes on release 1.6's RTL.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- The packer registers each dropped row start by plane (``return_luma``,
  ``drop_cb``, ``drop_cr``) and keeps a 12-bit count of dropped Cb rows ahead
  of dropped Cr rows, as release 2.1 does. A dropped luma row returns a luma credit, a dropped Cb
  row a chroma credit while the count is not negative, a dropped Cr row one
  while it is not positive, and a plane-3 row none.
- The row tracker adds the returned credits to its counts of initial
  credits still to send, so each plane still sends at most one pulse a
  cycle. Release 1.5 kept the credits, so later legal traffic could stop:
  after one extra Cr row, a Cb request whose window needs all nine chroma
  rows was never accepted.
- ``cfg_take`` is the allocation's AND itself. In release 1.5 it acted a
  cycle late and cleared the pending flag of a commit captured at the
  allocation edge, so that commit was lost with COMMIT_BUSY reading 0.
- Release 1.5's bench runs ``errors`` and ``ahb`` end with the dropped-rows
  part and the commit race. On release 1.5's RTL they fail (``make
  test-mend-bench``):

  .. code-block:: text

     FAIL  test=errors  BENCH FAIL errors: a row beyond the picture: credits
       not returned: luma 1261 granted for 1241 rows, chroma 629 for 620
       (1 and 0 taken by dropped rows)
     FAIL  test=ahb  BENCH FAIL commit race, Q's take 0 core cycles after B's
       capture: Q took A, but STATUS reads 0x00000000 after its blocks,
       COMMIT_BUSY 0 with B not taken

  On release 1.6's RTL and netlists all twelve runs pass (sign-off bench
  and gatesim, run 68).
- The first change counted in 5 bits, and the count wrapped: 16 Cb rows and
  a Cr row before the first picture start returned 26 chroma credits for
  25, and 24 Cr rows and 5 Cb rows past a picture's height returned 22 for
  24, after which the base stream and both cores stopped. Release 1.6's
  bench sends both orders in its errors run (``eco/count_bench.patch``),
  and on the first change's RTL it fails (``make test-count-bench``):

  .. code-block:: text

     FAIL  test=errors  BENCH FAIL dropped rows ahead: 16 Cb rows and a Cr
       row before the first picture start: 26 chroma credits against 25
     FAIL  test=cr_rows_ahead  BENCH FAIL dropped rows ahead: 24 Cr rows and
       5 Cb rows past the height: traffic stopped for 4000 cycles, base
       holds 4 luma and 0 chroma credits after spending 0 and 24 on dropped
       rows

  The second change widens the count, and the first change's own sign-off
  configuration is no longer run.
- ``make signoff-1.5`` and ``make release-bars-1.5`` are removed: release
  1.5's bench now fails on release 1.5, and release 1.6 replaces it.

Masks to re-cut
~~~~~~~~~~~~~~~

``make mend-masks`` compared ``15_metal.gds`` with ``17_count.gds`` in run 68. These
twelve masks change; every other layer, from the wells to M9, is identical,
M1 included.

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Changed area
   * - V1
     - 21/0
     - 0.289 um\ :sup:`2`
   * - M2
     - 20/0
     - 8.412 um\ :sup:`2`
   * - V2
     - 25/0
     - 0.457 um\ :sup:`2`
   * - M3
     - 30/0
     - 10.180 um\ :sup:`2`
   * - V3
     - 35/0
     - 0.326 um\ :sup:`2`
   * - M4
     - 40/0
     - 25.639 um\ :sup:`2`
   * - V4
     - 45/0
     - 0.253 um\ :sup:`2`
   * - M5
     - 50/0
     - 12.534 um\ :sup:`2`
   * - V5
     - 55/0
     - 0.258 um\ :sup:`2`
   * - M6
     - 60/0
     - 70.373 um\ :sup:`2`
   * - V6
     - 65/0
     - 0.361 um\ :sup:`2`
   * - M7
     - 70/0
     - 37.849 um\ :sup:`2`

Figures beside release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.5, base (run 41)
     - 1.5, fast (run 41)
     - 1.6, base (run 68)
     - 1.6, fast (run 68)
   * - Worst setup slack, SS
     - +106.5 ps
     - +34.0 ps
     - +106.3 ps
     - +33.7 ps
   * - Worst hold slack
     - +4.2 ps
     - +4.2 ps
     - +4.2 ps
     - +4.2 ps
   * - Power on the workload (estimate)
     - 87.208 mW
     - 91.515 mW
     - 87.256 mW
     - 91.568 mW
   * - Leakage (typical corner)
     - 1.4353 mW
     - 1.4353 mW
     - 1.4353 mW
     - 1.4353 mW
   * - Static IR drop (estimate)
     - 1.58%
     - 1.64%
     - 1.58%
     - 1.64%
   * - Registers; timed endpoints
     - 8,440; 39,336
     - same
     - 8,454; 39,394
     - same
   * - Cells added, removed, moved, resized
     - 13, 13, 0, 0
     - same
     - 137, 137, 0, 0 (77 and 60 in the two changes)
     - same
   * - Nets rerouted
     - 38
     - same
     - 155 and 91 in the two changes
     - same
   * - Cell area
     - 7,161.8 um\ :sup:`2`
     - same
     - 7,161.8 um\ :sup:`2`
     - same
   * - Wire length
     - 732,164 um
     - same
     - 736,886 um
     - same
   * - Mutants found; coverage of lines, branches
     - 28 of 30
     - same
     - 28 of 30 (survivors 18 and 23); 100%, 98.7%
     - same

The mend adds fifteen registers, and release 1.5's take register now holds 0.

Hand-off
~~~~~~~~

The outline, port pins, pin order and M8 to M9 grid are release 1.5's
(sign-off's frozen table), so the LEF abstract keeps release 1.5's pins.
``make views`` wrote release 1.6's hand-off from ``build/flow-1.5/17_count.*``
on the working build (run 68): the GDS, the LEF abstract, the netlist, the
extraction, the constraints and timing models of each grade's functional mode
and of scan shift. Its check passed: 26 files of the hand-off list, each
model within 2 ps of the block (0.71 ps at most), and the constraints equal
to the committed ones (36 minutes on 3 threads).

Open points
~~~~~~~~~~~

- The second change leaves the first change's OR2 of bit 4 and the low
  bits' zero driving nothing, and clocks its seven flops through a spare
  ``BUFx4`` from leaf 23, so the clock tree has one buffer more than
  release 1.5's (:doc:`mend`).
- The gates were joined to start nets found by simulating the netlist's
  logic on random values; one match was wrong in a case that random values
  do not reach, and only sign-off's proof showed it (run 60). Sign-off's
  proof and the project's own decide every register in runs 63 and 68.
- Release 1.5's open points on ERR_BAND and ERR_ZERO stand.

Release 1.5
-----------

Release 1.5 adds STATUS[12], ERR_ZERO, set with ERR_BAND when a crossing
request is answered with a zero block (:doc:`interface`, Registers). It is a
metal-only fix on the release 1.4 layout (commit ``f0d2235``), made as it
would be on silicon that already exists: 13 spare cells of groups band4,
band5 and open3 are renamed and joined by new wires and vias, and every cell
of release 1.4, fill and taps included, keeps its master, place and
orientation (:doc:`metal`). The RTL, model and bench changes are the patches
``eco/metal_rtl.patch``, ``eco/metal_model.patch`` and
``eco/metal_bench.patch``, applied after release 1.3's to a copy under
``build/metal/src``; the gates are the connection list
``eco/metal_connections.txt``, which the stage ``flow/metal.tcl`` reads on the
rebuilt 1.4 database. Release 1.5 has its own sign-off configuration,
``signoff/ilr_metal.toml`` (``ilr-metal-base``, ``ilr-metal-fast``), with the
locked limits, each grade's file, a ``[frozen]`` table that keeps release
1.4's ports, logic, clock trees, base layers, pins, pin order, outline and V7
to M9, and the fix's goals. The 1.4 configuration still runs on the 1.4
database (``make signoff-spare``), and 1.3's and 1.2's on theirs.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 39
     - the stage and ``signoff run signoff/ilr_metal.toml`` on its first
       layout
     - spare check failed (23 registers beyond 40 um of a free spare flop);
       sign-off stopped on a gate named like its net
     - stopped
   * - 40
     - ``signoff run signoff/ilr_metal.toml --record`` at each grade after
       the review's changes
     - frozen, parasitics, power and IR failed: chain neighbours not
       excepted, spare names listed that match no change, and the new
       registers' names stored without escaped brackets
     - stopped after about 50 minutes
   * - 41
     - ``signoff run signoff/ilr_metal.toml --record`` at each grade, with
       the project's own checks
     - SIGNOFF PASS at each grade, 29 passed; own checks, proof, scan shift,
       spare check, correlation, probes, layout and mask comparisons pass
     - about 60 minutes each, side by side on 7 threads

Run 42, ``make signoff`` from a clean checkout of ``8400b36``, and run 43,
``make release`` started beside it, were stopped when four sign-off runs and
the views ran out of the machine's memory. Run 44 repeats ``make signoff``
from a clean checkout of ``5b0b241`` (the same sources, flow and
configuration); it rebuilt ``14_spare.def`` and ``15_metal.def`` byte-identical
to the working build and gave SIGNOFF PASS at both grades, 29 checks each,
the record within 2%, in 62 minutes side by side on 7 threads. Its own
checks passed but for the mask comparison, which lacked release 1.4's GDS
in the clean build (prerequisite fixed; run again it passed), and its DRC
draws of seeds 1 to 4 passed while seeds 5 to 8 did not finish. ``make
release`` (run 45) gave SIGNOFF PASS at both grades under the release bars. ``runs/run_039_metal.rst`` records the trials and
what failed.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- STATUS[12], ERR_ZERO: a fifth sticky error register in the core domain,
  set by ``(err_band[0] & block_zero[0]) | (err_band[1] & block_zero[1])``,
  cleared by CLEAR_ERRORS with a zero answer in the clear's cycle kept, and a
  seventh bit of the STATUS synchronizer into ``hclk``. Review finding Z7 is
  closed. ID and every other register bit are unchanged.
- 13 spares used (three flops, ten gates and buffers), 38 nets rerouted, no
  cell added, moved or resized beyond the renamed spares; the new registers
  sit on ungated leaves and between two flops of their leaf on chains 6 and
  15, which grow to 547 and 236 flops.
- A fix may add M1 route shapes of its own nets (review finding S10); this
  one's stay inside the cells' pins, so the M1 mask is unchanged.
- A fresh review of the plan found seven faults (:doc:`design_review`, M1
  to M7); the second synchronizer stage now takes its scan enable from its
  own group, and the layout check holds the power grid and port pins.

Masks to re-cut
~~~~~~~~~~~~~~~

``make metal-masks`` compared ``14_spare.gds`` with ``15_metal.gds`` in run
41. These twelve masks change; every other layer, from the wells to M9, is
identical, and M1 has other shapes with the same merged geometry.

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Changed area
   * - V1
     - 21/0
     - 0.036 um\ :sup:`2`
   * - M2
     - 20/0
     - 1.801 um\ :sup:`2`
   * - V2
     - 25/0
     - 0.083 um\ :sup:`2`
   * - M3
     - 30/0
     - 2.979 um\ :sup:`2`
   * - V3
     - 35/0
     - 0.070 um\ :sup:`2`
   * - M4
     - 40/0
     - 4.570 um\ :sup:`2`
   * - V4
     - 45/0
     - 0.051 um\ :sup:`2`
   * - M5
     - 50/0
     - 4.266 um\ :sup:`2`
   * - V5
     - 55/0
     - 0.031 um\ :sup:`2`
   * - M6
     - 60/0
     - 4.150 um\ :sup:`2`
   * - V6
     - 65/0
     - 0.025 um\ :sup:`2`
   * - M7
     - 70/0
     - 2.171 um\ :sup:`2`

Figures beside release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.4, base (run 36)
     - 1.4, fast (run 36)
     - 1.5, base (run 41)
     - 1.5, fast (run 41)
   * - Setup slack, SS
     - +106.5 ps
     - +34.0 ps
     - +106.5 ps
     - +34.0 ps
   * - Hold slack, FF and SS (both modes)
     - +4.2, +22.3 ps
     - +4.2, +22.3 ps
     - +4.2, +22.2 ps
     - +4.2, +22.2 ps
   * - Setup slack of the fix's worst end (``err_flags[4]``)
     - none
     - none
     - +344 ps
     - +272 ps
   * - Cells added, removed, resized, moved
     - 1,075, 0, 0, 0
     - 1,075, 0, 0, 0
     - 13, 13, 0, 0
     - 13, 13, 0, 0
   * - Nets rerouted
     - 164
     - 164
     - 38
     - 38
   * - Registers
     - 8,437
     - 8,437
     - 8,440
     - 8,440
   * - Standard-cell area
     - 7,161.8 um\ :sup:`2`
     - 7,161.8 um\ :sup:`2`
     - 7,161.8 um\ :sup:`2`
     - 7,161.8 um\ :sup:`2`
   * - Leakage, typical corner
     - 1.4353 mW
     - 1.4353 mW
     - 1.4353 mW
     - 1.4353 mW
   * - Power on the workload (estimate)
     - 87.20 mW
     - 91.51 mW
     - 87.21 mW
     - 91.52 mW
   * - Static IR drop, worst rail (estimate)
     - 1.58%
     - 1.64%
     - 1.58%
     - 1.64%
   * - SLVT share; gated share
     - 19.0%; 92.1%
     - 19.0%; 92.1%
     - 19.0%; 92.0%
     - 19.0%; 92.0%
   * - Hold cells
     - 545
     - 545
     - 545
     - 545
   * - Sign-off DRC, seed 0
     - 0
     - 0
     - 0
     - 0

Open points
~~~~~~~~~~~

- ERR_BAND and ERR_ZERO of one zero answer can reach STATUS one ``hclk``
  cycle apart; software reads STATUS again before it takes ERR_BAND alone
  as a served block (:doc:`design_review`, M1).
- The equivalence check failed on a copy with the cores' zero flags
  swapped by running out of its budget, not with a counterexample.
- Release 1.5 has two faults of function, which ``make release-1.5`` still
  builds at the head. It keeps the credit of a base row that it takes and
  drops (a row past the picture's height, or before the first picture start
  after a core reset), so later legal traffic can stop. It loses a second
  commit that reaches the core side in the cycle in which a picture start
  takes the pending configuration: COMMIT_BUSY then reads 0 and every later
  picture keeps the earlier configuration. Release 2.1's new layout mends
  both, and release 1.6 mends both in release 1.5's metal layers.

Release 1.4
-----------

Release 1.4 is the release 1.3 layout (commit ``bc5e8db``) with 43 groups of
spare cells placed in its free space and tied off, so that a later
functional fix can be made in the metal layers alone (:doc:`spares`). Every
cell of release 1.3 stands where it stood and no start net gains or loses a
pin. The function, the RTL, the bench, the constraints and every flow script
that builds the 1.3 database are those of release 1.3; ``make`` rebuilds the
1.3 database first, and the stage ``flow/spare.tcl`` adds the spares to it.
Release 1.4 has its own sign-off configuration, ``signoff/ilr_spare.toml``
(``ilr-spare-base``, ``ilr-spare-fast``), with the locked limits, each
grade's file, a ``[frozen]`` table that keeps release 1.3's ports, netlist,
logic, clock trees, placement, pins, pin order, outline and V7 to M9 with
only the spares excepted, and the goals of the spares. Release 1.4 was built
and signed off as commit ``f0d2235``. The 1.3 configuration still runs on
the 1.3 database (``make signoff-eco``), and 1.2's on its own (``make
signoff-frozen``).

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 35
     - ``signoff run signoff/ilr_spare.toml`` at each grade on the first
       layout of the stage
     - SIGNOFF FAIL at each grade on the record alone (no row yet), 29
       passed
     - 60 and 68 minutes, side by side
   * - 36
     - ``signoff run signoff/ilr_spare.toml --record`` at each grade on the
       final stage, with the project's own checks and ``make views``
     - SIGNOFF PASS at each grade, 29 passed; own checks, proof, scan shift,
       spare check, correlation and views check pass
     - 53 and 62 minutes, side by side
   * - 37
     - ``make signoff`` from a clean checkout of ``f0d2235`` (both grades,
       then the project's own checks and the DRC draws of seeds 1 to 8)
     - SIGNOFF PASS at each grade, 29 passed, record within 2%; own checks,
       spare check and its test, proof, scan shift, correlation and probes
       pass; DRC draws of seeds 1 to 8 pass (378 of 667 windows judged
       over seeds 0 to 8); exit 0
     - 47 and 58 minutes for the sign-off runs on 7 threads, beside run 38
       and CI; 22 to 36 minutes a draw, two side by side; 238 minutes in all
   * - 38
     - ``make release`` in the same checkout, beside run 37
     - SIGNOFF PASS at each grade under the release bars
     - 109 minutes on 7 threads

``.ci/run`` passed in a clean checkout of ``f0d2235`` with an empty home
folder in 17.6 minutes on 8 threads, beside run 37 on 7 threads, against
CI's aim of 20 minutes. CI now runs the bench, coverage and mutants once, on
the released design (the frozen sources with the patches of ``eco/``), where
release 1.3 ran release 1.2's bench, coverage and mutants and then the
changed design's bench again. ``runs/run_035_spare.rst`` records the trials
of the stage and what failed.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- 946 spare cells in 43 groups of 22 (two scan flops, the terms, muxes,
  compare and count cells and drivers that a fix after tape-out takes) and
  129 tie cells, 131.7 um2. The groups stand in the middle band, the
  channels between facing banks, the open rows east of each bank row, each
  lane's slice, the east strip and the south-east corner, so that every
  register lies within 33.5 um of a spare flop and 29.8 um of a spare gate
  that it may use, against a reach of 40 um.
- Each site moves to the emptiest window near it before the group is
  placed, which cut the start design's worst ends that lost setup slack to
  the tie wires from 87 to 24, none of them by more than 1.00 ps, and the
  start nets that the router moved from 41 to 35.
- A review of the plan found nine faults (:doc:`design_review`, S1 to S9);
  the checks now count spare flops apart and require their clocks tied off,
  and the reach is measured within the lanes' fences.

Figures beside release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.3, base (run 32)
     - 1.3, fast (run 32)
     - 1.4, base (run 36)
     - 1.4, fast (run 36)
   * - Setup slack, SS
     - +106.5 ps
     - +34.0 ps
     - +106.5 ps
     - +34.0 ps
   * - Hold slack, FF and SS (both modes)
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
     - +4.2, +22.3 ps
     - +4.2, +22.3 ps
   * - Placed cells
     - 43,362
     - 43,362
     - 44,437
     - 44,437
   * - Cells added, removed, resized, moved
     - 428, 0, 0, 0
     - 428, 0, 0, 0
     - 1,075, 0, 0, 0
     - 1,075, 0, 0, 0
   * - Nets rerouted
     - 803
     - 803
     - 164
     - 164
   * - Standard-cell area
     - 7,030.2 um\ :sup:`2`
     - 7,030.2 um\ :sup:`2`
     - 7,161.8 um\ :sup:`2`
     - 7,161.8 um\ :sup:`2`
   * - Leakage, typical corner
     - 1.4339 mW
     - 1.4339 mW
     - 1.4353 mW
     - 1.4353 mW
   * - Power on the workload (estimate)
     - 87.20 mW
     - 91.51 mW
     - 87.20 mW
     - 91.51 mW
   * - Static IR drop, worst rail (estimate)
     - 1.58%
     - 1.64%
     - 1.58%
     - 1.64%
   * - SLVT share
     - 19.4%
     - 19.4%
     - 19.0%
     - 19.0%
   * - Hold cells
     - 545
     - 545
     - 545
     - 545
   * - Sign-off DRC, seed 0 (stock markers)
     - 0 (54,257)
     - 0 (54,257)
     - 0 (53,952)
     - 0 (53,952)

Open points
~~~~~~~~~~~

- No fix had used a spare in release 1.4, so the rules for joining a spare
  flop to a clock leaf, a scan chain and the scan enable tree were untried;
  release 1.5's fix tried them.
- The DRC draws judged 378 of the 667 windows over seeds 0 to 8; 213 of
  the 289 never judged lie over the banks.
- 24 start ends lost up to 1.00 ps of setup slack to the coupling of tie
  wires (``runs/run_035_spare.rst``); none is near the worst.

Release 1.3
-----------

Release 1.3 changes one outcome at the request ports: a request across a
band edge whose window reaches a row that the base cannot deliver while its
core holds the band is answered with a zero block of its size, with
ERR_BAND, instead of waiting for ever and in the end stopping the base
stream (:doc:`eco`, :doc:`interface`). Every other request is served exactly
as in release 1.2 (commit ``1e1955d``). The change is made as an ECO on the
signed-off routed database of release 1.2. Release 1.3 was built and signed
off as commit ``bc5e8db``; later commits change documents, records,
pictures and the views check's list of unread inputs. ``rtl/``, ``tb/``,
``tests/cases/``, ``model/``, ``constraints/``, the synthesis script and
every script of the flow that builds the database are those of 1.2, and
``make`` rebuilds the 1.2 database first. The RTL, model, bench and case
changes are the patches ``eco/rtl.patch`` and ``eco/bench.patch``, applied
to a copy under ``build/eco/src``; the stage ``flow/eco_zero.tcl`` makes the
change on the routed database. The change has its own sign-off
configuration, ``signoff/ilr_eco.toml`` (``ilr-eco-base``, ``ilr-eco-fast``),
with the locked limits, each grade's file, a ``[frozen]`` table and the
change's goals; the 1.2 configuration still runs on the start database
(``make signoff-frozen``).

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 32
     - ``signoff run signoff/ilr_eco.toml --record`` at each grade, in the
       working checkout, with the project's own checks
     - SIGNOFF PASS at each grade, 29 passed; own checks, proof, scan
       shift, probes and correlation pass
     - 41 and 52 minutes
   * - 32
     - ``make views`` on the changed database, then ``make check-views``
       with the check's list of unread inputs corrected
     - ``check_views: pass``; models within 0.71 ps of the block
     - 68 and 27 minutes
   * - 33
     - ``make signoff`` from a clean checkout of ``bc5e8db`` (both grades,
       then the project's own checks)
     - SIGNOFF PASS at each grade, 29 passed, record within 2%; own checks,
       proof, scan shift, correlation and probes pass
     - 119 minutes on 7 threads, beside run 34, CI and the views check
   * - 34
     - ``make release`` in the same checkout, beside run 33
     - SIGNOFF PASS at each grade under the release bars
     - 109 minutes on 7 threads

``.ci/run`` passed in a clean checkout of ``d8c7886`` (``bc5e8db`` and the
pictures) with an empty home folder, in 34 minutes on 4 threads beside three
sign-off runs, and on 137a799 on an idle machine in 20.9 minutes on 8
threads, against CI's aim of 20 minutes: the changed design's bench and
probe runs add about 5 minutes to release 1.2's CI. The lock check is not applicable in a checkout that
stands alone and passed in the working checkout (run 32).
``runs/run_031_eco_zero.rst`` records the new cases failing on release 1.2
and passing, the trials of the ECO and what failed along the way.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

- The rule and its derivation are in :doc:`eco`. A design review of the plan
  found that a rule on the request's own plane alone still left 460
  crossing luma requests at 1.5x hanging, because in the base order the
  other plane's buffer fills first; the rule takes both planes
  (:doc:`design_review`, Z1). The model's replay in the base order holds
  the rule exact: of 22,792 crossing requests swept, every one that the
  rule answers with zeros stalls without it, and no other does.
- 13 registers (two settle counts, two zero decisions, two block flags and a
  walk flag), each a scan flop on an existing clock gate and on the nearest
  chain, and 399 cells of logic, synthesized alone from
  ``eco/zero_logic.sv``; the repair added 16 cells. The decision enters the
  intake's ``startable`` through its copies of the picture contexts' closed
  flags and the lanes see a zero walk as a walk without active lanes, so no
  frozen path gains a gate.
- The array-index checks that synthesis's warnings call for
  (``read_busy[wr_bank]``, ``st08_shift[align_index]``) and a check that
  each zero decision uses a current held row are probes bound inside the
  RTL, run over every bench run by ``make probes``. Neither index check
  fires, so the RTL of those units is unchanged.

Figures beside release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 1.2, base (run 28)
     - 1.2, fast (run 28)
     - 1.3, base (run 32)
     - 1.3, fast (run 32)
   * - Setup slack, SS
     - +106.4 ps
     - +33.9 ps
     - +106.5 ps
     - +34.0 ps
   * - Hold slack, FF and SS (both modes)
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
     - +4.2, +21.8 ps
   * - Placed cells
     - 42,934
     - 42,934
     - 43,362
     - 43,362
   * - Cells added, removed, moved (goals 500, 200, 0)
     - 
     - 
     - 428, 0, 0
     - 428, 0, 0
   * - Nets rerouted (goal 2,500)
     - 
     - 
     - 803
     - 803
   * - Standard-cell area (goal 7,400 um\ :sup:`2`)
     - 6,981.8 um\ :sup:`2`
     - 6,981.8 um\ :sup:`2`
     - 7,030.2 um\ :sup:`2`
     - 7,030.2 um\ :sup:`2`
   * - SLVT share (limit 28%)
     - 19.3%
     - 19.3%
     - 19.4%
     - 19.4%
   * - Hold cells (goal 4,800)
     - 529
     - 529
     - 545
     - 545
   * - Registers behind a clock gate (least 90%)
     - 92.1% of 8,424
     - 92.1% of 8,424
     - 92.1% of 8,437
     - 92.1% of 8,437
   * - Power on the workload (estimate)
     - 87.16 mW
     - 91.46 mW
     - 87.20 mW
     - 91.51 mW
   * - of it clock, sequential, combinational
     - 4.20, 4.50, 4.82 mW
     - 4.59, 4.93, 5.26 mW
     - 4.22, 4.52, 4.83 mW
     - 4.61, 4.94, 5.27 mW
   * - of it the banks (estimate)
     - 73.64 mW
     - 76.69 mW
     - 73.64 mW
     - 76.69 mW
   * - IR drop, worst rail (estimate)
     - 1.58%
     - 1.64%
     - 1.58%
     - 1.64%
   * - Clock slew at typical
     - 35.2 ps
     - 35.2 ps
     - 35.3 ps
     - 35.3 ps
   * - Flow against sign-off, setup and hold (fast)
     - 
     - 5.7, 1.0 ps
     - 
     - 12.1, 1.0 ps
   * - Latency, 16x16 luma block time
     - 21, 96 cycles
     - 21, 96 cycles
     - 21, 96 cycles
     - 21, 96 cycles

The flow reads setup 12.1 ps worse than sign-off at the fast grade, against
5.7 ps in release 1.2, within the 15 ps that the project allows: the flow's
worst path after the change (+22.0 ps) is a frozen path that sign-off reads
at +34.0 ps.

Open
~~~~

- The layout has no spare cells, so a change after tape-out would need new
  base layers.
- STATUS does not tell a zero answer from a crossing request that was
  served, and ID reads as in release 1.2 (:doc:`design_review`, Z7).
- The second term of the rule assumes the usual base order; a base core that
  runs one plane ahead could have served some requests that get zeros.
- A zero block that follows its own core's block starts after that block's
  last reads and the settle count, 113 cycles after that block's first beat
  in the bench against 96 between normal blocks.

Release 1.2
-----------

Release 1.2 of the inter-layer reference resampler is commit ``1e1955d``.
It adds a fast speed grade: the same block closed with ``core_clk`` at
769.23 ps (1.30 GHz), and still signed off at the base grade of 841.75 ps
(1.188 GHz), both from one routed database. The RTL, the testbench, the
uncertainty, the derates, the port budgets in picoseconds, the outline, the
pins, the slices and every other limit are those of release 1.1. Later
commits change only documents and run records. The release was built and
signed off from a clean checkout of that commit with an empty ``build/``
folder, on 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 28
     - ``make signoff`` (both grades, then the project's own checks)
     - SIGNOFF PASS at each grade, 28 passed; the project's own checks and
       the final netlist's proof pass
     - 50.9 minutes, with CI and ``make views`` beside it for part of it
   * - 29
     - ``make release`` (``signoff run signoff/ilr.toml -D grade=base
       --release``, then ``-D grade=fast``)
     - SIGNOFF PASS at each grade, 28 passed, under the release bars
     - 49.0 minutes, with ``make views`` and the DRC draws beside it
   * - 29
     - ``make views``, beside the run above
     - ``check_views: pass``
     - 35.4 minutes
   * - 30
     - the sign-off DRC with seeds 1 to 8 (``make drc-draws``)
     - 0 markers in every draw; 368 of the 667 windows judged with seed 0
     - 20 to 25 minutes a draw on 4 cores, two side by side; 88 minutes in all

``.ci/run`` passed on the same commit in a clean checkout with an empty
home folder (613 seconds). The lock check is not applicable in a checkout
that stands alone and passed in the working checkout.
``runs/run_028_release.rst`` has the verdict lines and figures, and
``runs/run_024_grade.rst`` the measurement and the trial that led here.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Timed at the fast grade, the release 1.1 layout missed setup by up to
21.8 ps at 50 endpoints. Every failing class was cell delay (ripple carries
of full adders, LVT adders, small drives) on paths of 550 to 660 ps whose
wires added 3 to 13 ps; none was wire, macro or, beyond two classes with
about 20 ps of clock skew and short logic, clock (``runs/run_024_grade.rst``).
The cause was the timing aim: every stage of release 1.1 aimed at
841.75 ps. So:

- The core period is one variable of the functional constraints, set by
  the grade (``GRADE``, ``base`` or ``fast``). The budgets that are 40% of
  the period, and the crossing bound of one core period, follow it; the
  budgets in picoseconds and the shift constraints do not.
- The flow and CI time the fast grade, so synthesis, placement repair, the
  tree's repair and the global route's repair all aim at 769.23 ps. The
  SLVT return step keeps its 25% target and its 40 ps of slack, so SLVT is
  spent only on paths that need it (19.3% of cells against 16.6% in 1.1
  and the 28% cap).
- Sign-off has one configuration, with a variable for the grade, that
  includes the locked limits unchanged; each grade carries its goal on
  ``period_ns`` and runs the power workload at its own period. ``make
  signoff`` judges both grades on the one database, and ``make release``
  applies the release bars to both.
- The cell-area goal is 7,400 um\ :sup:`2` (7,000 in 1.1): the tree
  stage's repair at the faster aim sizes 13,625 cells and adds 2,787
  buffers, which brings the block to 42,934 cells and 6,981.8 um\ :sup:`2`.
- The views are written for each grade (``func_base``, ``func_fast``) and
  once for the scan shift mode, and the views check also compares the clock
  periods. The inputs that start no timed path are written as untimed in
  the port slack tables, which explains the negative slack on ``scan_en``
  that the 1.1 views showed (``runs/views_scan_en.rst``).
- Each sign-off run's cores are pinned (``-j``), so that runs repeat and two
  DRC draws no longer take every core each.

Nothing of the floorplan, the slices, the clock tree's settings, the bank
clock lead or the hold margins changed, and no RTL change was needed.

Figures beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (run 21)
     - 1.2, base grade (run 28)
     - 1.2, fast grade (run 28)
   * - Core period
     - 841.75 ps
     - 841.75 ps
     - 769.23 ps
   * - Setup slack, SS
     - +50.7 ps
     - +106.4 ps
     - +33.9 ps
   * - Hold slack, FF and SS (both modes)
     - +4.2 ps, +18.5 ps
     - +4.2 ps, +21.8 ps
     - +4.2 ps, +21.8 ps
   * - SLVT share
     - 16.6%
     - 19.3%
     - 19.3%
   * - Placed cells
     - 40,575
     - 42,934
     - 42,934
   * - Hold cells (``check_routed``, goal at most 4,800)
     - 1,000
     - 529
     - 529
   * - Standard-cell area (goal at most 7,400 um\ :sup:`2`)
     - 6,722.9 um\ :sup:`2`
     - 6,981.8 um\ :sup:`2`
     - 6,981.8 um\ :sup:`2`
   * - Registers behind a clock gate
     - 92.1% of 8,424
     - 92.1% of 8,424
     - 92.1% of 8,424
   * - Power on the workload (estimate)
     - 86.47 mW
     - 87.16 mW
     - 91.46 mW
   * - of it clock, sequential, combinational
     - 3.91, 4.55, 4.36 mW
     - 4.20, 4.50, 4.82 mW
     - 4.59, 4.93, 5.26 mW
   * - of it leakage
     - 1.41 mW
     - 1.43 mW
     - 1.43 mW
   * - of it the banks (estimate)
     - 73.64 mW
     - 73.64 mW
     - 76.69 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.26%, 1.58%
     - 1.26%, 1.58%
     - 1.31%, 1.64%
   * - Clock slew at typical
     - 34.3 ps
     - 35.2 ps
     - 35.2 ps
   * - Latency, 16x16 luma block time
     - 21 and 96 cycles
     - 21 and 96 cycles
     - 21 and 96 cycles

The power groups are those of the sign-off's power check; leakage is part
of each group and also given alone. The faster clock raises the standard
cells' switching by the ratio of the periods, about 9%, and the banks'
estimate by 4%.

Hand-off
~~~~~~~~

The list of release 1.1, with the functional models and constraints named
by grade:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - File
     - Make target
     - Written by
   * - ``ilr.gds``, ``ilr.lef``, ``ilr.v``, the SPEF files,
       ``pin_order.cfg``, ``slices.tcl``
     - ``views``
     - as in release 1.1
   * - ``ilr_func_base_slow.lib`` to ``ilr_func_base_fast.lib``,
       ``ilr_func_fast_slow.lib`` to ``ilr_func_fast_fast.lib``
     - ``views``
     - ``flow/views_model.tcl``, each grade's functional mode, one session a
       corner
   * - ``ilr_shift_slow.lib`` to ``ilr_shift_fast.lib``
     - ``views``
     - ``flow/views_model.tcl``, scan shift mode, one session a corner
   * - ``ilr_func_base_slow.sdc`` to ``ilr_shift_fast.sdc``
     - ``views``
     - ``flow/views_sdc.tcl``, one session a mode and corner

Releases 1.1 and 1.0 can still be built: check out ``dd3c3e7`` or
``3f9b39e`` and run ``make signoff``. Their functional models keep the
names without a grade (``ilr_slow.lib``).

Open
~~~~

- The SRAMs have no layout in the kit. They are black boxes in the GDS, the
  DRC and the LVS, to be merged and checked at the top with the memory's
  own layout.
- Their timing view is typical only, so paths through the banks are
  estimates. Their power (4 mW a bank at full rate, the specification's
  estimate at 1.188 GHz) is an estimate, and so are the total power and the
  IR drop that rest on it, at either grade.
- The IR drop assumes that the SoC feeds each bump site through a pad at
  least 16 um long.
- The DRC deck judged 368 of the die's 667 windows over seeds 0 to 8, with
  no marker; 221 of the 299 never judged lie over the banks (run 30).
- Eight mutants of the three draws of release 1.0 survive; the RTL and the
  bench are unchanged. Each changes nothing at the ports under any input
  that the specification allows, by reasons argued in :doc:`verification`
  and not proved.
- The internal hold margin of 5 ps rests on the largest gap seen between
  the flow's hold and sign-off's, not on a bound.
- The shift models' greatest late insertion of ``core_clk`` on the falling
  edge lies up to 0.26 ps from the functional ones' (equal in release 1.1;
  the arcs agree within 0.004 ps); why it moves was not traced.

Release 1.1
-----------

Release 1.1 of the inter-layer reference resampler is commit ``dd3c3e7``.
It has the RTL, testbench, constraints, uncertainty, derates and bank clock
lead of release 1.0 and cuts the hold cells that 1.0 spent: 1,000 against
9,673, and 6,723 against 7,429 um\ :sup:`2` of standard cells. It also
proves the final routed netlist equal to the RTL in ``make signoff`` and
hands off timing models of the scan shift mode. Later commits change only
documents and run records. The release was built and signed off from a
clean checkout of that commit with an empty ``build/`` folder, on 8
threads:

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Command
     - Verdict
     - Time
   * - 21
     - ``make signoff``
     - SIGNOFF PASS, 28 passed; the project's own checks and the final
       netlist's proof pass
     - 16.2 minutes
   * - 22
     - ``signoff run signoff/ilr.toml --release``
     - SIGNOFF PASS, 28 passed, under the release bars
     - 11.9 minutes
   * - 22
     - ``make views``, beside the run above
     - ``check_views: pass``
     - 20.5 minutes
   * - 23
     - the sign-off DRC with seeds 1 to 8 (``make drc-draws``)
     - 0 markers in every draw; 368 of the 667 windows judged with seed 0
     - 13 to 25 minutes a draw, two or three side by side

The lock check is not applicable in a checkout that stands alone and passed
in the working checkout. Run 21 rebuilt a final DEF identical to that of
run 20, whose figures ``runs/signoff.csv`` holds.

``runs/run_021_release.rst`` has the verdict lines and figures.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Traced on the 1.0 layout, 6,737 of its hold cells delayed scan-in links,
2,192 data inputs and 737 port paths (``runs/run_016_hold.rst``). Three
settings of the flow caused most of them, and each was changed:

- The scan chains were stitched by place before the clock tree existed, so
  consecutive flops hung on different gates and leaf buffers, and the
  derates on their unshared clock paths ate the clock-to-output. The chains
  are now stitched again by clock leaf once the tree stands, with the same
  count, clocks and lengths.
- The don't-use list barred the kit's hold cells with the other fractional
  drives, so hold was built from ``BUFx2`` and ``BUFx4``. Hold repair alone
  may now use ``HB1xp67`` to ``HB4xp67``.
- Hold was repaired to 10 ps beyond the uncertainty everywhere. It is now
  10 ps on port paths, more than a timing model with a lumped driver reads
  hold better than the block (8.9 ps), and 5 ps inside, which covers the flow's timing against sign-off's and nothing
  else, since the chip's clock cannot make an internal path read worse
  (see :doc:`spec`, Hold).

``make signoff`` now also runs ``make equiv-final``, the proof of the final
routed netlist (clock trees, hold cells, the re-stitched chains and the
routed ECO) against the RTL with scan off (``runs/equivalence_final.rst``).
``make views`` adds a timing model of the scan shift mode at each corner,
checked arc by arc like the functional ones, and times both modes with the
clock gates' enabled clock arc freed of its condition, which had left the
gated registers unclocked in shift mode and the 1.0 shift constraints'
reference registers up to 5.7 ps off (:doc:`integration`).

Figures beside release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 14)
     - Release 1.1 (run 21)
   * - Placed cells
     - 49,287
     - 40,575
   * - Hold cells (``check_routed``, goal at most 4,800)
     - 9,673
     - 1,000
   * - Standard-cell area (goal at most 7,000 um\ :sup:`2`)
     - 7,429.0 um\ :sup:`2`
     - 6,722.9 um\ :sup:`2`
   * - Setup slack, SS
     - +46.6 ps
     - +50.7 ps
   * - Hold slack, FF and SS
     - +11.1 ps, +26.8 ps
     - +4.2 ps, +18.5 ps
   * - SLVT share
     - 14.1%
     - 16.6%
   * - Registers behind a clock gate
     - 92.1% of 8,424
     - 92.1% of 8,424
   * - Power on the workload (estimate)
     - 86.66 mW
     - 86.47 mW
   * - of it clock, sequential, combinational, leakage
     - 3.92, 4.53, 4.58, 1.43 mW
     - 3.91, 4.55, 4.36, 1.41 mW
   * - of it the banks (estimate)
     - 73.64 mW
     - 73.64 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.26%, 1.58%
     - 1.26%, 1.58%
   * - Clock slew at typical
     - 34.4 ps
     - 34.3 ps
   * - Flow slack against sign-off's
     - within 6.4 ps (setup), 0.4 ps (hold)
     - within 6.8 ps (setup), 1.2 ps (hold)
   * - Final netlist against the RTL, scan off
     - not proved in the release run
     - equal (``make equiv-final``)
   * - Model arcs against the block, both modes
     - 0.72 ps, functional mode only
     - at most 0.72 ps
   * - Latency, 16x16 luma block time, coverage, mutants
     - 21 and 96 cycles; 100% and 98.7%; 28 of 30
     - the same (RTL and bench unchanged)

The logic, its power and the clock tree are those of release 1.0: the
power moved by 0.2 mW, less than the estimate's own uncertainty.

Hand-off
~~~~~~~~

``make views`` writes the hand-off into ``build/flow/views/`` and checks it.
The list is that of release 1.0 with the shift models added:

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
     - ``flow/views_model.tcl``, functional mode, one session a corner
   * - ``ilr_shift_slow.lib``, ``ilr_shift_typical.lib``,
       ``ilr_shift_fast.lib``
     - ``views``
     - ``flow/views_model.tcl``, scan shift mode, one session a corner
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

Release 1.0 can still be built: check out ``3f9b39e`` and run ``make
signoff``.

Open
~~~~

- The SRAMs have no layout in the kit. They are black boxes in the GDS, the
  DRC and the LVS, to be merged and checked at the top with the memory's
  own layout.
- Their timing view is typical only, so paths through the banks are
  estimates. Their power (4 mW a bank at full rate) is an estimate, and so
  are the total power and the IR drop that rest on it.
- The IR drop assumes that the SoC feeds each bump site through a pad at
  least 16 um long.
- The DRC deck judged 368 of the die's 667 windows over seeds 0 to 8, with
  no marker; 222 of the 299 never judged lie over the banks (run 23).
- Eight mutants of the three draws of release 1.0 survive; the RTL and the
  bench are unchanged. Each changes nothing at the ports under any input
  that the specification allows, by reasons argued in :doc:`verification`
  and not proved.
- The internal hold margin of 5 ps rests on the largest gap seen between
  the flow's hold and sign-off's on two layouts (3.9 and 4.0 ps), not on a
  bound.
- The block now places about 40,500 cells against the plan's 50,000: the
  logic is that of release 1.0, and the 9,000 hold cells that it no longer
  needs made up the difference.

Release 1.0
-----------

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~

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
