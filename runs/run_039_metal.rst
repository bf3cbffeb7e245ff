Runs 39 to 44: metal-only fix for ERR_ZERO
==========================================

Release 1.5 adds STATUS[12], ERR_ZERO, to the release 1.4 layout with spare
cells and new wires only (``doc/metal.rst``). The stage ``flow/metal.tcl``
starts from the rebuilt ``build/flow/14_spare.odb``, reads the connection list
``eco/metal_connections.txt``, renames the spares that it uses, joins their
pins, moves seven start pins and routes the touched nets incrementally. It
runs no placement, refill, buffering, resizing or antenna repair, and takes
about a minute. Runs 39 to 41 are the working checkout; runs 42 and 44 are
``make signoff`` from clean checkouts and run 43 ``make release``.

Trials and what failed
----------------------

Run 39 used twelve spares and took both flops of group band5 for the
synchronizer. ``make check-spares`` then failed: 23 registers between band4,
band5 and open3 lay up to 41.7 um from a free spare flop
(``u_posgen.phase_q[3]`` at (188.4, 86.0)). The second stage moved to open3,
which keeps one free flop in each group, and the reach went back to 33.5 um.
Sign-off of that layout stopped in its netlist reader, because a gate and
its output net had one name:

.. code-block:: text

   ERROR: Cannot add cell `\metal_err_zero_set' because a signal with the same
   name was already created

Gates are now ``metal_*_gate``, ``_inverter`` and ``_buffer_*``, and the stage
refuses a new net that has an instance's name. The stage's report of the base
grade first repeated the fast grade's figures, since the constraints take the
grade from the Tcl variable once it is set; the report now sets it.

The fresh review of the plan (``doc/design_review.rst``, M1 to M7) asked for
the second stage's scan enable to come from open3's own buffer instead of a
47 um net from band5's. Run 40 made that change, with 13 spares, and its
sign-off failed in three checks:

.. code-block:: text

   FAIL  frozen       10 of 12 items passed
       fail logic: 3 changes: err_flags[0] (its logic differs from
       err_flags[4]$_DFF_P_.QN on), u_cdc.u_sync_status.sync_q[0] (...),
       u_cdc.u_sync_status.sync_q[4] (...)
       fail listed: 10 frozen.except names that match no change:
       spare_band4_oai22x1_0, spare_band4_invx2_0, ...
   FAIL  parasitics   0 of 3 items passed
       fail SS: 15 of 48201 loaded nets have no or partial parasitics
       (unrouted or open?): _0124_, _1661_, clknet_leaf_3_hclk, ...
   ERROR power        the parasitics do not fit the layout (instance
       u_cdc.u_sync_status.meta_q\[6\]$_DFF_P_:SI not found)

The logic check counts scan inputs, so the three chain neighbours whose scan
input now comes from a new register are excepted. It matches the ten renamed
gates and buffers by place, so only the three registers are listed under
their spare names as well, against the plan's "new and old names". The
parasitics and the power errors had one cause: the database stores every
synthesized register's name with escaped brackets (``err_flags\[0\]``), and the
stage had stored the three new registers' names with plain ones, so the
extraction and the netlist that sign-off writes named them differently. The
stage now escapes them. Run 40 was stopped before its gate simulation and
DRC.

Run 41 gave SIGNOFF PASS at both grades:

.. code-block:: text

   SIGNOFF PASS ilr-metal-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilr-metal-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       12 of 12 items passed
   PASS  goals        10 of 10 items passed

Its own checks on the working build: ``make check-routed`` (floorplan,
slices, SLVT 19.0%, gating 92.0%, 545 hold cells), ``make check-spares``
(13 spares used, 33.5 um and 29.8 um), ``make equiv-metal`` (EQUIVALENT),
``make scan-shift`` (16 of 16 chains), ``make correlation`` (within 12.1 ps
of sign-off's setup and 1.0 ps of its hold), ``make probes`` (12 runs),
``make test-metal-bench``, ``make metal-layout`` with its test and ``make
metal-masks`` all passed. The first scan shift run read the chain lengths of
release 1.4 from a file that the make run had not rebuilt, because the
database was marked as old on its command line, and failed on chain 15 (216
errors); rebuilt from the 1.5 database, the lengths were 547 and 236 and all
chains passed.

Clean checkouts
---------------

Run 42, ``make signoff`` from a clean checkout of ``8400b36`` on 7 threads,
rebuilt the design to ``15_metal`` in 11 minutes and started both sign-off
runs. Thirty-five minutes later ``make release`` (run 43) was started in the
same checkout, so that four sign-off runs and the views of the working build
shared the 47 GB. The kernel ran out of memory, the routing check's DRC tile
of run 42 ended with signal 9, and every run then stopped:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2254 s
       error rules: openroad exited with -9: SCRIPT FINISHED

Two sign-off runs side by side had used about 23 GB. Run 44 repeated ``make
signoff`` from a clean checkout of ``5b0b241``, whose sources, flow and
configuration are those of ``8400b36``, with nothing but the views beside it.
The flow rebuilt ``14_spare.def`` and ``15_metal.def`` byte-identical to the
working build in 12 minutes, and the sign-off runs took 62 minutes:

.. code-block:: text

   SIGNOFF PASS ilr-metal-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-metal-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

Its own checks passed: floorplan, slices, SLVT, gating and hold cells, the
spare check and its test, the proof (EQUIVALENT), scan shift (16 passed),
correlation, probes, ``test-metal-bench``, ``metal-layout`` and its test, and
``test-metal-masks`` (which streams ``14_spare.gds``), but ``metal-masks``
failed:

.. code-block:: text

   metal masks: build/flow/14_spare.gds is missing
   metal masks: FAIL

The target named only the fix's GDS as its input, and in a clean checkout
nothing before it streams release 1.4's; the working build had it from
release 1.4. The Makefile now names both GDS files. Run again in the same
checkout after the test had streamed it, ``make metal-masks`` passed with
the twelve masks of run 41. ``make signoff`` of run 44 therefore ends with a
failure, and no clean run with the corrected Makefile was made.

``make release`` (run 45) started in the same checkout when the sign-off
runs had ended, beside the own checks and the DRC draws, and gave SIGNOFF
PASS ilr-metal-base and ilr-metal-fast, 29 checks each, under the release
bars in about 110 minutes. The DRC draws of seeds 1 to 4 passed (about 95
minutes beside the release runs); those of seeds 5 to 8 were still running
when the session ended and are not judged.

Checks seen to fail
-------------------

- ``make test-metal-bench``: the 1.5 bench and model on the 1.4 RTL fail the
  zeros run (``case zero_luma_2x: STATUS 0x00000200 at the end, expected
  0x00001200``).
- ``make test-metal-layout``: copies with one power grid shape and one cell
  moved fail, each for its reason.
- ``make test-metal-masks``: copies of ``14_spare.gds`` with one cell moved
  and one M8 rectangle added fail; one with an M3 rectangle added passes and
  lists M3.
- Equivalence: a copy of the fix whose connection list swaps the two cores'
  zero flags on the set gate was not proved. The checker gave no answer
  within its budget (2,958 s of 3,600) and exited 2, which fails the
  target; it did not find a counterexample in that time.

Figures before and after
------------------------

Release 1.4 is run 36 (``ilr-spare-*``), release 1.5 run 41
(``ilr-metal-*``), sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, base
     - 1.4, fast
     - 1.5, base
     - 1.5, fast
   * - Worst setup slack
     - +106.5 ps
     - +34.0 ps
     - +106.5 ps
     - +34.0 ps
   * - Worst hold slack (FF; SS)
     - +4.2; +22.3 ps
     - +4.2; +22.3 ps
     - +4.2; +22.2 ps
     - +4.2; +22.2 ps
   * - Power on the workload (estimate)
     - 87.202 mW
     - 91.509 mW
     - 87.208 mW
     - 91.515 mW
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
     - 8,437; 39,324
     - 8,437; 39,324
     - 8,440; 39,336
     - 8,440; 39,336
   * - Cells added, removed, moved, resized
     - 1,075, 0, 0, 0
     - 1,075, 0, 0, 0
     - 13, 13, 0, 0
     - 13, 13, 0, 0
   * - Nets rerouted
     - 164
     - 164
     - 38
     - 38
   * - Cell area
     - 7,161.8 um2
     - 7,161.8 um2
     - 7,161.8 um2
     - 7,161.8 um2
   * - Wire length
     - 731,776 um
     - 731,776 um
     - 732,164 um
     - 732,164 um
   * - Chains 6 and 15
     - 546, 234
     - 546, 234
     - 547, 236
     - 547, 236

The fix's own paths, from the stage's log of run 41 (setup at the slow
corner, hold at the worst corner):

.. list-table::
   :header-rows: 1

   * - End
     - Setup, base
     - Setup, fast
     - Hold
   * - ``err_flags[4]`` D
     - 344.2 ps
     - 271.7 ps
     - 37.0 ps
   * - ``meta_q[6]`` D (crossing, one core period)
     - 669.0 ps
     - 596.5 ps
     - false
   * - ``sync_q[6]`` D
     - 3,154.5 ps
     - 3,154.5 ps
     - 39.8 ps
   * - ``hrdata_q[12]`` D
     - 1,329.8 ps
     - 1,329.8 ps
     - 42.3 ps
   * - The six new scan links, shift mode
     - 9,786 ps or more
     - 9,786 ps or more
     - 20.6 ps or more

76 of the 900 worst setup ends at the flow's grade lost slack. Among those
under 200 ps the largest loss is 0.86 ps (``u_req_1.s2_high[12]`` at
60.1 ps), through start nets that the router rerouted beside the new wires;
the fix's own ends lost more on paths with over a nanosecond to spare
(``hrdata_q[12]`` 44.0 ps, to 1,329.8 ps). 23 of the 800 worst hold ends lost
slack, at most 2.88 ps on the moved scan link into ``sync_q[4]`` (20.6 ps)
and 1.07 ps elsewhere. The worst slacks
of both grades did not move. The fix adds no cell area, and the leakage
is unchanged to four digits, since the spares were already placed and
powered.

The masks that changed (``make metal-masks``, run 41):

.. code-block:: text

   M2  20/0  1.801 um2    V1  21/0  0.036 um2    V2  25/0  0.083 um2
   M3  30/0  2.979 um2    V3  35/0  0.070 um2    M4  40/0  4.570 um2
   V4  45/0  0.051 um2    M5  50/0  4.266 um2    V5  55/0  0.031 um2
   M6  60/0  4.150 um2    V6  65/0  0.025 um2    M7  70/0  2.171 um2
   other shapes but the same geometry on 19/0 (M1)

Every other layer, from the wells to M9, is identical.
