Power recovery: the banks' clock gates
======================================

Release 2.0 is a new base-layer spin of the block whose one change of
function is that each line buffer bank gets its clock only in the cycles in
which it is accessed. The block draws about a third less power on the
workload, the ports, registers and outcomes of :doc:`interface` are those of
release 1.5, and the block drops into the SoC's floorplan in release 1.5's
place. This page is the plan of the change: where the power goes, what the
gates save, how they sit in the banks' clock feeds and how they are timed.

Where the power goes
--------------------

Sign-off's power check simulates the workload on the final netlist, with the
activity of every pin, the extracted wires and the SDC's period. On release
1.5 (run 41, base grade; run 46, fast grade on the layout that ``make
release-1.5`` rebuilds) its figures split like this:

.. list-table::
   :header-rows: 1

   * - Part
     - Base grade (mW)
     - Fast grade (mW)
   * - The ten banks' fixed estimate (4 mW each)
     - 40.00
     - 40.00
   * - The banks' clock pins
     - 31.97
     - 34.97
   * - The banks' other pins
     - 1.67
     - 1.72
   * - The clock tree, the banks' lead chains included
     - 4.22
     - 4.61
   * - The registers
     - 4.52
     - 4.95
   * - The other logic
     - 4.83
     - 5.27
   * - Total
     - 87.21
     - 91.52

The banks' clock pins draw that much because the macro's Liberty charges
1.345 pJ for each edge of ``clk``, rising or falling, whether or not the bank
is accessed: 2.69 pJ a cycle, or 3.20 mW a bank at 1.188 GHz. Every bank's
clock runs in every cycle. On the workload, though, ``ce_in`` is high in
only 7.0% to 9.1% of cycles, read from the activity of the same check:

.. list-table::
   :header-rows: 1

   * - Banks
     - Share of cycles with ``ce_in`` high
   * - 0 to 3
     - 0.081
   * - 4 to 6
     - 0.070
   * - 7
     - 0.091
   * - 8 and 9
     - 0.081

The address register beside each bank is already gated by the access
(``u_gate_addr``); the macro's clock is not.

All of these figures are estimates. They rest on the specification's 4 mW for
each bank and on the macro's Liberty, which charges its clock energy in every
cycle. A real memory that spends less while not enabled would save less
from the gate, by an amount that only its own data can give.

Measures
--------

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Measure
     - Expected saving
     - Reason, and the report that gives it
   * - Gate each bank's clock by its access
     - 29.4 mW base, 32.2 mW fast
     - The banks' clock pins (31.97 mW base) fall to their accessed share,
       about 0.08 of it, from sign-off's power figures and pin activity above.
   * - The lead chains behind the gates
     - under 0.5 mW
     - The ten chains of two to five BUFx12f buffers toggle in every cycle and
       are part of the clock tree's 4.22 mW. With the gate at the head of its
       chain they toggle only with their bank. This comes with the placement
       below at no cost, so it is not a measure of its own.
   * - Gates higher in the register tree
     - none
     - 92% of the registers are already behind a gate. The groups left on
       the free-running clock (the spec, Clock gating) are valid bits, state
       and counters, synchronizers and the hold pipeline, which change in
       most cycles or must see every edge. The registers and the tree
       together are 8.7 mW, and no report points to a share worth a new
       gate.
   * - SLVT cells with slack back to LVT
     - none asked
     - The flow already returns every SLVT cell that has slack to spare
       after each repair (``return_slvt``), and the whole leakage at the
       typical corner is 1.44 mW. What is left is below the spread of the
       workload figures.

Only the bank gates are worth doing. The lead chains gain with them.

With the gates, the expected power on the workload is about 87.2 - 29.4 =
57.8 mW at the base grade, within the goal of 62.0 mW, and about
91.5 - 32.2 = 59.3 mW at the fast grade, within 64.0 mW. The gates themselves add ten
ICG cells that toggle on every edge, a few microwatts each.

The gate in the bank's clock feed
---------------------------------

``ilr_bank`` clocks the macro through ``ilr_icg`` (``u_gate_ram``), whose
enable is ``ce_q``, the registered chip enable that the macro itself samples
at its next edge, and whose test enable is ``scan_en``. The macro acts on an
edge only when ``ce_in`` is high, and its read word holds until its next
read, so the gate removes exactly the edges at which the macro would do
nothing. The word that the aligner captures one cycle after a read is the
macro's held output, with or without an edge in that cycle.

The banks are not on the register tree's leaves. Each bank is fed by a chain
of BUFx12f buffers from a tree net chosen so that the bank's clock arrives
before the registers' mean by the bank lead, 45 ps at the fast corner, which
pays the macro's 50 ps input hold with margin at every corner (the spec,
Clock tree). The gate could stand at either end of that chain:

- beside the bank pin, where the chain toggles in every cycle and the gate's
  delay lengthens every bank's insertion, or
- at the head of the chain, at the feed pin on the tree net, so that the
  chain is still while the bank is idle.

The gate stands at the head. The clock tree step takes each bank and its gate
off the tree before the tree is built, ranks the tree nets by the latency
that the gate and a chain from each would give (the gate's delay counted as
30 ps, a first guess), builds the best ranked chains with the gate at the
feed pin, measures each bank's lead at the fast corner, and keeps the chain
whose lead is nearest 45 ps. The step fails if a bank's best chain leads by
less than the spec's floor of 32 ps. The lead is measured at the macro's
pin, so the gate's delay is inside it. The aim is release 1.5's, but the
leads that it reaches differ bank by bank: release 1.5's final layout has
48.5 to 61.6 ps at the fast corner, so a bank may now lead by less than it
did, which costs hold slack at its inputs and setup slack on its read path
to the aligner. Sign-off's hold and setup at the banks' pins judge both, and
the run record gives them. The gate and the chain are kept from timing
repair. The gate's
enable net runs from ``ce_q`` beside the bank to the feed pin, and is
repaired like any data net.

