Integration notes
=================

The resampler is delivered as one flat hard macro, ``ilr``, for the decoder
SoC's top level. This page lists what you need to place, connect, constrain
and bring it up. Port meanings and register fields are in :doc:`interface`.

Every figure below is from the routed layout of release 1.1 (commit
``dd3c3e7``, release runs 21 and 22) and names the command that gives it
again. The figures of the hand-off constraints and timing models are from
``make views`` in release run 22. ``make views``
rebuilds the hand-off and prints the figures of the views, and the final
stage prints the clock report into ``build/flow/logs/12_final.log``.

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
     - The signed-off GDS, a copy of ``build/flow/final.gds``. The line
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
   * - ``ilr_slow.lib``, ``ilr_typical.lib``, ``ilr_fast.lib``
     - Timing model of the block in the functional mode at SS, TT and FF,
       one cell ``ilr``
   * - ``ilr_shift_slow.lib``, ``ilr_shift_typical.lib``,
       ``ilr_shift_fast.lib``
     - Timing model of the block in the scan shift mode at SS, TT and FF,
       one cell ``ilr``
   * - ``ilr_slow.spef``, ``ilr_typical.spef``, ``ilr_fast.spef``
     - Extraction of the routed wires at each corner
   * - ``ilr_func_slow.sdc`` to ``ilr_shift_fast.sdc``
     - Constraints of the functional and the scan shift mode, one file for
       each mode and corner
   * - ``pin_order.cfg``
     - The order of the pins along each edge, a copy of
       ``flow/pin_order.cfg``
   * - ``slices.tcl``
     - The bit-slice placement of the aligner's and the lanes' pipeline
       registers, a copy of ``flow/slices.tcl``, against which
       ``scripts/check_slices.py`` checks a layout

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
the same in both modes, so each corner has its own files. ``make views``
prints the picks:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Corner
     - ``core_clk`` budgets count from
     - ``hclk`` budgets count from
   * - slow
     - ``u_out_0.g_entry[21].value[3]$_DFF_P_/CLK``
     - ``u_ahb.width_q[5]$_SDFFE_PP0P_/CLK``
   * - typical
     - ``u_posgen.column_q[2]$_DFF_P_/CLK``
     - ``u_ahb.height_q[2]$_SDFFE_PP0P_/CLK``
   * - fast
     - ``u_out_0.g_entry[29].value[17]$_DFF_P_/CLK``
     - ``u_cdc.shadow_cfg[3]$_DFF_P_/CLK``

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
within 0.001 ps. All 1,632 slacks of each mode and corner were equal, the
largest difference 0.000 ps (``make check-views``, lines ``check_views: MODE
CORNER: ... port slacks``).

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
more than twice the largest difference (0.72 ps), which comes from reading
the tables between their points. The largest difference of any arc of each
model was this (lines ``check_views: MODE CORNER model, largest
difference``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - Functional
     - 0.72 ps
     - 0.41 ps
     - 0.41 ps
   * - Scan shift
     - 0.72 ps
     - 0.41 ps
     - 0.41 ps

By arc, as model slack less the block's own slack (a positive figure means
the model is optimistic), the largest differences were these in both modes
(lines ``check_views: MODE CORNER model: ARC``):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - Setup
     - +0.40 ps
     - +0.39 ps
     - +0.32 ps
   * - Hold
     - +0.40 ps
     - +0.32 ps
     - -0.30 ps
   * - Clock-to-output, late
     - -0.72 ps
     - +0.41 ps
     - +0.41 ps
   * - Clock-to-output, early
     - +0.67 ps
     - +0.38 ps
     - -0.35 ps

The check times the same paths again with the hand-off constraints' driving
cell (``BUFx4_ASAP7_75t_L``) on every input and clock. Your delay
calculation then sees each block input as a lumped capacitance rather than
the routed net, and the driver's delay into it differs from a flat session.
That difference is no fault of the model and is not limited, but you should
allow for it. It is the same in both modes (lines ``check_views: MODE CORNER
model with the driving cell``):

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - Setup
     - -5.40 ps
     - -5.24 ps
     - -4.28 ps
   * - Hold
     - +8.89 ps
     - +7.40 ps
     - +5.75 ps
   * - Clock-to-output, late
     - -2.66 ps
     - -2.88 ps
     - -2.60 ps
   * - Clock-to-output, early
     - +5.10 ps
     - +4.24 ps
     - +3.63 ps

