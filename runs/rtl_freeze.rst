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
