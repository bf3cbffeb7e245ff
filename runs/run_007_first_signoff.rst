Run 7: first whole sign-off
===========================

The first whole sign-off ran on the routed design of the flow at commit
4cfdee4, in both modes at every corner, and took 10.5 minutes. Timing,
electrical limits, clocks, routing, LVS, equivalence, the gate-level bench,
power and the crossings passed. Four checks failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 48 constant outputs not listed under [[allow]] ...
           fail unread_input: 27 unread inputs not listed under [[allow]] ...
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.1913 % (at most 3), 22.3 mV at u_linebuf.u_bank_8.u_ram (152.375, 41.904)
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 249 of 'Max. vertical width of M6 : 640nm' at (121.50, 105.00) ...
           fail rule/V7.M7.EN.1: 124 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ilr: run once with --record, and commit it
   figures: ... power_mw=89.233 period_ns=0.84175 setup_slack_ns=0.066911 hold_slack_ns=0.011096

The constant outputs are the top six bits of each 16-bit container of
``el0_tdata`` and ``el1_tdata``, and the unread inputs the same bits of
``bl_tdata``, with ``haddr[1:0]`` and ``htrans[0]``. The interface specifies
all of them, and they are now listed with their reasons.

The DRC markers lie on the stacked vias from the M5 straps up to the 1.6 um
M8 straps. The stack's M6 landing was as tall as the M8 strap (1.54 um),
over M6's greatest width of 0.64 um, and its V7 array had a row more than
its V6 array, so the M7 landing, drawn to the cuts, did not enclose the last
V7 cut. At most eight rows of cuts now keep the M6 landing at 0.60 um and
give both arrays the same rows.

The drop analysis fed each bump at a single point of its M9 strap. The drop is
spread over the whole west three quarters of the die (15 to 22 mV) rather
than one spot, and the specification's estimate of about 1.2% assumes feed
points the size of a pad. Each bump is now given as five points over 16 um of
its strap.
