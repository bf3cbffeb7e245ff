Run 6: pin ends against the strap vias
======================================

The first detailed route ended with 19 violations, all end-of-line keep-outs
on M4 at the west edge, where the base-layer pins end 0.4 um inside the die:

.. code-block:: text

   Violations left: 19 Lef58EolKeepOut on M4.
     3 at ( 0.40 102.58 ) - ( 0.44 102.61 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Lef58EolKeepOut
           srcs: net:bl_tdata[16] net:VSS

The first pair of M5 straps started 0.3 um from the west edge, so the via
stacks from the M2 rails up to those straps stood right at the pin ends.
The straps now start half a pitch (2.7 um) in from the edge, which clears
both edges' pins. The outline, the M8 and M9 mesh and the bump sites are as
they were.

.. list-table::
   :header-rows: 1

   * - M5 strap offset
     - Router violations
     - Antenna violations
   * - 0.3 um
     - 19
     - 0
   * - 2.7 um
     - 0
     - 0

The new grid moved global placement too, and detailed placement met the core
clock with 57.8 ps to spare instead of 14.5 ps, with 45,336 standard cells.
