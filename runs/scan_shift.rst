Scan shift through the final netlist
====================================

``make scan-shift`` traces the 16 chains from ``scan_in`` to ``scan_out``
in the final DEF, then simulates the final netlist in four states with
``scan_en`` high and both clocks at the shift period. A random bit enters
every chain at each falling edge, and each bit must leave its chain, once
inverted per flop, as many cycles later as the chain has flops. The cells
are modelled by their Liberty functions, read by Yosys, the clock gate by
the bench's own model, and the banks, which lie on no chain, by a stand-in
that drives its read port low.

On the layout of run 8 every chain shifted without an error, in 14 seconds:

.. code-block:: text

   scan shift: 16 chains, the longest of 546 flops, 674 cycles
   scan shift: chain 0, 546 flops, 128 bits compared, 0 errors
   scan shift: chain 15, 234 flops, 440 bits compared, 0 errors
   16 passed, 0 failed

``make test-scan-shift`` ties the first scan input of a copy of the netlist
low. The test then failed on the chain that it cut, as it must:

.. code-block:: text

   scan shift: chain 3, cycle 547: scan_out is 1, expected 0
   scan shift: chain 3, 546 flops, 128 bits compared, 70 errors
   15 passed, 1 failed

The test checks the chains' wiring and order only. Capture, the clock gates'
enables in functional mode and timing are left to sign-off.
