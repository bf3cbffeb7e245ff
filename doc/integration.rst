Integration notes
=================

The resampler is delivered as one flat hard macro, ``ilr``, for the decoder
SoC's top level. This page lists what you need to place, connect, constrain
and bring it up. Port meanings and register fields are in :doc:`interface`.

Release 2.1 is a base-layer layout of release 1.5's function in which each
line buffer bank's clock is gated by its access (see Bank clock gates below,
and :doc:`power`), a dropped base row returns its credit, and a commit at a
picture start is never lost (:doc:`interface`, Outcomes where requests
meet). Its outline, port pins, pin order and M8 to M9 grid are those of
releases 1.5 and 2.0, so your floorplan takes it in their place; sign-off compares them with release 1.5's hand-off view
and finds no change. Every other figure of the hand-off is new with the new
layout: the clock insertion and skew, the banks' leads, the timing models,
the extraction, the power and the drop, and so your share of the drop limit.
``make views`` writes the hand-off from the release 2.1 layout
(``build/flow/13_spare.*``). The figures below are from release 2.1's run
53 (its sign-off and ``make views`` on the working build, whose DEF run 54
rebuilt byte-identical from a clean checkout) unless a line names another
release.

If your SoC already holds release 1.5, release 1.6 mends the same two
faults in release 1.5's metal layers (:doc:`mend`). Its outline, pins, base
layers, clock trees and power grid are release 1.5's, but for a spare
buffer that clocks seven of the mend's registers from leaf 23, so its clock
figures and the banks' leads are release 1.5's too; its GDS, netlist and
extraction are new.

The block has two speed grades on the one layout: ``core_clk`` at 841.75 ps
(1.188 GHz) in the base grade and at 769.23 ps (1.30 GHz) in the fast grade.
``hclk`` is 3367 ps (297 MHz) in both. The layout is closed at the fast
grade and signed off at both (see :doc:`spec`, Clocks).

Hand-off
--------

``make views`` writes the hand-off into ``build/flow/views/`` from the
signed-off layout, without running any stage that feeds the final DEF or GDS,
and then runs the views check on it. The files are those of the Makefile's
``HANDOFF`` list, which the check also uses. It fails if a file is missing or
empty, or if the folder holds a file that is not on the list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ilr.gds``
     - The signed-off GDS, a copy of ``build/flow/13_spare.gds``. The line
       buffer banks are black boxes, to be merged with the memory's own
       layout.
   * - ``ilr.lef``
     - Abstract of the die, 286.794 by 220.320 um. Signal pins are on M4 and
       M5 at the edges. The VDD and VSS pins are the M8 and M9 straps and the
       ends of the M1 and M2 rails at the west and east edges. Obstructions
       cover the metal of M1 to M7, grown so that neighbouring shapes merge,
       and on M8 and M9 they cover the straps alone.
   * - ``ilr.v``
     - The final netlist, without fill, decap and tap cells
   * - ``ilr_func_base_slow.lib``, ``ilr_func_base_typical.lib``,
       ``ilr_func_base_fast.lib``
     - Timing model of the block in the functional mode of the base grade
       (``core_clk`` at 841.75 ps) at SS, TT and FF, one cell ``ilr``
   * - ``ilr_func_fast_slow.lib``, ``ilr_func_fast_typical.lib``,
       ``ilr_func_fast_fast.lib``
     - The same for the fast grade (``core_clk`` at 769.23 ps)
   * - ``ilr_shift_slow.lib``, ``ilr_shift_typical.lib``,
       ``ilr_shift_fast.lib``
     - Timing model of the block in the scan shift mode at SS, TT and FF,
       one cell ``ilr``, the same for both grades
   * - ``ilr_slow.spef``, ``ilr_typical.spef``, ``ilr_fast.spef``
     - Extraction of the routed wires at each corner
   * - ``ilr_func_base_slow.sdc`` to ``ilr_func_fast_fast.sdc``,
       ``ilr_shift_slow.sdc`` to ``ilr_shift_fast.sdc``
     - Constraints of each grade's functional mode and of the scan shift
       mode, one file for each mode and corner
   * - ``pin_order.cfg``
     - The order of the pins along each edge, a copy of
       ``flow/pin_order.cfg``
   * - ``slices.tcl``
     - The bit-slice placement of the aligner's and the lanes' pipeline
       registers, a copy of ``flow/slices.tcl``, against which
       ``scripts/check_slices.py`` checks a layout

