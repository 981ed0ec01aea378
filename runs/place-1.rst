place-1 to place-3: first placements
====================================

The first placements ran ORFS global placement, resizing and detailed
placement on the full netlist with the project's floorplan (53% starting
utilization, 4.5:1 outline, two macro rows, pins by interface, scan flops
swapped in at the floorplan and chains stitched after global placement).

place-1
-------

Global placement took 10 min 55 s. The timing-driven pass added 5,563
buffers, then the routability passes ran 15 times, starting from an
overflow of 944 and 7,311 overflowed tiles (5.89%), with the weighted
congestion falling slowly from 1.77 to about 1.10. ``PLACE_DENSITY`` was
0.62 while the cells filled only about 36% of the free core, so cells were
packed into clumps. The scan stitch hook then failed because it looked up
instances by their timing names. The stitch was changed to convert them to
database instances.

place-2 and place-3
-------------------

``PLACE_DENSITY`` 0.50 did not lower the congestion figures (1.73 falling to
1.11 over 18 passes). Those figures counted nets that are not buffered yet at
that point: scan enable (11,761 pins), the core clock (10,122) and four reset
nets of 1,300 to 2,300 pins. Resizing and the clock tree buffer them later.
The routability passes took 12 of the 15 minutes, so they are off from
place-4 on and congestion is judged at global routing.

Detailed placement failed in the optimizer (DPL-0033 after "Unexpected
displacement", 3,664 overlaps). Row pieces beside the macros began at the
macro edge plus halo, which sits on the M5 track grid (0.048 um) rather than
the site grid (0.054 um), and the optimizer assumes one site grid. With
``ENABLE_DPO = 0`` the detailed placement was legal. The flow's own check
then found 9,766 supply pins of placement buffers unconnected, so a
``global_connect`` now follows detailed placement.

Timing of place-3 at the slow corner, ideal clocks, placement parasitics and
no setup repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold (ps)
   * - ``core_clk``
     - -159.6
     - -111,157
     - 1,773
     - -8.1
   * - ``rx_clk0`` to ``rx_clk3``
     - +376 to +423
     - 0
     - 0
     - +15.6
   * - ``hclk``
     - +819.7
     - 0
     - 0
     - +13.3

Every failing endpoint started at one request-intake register of the
transmit link, which fed the generation update of all 256 tags and the
staging writes through a 12-gate compare and a fan-out of 47. The RTL now
loads the generations at the entry-write landing from registered data and
registers the staging-room signal.
