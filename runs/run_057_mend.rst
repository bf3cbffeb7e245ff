Runs 57 to 64: release 1.6, the metal mend of release 1.5
=========================================================

Release 1.5 kept the credit of a base row that it took and dropped, and lost
a commit captured in the cycle in which a picture start took the pending
configuration, as release 2.0 did. Release 2.1 mended both in a new layout.
Release 1.6 mends them in release 1.5's metal layers with its spare cells
(``doc/mend.rst``), and is signed off with ``signoff/ilr_mend.toml``.

The tests before and after
--------------------------

Release 1.5's bench is release 2.0's, so its new tests are release 2.1's
dropped-rows part and commit race (``eco/mend_bench.patch``). On release
1.5's RTL (``make test-mend-bench``, the same lines in every run since):

.. code-block:: text

   FAIL  test=errors   BENCH FAIL errors: a row beyond the picture: credits not
     returned: luma 1261 granted for 1241 rows, chroma 629 for 620 (1 and 0
     taken by dropped rows) (cycle 25166, 21184000)
   FAIL  test=ahb      BENCH FAIL commit race, Q's take 0 core cycles after B's
     capture: Q took A, but STATUS reads 0x00000000 after its blocks,
     COMMIT_BUSY 0 with B not taken (cycle 14827, 12481000)
   test-mend-bench: failed as expected

The other ten runs pass there. On release 1.6's RTL all twelve pass in the
simulator, and a copy of it that returns a chroma credit for every dropped Cr
row fails the dropped-rows part (``chroma credits: 157 granted, 147 taken by
146 Cb and 146 Cr rows``), while the commit race passes on it.

Layouts and what failed
-----------------------

Run 57 built the mend with the dropped rows' terms unregistered: the drop,
new-row and plane nets feed the count, its carry chain, the chroma credit
and the credit muxes in the same cycle, through weak spare cells and up to
110 um of wire. The stage's timing missed by 537.4 ps at the fast grade
(``metal_chroma_init_3_next``). ``drop`` itself had 56 ps of setup slack in
release 1.5, so nothing can follow it in that cycle; the three dropped row
starts are now registered beside the packer, and the rest has most of a
cycle.

Run 58 took the three event registers and the four count bits from both
flops of band3, band9 and band10 and band4's last one. The stage met timing,
but ``make check-spares`` failed:

.. code-block:: text

   check_spares: register u_cdc.cfg_pending[51]$_DFF_P_ at (163.2, 88.2) lies
   47.3 um from the nearest spare flop spare_band5_sdfhx1_1, beyond 40.0 um
   check_spares: FAIL, 1135 faults

Trials of the check on release 1.5's DEF with chosen flops marked as used
showed that band4's last flop and the second flop of band3 cannot go, and
the registers moved to band8, band2 and channel7 (leaves 35 and 74), with
both of band9's flops kept for the events.

Run 59 signed that layout off at both grades. The electrical check failed:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst metal_lead_next_0_gate/B 0.3335 ns
   (at most 0.32), metal_lead_next_1_gate/B 0.3333 ns (at most 0.32)

The count's clear came from an ``AND4x1`` in band4 over about 200 um of
wire to the four bits; it now comes from an ``INVx4``. The equiv check failed
on 31 registers because ``eco/mend_rtl.patch`` still held run 57's RTL; the
patch is now made again after every RTL change, and the synthesis that
sign-off compares with is rebuilt from it. The run was stopped.

Run 60 repeated the sign-off. The equiv check then failed on one register:

.. code-block:: text

   fail registers: 1 of 8446 registers' next states differ from the
   synthesised netlist: u_packer.drop_cr

The start nets had been found by simulating the netlist's logic between
registers on 1,024 random values and matching each net against the RTL's
term. ``u_packer._2066_/Y`` matched the head beat's Cr plane on all of
them, but it is that term ANDed with the Cr count's compare against the
height, which random 10-bit values almost never make equal, and which is
always equal for a Cr row past the height. Gate simulation would have shown
it too: ``drop_cr`` would never have been set for such a row. The Cr plane
is now decoded from the two plane bits. The project's own proof of run 60
ran past 3,400 s of its 3,600 s budget without an answer and was stopped.

The review of the plan (``doc/design_review.rst``, V1) then showed that the
4-bit count miscounted a band's 8 Cb rows followed by its 8 Cr rows before
the first picture start; the count has 5 bits since. Taking the inverse of
plane bit 0 from the design's own inverter cost ``u_packer.luma_used[4]``
41 ps of setup slack (to 10.8 ps); each plane bit is now taken into the
spares once or twice, and spare NOR2 and OAI22 cells with joined inputs make
the inverses, since the spare check forbids a tie on a design cell.

