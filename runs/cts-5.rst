cts-5: clock tree and repair on the turned floorplan
====================================================

The clock tree was built on place-5 with the stock tree builder, with the RAM
clock pins taken off the tree first (``flow/cts_prepare.tcl``) and hung one
level above the leaves afterwards (``flow/post_cts.tcl``). The constraints were
then read again with ``::clock_tree_built`` set, so that the port budgets
count from the built tree, and setup and hold were repaired in ``func``.
Hold in ``shift`` was repaired in a session of its own, because reading the
``func`` constraints again after ``shift`` stops in the port-budget procedure
("hsel already has an input delay with a reference pin").

The core tree has 10,552 sinks, 447 leaf buffers and 6 to 7 levels. Each
lane tree has 415 to 423 sinks and 2 to 3 levels.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup before repair (ps)
     - Setup after (ps)
     - TNS after (ps)
     - Hold after (ps)
   * - ``core_clk``
     - -295.9
     - -18.1
     - -221
     - +15.0
   * - ``rx_clk0`` to ``rx_clk3``
     -
     - +404 to +424
     - 0
     - +15.0
   * - ``hclk``
     -
     - +43.5
     - 0
     - +15.4

Setup repair resized 848 cells (592 threshold-voltage swaps) and added 36
buffers. Hold repair added 6,714 buffers (2.3% of the area), mostly on scan
inputs driven straight from the previous flop's output, and 18 more in
``shift``. The ``core_clk`` insertion delay was 376.8 ps against the
specification's 350 ps, and the RAMs were clocked about 130 ps early instead
of the planned 40 ps. These figures rest on placement parasitics. The design
was not routed, because the floorplan failed its pin-access trial
(``route-trial-1.rst``).
