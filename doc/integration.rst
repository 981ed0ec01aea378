Integration notes
=================

Ascella-LL is hardened flat as ``ascella_ll`` and placed twice in the
controller, once per fabric port. Each copy sits in a strip between the SerDes
PHY to the south and the transaction layer to the north, so its pins are on
the long edges facing those blocks. This page lists what you receive and
what the block expects of the chip around it. The ports are in
:doc:`interface` and the protocols in :doc:`plan`.

Hand-off views
--------------

Run ``make views`` to build the views below under ``build/views/`` from the
final database. The target ends with a check that the abstract and both
timing models have the database's die size and block terminals.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``ascella_ll.gds``
     - the flow's final GDS, with the SRAM cells empty because the platform
       ships no layout for them
   * - Abstract
     - ``ascella_ll.lef``
     - signal pins on M4 and M5, supply pins on M9, every used layer up to M9
       obstructed
   * - Timing model
     - ``ascella_ll_{slow,fast}.lib``
     - functional mode, each written with its corner alone and without port
       driving cells
   * - Netlist
     - ``ascella_ll.v``
     - final netlist with scan chains stitched, without tap, filler or decap
       cells
   * - Parasitics
     - ``ascella_ll_{slow,fast}.spef``
     - extracted from the routed block. ASAP7 has one set of extraction
       rules, so the two files are equal
   * - Constraints
     - ``ascella_ll_func.sdc``, ``ascella_ll_shift.sdc``
     - written after the tree. Port budgets name a register clock pin
       (``-reference_pin``), so read them with ``ascella_ll.v``

The SRAM views of the platform are typical only. Timing that rests on them is
an estimate and carries a 10% derate on their arcs.

Placement and pins
------------------

The outline is a rectangle with a 4.5:1 aspect ratio, long edges north and
south, and was fixed at RTL freeze: the die is 422.82 x 93.96 um
(``flow/outline.mk``, ``runs/rtl-freeze.rst``). Do not rotate or mirror the
block about the north-south axis, because the lane order on the south edge must match
the PHY.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - lanes 0 to 3 from west to east, each with ``rx_clk[i]``,
       ``rx_locked[i]``, ``rx_data{i}`` and ``tx_data{i}`` together
   * - North
     - ``core_clk`` and ``core_rst_n`` in the middle, request port to the
       west of them, response port to the east
   * - West
     - AHB-Lite slave, ``hclk`` and ``hresetn``
   * - East
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signal pins are on M5 on the north and south edges and on M4 on the west
and east edges. Keep chip signals over the block on M7 and below only where
the abstract leaves tracks free, and keep M8 and M9 above the block for its
supply straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Budget at the pins
   * - ``core_clk``
     - 1.000 ns
     - request, response and ``tx_data`` ports count from the mean arrival
       at the block's registers, which the timing model gives as the clock
       pin's latency
   * - ``rx_clk[i]``
     - 0.9997 ns
     - ``rx_data{i}`` changes 0.10 to 0.45 ns after the rising edge of
       ``rx_clk[i]`` at the pin
   * - ``hclk``
     - 2.500 ns
     - AHB-Lite inputs and outputs 1.10 ns
   * - ``scan_clk``
     - 10.0 ns
     - shift mode only

Route each ``rx_clk[i]`` with its lane's data from the PHY, because the
window is stated at the block's pins and the block's own tree is inside
that budget. ``core_clk`` enters in the middle of the north edge. The chip's
tree must balance it against the transaction layer's registers using the
insertion delay that the timing model gives.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``, brought out as
M9 straps across the whole block. Connect every M9 strap to the chip grid.
The specification's static IR-drop limit of 2% per rail applies to the block's
own grid, measured from its M9 straps. The chip grid's drop to those straps
adds to it, so the chip's own share must be budgeted separately.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Notes
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - clears the core and every lane. ``req_ready`` stays low for 2,048
       cycles after release.
   * - ``rx_locked[i]``
     - 16 ``core_clk`` cycles
     - holds lane *i* in reset, with or without ``rx_clk[i]`` running
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - AHB-Lite registers only

All resets may be asserted asynchronously. ``core_rst_n`` and
``rx_locked`` are released through the block's own reset synchronizers.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite defines
it, and meet the AHB input budget of 1.10 ns.

Requirements on the partner and the transaction layer
-----------------------------------------------------

* The partner's replay timer must allow 10 core cycles from a NAK leaving its
  deskew to the first replayed flit, plus its own pipeline and the lane
  delays.
* The link round trip, from a flit leaving this block's transmit registers
  to the partner's answer arriving at this block's receive pins, must be
  below 256 core cycles. The block ignores received flits for 256 cycles
  after a core reset, which covers that round trip.
* The partner must deliver each completion no later than 2,048 cycles after
  the request left this block, or never. Later completions can be taken for
  a newer use of the same tag.
* The transaction layer reuses a tag only after the block has delivered its
  completion or timeout.

Scan
----

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) every flop shifts on
``scan_clk``. There are sixteen chains: one per lane domain, one for
``hclk`` and eleven for ``core_clk``. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. Hold ``test_mode`` low in functional operation.
