Runs 65 to 74: release 1.6's count of dropped chroma rows widened to 12 bits
=============================================================================

Release 1.6's first metal-only change counted dropped Cb rows ahead of
dropped Cr rows in 5 bits (``drop_lead``), and the count wrapped. After 16
dropped Cb rows it read -16, so the next dropped Cr row, whose Cb half had
already paid, returned a second chroma credit. After 17 dropped Cr rows it
read +15, so the next Cr rows returned nothing and the Cb rows that followed
returned credits as if they opened chroma rows. The second metal-only change
(stage ``17_count``, ``doc/mend.rst``) widens the count to 12 bits, as
release 2.1's, on 60 spares left by the first.

The test before and after
-------------------------

``eco/count_bench.patch`` adds two inputs to the dropped-rows part of the
errors run, and each is also a run of its own. On the first change's RTL
(``make test-count-bench``; the same lines in every run since):

.. code-block:: text

   FAIL  test=errors   BENCH FAIL dropped rows ahead: 16 Cb rows and a Cr row
     before the first picture start: 26 chroma credits against 25
     (cycle 52248, 43980000)
   FAIL  test=cr_rows_ahead   BENCH FAIL dropped rows ahead: 24 Cr rows and 5
     Cb rows past the height: traffic stopped for 4000 cycles, base holds 4
     luma and 0 chroma credits after spending 0 and 24 on dropped rows
     (cycle 14642, 12325000)
   test-count-bench: failed as expected

In the second input both cores' Cb requests at y 8 wait when the stream
stops, after picture 1's Cb rows 0 to 9. Picture 1 has a chroma offset of
half a row, so that each chroma band needs eight rows. With all of picture
1's offsets at zero each band needs seven, the two lost credits do not stop
the traffic, and only the balance at the end of the segment fails
("credits not returned: luma 117 granted for 96 rows, chroma 79 for 72 (0
and 24 taken by dropped rows)"). The other eleven runs pass there. With the
count widened, all twelve pass in the simulator (the errors run in 2.7 s),
the second input ending with 81 chroma credits for 72 chroma rows, 24 of
them dropped.

Layouts and what failed
-----------------------

Run 65 put bits 5 to 11 on the flops of band0, band1, band6 and band7, the
only middle-band groups whose use leaves a free flop within 40 um of every
register, and hung them on leaf 35, the nearest ungated leaf, 30 to 70 um
east. The stage missed setup by 57.5 ps at the fast grade:

.. code-block:: text

   u_packer.drop_lead[11]$_DFFE_PP_/QN      (SDFHx1)   slew 206.5  delay 152.5
   metal_lead_zeros_top_gate/Y              (AND4x1)   slew 313.0  delay 190.5
   metal_lead_all_zero_gate/Y               (AND4x1)   slew  33.2  delay 125.3
   metal_lead_not_positive_gate/Y           (OR2x2)               delay  54.5
   ...
   u_rowtrack.chroma_init[1]$_DFFE_PP_/D    slack -57.5 (VIOLATED)

The count's zero went from the west end to band11 and back to band9 on a
flop output and an ``AND4x1``. Leaf 35's seven new sinks also slowed its own
seven by about 30 ps, and the packer's word paths that start there lost 26
to 33 ps (``u_packer.word_addr[6]`` to -2.2 ps).

Run 66 drove the sign, its inverse and the upper bits' zero east on strong
cells to a gate in band9, and clocked the seven flops from leaf 23 through
band0's ``BUFx4``. The stage stopped on band9's ``AO21``, whose tie would
have been left with no load (``metal: tie net spare_band9_tie_2 is left with
no load``); band9's other ``AO22`` took its place. Run 67 then met setup by
5.0 ps at the fast grade, still 17 ps short of the first change's 22.0 ps:
the chain link from ``u_packer.skid_count[1]``, whose output decides the
head beat, now ran 47 um west to bit 5 (net ``u_packer._0393_``). Run 68
chains the seven flops after bit 1 and ahead of ``skid_count[1]``, and the
stage's worst slack is the first change's again.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Run
     - Layout
     - Setup, fast (stage)
     - ``chroma_init[1]`` D
     - Packer's worst loss
   * - 64
     - first change only
     - 22.0 ps
     - 34.1 ps
     -
   * - 65
     - leaf 35, zero through band11
     - -57.5 ps
     - -57.5 ps
     - 36.8 ps (``word_addr[4]``)
   * - 67
     - leaf 23's buffer, strong drivers east
     - 5.0 ps
     - 30.6 ps
     - 29.8 ps (``word_addr[4]``)
   * - 68
     - chain after bit 1
     - 22.0 ps
     - 30.5 ps
     - 1.1 ps (``cur_bank[0]``)

Sign-off
--------