Each grade is a mode of its own in the views, ``func_base`` and
``func_fast``, because the functional constraints take the core period from
the grade. Each functional file sets ``GRADE`` at its top and reads alone in
any session; the committed ``constraints/func.sdc`` instead takes the grade
from a Tcl or environment variable. The shift constraints follow no grade,
so the shift views are written once. Use the views of the grade that the
chip is binned for. In flat timing with ``ilr.v`` the fast grade's
constraints are the stricter on every internal path; the models' arcs do
not depend on the grade (see Timing models).

The layout tool writes the abstract and, in a session for each corner, that
corner's extraction. The kit's extraction rules hold one process corner, so
the three SPEF files carry the same parasitics to rounding. OpenROAD writes
the constraints and OpenSTA the timing models, one session for each mode and
corner, because a session with several corners loaded would give the fast
model the slow corner's delays.

Note that metal of the power grid reaches up to 23 nm past the north and
south edges of the die (the ends of the M9 straps and of some M3 to M5
shapes). Leave that much room to a neighbouring block.

The check also compares the abstract's size with the die of the final DEF,
and requires every port of the netlist to be a pin of the abstract and of
each model with the same direction. In every model it requires a clocked arc
on every port except those without one (listed under Timing models), and in
each mode a late clock-to-output at every output that falls from slow to
typical to fast.
``make test-checks`` runs it on a set of bad views, on which it must fail.

Constraints
-----------

The committed constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``) count each port budget from the mean clock arrival
at the block's registers, which the sign-off tool's ``at_mean_arrival``
finds in a session with the routed block. You have neither that procedure
nor the block's clock tree in your session, so the hand-off files state each
budget against the clock pin of the register that the procedure picks, with
``-reference_pin``, and propagate the clocks. Everything else is as
committed: the clocks and their uncertainty (25 ps setup, 10 ps hold), the
derates, the case analysis on ``scan_en``, the port driving cell and load,
and the crossing bounds.

A reference pin keeps each budget exactly, since the timer takes that pin's
early arrival in hold checks and its late one in setup checks, which a single
number could not. The procedure picks a different register at each corner,
the same in every mode and grade, so each corner has its own files. ``make views``
prints the picks:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Corner
     - ``core_clk`` budgets count from
     - ``hclk`` budgets count from
   * - slow
     - ``u_out_1.g_entry[25].value[5]$_DFF_P_/CLK``
     - ``u_ahb.hrdata_q[30]$_SDFFE_PP0P_/CLK``
   * - typical
     - ``u_out_0.g_entry[6].value[24]$_DFF_P_/CLK``
     - ``u_ahb.hrdata_q[5]$_SDFFE_PP0P_/CLK``
   * - fast
     - ``u_out_1.out_entry[28]$_DFFE_PP_/CLK``
     - ``u_ahb.offset_q[6]$_SDFFE_PP0P_/CLK``

The sessions that write and check the views read the kit's sequential
libraries with one change, made by ``scripts/views_liberty.py``. The clock
gates' (``ICGx*``) arc from ``CLK`` to ``GCLK`` under the condition
``(ENA) + (!ENA * SE)`` loses that condition. With ``scan_en`` held at 1 the
condition is true, and OpenSTA then disables the gate's unconditional arc,
which alone carries the rising edge, so every register behind a gate (92.1%
of them) goes unclocked in the shift mode. The functional mode times the same
with either library. Patch your libraries the same way before you time the
shift mode flat with ``ilr.v``. The shift constraints of release 1.0 were
written without the patch and count from registers picked among the ungated
ones, up to 5.7 ps of clock arrival away from the right ones, so replace
them.

