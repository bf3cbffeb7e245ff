Configuration, crossing and resets
==================================

The configuration registers live on ``hclk`` in ``ilr_ahb``. A COMMIT write
hands them to the core domain through ``ilr_cdc``, which carries one
configuration and two flags (commit, clear errors) by a toggle handshake and
returns the status bits through synchronizers. ``ilr_rst`` synchronizes and
distributes the resets, ``ilr_sync`` is the only synchronizer and
``ilr_icg`` the only clock gate. The register map is in :doc:`interface`.

Ports
-----

Every port of the units below is named as it is at the top. ``cfg_t`` is the
packed configuration of ``ilr_pkg``.

ilr_ahb
~~~~~~~

Parameter ``LANES`` (3 or 4) is returned in ID[7:0].

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hrst``
     - in
     - 1
     - ``hclk``
     - Fabric reset (``!hresetn``), used directly
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of the register clock gate
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite slave outputs, each from a register
   * - ``cfg``
     - out
     - ``cfg_t``
     - ``hclk``
     - CTRL, BASE_SIZE, SCALE and OFFSET as written
   * - ``commit_valid``
     - out
     - 1
     - ``hclk``
     - A COMMIT write with bit 0 or bit 1 set completes at this edge
   * - ``commit_flags``
     - out
     - 2
     - ``hclk``
     - [0] COMMIT, [1] CLEAR_ERRORS of that write (valid with
       ``commit_valid``)
   * - ``handshake_busy``
     - in
     - 1
     - ``hclk``
     - A commit is stored or in flight; writes to CTRL to COMMIT wait
   * - ``status_busy``
     - in
     - 1
     - ``hclk``
     - COMMIT_BUSY before this edge's write
   * - ``status_errors``
     - in
     - 4
     - ``hclk``
     - STATUS[11:8], synchronized

ilr_cdc
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hrst``
     - in
     - 1
     - ``hclk``
     - Fabric reset
   * - ``hrst_delayed``
     - in
     - 1
     - ``hclk``
     - Fabric reset one ``hclk`` cycle later; clears the request toggle
   * - ``core_rst_hclk``
     - in
     - 1
     - ``hclk``
     - Core reset as seen on ``hclk``; holds a stored commit
   * - ``scan_en``
     - in
     - 1
     -
     - Test enable of the clock gates
   * - ``commit_valid``, ``commit_flags``, ``cfg``
     - in
     - 1, 2, ``cfg_t``
     - ``hclk``
     - Commit from ``ilr_ahb``
   * - ``handshake_busy``, ``status_busy``, ``status_errors``
     - out
     - 1, 1, 4
     - ``hclk``
     - Status to ``ilr_ahb``
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst``
     - in
     - 1
     - core
     - Core reset (one copy from ``ilr_rst``)
   * - ``hrst_core``
     - in
     - 1
     - core
     - Fabric reset as seen on ``core_clk``
   * - ``cfg_pending_valid``
     - out
     - 1
     - core
     - A committed configuration waits for a picture start
   * - ``cfg_pending``
     - out
     - ``cfg_t``
     - core
     - That configuration (valid with ``cfg_pending_valid``)
   * - ``cfg_take``
     - in
     - 1
     - core
     - Pulse: a picture start takes the pending configuration
   * - ``err_clear``
     - out
     - 1
     - core
     - One-cycle pulse: clear the sticky error bits
   * - ``err_flags``
     - in
     - 4
     - core
     - Sticky error bits, in the order of ``ilr_pkg``'s ``ERR_*`` indices,
       each from a register

ilr_rst
~~~~~~~

Parameter ``COPIES`` (default 4) sets the number of distributed core reset
copies.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset port
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset port
   * - ``core_rst``
     - out
     - ``COPIES``
     - core
     - Core reset, active high, three core cycles after the port; bit ``k``
       for one group of units
   * - ``hrst``
     - out
     - 1
     - ``hclk``
     - ``!hresetn``, unregistered
   * - ``hrst_delayed``
     - out
     - 1
     - ``hclk``
     - ``hrst`` registered once
   * - ``core_rst_hclk``
     - out
     - 1
     - ``hclk``
     - Core reset through a synchronizer on ``hclk``
   * - ``hrst_core``
     - out
     - 1
     - core
     - ``hrst_delayed`` through a synchronizer on ``core_clk``

ilr_sync
~~~~~~~~

Parameter ``WIDTH`` (default 1). Two flip-flops per bit (``meta_q``, then
``sync_q``), no reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Destination clock
   * - ``d``
     - in
     - ``WIDTH``
     - async
     - Input, driven from a register of the source domain
   * - ``q``
     - out
     - ``WIDTH``
     - ``clk``
     - Synchronized output, two ``clk`` edges later

ilr_icg
~~~~~~~

Instantiates ``ICGx1_ASAP7_75t_L`` (ENA, SE, CLK, GCLK).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Clock
   * - ``en``
     - in
     - 1
     - ``clk``
     - Enable, latched while ``clk`` is low
   * - ``test_en``
     - in
     - 1
     -
     - Scan enable (the top's ``scan_en``); opens the gate
   * - ``gclk``
     - out
     - 1
     -
     - Gated clock