Run 68 signed off the working build of ``c863191`` at both grades with the
record written, in 41 minutes side by side on 6 threads each. The frozen
check first failed twice on its ``except`` list: the chroma counts' next
state now reads bits 5 to 11, the clock buffer is new in the tree, and the
buffer's spare name matched no change. With the list corrected:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   figures: cells_added=60 cells_removed=60 cells_resized=0 cells_moved=0 nets_rerouted=91
   SIGNOFF PASS ilr-count-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilr-count-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - First change, base (run 63)
     - First change, fast (run 63)
     - Release 1.6, base (run 68)
     - Release 1.6, fast (run 68)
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
     - 87.231 mW
     - 91.540 mW
     - 87.256 mW
     - 91.568 mW
   * - Static IR drop (estimate)
     - 1.58%
     - 1.64%
     - 1.58%
     - 1.64%
   * - Registers
     - 8,447
     - 8,447
     - 8,454
     - 8,454
   * - Mutants found; lines, branches covered
     - 28 of 30; 100%, 98.7%
     - same
     - 28 of 30; 100%, 98.7%
     - same

The surviving mutants are 18 and 23, as before the change. The own checks
passed on the working build: the routed-design checks, the spare check
(37.4 um at the farthest, with both changes' lists against release 1.5's
database) and its test, the proof (EQUIVALENT), scan shift (16 of 16; chain
lengths 546 to 558), correlation, the probes (12 runs), ``test-mend-bench``,
``test-count-bench``, ``mend-layout``, ``count-layout``, ``mend-masks`` (only
M2 to M7 and V1 to V6 differ from release 1.5) and their tests. ``make
views`` wrote the hand-off from ``17_count`` and its check passed (26 files,
every model within 0.71 ps of the block) in 36 minutes on 3 threads.

Run 69, ``make signoff-1.6`` from a clean checkout of ``24dba75`` in the
project's folder on 6 threads, rebuilt the design to ``17_count`` in about 5
minutes, with ``16_mend.def`` (md5 ``1d12c2dc``) and ``17_count.def`` (md5
``3d6f42f2``) byte-identical to run 68's, and gave SIGNOFF PASS at both
grades with the lock and the record:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr-count-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-count-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are run 68's. Every own check then passed: the routed-design
checks (floorplan, slices, SLVT, gating 91.9%, hold cells), the spare check
and its test, the proof (EQUIVALENT), scan shift (16 passed), correlation
(worst slacks within 15 ps of sign-off's), the probes (12 runs),
``test-mend-bench``, ``test-count-bench``, both layout comparisons and their
test, ``mend-masks`` and its test, and the sign-off DRC on the draws of seeds
1 to 8:

.. code-block:: text

   draw                               windows   new union  share markers  stock
   signoff-count-fast                     134   134   134  20.1%       0  53804  pass
   signoff-count-drc-s1                   134    71   205  30.7%       0  55373  pass
   ...
   signoff-count-drc-s8                   134    16   380  57.0%       0  55862  pass
   380 of 667 windows judged, 287 never (213 of them over a bank)

The target ended with exit 0 after 111 minutes (``runs/excerpts/
signoff_1.6_count_fast.txt`` has the check lines). A first start of the
release bars in a second clean checkout beside the draws was stopped after
11 minutes, because the machine had 6 GB of memory left; it was started again
after run 69 ended.

Run 70, ``make release-bars-1.6`` from a second clean checkout of
``24dba75`` on 7 threads, rebuilt ``17_count.def`` byte-identical to run 68's
and applied the release bars at both grades, nothing open:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr-count-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-count-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The target ended with exit 0 after 35 minutes.

CI
--

Run 71 was ``.ci/run`` with an empty ``HOME`` in a clean checkout of
``8de3321``, after runs 69 and 70: it passed in 789 s. Its targets build
release 2.1, whose files this work does not change; ``scripts/check_spares.py``
now takes several connection lists after ``--used``, and CI calls it only
without one.

On a replaced machine
---------------------

The machine that ran runs 65 to 71 was replaced, and the next runs began with
an empty build folder. Run 72, ``make signoff-1.6`` from a clean checkout of
``841101f`` outside the project's folder on 6 threads, rebuilt every stage
from synthesis in about 15 minutes, with ``16_mend.def`` (md5 ``1d12c2dc``)
and ``17_count.def`` (md5 ``3d6f42f2``) byte-identical to run 68's, and gave
run 68's figures:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr-count-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-count-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock was not applicable there, because that checkout had no lock folder
beside it. Every own check passed as in run 69, the two checks of the failing
benches failing as expected, and the DRC on the draws of seeds 1 to 8 passed
with 380 of 667 windows judged. The target ended with exit 0 after 128
minutes. Run 73, ``.ci/run`` with an empty ``HOME`` in a second clean
checkout beside run 72, passed in 1,066 s.

Run 74, ``make release-bars-1.6`` from a third clean checkout of ``841101f``
in the project's folder on 7 threads after run 72 ended, rebuilt both DEFs
byte-identical again and applied the release bars at both grades, the lock
compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr-count-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-count-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The target ended with exit 0 after 52 minutes, 15 of them in the rebuild.

Not run
-------

- The second change had no review by a reader who had no part in it; the
  proof and the bench's dropped-rows part cover its logic.