The views check reads each file in OpenSTA with nothing but the netlist, the
cells' Liberty of the corner and the corner's SPEF. It fails on any command
that does not resolve, such as a name that matches nothing, an unknown
command or an unset variable. It then compares the setup and hold slack of
every port, rising and falling, with what the committed constraints give in
OpenROAD on the final DEF at the same corner, and requires them to be equal
within 0.001 ps; it compares the clock periods the same way, so a file of
one grade written from the other's constraints fails. Both periods and all
1,632 slacks of each of the three modes (``func_base``, ``func_fast``,
``shift``) at each corner were equal, the largest difference 0.000 ps
(``make check-views``, lines ``check_views: MODE CORNER: ... port slacks``).
The 28 inputs that start no timed path (``scan_en``, which each mode holds
constant, and the inputs that the block ignores) have no required time, and
the timer reads their setup slack as minus their arrival, several hundred
picoseconds below zero; both tables write them as untimed, since no check
stands behind that figure (``runs/views_scan_en.rst``).

Timing models
-------------

Each model is written by ``flow/views_model.tcl`` from the block's own
timing, in a session with the netlist, the corner's libraries and SPEF, and
the hand-off constraints of its mode without their ``set_driving_cell`` line,
so that no arc holds a driver that your constraints will add again. It has
these arcs:

- Setup and hold of every timed input against its clock, as tables over the
  transition at the clock pin (0 to 80 ps) and at the input (0 to 320 ps).
- A late and an early clock-to-output of every timed output, as tables over
  the clock pin's transition and the load (1.44 to 92.16 fF), with the output
  transition. The early arc is the timing group with an ``sdf_cond``, so that
  a timer keeps both arcs and takes each for its own side.
- The least early and the greatest late insertion of each clock at the
  registers, as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the
  clock pin.

Each input pin's capacitance is that of the whole port net, its wire and
pins.

The models of the two grades have the same tables to rounding (0.001 ps):
every arc counts from the clock edge at the block's pin, so the period
enters none of them, and the port budgets that do not scale with the period
(420, 340 ps and 1.5 ns) are those of both grades. The shift models' setup, hold and clock-to-output tables lie within
0.004 ps of the functional ones. Their greatest late insertion of
``core_clk`` on the falling edge is 0.26 ps later at the slow corner, 0.21 ps
at the typical and 0.15 ps at the fast corner: in the shift mode
``scan_en`` holds every clock gate's test enable at 1 (release 1.2's views,
run 29, compared number by number; the views of release 1.3 were not
compared so). Release 1.1's shift and functional tables were
equal to the last digit; why the falling edge moves on this layout was not
traced further, and each model is checked against the block's own timing in
its mode all the same.

The models include the block's derates (5% early and late on every cell and
net, 10% on the banks) and the clock insertion. Every arc counts from the
clock edge at the block's clock pin, so time the model with propagated
clocks. Under an ideal clock OpenSTA takes the clock tree path insertion off
the arcs. Do not derate the block's instance again, since the arcs already
hold the block's derates, and give your own uncertainty at the block's
pins, since the models leave the block's out.

The models leave out the crossings between ``core_clk`` and ``hclk``. No
port path crosses between them: every port of the block is timed by one
clock only, as the budgets below list, and the model writer stops if a port
path crosses or runs straight from an input to an output. The block's own
crossings lie inside it, bounded to one core period with no hold check, and
have no arc. The model therefore joins no path of one clock to the other,
and you must bound the crossings of your own logic between the two clocks
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, as
the block does), or they stay unconstrained.

The inputs that the block ignores (the top six bits of each ``bl_tdata``
sample, ``haddr[1:0]``, ``htrans[0]``), the constant top bits of each
``el0_tdata`` and ``el1_tdata`` sample, and ``scan_en``, which each mode
holds constant, have no arc, 76 ports in all. Neither model therefore times
``scan_en`` itself.

