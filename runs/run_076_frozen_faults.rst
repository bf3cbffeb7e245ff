Runs 76 and 77: release 1.6's bench in CI, against three faults of the frozen RTL
==================================================================================

Three one-line faults in ``frozen/rtl`` passed CI at ``b2c87e6``: the
reference width of the position generator, the first tap of chroma phase 8
in the lane and the load of the packer's first skid entry. No target of CI
read ``frozen/`` or the patches of ``eco/``. Release 1.6's RTL was simulated
only by its sign-off (``make signoff-1.6``), which runs outside CI.

Run 76
------

Each fault was made in a copy of the frozen sources, the patches of
releases 1.3 to 1.6 were applied, and every run of release 1.6's bench was
run in the simulator. The same faults were made in copies of the project's
RTL, whose lines are the same, and the present bench was run there. A copy
with no fault was run beside each.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Copy
     - Release 1.6 bench
     - Present bench
     - First failure
   * - No fault
     - 12 of 12 pass
     - 12 of 12 pass
     -
   * - ``REF_BITS`` made ``POS_BITS + 16``
     - 12 of 12 fail
     - 12 of 12 fail
     - ``test=workload``, beat 0
   * - First tap of chroma phase 8 made -5
     - 12 of 12 fail
     - 12 of 12 fail
     - ``test=workload``, beat 1024
   * - First skid entry loaded when the skid is not empty
     - 12 of 12 fail
     - 12 of 12 fail
     - ``test=workload``, beat 0

.. code-block:: text

   request x 0 y 0 w 16 h 16 plane 0 last 0, picture 0: walk 0 row 0
   expected lanes 3..0: 08a 082 074 069 last 0
   received lanes 3..0: 33c 33c 33c 33c last 0
   BENCH FAIL el0: beat 0 differs from the expected beat (cycle 1241, 1045000)

   request x 0 y 0 w 16 h 8 plane 1 last 0, picture 0: walk 0 row 0
   expected lanes 3..0: 0aa 000 08e 14c last 0
   received lanes 3..0: 0a5 000 089 14c last 0
   BENCH FAIL el0: beat 1024 differs from the expected beat (cycle 4313, 3631000)

   request x 0 y 0 w 16 h 16 plane 0 last 0, picture 0: walk 0 row 0
   expected lanes 3..0: 08a 082 074 069 last 0
   received lanes 3..0: 09e 08f 086 084 last 0
   BENCH FAIL el0: beat 0 differs from the expected beat (cycle 1367, 1151000)

The bench was not weak for these faults. The gap was CI, which never
built release 1.6's RTL.

The fix
-------

CI now runs two targets on release 1.6's copy. ``make bench-1.6`` runs the
bench with the copy's probes (12 runs pass, 14 s with its build).
``make test-bench-1.6`` (``tests/frozen_faults.py``) makes the three faults
in fresh copies of ``frozen/`` before the patches and requires the bench to
fail on each. It gave::

   frozen faults: reference_width fails 12 of 12 runs, first FAIL test=workload ...
   frozen faults: chroma_half_phase fails 12 of 12 runs, first FAIL test=workload ...
   frozen faults: skid_first_load fails 12 of 12 runs, first FAIL test=workload ...
   frozen faults: PASS, the bench fails on all 3 faults

The check was seen to fail on two bad inputs, in copies of the script: with
the chroma fault's new text equal to its old text it printed ``FAIL, the
bench does not fail on chroma_half_phase`` (exit 1), and with the skid
fault's line number one too low it printed ``FAIL, skid_first_load could not
be made`` (exit 1).

No RTL changed. The project's RTL has the same three lines, and its bench
fails on each, but CI's sign-off mutant draw contains none of them (run
77), so CI does not make these faults in ``rtl/``.

Run 77
------

CI (``.ci/run``) with an empty home folder in a clean checkout of
``62557e8``, with no other run beside it, passed in 745 s (12.4 minutes).
``make bench-1.6`` passed its 12 runs and ``make test-bench-1.6`` printed
the same four lines as run 76. The sign-off mutant check drew 53 mutants of
the project's RTL, none in the three lines above.
