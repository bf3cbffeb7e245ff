Run 12: clock gates throughout, placed, routed and signed off
===============================================================

The request intakes, the row tracker and the scheduler had no clock gate,
and several groups of the position generator, the packer, the output
streams and the AHB slave loaded through multiplexers under an enable. The
RTL change after freeze that gates them is described in
``runs/rtl_freeze.rst``, and the gated groups and the groups left free, with
their reasons, are in the specification under clock gating.

Share of registers behind a clock gate
--------------------------------------

``make check-routed`` now runs ``scripts/check_gating.py`` on the final
netlist, and ``make place`` on the placed one. It traces each flip-flop's
clock pin back through the tree's buffers to a gate or a port, and fails
under a share of 90%, on a netlist that it cannot read, or on a register
whose clock reaches neither. On the final netlist of run 12:

.. code-block:: text

   unit         registers   gated   share  gates
   u_req_0            249     236   94.8%      5
   u_rowtrack         729     348   47.7%      8
   u_sched            254     223   87.8%      5
   u_posgen           457     416   91.0%      7
   u_packer           772     751   97.3%     13
   u_out_0           1335    1311   98.2%     32
   u_ahb              126     120   95.2%      2
   total             8424    7756   92.1%    150
   check_gating: pass

(Lines of other units left out; each lane gates 98.8% and the aligner
99.7%, as before.) The frozen design had 6,267 registers (74.4%) behind 115
gates.

Flow and sign-off
-----------------

The flow ran with the settings of run 11 from synthesis to GDS in 2.5
minutes on 8 threads. The placed netlist was proved equal to the RTL
(``make equiv``: no difference found, exit 0). The whole sign-off passed and
recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 807 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  ir           2 of 2 items passed, 883 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the routed design, the scan shift through all
16 chains and the comparison of the flow's timing with sign-off's passed
(``make check-routed scan-shift correlation``):

.. code-block:: text

   slow setup     worst slack: flow 41.7, sign-off 46.6, gap -4.8; largest gap at one endpoint 32.0
   fast hold      worst slack: flow 11.5, sign-off 11.1, gap 0.4; largest gap at one endpoint 1.1
   correlation: worst slacks within 15 ps of sign-off's

The largest gap at one endpoint, ``u_req_1.startable`` (56.2 ps in the
flow, 88.2 ps at sign-off), lies on a path whose inverter drives twelve
loads with a 104 ps slew; the two extractions and delay calculations part
most on such nets. It is not the worst endpoint of either timer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (frozen RTL, old aim)
     - Run 12
   * - Sign-off setup slack, SS
     - 82.1 ps
     - 46.6 ps
   * - Sign-off hold slack, FF
     - 10.5 ps
     - 11.1 ps
   * - Cells after synthesis
     - 36,490
     - 36,124
   * - Placed cells (sign-off count)
     - 57,359
     - 49,287
   * - SLVT share
     - 23.2%
     - 14.2%
   * - Power on the workload (estimate)
     - 88.9 mW
     - 86.7 mW
   * - Clock power
     - 4.0 mW
     - 3.9 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.26%, 1.58%
     - 1.26%, 1.58%
   * - Clock slew at typical
     - 36.2 ps
     - 34.4 ps
   * - Mutants caught, all and control (seed 0)
     - 28 of 30, 19 of 20
     - 26 of 30, 20 of 20

The mutant draw changed with the RTL. Its survivors, and those of two
further draws, are treated in ``doc/verification.rst``.
