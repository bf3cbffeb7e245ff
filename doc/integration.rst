Integration notes
=================

The resampler is delivered as one flat hard macro, ``ilr``, for the decoder
SoC's top level. This page lists what you need to place, connect, constrain
and bring it up. Port meanings and register fields are in :doc:`interface`.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Source
   * - GDS, LEF abstract, Liberty (slow, typical, fast), netlist, SPEF
     - Built by ``make views`` from the final database into
       ``build/flow/views/``, as the next section describes
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Pin order
     - ``flow/pin_order.cfg``: the order of the pins along each edge
   * - Slice script
     - ``flow/slices.tcl``: the bit-slice placement of the aligner's and the
       lanes' pipeline registers, with ``scripts/check_slices.py``

Views
-----

``make views`` writes the views of the signed-off layout and then runs
``scripts/check_views.py`` on them. Nothing that feeds the final DEF or GDS is
run again.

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
   * - ``ilr_slow.lib``, ``ilr_typical.lib``, ``ilr_fast.lib``
     - Timing model of the block at SS, TT and FF, one cell ``ilr``
   * - ``ilr_slow.spef``, ``ilr_typical.spef``, ``ilr_fast.spef``
     - Extraction of the routed wires that each model was timed on
   * - ``ilr.v``
     - The final netlist, without fill, decap and tap cells
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints of the functional and the scan shift mode

Each model is written in a session that has only that corner's libraries
loaded, because with several corners loaded every model would take the slow
clock-to-output. The session reads the functional constraints without their
``set_driving_cell`` line, so that no arc of the model includes a driver
that the top's own constraints will add again. The constraints keep the
block's on-chip variation derates. The kit's extraction rules hold one
process corner, so the three SPEF files carry the same parasitics to rounding.

Inputs that the block ignores (the top six bits of each ``bl_tdata`` sample,
``haddr[1:0]``, ``htrans[0]``), the constant top bits of each ``el0_tdata``
and ``el1_tdata`` sample, and ``scan_en``, which the functional mode holds at
0, have no timing arc. Every other port has one.

Note that metal of the power grid reaches up to 23 nm past the north and
south edges of the die (the ends of the M9 straps and of some M3 to M5
shapes). Leave that much room to a neighbouring block.

The check compares the abstract's size with the die of the final DEF, and
requires every port of the netlist to be a pin of the abstract and of each
model with the same direction. It requires a clocked arc on every port except
those listed above, and a clock-to-output at every output that falls from
slow to typical to fast. ``make test-checks`` runs it on a set of bad views,
on which it must fail.

Placement in the SoC
--------------------

The base-layer stream and credits leave on the west edge, so place the block
with its west edge toward the base cores. Both enhancement ports are on the
east edge, ``el0_`` in the north half and ``el1_`` in the south half. AHB-Lite,
both clocks, both resets and the scan ports are on the south edge. The block
routes signals on M1 to M7; M8 and M9 hold its power mesh, which you feed from
bump sites over the M9 straps (see :doc:`spec`, Power grid).

Timing budgets
--------------

The block meets its internal timing with these budgets at its ports, counted
from the mean clock arrival at its port registers. Keep the SoC's side within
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
   * - ``core_rst_n``, ``scan_*``
     - ``core_clk``
     - 40% of the period

The two clocks are asynchronous; every path between them inside the block is
bounded to one core period.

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
