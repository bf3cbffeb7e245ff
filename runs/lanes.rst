Lane count from the first synthesis
===================================

The first synthesis of the full RTL (commit c0afa98, flow run 1) gave
36,490 cells and 8,424 registers before scan at ``LANES`` = 4. After the
scan swap, placement and repair, run 3 placed 43,604 standard cells, plus
6,134 tap cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells after synthesis
   * - ``u_aligner``
     - 6,464
   * - ``u_lane_0`` to ``u_lane_3``
     - 2,684 to 2,706 each
   * - ``u_rowtrack``
     - 3,227
   * - ``u_posgen``
     - 3,198
   * - ``u_out_0``, ``u_out_1``
     - 2,243 and 2,273
   * - ``u_packer``
     - 2,205
   * - ``u_linebuf``
     - 1,231
   * - ``u_req_0``, ``u_req_1``
     - 1,112 and 1,121
   * - ``u_sched``
     - 872
   * - ``u_ahb``, ``u_cdc``, ``u_rst``
     - 373, 312 and 15
   * - Top level
     - 1,066

A lane is about 2,700 cells, against the plan's estimate of about 8,000. The
coefficients are constants of the phase, so each tap's Booth digits come from
a small table and most partial-product rows have only two or three possible
values. The lanes therefore take about 11,000 cells instead of 32,000.

Taking one lane's placed cells away gives about 41,200 cells for three
lanes (an estimate by subtraction, not a run); four lanes give 43,600. Four lanes is nearest the 50,000 cells of the plan, and it keeps the
16x16 luma block at 96 cycles (three lanes would take 144). ``LANES`` stays
at 4. The block lands about 13% under the plan's size because the lanes are
smaller than estimated; no logic was added to reach a size.
