Run 5: port budgets in the stages after the tree
================================================

The first global route read the constraints afresh, as every stage does, but
without ``clock_tree_built`` set. The port budgets then counted from an ideal
clock edge at 0 ps instead of the registers' mean arrival, about 330 ps later
at the slow corner, so every output lost the insertion delay and every input
gained it on the hold side:

.. code-block:: text

   Startpoint: u_rowtrack.credit_chroma$_DFF_P_
   Endpoint: bl_credit_chroma (output port clocked by core_clk)
                         841.8  841.8   clock core_clk (rise edge)
                           0.0  841.8   clock network delay (propagated)
                        -423.5  393.2   output external delay
                               -242.4   slack (VIOLATED)

Repair then added 5,122 hold buffers on input paths that sign-off, which
times the ports from the mean, would never have asked for. Every stage after
the tree now sets ``clock_tree_built`` before it opens its checkpoint, so that
the constraints take a reference pin at the mean arrival, as the clock tree
stage does when it reads them again.

.. list-table::
   :header-rows: 1

   * - Global route
     - Worst setup slack
     - Worst hold slack
     - Standard cells
   * - Ports from an ideal edge
     - -221.7 ps
     - 0.9 ps
     - 61,654
   * - Ports from the mean arrival
     - 23.7 ps
     - 5.1 ps
     - 58,231
