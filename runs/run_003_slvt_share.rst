Run 3: SLVT share after placement
=================================

The first placement of the full RTL met the core clock with 55.5 ps to spare
at the slow corner, with 5% on-chip variation, 25 ps of uncertainty, the scan
flops and the clock gates in. It failed the SLVT check:

.. code-block:: text

   check_slvt: 13755 of 45312 cells are SLVT (30.4%, limit 28%)

Synthesis had left 6.1% of the cells in SLVT. Timing repair after placement
took SLVT wherever it sped a path up, including the port buffers and the
repair buffers, and pushed the share past the specification's limit.

Barring SLVT from repair (run 2) kept the share at 0.2%, because repair also
resized synthesis' own SLVT cells into LVT, and it cost about 50 ps of slack
at placement and 375 ps at global placement. That spends none of the budget that
the specification allows, so it was not kept.

The detailed placement stage now repairs in both flavours, then hands the
SLVT cells with the most slack at their outputs back to their LVT twins until
the share is down to 25%, never one with under 40 ps of slack, and repairs
again by size and buffering alone. The stage stops if the share ends above
28%.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - Worst setup slack
     - SLVT share
     - Standard cells
   * - 1
     - LVT and SLVT
     - 55.5 ps
     - 30.4%
     - 45,312
   * - 2
     - LVT only
     - 5.1 ps
     - 0.2%
     - 47,917
   * - 3
     - LVT and SLVT, then back to LVT by slack
     - 14.5 ps
     - 24.9%
     - 43,604

The worst setup paths of run 3 start at the scheduler's walk register and end
in the position generator's product registers (``u_posgen.ref_q``,
``u_posgen.column_pos``), where the product ends in a carry chain of majority
gates, and in lane 2's vertical tree (``u_lane_2.st18_chroma`` to
``st19_vsum``), where the chroma select fans out to every Booth row.

Hold is not repaired before the clock tree. The worst hold figure, -8.2 ps,
is at the address and write data pins of the banks, which need 50 ps of hold;
the clock tree stage has to clock the banks early, as the specification says.
The runs ended at detailed placement. A trial global route of run 3, outside
the flow, left no overflow after seven rounds, with M6 the fullest layer at 20%
of its tracks, and read 7.5 ps of setup slack on its wires. No detailed route
or DRC count exists yet.