Enable timing at the gate
~~~~~~~~~~~~~~~~~~~~~~~~~

``ce_q`` is launched on the register tree, whose insertion in release 1.5
is 172 to 205 ps at the fast corner and 278 to 322 ps at the slow corner
(mean 189 and 298 ps, a ratio of about 1.6). The gate is clocked earlier
than the mean by the bank lead plus the chain's delay, 90 to 160 ps at the
fast corner and about 1.6 times that, up to about 260 ps, at the slow
corner. The ICG's latch is open while its clock is low, so the enable must
settle before the gate's rising edge (setup) and stay until after it (hold).

- Setup, slow corner, fast grade (769.23 ps): from the period come the
  setup uncertainty (25 ps), the gate's early clock (up to about 260 ps),
  the launch register's place above the mean (up to about 23 ps), the
  register's clock-to-output (about 60 ps), a wire of up to about 150 um
  (about 40 ps), the ICG's setup (about 50 ps) and the 5% derates on the
  clock and data paths (about 20 ps). That leaves about 290 ps, or about
  170 ps if the gate's own delay (up to about 60 ps at this corner) and a
  longer chain come on top. The base grade has 72 ps more.
- Hold, fast corner: the enable changes only after its register's clock,
  which is no earlier than about 17 ps ahead of the mean, so at least about
  70 ps after the gate's, plus its clock-to-output; after the 10 ps
  uncertainty, hold has about 60 ps or more at either grade.

These are the ICG's own setup and hold checks against its clock pin, which
the Liberty states and the timer checks at every corner like any register's.
Sign-off times them in the functional mode at both corners; the run record
gives their slack.

Scan shift and reset
~~~~~~~~~~~~~~~~~~~~

In the shift mode ``scan_en`` is 1, so every gate passes every edge, as each
bank's clock did before. The macros then take whatever the chains shift
through ``ce_q``, ``we_q`` and the address, as in release 1.5: no bank holds
data that must survive scan. A reset clears ``ce_q``, so the gates stay closed
through a reset, and the first access after it opens its gate in the cycle
in which the macro needs the edge. No bank needs an edge while idle.

Clock tree and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The register tree is unchanged in kind: the banks and their gates are off it
while it is built, and the chains hang on it after. Each chain gains the
gate's delay, so a chain may start higher in the tree or take a buffer less.
Insertion and skew of the registers stay as in release 1.5; the run record
gives them and each bank's lead.

The static drop follows the average current. The gates remove bank current
alone, about 29 mW of the banks' 73.6 mW, and none of the logic's, so the
drop of release 1.5 (1.58% on VSS at the base grade) is a bound, and
scaling it by the total power (to about 1.05%) is the other end. The bank
gates remove current where the banks stand, along the north and south edges,
so the worst spot may move toward the lanes. The sign-off ir check gives the
figure, and the SoC's share of the limit (:doc:`integration`, Power) follows
from it.

What the SoC sees
~~~~~~~~~~~~~~~~~

Release 2.0 keeps release 1.5's ports, pins, pin order, outline and M8 to M9
grid, so its floorplan takes the block unchanged. It is a new layout,
though, so every figure of the hand-off changes with it: the clock insertion
and skew, the banks' leads, the timing models and the extraction, the power
and drop and the SoC's share of the drop limit, and the spec's count of
clock gates (160 with the banks'). New views come with release 2.0, and the
integration notes give its figures.

Verification
------------

The locked bench of release 1.5 runs unchanged on the 2.0 RTL and on its
final netlist. A probe bound into each bank checks that the macro's clock
rises at exactly the edges that follow a low phase with ``ce_q`` or
``scan_en`` high (``make probes``). The proof of the final netlist against
the RTL compares the banks at their pins, clock included, and is shown to
fail with a counterexample on a copy in which one bank's gate takes its
enable from another bank.

Outcome
-------

Sign-off of the release 2.0 layout (run 47) measured what the plan
expected, and a little more on the clock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Base grade
     - Fast grade
   * - Power on the workload
     - about 57.8 and 59.3 mW
     - 56.76 mW
     - 58.20 mW
   * - The banks' clock pins
     - about 2.5 and 2.8 mW
     - 2.51 mW
     - 2.75 mW
   * - The clock tree, chains included
     - under 0.5 mW saved
     - 3.40 mW (0.82 mW saved)
     - 3.71 mW (0.90 mW saved)
   * - Static drop, worst rail
     - between 1.05% and 1.58%
     - 1.12%
     - 1.22%

Each bank's clock pin sees an edge in exactly the share of cycles in which
its ``ce_in`` is high (0.070 to 0.091). The gates' enables have at least
246.2 ps of setup at the slow corner at the base grade and 173.6 ps at the
fast grade, and 188.4 ps of hold at the fast corner. The banks lead the
registers' mean by 39.0 to 74.1 ps at the fast corner, above the 32 ps floor;
their inputs keep at least 18.8 ps of hold, and their read data reach the
aligner with at least 315 ps of setup at the fast grade. ``runs/run_046_power.rst``
gives each bank's lead and the figures of both releases.
