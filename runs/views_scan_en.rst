The negative port slack on scan_en in the views' sessions
=========================================================

Until release 1.1 the port slack tables that ``make views`` writes, and that
the views check compares, held a setup slack of several hundred picoseconds
below zero on ``scan_en`` and on a few other inputs, in every mode and
corner. Release 1.1 listed it without a cause. This record finds the cause
and shows why it cannot matter.

What the slack is
-----------------

The timer gives every input port a slack even when no path starts at it.
Such a port has an arrival (its input delay and the driving cell) but no
required time, and the timer reads the missing required time as 0. The
setup slack is then minus the arrival and the hold slack is the arrival
itself. No check stands behind either figure.

``flow/untimed_probe.tcl`` reads the hand-off views of the 1.2 layout (the
fast-grade flow, rebuilt in run 27, ``make views``) at the slow corner and
prints, for each mode, the slack and arrival of ``scan_en`` and of three
inputs that the block ignores, with ``hsel`` beside them as a timed input, and
the number of timed paths that start at each (picoseconds):

.. code-block:: text

   probe func_base scan_en      slack max    -659.3 min   273.9  arrival max   659.3 min   273.9  paths 0
   probe func_base haddr[0]     slack max   -1696.5 min   165.7  arrival max  1696.5 min   165.7  paths 0
   probe func_base htrans[0]    slack max   -1696.5 min   165.7  arrival max  1696.5 min   165.7  paths 0
   probe func_base bl_tdata[10] slack max    -742.6 min   273.9  arrival max   742.6 min   273.9  paths 0
   probe func_base hsel         slack max    1325.9 min    93.6  arrival max  1696.5 min   165.7  paths 2
   probe func_fast scan_en      slack max    -630.3 min   273.9  arrival max   630.3 min   273.9  paths 0
   probe shift     scan_en      slack max   -4322.6 min   273.9  arrival max  4322.6 min   273.9  paths 0
   probe shift     hsel         slack max    5458.9 min    93.6  arrival max  4196.5 min   165.7  paths 2

For each input without a path the setup slack is exactly minus its late
arrival and the hold slack exactly its early arrival; ``hsel``, which starts
timed paths, has slacks of its own. The figure on ``scan_en`` moves with the
grade (-659.3 ps at the base grade, -630.3 ps at the fast one) only because
its input delay is 40% of the core period.

Why no path starts at scan_en
-----------------------------

Each mode holds ``scan_en`` by case analysis: 0 in the functional
constraints, 1 in the shift constraints. A constant starts no timed path,
so the timer checks no path from the port to the scan flops' select pins
or to the clock gates' test enables. The other inputs without a path are
the ones that the block ignores: the top six bits of each ``bl_tdata``
sample (24 bits), ``haddr[1:0]`` and ``htrans[0]``. The views' sessions now
list them (lines ``views MODE CORNER: 28 inputs start no timed path:
scan_en, bl_tdata (24 bits), haddr (2 bits), htrans[0]``, the same in every
mode and corner), and the slack tables write them as ``untimed``, so that
the check compares no slack that no check set.

Why it cannot matter
--------------------

- The figure is no slack. No setup or hold check has ``scan_en`` at its
  start in either mode, and the sign-off timing, which reads the same
  constraints, reports none.
- ``scan_en`` changes only between modes. The specification's scan is a
  shift at 100 MHz with ``scan_en`` held at 1; functional operation holds it
  at 0. The SoC's tester or test controller must change it with the clocks
  stopped or at the shift period, so that its path to the select pins and
  test enables settles before the next edge. That net reaches every scan
  flop and clock gate of the block, and the models give no delay for it.
- The block has no at-speed capture in the specification. A capture at the
  core period with ``scan_en`` falling in the cycle before it would need a
  timed ``scan_en`` path; that mode is not specified, has no constraints and
  is not signed off.

A test controller that needs a bound on ``scan_en`` should time it flat with
``ilr.v`` and the corner's SPEF, with ``scan_en`` free of case analysis.