Time your scan shift mode with the shift models. They are written from the
shift constraints (both clocks at 10 ns, ``scan_en`` held at 1), and their
tables equal those of the functional models to the last digit. Every arc
counts from the clock edge at the block's pin, so neither the period nor the
budgets enter it, and holding ``scan_en`` at 1 changes the timing of no port
path. The scan flops check their data input whatever ``scan_en``
is, so the functional inputs keep setup and hold arcs in the shift models.

The views check builds a top that holds the model as one cell, times every
port path through it in OpenSTA, and times the same paths in the block with
the constraints that the model was written from. Both sessions take a 30 ps
transition on every input and clock, which falls between the tables' points,
5 fF on every output and no uncertainty. Each arc of the model may differ
from the block's own timing of its path by 2 ps at most. That limit is a
half of the hold slack that the block closes with at the fast corner, and
more than twice the largest difference (0.81 ps), which comes from reading
the tables between their points. The largest difference of any arc of each
model was this in ``make views`` of the release 2.1 layout (run 53, lines
``check_views: MODE CORNER model, largest difference``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - Functional, base grade
     - 0.81 ps
     - 0.51 ps
     - 0.50 ps
   * - Functional, fast grade
     - 0.81 ps
     - 0.51 ps
     - 0.50 ps
   * - Scan shift
     - 0.81 ps
     - 0.51 ps
     - 0.50 ps

By arc, as model slack less the block's own slack (a positive figure means
the model is optimistic), the largest differences were these in all three
modes (lines ``check_views: MODE CORNER model: ARC``):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - Setup
     - +0.46 ps
     - +0.42 ps
     - +0.32 ps
   * - Hold
     - -0.43 ps
     - -0.39 ps
     - -0.29 ps
   * - Clock-to-output, late
     - -0.81 ps
     - +0.51 ps
     - +0.50 ps
   * - Clock-to-output, early
     - +0.73 ps
     - +0.44 ps
     - -0.44 ps

The check times the same paths again with the hand-off constraints' driving
cell (``BUFx4_ASAP7_75t_L``) on every input and clock. Your delay
calculation then sees each block input as a lumped capacitance rather than
the routed net, and the driver's delay into it differs from a flat session.
That difference is no fault of the model and is not limited, but you should
allow for it. It is the same in all three modes, to 0.01 ps (lines
``check_views: MODE CORNER model with the driving cell``):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - Setup
     - -6.11 ps
     - -5.60 ps
     - -4.55 ps
   * - Hold
     - +9.36 ps
     - +7.74 ps
     - +5.93 ps
   * - Clock-to-output, late
     - -1.16 ps
     - -0.87 ps
     - -0.61 ps
   * - Clock-to-output, early
     - +3.03 ps
     - +2.08 ps
     - +1.45 ps

The largest hold and setup figures are at ``scan_in[9]`` (rising at the slow
and typical corners, falling at the fast one), and the largest
clock-to-output figures at ``hrdata[5]`` rising.

Clocks
------

Clock both ``core_clk`` and ``hclk`` from your tree at the block's pins. The
port budgets count from the mean insertion of each clock at the block's
registers, so balance your tree so that your registers on paths to and from
the block see the clock about that much later than the block's pin does. The
bank clocks lead the block's registers by design. Balance to the registers,
not to the banks, whose lead the models' insertion leaves out.

