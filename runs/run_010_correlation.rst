Runs 10 and 11: flow timing brought to sign-off's
==================================================

On the layout of run 8 the flow's final stage read +31.9 ps of setup at the
slow corner and +5.3 ps of hold at the fast corner, where sign-off read
+82.1 ps and +10.5 ps. Repair worked against a picture 50 ps worse than the
one that the block is signed off on, so it bought SLVT cells and buffers that
sign-off did not need.

Cause
-----

The final database of run 8 was timed again in the flow's own session,
with one setting changed at a time (slack in ps, setup/hold):

.. list-table::
   :header-rows: 1

   * - Session
     - Slow
     - Fast
     - Typical
   * - As the flow ran
     - 31.9 / 24.6
     - 202.7 / 5.3
     - 144.5 / 13.0
   * - Crosstalk factor of the timing aim from 2 to 1
     - 59.8 / 33.5
     - 232.2 / 10.7
     - 181.3 / 18.7
   * - and the share on late data from 1.04 to 1
     - 72.5 / 33.5
     - 237.0 / 10.7
     - 187.5 / 18.7
   * - and the constraints read again after the extraction
     - 83.3 / 33.5
     - 242.7 / 10.7
     - 195.1 / 18.7
   * - Sign-off (run 9)
     - 82.1 / 33.2
     - 242.5 / 10.5
     - 194.4 / 18.3

Two settings of the flow made the difference, and neither is a property of
the design.

- The layout tool was told to aim its timing at a sign-off that counts
  crosstalk and reads slews 4% slower than the tables. The block's sign-off
  times it by the Liberty tables on one extraction, with no crosstalk. The
  crosstalk factor alone cost 27.9 ps of setup and 5.4 ps of hold, and the
  share 12.7 ps of setup. The stacking and port factors changed nothing on
  this design. Path by path, the worst crossing path showed the
  clock-to-output of ``u_cdc.shadow_flags[0]`` at 225 ps in the flow and
  101 ps at sign-off, with the same load and slew.
- The port budgets count from the register whose clock arrives nearest the
  mean, and that register is picked when the constraints are read. The
  stages read them before any wire was known, so the flow picked
  ``u_posgen.column_room[0]`` (325.5 ps at the slow corner) where sign-off
  picked ``u_out_0.g_entry[18].value[5]`` (318.5 ps). Every input port path
  started 7.0 ps later in the flow. The clock network, its reconvergence
  pessimism (0 ps on that path in both), the derates (5% on cells and wires,
  10% on the banks' arcs, read from the same constraints by both) and the
  banks' arcs agreed to within 0.5 ps a stage.

Sign-off reads one extraction for every corner, as the flow does, so the
parasitics per corner are not a cause here.

Fix
---

- The timing aim now names the factors of a sign-off by tables
  (``tools/hooks/constraints.tcl``, see the tools notes).
- Every stage from the clock tree on reads the constraints again once the
  tree's wires are estimated or extracted (``time_ports_from_tree`` in
  ``flow/common.tcl``).
- With the crosstalk margin gone from hold, the hold margin of repair is an
  explicit 10 ps (``hold_margin`` in ``flow/settings.tcl``), and the routed
  repair stage repairs up to it, because flat timing of the chip reads hold
  inside a block a few picoseconds worse than the block alone.

The aim changed what repair does, so the block was placed, routed and
signed off again. Run 10 showed that the layout tool then put no buffer on
four ports whose paths are tight (``bl_tvalid``, ``el0_req_valid``,
``el0_tready``, ``el1_tready``), which the sign-off electrical check
failed. The port buffers are now asked for in both directions and kept from
repair (run 11).

Figures
-------

``make correlation`` times the final database in the flow's session and
compares the ten worst setup and hold endpoints of each timer, in the
functional mode at every corner, with sign-off's slacks at the same
endpoints (``flow/correlation.tcl`` and ``scripts/correlation.py``). It
fails when the worst slacks of the two timers lie more than 15 ps apart at
any corner. On run 11 against the sign-off timing of the same layout:

.. code-block:: text

   slow setup     worst slack: flow 28.3, sign-off 33.4, gap -5.0; largest gap at one endpoint 13.4
   slow hold      worst slack: flow 26.1, sign-off 25.7, gap 0.4; largest gap at one endpoint 2.1
   fast setup     worst slack: flow 236.2, sign-off 242.9, gap -6.7; largest gap at one endpoint 7.7
   fast hold      worst slack: flow 10.3, sign-off 10.0, gap 0.3; largest gap at one endpoint 0.4
   typical setup  worst slack: flow 171.0, sign-off 178.8, gap -7.9; largest gap at one endpoint 9.9
   typical hold   worst slack: flow 16.5, sign-off 16.4, gap 0.1; largest gap at one endpoint 1.5
   correlation: worst slacks within 15 ps of sign-off's

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (before)
     - Run 11 (after)
   * - Flow's final setup slack, slow
     - 31.9 ps
     - 28.3 ps
   * - Sign-off setup slack, SS
     - 82.1 ps
     - 33.4 ps
   * - Flow's final hold slack, fast
     - 5.3 ps
     - 10.3 ps
   * - Sign-off hold slack, FF
     - 10.5 ps
     - 10.0 ps
   * - Placed cells (taps and fill aside)
     - 57,191
     - 48,066
   * - SLVT share
     - 23.2%
     - 14.2%
   * - Hold buffers
     - 10,550
     - 7,931

What remains
------------

The flow still reads setup 5 to 8 ps worse than sign-off. On the worst path
(``u_posgen.column_q[0]`` to ``u_posgen.lane_start[5]``) the launch clock
arrives 4.2 ps earlier and the capture clock 3.9 ps earlier in the flow, and
the data stages are 0.1 to 1 ps slower each. The layout tool's extraction
gives the routed design 116.5 pF of wire capacitance, and sign-off's
extraction of the same layout with the same rules 109.7 pF. Extraction
options (resistance limit, coupling threshold) set as sign-off's changed
nothing. The difference is on the safe side and inside the 15 ps aim, so it
is left as it is. Hold agrees to within 0.4 ps.

Runs 10 and 11 are on the frozen RTL. The design with clock gates
throughout (run 12) was compared in the same way against its whole
sign-off run, and stayed within the aim:

.. code-block:: text

   slow setup     worst slack: flow 41.7, sign-off 46.6, gap -4.8; largest gap at one endpoint 32.0
   slow hold      worst slack: flow 26.6, sign-off 26.8, gap -0.2; largest gap at one endpoint 2.0
   fast setup     worst slack: flow 241.3, sign-off 246.3, gap -5.0; largest gap at one endpoint 9.6
   fast hold      worst slack: flow 11.5, sign-off 11.1, gap 0.4; largest gap at one endpoint 1.1
   typical setup  worst slack: flow 184.9, sign-off 191.3, gap -6.4; largest gap at one endpoint 10.5
   typical hold   worst slack: flow 17.8, sign-off 18.1, gap -0.2; largest gap at one endpoint 1.6
   correlation: worst slacks within 15 ps of sign-off's

The 32.0 ps at one endpoint is ``u_req_1.startable`` (56.2 ps in the flow,
88.2 ps at sign-off), on a path whose inverter drives twelve loads with a
104 ps slew; it is not the worst endpoint of either timer.
