Run 8: whole sign-off passes
============================

The flow at commit 9b3566b rebuilt the layout with the via stacks of eight
rows and the bumps fed over their pads, and the whole sign-off run, in both
modes at every corner, passed in 10.5 minutes. It was run with ``--record``,
which wrote ``runs/signoff.csv``, so the record check had nothing to compare
yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 56016 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Worst setup slack (func, SS)
     - 66.9 ps
     - 82.1 ps
   * - Worst hold slack (FF)
     - 11.1 ps
     - 10.5 ps
   * - Drop on VDD, VSS
     - 3.19%, 2.04%
     - 1.26%, 1.58%
   * - DRC markers judged
     - 373
     - 0
   * - Port registers from the mean (func, SS, ``core_clk``)
     -
     - 17.3 ps of 42.1 ps
   * - Clock slew (TT)
     -
     - 36.2 ps of 60 ps
   * - Power
     - 89.2 mW
     - 88.9 mW

``make signoff`` then ran the command again on the same layout, followed by
the checks on the routed design and the scan shift, and everything passed,
the record check included:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ilr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: pass
   check_slices: pass
   check_slvt: pass
   16 passed, 0 failed

A fresh clone of the repository rebuilt the same final DEF, byte for byte,
from synthesis to GDS in 7 minutes on 8 threads.

The flow's own figures on the same layout, from extracted wires, were 31.9 ps
of setup slack at the slow corner and 5.3 ps of hold slack at the fast one,
with 57,191 standard cells, 23.2% of them SLVT. The bank clocks led the
registers' mean by 47.7 to 65.3 ps at the fast corner after the tree.

The drop figures rest on the estimate of 4 mW for each bank and on a pad of
16 um over each bump, and the slack on paths through the banks rests on
their typical-only timing view, so these are estimates. The DRC deck judged
a sample of 134 windows. The routing check, the slice, SLVT, layer, pin and
outline checks on the final DEF and the scan shift through all 16 chains
passed on the same layout.