Both grades run on the same clock tree; the grade changes the period alone.
The figures below are the clock report of the release 2.1 layout from
``make views`` in run 53, one session a corner (``grep '^clock'
build/flow/logs/views_CORNER.log``), and, for the port registers, the lines
``views CORNER: CLOCK port registers`` of the same run. Insertion counts
midway between each register's early and late arrival. The port registers
are those that a port reaches through logic alone. Release 2.1's tree is
built anew, so balance your tree to these figures, not to release 2.0's
(mean 328.1, 257.6 and 218.1 ps for ``core_clk``, 178.5, 137.4 and 113.4 ps
for ``hclk``) or release 1.5's (mean 298.4, 228.2 and 189.4 ps for
``core_clk``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 12 24 20

   * - Clock
     - Corner
     - Insertion, all registers
     - Mean
     - Port registers (skew)
     - Banks ahead of the mean
   * - ``core_clk``
     - slow
     - 290.4 to 331.9 ps
     - 311.5 ps
     - 297.8 to 330.7 ps (32.9 ps)
     - 69.0 to 110.4 ps
   * - ``core_clk``
     - typical
     - 224.6 to 257.3 ps
     - 241.5 ps
     - 228.7 to 255.3 ps (26.6 ps)
     - 52.5 to 85.9 ps
   * - ``core_clk``
     - fast
     - 186.9 to 217.0 ps
     - 203.0 ps
     - 190.1 to 213.5 ps (23.4 ps)
     - 42.7 to 72.2 ps
   * - ``hclk``
     - slow
     - 198.0 to 204.0 ps
     - 201.1 ps
     - 198.0 to 202.6 ps (4.6 ps)
     -
   * - ``hclk``
     - typical
     - 153.5 to 159.3 ps
     - 155.7 ps
     - 154.8 to 156.9 ps (2.2 ps)
     -
   * - ``hclk``
     - fast
     - 126.8 to 133.2 ps
     - 129.3 ps
     - 128.1 to 130.5 ps (2.4 ps)
     -

All 273 port registers of ``core_clk`` lie within 19.1 ps (slow), 13.8 ps
(typical) and 12.9 ps (fast) of the mean, and all 133 of ``hclk`` within
3.1, 1.2 and 1.2 ps. The clock slew at the registers' pins is at most
34.9 ps at the typical corner.

Hold margin
-----------

Hold inside the block is repaired to 5 ps beyond the 10 ps uncertainty, and
on paths from and to the ports to 10 ps. The block closes hold at +4.4 ps at
the fast corner and +17.0 ps at the slow corner in both modes, the same at
both grades, since hold does not depend on the period (sign-off of the
release 2.1 layout, run 53). Flat timing of the SoC reads the
block's internal paths as the block does: whatever your clock does ahead of
the block's clock pins (its slew, its source latency and their variation) is
common to both ends of every internal path, and reconvergence pessimism
removal takes it out again. A weaker driver on the clock ports moved the
registers' clock by 19 ps and no internal hold slack by 0.01 ps
(``runs/run_016_hold.rst``). The 5 ps cover the block's own flow against
sign-off, which reads some paths between clock gates up to 4 ps worse.

On your own paths into the block, timed through the model with a driver,
hold reads up to 9.4 ps better than the block's own timing of the same path
with that driver (the table above, release 2.1), and on paths from its
outputs up to 3.0 ps better. Keep at least 10 ps of hold slack at the block's
inputs and 5 ps at your registers that its outputs reach, at every corner, or time those
paths flat with ``ilr.v`` and the corner's SPEF before sign-off. Inside its
own port paths the block keeps 10 ps, more than the largest of these.

Power
-----

The block's power and its own static drop, on the workload at each grade's
period, are these (sign-off of the release 2.1 layout, run 53, checks
``power`` and ``ir``; ``signoff run signoff/ilr2.toml -D grade=GRADE --only
power,ir --out build/signoff-power`` gives them again):

.. list-table::
   :header-rows: 1

   * - Grade
     - Power on the workload
     - VDD drop
     - VSS drop
   * - Base, 841.75 ps
     - 57.17 mW
     - 0.95% (6.7 mV)
     - 0.99% (7.0 mV)
   * - Fast, 769.23 ps
     - 58.64 mW
     - 1.04% (7.3 mV)
     - 1.05% (7.3 mV)

