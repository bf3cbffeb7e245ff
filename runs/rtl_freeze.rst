RTL freeze
==========

The RTL is frozen at commit 904bf1c (the last change to ``rtl/`` and
``design.json`` before the first whole sign-off run). From here on an RTL
change needs a reason from a report, a review or a failing test.

The first whole sign-off run on the routed design called for no RTL change:
setup and hold were met in both modes at every corner, the netlist matched
the RTL, and the structure check's misses are the constant and unread bits
that the specification itself fixes (see the first sign-off record).

Outline
-------

The outline comes from 54% starting utilization of the netlist at freeze,
standard cells and macros over the core, at 1.3:1, long west to east:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cell area after the scan swap
     - 6,231.4 um\ :sup:`2`
   * - Ten ``fakeram7_256x256`` (33.25 x 84 um)
     - 27,930.0 um\ :sup:`2`
   * - Core area, (cells + macros) / 0.54
     - 63,186 um\ :sup:`2`
   * - Die and core
     - 286.794 x 220.320 um (ratio 1.30)

These numbers are now fixed in the floorplan settings and no longer follow
the netlist.

Clock gating after freeze
-------------------------

The specification asks for clock gating throughout, and the closure review
asked for it in its item 4, because the request intakes, the row tracker and
the scheduler had no clock gate at all. Commit 3289eac gates every group of
eight or more registers there that loads under an enable or carries data
only while a valid bit is set, and the remaining such groups of the position
generator, the packer, the output register and the AHB read data. Each gate
opens in every cycle in which its registers can load, so the ports see the
same cycles. The groups left ungated, and why, are in the specification
(Clocks, resets and modes, Clock gating).

Synthesis of the frozen RTL and of the gated RTL, both with four threads (the
synthesis tool's own summary lines are quoted in tools/logs/synthesis_rtl_freeze.txt):

.. code-block:: text

   before  36500 cells, 8424 of them registers, area 33136.2; the clock of 842 ps is met with 3 ps to spare
   after   36134 cells, 8424 of them registers, area 33090.2; the clock of 842 ps is met with 9 ps to spare

.. list-table::
   :header-rows: 1

   * - Quantity
     - Frozen RTL
     - Gated RTL
   * - Registers behind a clock gate (synthesis netlist)
     - 6,267 of 8,424 (74.4%)
     - 7,756 of 8,424 (92.1%)
   * - Clock gates
     - 115
     - 150
   * - Cells after synthesis
     - 36,500
     - 36,134
   * - Area after synthesis
     - 33,136.2 um\ :sup:`2`
     - 33,090.2 um\ :sup:`2`
   * - Worst slack by ideal clocks, before repair
     - -124.4 ps
     - -137.2 ps (a lane's vertical sum, not a gated path)

The area falls because a gated register needs no hold multiplexer, so the
netlist should still fit the outline fixed above. The latest new enable on
``core_clk`` reaches its gate at 612 ps in synthesis's report of the gate
enables (ideal clocks, before buffering), earlier than the line buffer's
write gate of the frozen RTL at 672 ps. The two enables that would have
arrived later, given in the specification, were left off.

The top-level testbench (all eleven runs, the random starts and the
four-state run) and the design and bench parts of sign-off pass with
latency 21 and block time 96. Every bench run was also repeated with the
frozen RTL beside the gated RTL on the same inputs, comparing every output
port at every edge, with no difference. The unit bench of the control units
ties the new ``scan_en`` inputs of the three units low and passes.

The layout was then rebuilt from this RTL (run 12). The final netlist has
the same share, 7,756 of 8,424 registers behind 150 gates (``make
check-routed``), the placed netlist is proved equal to the RTL, and the
whole sign-off passes with setup +46.6 ps at SS and hold +11.1 ps at FF, so
every new enable meets its gate's setup. Power on the workload fell from
88.9 mW (run 8) to 86.7 mW, of which 73.6 mW is the banks' estimate in
both, so the logic's share fell from 15.3 to 13.0 mW. Run 12 also carries
the flow changes of runs 10 and 11, which took about 9,000 buffers out, so
how much of the drop the gates alone give was not measured.
