Equivalence of the placed netlist
=================================

The equivalence check proves the netlist of the last layout stage against the
RTL, with ``scan_en`` held at 0 and the scan outputs removed from both
designs. Its first form compared registers one to one from any start state.
That stopped without a verdict, with most registers of the reference left
without a partner, and with the registers left free the checker found no
relation between them from an arbitrary start.

The job now starts both designs from the two resets held together, and lets a
value that the RTL leaves unknown (an index past the end of an array, which
the reference lists among its findings) take any value in the netlist. It then
proves the placed netlist, with its scan chains, repair buffers and rebuilt
logic, in about 10 seconds.

.. list-table::
   :header-rows: 1

   * - Job
     - Netlist
     - Result
     - Time
   * - Registers paired from any state
     - synthesis
     - no verdict, 16,000 registers unpaired
     - 25 s
   * - Registers free, from any state
     - placement
     - no verdict
     - 590 s
   * - Registers free, from the resets
     - placement
     - equal
     - 10 s

Glitches on clocks and resets, the crossings between the clocks, and states
that the resets do not reach are not checked by this job. The crossings are
judged by sign-off, and the reset behaviour by the testbench.