Release 2.0 drew 56.76 mW and 58.20 mW, with drops of 1.12% and 1.22% on
VSS, and release 1.5 87.21 mW and 91.52 mW, with 1.58% and 1.64%. All of these are estimates. They rest on the specification's 4 mW for
each bank, which is its estimate at 1.188 GHz, and on the memory's Liberty
view, which charges 1.345 pJ on every edge of the bank's clock. The banks'
share of the power on the workload is 44.19 mW at the base grade and
44.46 mW at the fast grade, of which 40 mW is the fixed estimate. They
assume that the supply enters only at bump sites over the M9 straps, each
rail's sites on a 40 um lattice offset from the other rail's by half a
pitch, with a pad at least 16 um long over each site (see :doc:`spec`,
Power grid, and the sources in ``signoff/ilr.common.toml``).

If the banks draw more than that estimate, the drop grows with them. A
static drop is linear in the currents, so at the fast grade the block's
whole current could grow by a factor of 3 / 1.05 = 2.9 before its own drop
reached 3% on VSS. This is an estimate on an estimate: the banks' power at
1.30 GHz must come from the memory's own data, and your share of the limit
below shrinks with it.

The drop limit of 3% per rail holds for the sum of the levels, from the
package to the block's cells. At the fast grade the SoC's bumps, pads and
any grid above the block may therefore take at most 1.96% of the supply on
VDD and 1.95% on VSS, 13.7 mV and 13.7 mV at the typical 0.7 V; at the base
grade 2.05% and 2.01% (14.3 mV and 14.0 mV).

Bank clock gates
----------------

From release 2.0 on, each bank's macro clock passes a clock gate
(``u_linebuf.u_bank_N.u_gate_ram.u_cell``, an ``ICGx1_ASAP7_75t_L``) whose
enable is the bank's registered chip enable, so that the macro sees an edge
only in a cycle in which it reads or writes. The gate stands at the head of
the bank's chain of clock buffers, at the tree net that feeds the chain, so
the chain is still while the bank is idle. For the SoC this means:

- Nothing changes at the ports. A bank's read word holds between its
  reads, as it did.
- In the scan shift mode ``scan_en`` opens every gate, so every bank is
  clocked in every shift cycle, as in release 1.5, and takes whatever the
  chains shift through its controls. The banks' contents are lost in scan
  test, as before.
- The banks lead the registers' mean by 42.7 to 72.2 ps at the fast corner
  (release 1.5: 48.6 to 61.6 ps), above the specification's 32 ps. The
  lead is inside the block; balance your tree to the registers (Clocks).
- The ten gates' enables have at least 181.8 ps of setup at the slow corner
  at the fast grade and 182.7 ps of hold at the fast corner. They are
  inside the block and need no constraint of yours.
- The saving rests on the memory's Liberty view. If the memory that the
  SoC uses spends less energy on an edge while not enabled, the gates save
  less than the figures above say, by an amount that only that memory's
  data can give.

Placement in the SoC
--------------------

The base-layer stream and credits leave on the west edge, so place the block
with its west edge toward the base cores. Both enhancement ports are on the
east edge, ``el0_`` in the north half and ``el1_`` in the south half. AHB-Lite,
both clocks, both resets and the scan ports are on the south edge. The block
routes signals on M1 to M7; M8 and M9 hold its power mesh, which you feed from
bump sites over the M9 straps (see :doc:`spec`, Power grid). ``pin_order.cfg``
gives the order of the pins along each edge.

Timing budgets
--------------

The block meets its internal timing with these budgets at its ports, counted
from the mean clock arrival at its registers. Keep the SoC's side within
the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay inside the block
   * - ``bl_*``
     - ``core_clk``
     - 420 ps
   * - ``el0_*``, ``el1_*``
     - ``core_clk``
     - 340 ps
   * - ``h*``
     - ``hclk``
     - 1.5 ns
   * - ``core_rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 40% of the period: 336.7 ps in the base grade, 307.7 ps in the fast
       grade
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 40% of the period (1,346.8 ps)

