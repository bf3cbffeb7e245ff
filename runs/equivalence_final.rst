Equivalence of the final netlist
================================

The placed netlist is proved equal to the RTL by ``make equiv``
(``runs/equivalence_job.rst``), but the layout changes the netlist after
that proof. The clock tree stage adds 468 clock buffers, the hold repairs
after the clock tree, after global routing and on the routed design add
9,673 hold buffers (4,724, 2,324 and 2,625), and the rows are filled with
fill, decap and tap cells. Sign-off compares the final netlist with the
synthesized one and the synthesized one with the RTL. In the release run 14
that second comparison left 163 of its 28,113 compare points
(``u_posgen.column_pos[10]`` and 162 more) to 20,000 random cycles, so the
way from the RTL to the final netlist was not proved as a whole.

``make equiv-final`` now proves the final netlist (``12_final.odb``)
against the RTL with the same job as the placed proof. ``scan_en`` is held
at 0, the scan outputs are removed from the reference and from a copy of
the netlist, both designs start from the two resets, and a value that the
RTL leaves unknown may take any value. The proof has its own work folder,
named after the checkpoint, so the placed and final proofs never share one.
``make signoff`` runs it after the checks of the routed design, and a
difference or a proof without an answer fails that target.

The fill, decap and tap cells did not break the proof. They have no
function, and the checker left out exactly as many cells (127,429) as the
netlist copy holds of them, so they are not stripped from the copy.

Run on release 1.0
------------------

The build folder was copied from the release build. Its ``12_final.odb``
and ``final.def`` are byte for byte those of run 14. Synthesis and every
layout stage list ``tools/tools.mk`` among their inputs, so the change to
that file would have rebuilt the layout first. The checkpoint was therefore
marked as old:

.. code-block:: text

   make -o build/flow/12_final.odb equiv-final THREADS=8

The netlist was proved equal to the RTL in 15.9 seconds, 14.3 seconds of
them in the checker at 1.8 GB. The checker's own lines are kept in
``tools/logs/equivalence_final.txt``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells with a function
     - Hold and clock buffers
     - Cells left out
     - Compare points
     - Result
     - Time
   * - Placed (``make equiv``)
     - 39,378
     - 0 and 0
     - 6,134 tap
     - 3,291
     - equal, none open
     - 15.4 s
   * - Final (``make equiv-final``)
     - 49,297
     - 9,673 and 468
     - 127,429 fill, decap and tap
     - 3,291
     - equal, none open
     - 15.9 s

The cells with a function include the ten banks, which are compared at
their pins. The 3,291 compare points are the 171 outputs without the scan
outputs, the 2,670 input pins of the banks and 450 register inputs of the
reference. No point was left open, broken or skipped.

Inside ``make signoff``
-----------------------

``make signoff THREADS=8`` then ran on the same build. The change to
``tools/tools.mk`` had every stage rebuilt, and the rebuilt ``12_final.odb``
and ``final.def`` are again byte for byte those of run 14. Every part
passed, and the target took 1,028 seconds, of which the sign-off command
took 859:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 513 s
           note: not a full proof: 163 of 28113 compare points rest on 20000 random cycles (u_posgen.column_pos[10], ...)
   SIGNOFF PASS ilr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: pass
   check_slices: pass
   check_slvt: pass
   check_gating: pass
   16 passed, 0 failed
   correlation: worst slacks within 15 ps of sign-off's

The final netlist was proved equal to the RTL between the checks of the
routed design and the scan shift test, in 11.2 seconds of checker time.

A failing proof fails the target
--------------------------------

Two runs checked that only a proof passes. Neither is kept in the build.

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Result
     - Time
   * - The release layout with a wall budget of 2 s
       (``EQUIV_WALL_S=2``)
     - 2
     - no answer, and ``make equiv-final`` stopped with ``Error 2``
     - 3.7 s
   * - A copy of the work folder outside the build, with hold buffer
       ``hold13061`` before the ``u_out_1.tvalid`` register made an
       inverter
     - 1
     - a difference at ``el1_tvalid`` in frame 17 of the trace
     - 98 s

The checker also named a suspect cell in bank 0 for the changed netlist,
which is not the cell that was changed. The port that differs is the one
to read.

What was not checked
--------------------

- The scan mode. ``scan_en`` is held at 0 and the scan outputs are not
  compared, so the chains are covered by the scan shift test only
  (``runs/scan_shift.rst``).
- Glitches on the clocks and resets, and the crossings between
  ``core_clk`` and ``hclk``. These are judged by sign-off.
- States that the resets do not reach, and the two reads past the end of
  an array (``read_busy`` in the line buffer and ``st08_shift`` in the
  aligner), whose unknown value may be anything in the netlist.
- The inside of the banks, which have no netlist.