The largest setup and hold figures are at ``scan_in[6]`` falling, whose net
runs from the south edge to the first flop of its chain: the chains are
ordered by clock leaf, so a chain can begin well inside the die. The largest
early clock-to-output figures are on AHB ports (``hresp``, ``hrdata``),
whose 1.5 ns budgets leave far more slack than that.

Clocks
------

Clock both ``core_clk`` and ``hclk`` from your tree at the block's pins. The
port budgets count from the mean insertion of each clock at the block's
registers, so balance your tree so that your registers on paths to and from
the block see the clock about that much later than the block's pin does. The
bank clocks lead the block's registers by design. Balance to the registers,
not to the banks, whose lead the models' insertion leaves out.

The figures below are the final stage's clock report of release run 21
(``grep '^clock' build/flow/logs/12_final.log``) and, for the port
registers' spread, ``make views`` (lines ``views CORNER: CLOCK port
registers``). Insertion counts midway between each register's early and late
arrival. The port registers are those that a port reaches through logic
alone.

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
     - 287.8 to 333.2 ps
     - 312.9 ps
     - 291.3 to 331.5 ps (40.2 ps)
     - 80.5 to 106.2 ps
   * - ``core_clk``
     - typical
     - 222.8 to 259.3 ps
     - 243.4 ps
     - 229.5 to 258.0 ps (28.5 ps)
     - 62.0 to 79.5 ps
   * - ``core_clk``
     - fast
     - 184.6 to 218.2 ps
     - 204.0 ps
     - 193.9 to 216.6 ps (22.7 ps)
     - 51.8 to 64.6 ps
   * - ``hclk``
     - slow
     - 166.8 to 170.7 ps
     - 168.5 ps
     - 167.2 to 170.7 ps (3.5 ps)
     -
   * - ``hclk``
     - typical
     - 124.0 to 128.2 ps
     - 125.2 ps
     - 124.1 to 127.1 ps (3.1 ps)
     -
   * - ``hclk``
     - fast
     - 99.4 to 104.9 ps
     - 101.0 ps
     - 99.4 to 103.7 ps (4.3 ps)
     -

All 274 port registers of ``core_clk`` lie within 21.6 ps (slow), 14.6 ps
(typical) and 12.7 ps (fast) of the mean, and all 133 of ``hclk`` within
2.2, 1.9 and 2.8 ps.

Hold margin
-----------

Hold inside the block is repaired to 5 ps beyond the 10 ps uncertainty, and
on paths from and to the ports to 10 ps. The block closes hold at +4.2 ps at
the fast corner and +18.5 ps at the slow corner (sign-off, release run 21). Flat timing of the SoC reads the
block's internal paths as the block does: whatever your clock does ahead of
the block's clock pins (its slew, its source latency and their variation) is
common to both ends of every internal path, and reconvergence pessimism
removal takes it out again. A weaker driver on the clock ports moved the
registers' clock by 19 ps and no internal hold slack by 0.01 ps
(``runs/run_016_hold.rst``). The 5 ps cover the block's own flow against
sign-off, which reads some paths between clock gates up to 4 ps worse.

On your own paths into the block, timed through the model with a driver,
hold reads up to 8.9 ps better than the block's own timing of the same path
with that driver (the table above), and on paths from its outputs up to
5.1 ps better. Keep at least 9 ps of hold slack at the block's inputs and
6 ps at your registers that its outputs reach, at every corner, or time those
paths flat with ``ilr.v`` and the corner's SPEF before sign-off. Inside its
own port paths the block keeps 10 ps, more than the largest of these.

Power
-----

The block's own static drop is 1.26% of the supply on VDD and 1.58% on VSS
(sign-off, release run 21, check ``ir``, whose items ``drop/VDD`` and
``drop/VSS`` the command ``signoff run signoff/ilr.toml --only ir --out
build/signoff-ir`` gives again). Both are estimates that rest on 4 mW for each bank. They assume that the supply enters only at bump
sites over the M9 straps, each rail's sites on a 40 um lattice offset from the
other rail's by half a pitch, with a pad at least 16 um long over each site
(see :doc:`spec`, Power grid, and the sources in ``signoff/ilr.toml``).

The drop limit of 3% per rail holds for the sum of the levels, from the
package to the block's cells. The SoC's bumps, pads and any grid above the
block may therefore take at most 1.74% of the supply on VDD and 1.42% on VSS,
12.2 mV and 9.9 mV at the typical 0.7 V.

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
     - 40% of the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 40% of the period

In the scan shift mode both clocks run at 10 ns and every port has a budget
of 4 ns, 40% of the period.

The two clocks are asynchronous. Every path between them inside the block is
bounded to one core period, with no hold check.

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