In the scan shift mode both clocks run at 10 ns and every port has a budget
of 4 ns, 40% of the period.

The budgets in picoseconds are the same in both grades. The two clocks are
asynchronous. Every path between them inside the block is bounded to one
core period of the grade (841.75 or 769.23 ps), with no hold check; in the
scan shift mode the bound stays at 841.75 ps.

Bring-up sequence
-----------------

#. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and
   ``hresetn`` low for at least 2 ``hclk`` cycles, in either order.
#. Count the 21 luma and 9 chroma credit pulses in the base cores.
#. Write CTRL, BASE_SIZE, SCALE and OFFSET, then COMMIT with bit 0 set.
#. Start the base stream with a picture-start beat. It takes the
   configuration; COMMIT_BUSY falls a few ``hclk`` cycles later.
#. Let the enhancement cores present requests in band order, with
   ``elN_req_last`` on each core's last request of the picture.
#. For the next picture, commit its configuration once COMMIT_BUSY reads 0 and
   before its picture-start beat.

A disabled core (EL0_EN or EL1_EN 0) takes part in no picture, so the other
core can run alone.

Zero answers
------------

From release 1.3 on, a request that crosses a band edge and whose window
reaches a row that the base cannot deliver while its core holds the band is
answered with a zero block instead of waiting for ever (:doc:`interface`,
Requests and output). For the SoC this changes the following:

- The enhancement core receives exactly the beats of a normal block of the
  request's size, ``elN_tlast`` on the last, with every sample 0. It must not
  use them as prediction. The block's latency from the accept is unchanged.
- ERR_BAND is set, as for every crossing request, and from release 1.5 on
  ERR_ZERO with it (STATUS[12] below). On release 1.3 and 1.4 STATUS does
  not tell a zero answer from a crossing request that was served, so
  software there must treat any ERR_BAND as a possibly zero block of the
  core that sent it.
- The core's later requests, the other core, the row releases and the credits
  go on. A faulty enhancement core or firmware can no longer stop the base
  stream with such a request. Only a core reset recovered from it before.
- The rule assumes the usual base order of two luma rows, then one Cb and one
  Cr row. A crossing request whose rows are all written, for example behind
  a base core that runs one plane ahead within its credits, may be served in
  full (ERR_BAND alone) or answered with zeros (ERR_ZERO), and which of the
  two it gets is free.
- Legal requests (within one band, in band order) are served exactly as in
  release 1.2.

Spare cells
-----------

From release 1.4 on, the layout holds 43 groups of spare cells in its free
space, tied off, for later metal-only fixes (:doc:`spares`). Releases 2.0 and 2.1
place the same groups on their own routed layouts, all free, and every scan
enable branch that drives flops keeps two of its 24 loads free, so that a
fix can join a group's two flops to the branch nearest them without a
split. They change nothing at the ports. Each group has the same 22 cells
and 3 ties:

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Masters
   * - 2 registers
     - ``SDFHx1_ASAP7_75t_L``
   * - 7 terms
     - ``AND2x2``, ``OR2x2``, ``NAND2x1`` and ``NOR2x1`` (2, 1, 2 and 2)
   * - 4 mux and enable cells
     - ``AO22x1`` (2), ``AO21x1``, ``OAI22x1``
   * - 5 compare and count cells
     - ``XNOR2x2`` (2), ``XOR2x2``, ``AND4x1``, ``FAx1``
   * - 4 inverters and buffers
     - ``INVx2`` (2), ``INVx4``, ``BUFx4``
   * - 3 ties
     - ``TIELOx1``

