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
     - Built by ``make views`` from the routed database. The back end past
       detailed placement is not built yet, so these views do not exist yet.
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Pin order
     - ``flow/pin_order.cfg``: the order of the pins along each edge
   * - Slice script
     - ``flow/slices.tcl``: the bit-slice placement of the aligner's and the
       lanes' pipeline registers, with ``scripts/check_slices.py``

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