Run 61 is the working build of the final layout: 77 spares, the stage's
worst setup slack 22.1 ps (fast) and 94.7 ps (base) and hold 5.3 ps, as in
release 1.5; frozen passes with 77 cells added and removed, none moved or
resized, 156 nets rerouted; every register lies within 35.0 um of a free
spare flop. The reviewer's own cases on release 1.6's RTL give 8 credits
for 8 Cb then 8 Cr rows, 9 for 9 lone Cb rows before a picture start, and 8
for each of two bands past the height; 16 Cb then 16 Cr rows give 17, beyond
the count's range.

Runs 62 to 64
-------------

Run 62, ``make signoff-1.6`` from a clean checkout of ``81735d5``, rebuilt
``15_metal.def`` and ``16_mend.def`` byte-identical to the working build in
4 minutes and gave SIGNOFF FAIL at both grades, 28 checks passed:

.. code-block:: text

   FAIL  rtl      5 of 6 items passed
       fail registers: 1 of 8441 registers' next states differ from the RTL:
       u_rowtrack.allocated
   ERROR record   0 of 1 items passed
       error run: runs/signoff.csv has no row for ilr-mend-base: run once
       with --record, and commit it

The equiv check, which compares the final netlist with release 1.6's
synthesis, passed. The rtl check reads the RTL itself and pairs registers by
behaviour where names do not match. Release 1.5's take register
(``u_rowtrack.cfg_take``) stayed in the layout with its data input on the
allocation's AND, and the RTL no longer has it; the check reported no
register as unpaired, and its difference lies in the picture grant's fan-in,
so it paired the take register, a near copy of the grant, in the grant's
place. The register's data input now comes from the scan enable behind
band4's buffer, 0 in functional mode. (It first went to its own branch,
which ``make check-routed`` refused at 25 loads.) The project's own proof
(``make equiv-mend``) gave no answer in 2,476 s: the counts of initial
credits had their layout names with release 1.5's enable suffix and the RTL's
synthesis gave them plain ones, so the proof could not pair them. The RTL
keeps release 1.5's enable on both counts, and the proof now passes in about
90 seconds (``Verdict: EQUIVALENT``). Run 62 was stopped in its own checks.

Run 63 is the working build of ``f1e820b``. ``signoff run
signoff/ilr_mend.toml --record`` at both grades, side by side on 6 threads
each, gave in 43 minutes:

.. code-block:: text

   SIGNOFF PASS ilr-mend-base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilr-mend-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed

Setup +106.5 ps (base) and +34.0 ps (fast), hold +4.2 ps, power 87.231 and
91.540 mW, drop 1.58% and 1.64%, 77 cells added and removed, 155 nets
rerouted; release 1.5's run 41 gave the same slacks and drop and 87.208 and
91.515 mW. The record is in ``runs/signoff.csv``. The own checks on the
working build passed: ``make equiv-mend`` (EQUIVALENT in about 90 s),
``check-routed``, ``check-spares`` (0 registers beyond 40 um) and its test,
``scan-shift`` (16 of 16; chains 3, 8 and 11 grow by one flop, 9 by two and
10 by three), ``correlation`` (within 15 ps), ``probes`` (12 runs),
``test-mend-bench``, ``mend-layout``, ``mend-masks`` and their tests. The
first scan shift run of the working build read chain lengths written for an
earlier layout, since the database was marked as old on its command line,
and failed one chain; with the lengths written again from ``16_mend.def`` all
16 pass. ``make views`` on the same build wrote the hand-off and its check passed
(26 files; every model within 2 ps of the block) in 40.8 minutes on 3
threads.

Run 64, ``make signoff-1.6`` from a clean checkout of ``f1e820b`` in the
project's folder on 6 threads, rebuilt the design to ``16_mend`` in 4
minutes, byte-identical to run 63's DEF, and gave SIGNOFF PASS at both
grades in 41 minutes side by side:

.. code-block:: text

   SIGNOFF PASS ilr-mend-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ilr-mend-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed

Its own checks passed: the routed-design checks (SLVT 19.0%, gating, slices,
floorplan, hold cells), the spare check and its test, the proof
(EQUIVALENT), scan shift (16 passed), correlation, the probes (12 runs),
``test-mend-bench`` (errors and ahb fail on release 1.5's RTL),
``mend-layout``, ``mend-masks`` and their tests. Its last part, the sign-off DRC on the
draws of seeds 1 to 8, had not ended when this record was written and is
not judged; sign-off's own DRC (seed 0) passed at both grades, and the
target's exit status is therefore not known.

Not run
-------

- ``make release-bars-1.6`` was not run.
- CI was not run here; its targets build release 2.1, whose files this work
  does not change, but the Makefile now includes ``release16.mk``.
