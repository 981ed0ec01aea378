route-7: detailed routing, fill and GDS of grt-7
================================================

grt-7 was routed in detail with 10 threads (ORFS ``detail_route``), then
filled, reported and streamed to GDS. Detailed routing took 1 h 21 min
45 s at a peak of 28.1 GB and converged in seven iterations::

    iteration 0   20,787 violations
    iteration 1    2,099
    iteration 2      958
    iteration 3       29
    iteration 4        2
    iteration 5        2
    iteration 6        0
    Total wire length = 582709 um.
    Total number of vias = 832580.

The final database holds 9 macros, the taps and fill, and the GDS merge
took the RAM cells as empty (``GDS_ALLOW_EMPTY``). ``make targets`` on
``6_final.odb``, with parasitics extracted from the routed wires
(``rcx_patterns.rules``):

.. list-table::
   :header-rows: 1

   * - Target
     - cts-7 (placement parasitics)
     - route-7 (extracted)
     - Limit
   * - ``core_clk`` skew at SS with OCV
     - 86.8 ps
     - 57.1 ps (35.3 ps without OCV)
     - 80 ps
   * - ``core_clk`` insertion at SS
     - 298.1 ps
     - 170.1 ps
     - 350 ps
   * - ``rx_clk0`` to ``rx_clk3`` skew at SS
     - 25.5 to 53.6 ps
     - 22.0 to 27.0 ps
     - 80 ps
   * - ``rx_clk0`` to ``rx_clk3`` insertion at SS
     - 134.3 to 194.1 ps
     - 107.3 to 108.2 ps
     - 350 ps
   * - Gray pointer delay, SS and FF
     - at most 158.5 ps
     - at most 138.6 ps
     - 600 ps
   * - Gray pointer spread, SS and FF
     - at most 64.2 ps
     - at most 51.7 ps
     - 100 ps
   * - SLVT share
     - 5.3%
     - 5.4% (4,099 of 76,262)
     - 32%

Every target is met on the routed block (``TARGETS PASS: 25 of 25``, with
the floorplan and NAK figures). The placement estimate for clock wires
(``set_wire_rc -clock -layer M5``) is far above the extracted figure, so the
tree's insertion fell from 298.1 to 170.1 ps and the skew with it. The
core_clk tree needed no balancing. The scan shift simulation passes on the
final netlist (``SCAN PASS: 16 chains, 11788 flops, 983 shift cycles``)
and the four-state run on the RTL (``XPROP PASS``).