Every master is LVT (``_ASAP7_75t_L``). The spares take 131.7 um2 and add
1.3 uW of leakage at the typical corner (sign-off's leakage rose from 1.4339
to 1.4353 mW, run 36), which does not move the drop. The groups are ``band0`` to
``band11`` in the middle band, ``channel0`` to ``channel7`` in the channels
between facing banks, ``open0`` to ``open3`` in the rows east of each bank
row, ``lane<N>_0`` to ``lane<N>_2`` in lane N's slice, ``strip0`` to
``strip4`` along the east strip and ``corner0`` and ``corner1`` in the
south-east corner. Each cell is ``spare_<group>_<cell>_<index>``
(``spare_band3_sdfhx1_0``), and the ties drive ``spare_<group>_tie_<index>``.
``make check-spares`` lists every group with its place.

The netlist ``ilr.v`` holds the spares. In your flat timing and checks, the
free spare registers (86 in release 1.4, 83 in release 1.5, 86 in releases
2.0 and 2.1) have their
clock, data, scan input and scan enable tied low and their outputs open:
they are registers with no clock that start and end no path, and the free
spare gates (860, then 850, and 860 in releases 2.0 and 2.1) drive nothing. They are on no scan chain and
behind no clock gate. The 16 chains are those of release 1.3 in release 1.4,
and release 1.5 adds its three registers to chains 6 and 15.

A metal-only fix may take spare inputs off their ties and join spare outputs
to nets, with route shapes on M1 to M7 and vias V1 to V6, keeping every cell,
fill included, where it stands (:doc:`spares`, How a fix uses the spares).
The router reaches every pin from M1, so such a fix can need M1 re-cut with
the other routing masks, and wafers held before M1 can take any fix. Release
1.5's fix leaves the M1 mask unchanged (its M1 shapes are via landings inside
the cells' pins) and re-cuts V1 to V6 and M2 to M7. It needs
no change at the SoC's side unless it changes the ports' timing, and it comes
with new views.

STATUS[12]
----------

Release 1.5 adds ERR_ZERO to STATUS (:doc:`interface`, Registers). It is set
with ERR_BAND when a crossing request is answered with a zero block, cleared
by CLEAR_ERRORS like the other error bits, and 0 at reset. A crossing
request that is served in full sets ERR_BAND alone. Each error bit passes its
own synchronizer, so the two bits of one zero answer can reach STATUS one
``hclk`` cycle apart: if you read ERR_BAND without ERR_ZERO, read STATUS again
three ``hclk`` cycles later before you treat the block as served or write
CLEAR_ERRORS. ID is unchanged, since it has no revision field; on release
1.4 parts STATUS[12] reads 0. No other register bit and no port changes.

From release 2.0 on ERR_ZERO is part of the RTL and built from the synthesized
logic; the spares below are those that release 1.5's fix used.

The fix used 13 spares of three groups, all in the middle band and the open
rows east of the south bank row:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - For
   * - ``band4``
     - ``SDFHx1``, ``OAI22x1``, ``AO21x1``, ``AND2x2``, ``INVx2``, ``BUFx4``
     - ``err_flags[4]`` with its set, keep and reset terms, and a scan enable
       buffer
   * - ``band5``
     - ``SDFHx1``, ``INVx2``, ``BUFx4``
     - the synchronizer's first stage ``u_cdc.u_sync_status.meta_q[6]``
   * - ``open3``
     - ``SDFHx1``, ``NOR2x1``, ``OR2x2``, ``BUFx4``
     - the second stage ``sync_q[6]`` and the STATUS read term into
       ``u_ahb.hrdata_q[12]``

The fix's gates carry names ``metal_*``, and its registers the names that
synthesis gives the 1.5 RTL. 1,062 spares are left, 933 cells (83 flops)
and the 129 ties, and every register still lies within 33.5 um of a free
spare flop and 29.8 um of a free spare gate (``make check-spares``). The
three new registers are on the scan chains: chain 6 is now 547 flops long
and chain 15 236 (8,440 flops in all); the other chains are unchanged. Three
clock leaves gain a register (core leaf 79, ``hclk`` leaves 3 and 6), and the
views of release 1.5 are written again from its database.

The masks to re-cut for release 1.5 are those that ``make metal-masks``
lists (:doc:`release`, Release 1.5).
