cts-6: clock tree on the column floorplan
=========================================

The clock tree was built on place-6 (RTL of commit ``425a11a``) with the same
hooks as cts-5, 6 threads, in 523 s. Setup repair after the tree, with the
constraints read again and propagated clocks, ended at a worst slack of
+0.5 ps in ``func``::

    final |       4 |      26 |        0 |      0 |     1 |    -0.0% |    0.529 |   -46765.1 |        0.0 |      0 | u_tx_link.staging\[0\]\[265\]$_DFFE_PP_/D

Hold repair found 4,170 endpoints, most of them scan inputs fed straight from
the previous flop, and inserted 5,462 buffers (1.9% of the area), ending at
+15.0 ps. ``make targets`` on the result, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Limit
     - Result
   * - ``core_clk`` skew at SS
     - 116.7 ps (64.9 ps without OCV), 10,138 flops
     - 80 ps
     - miss
   * - ``core_clk`` insertion at SS
     - 369.3 ps, RAM clock pins at 296.7 to 321.5 ps
     - 350 ps
     - miss
   * - ``rx_clk0`` to ``rx_clk3`` skew at SS
     - 28.6 to 66.0 ps
     - 80 ps
     - met
   * - ``rx_clk0`` to ``rx_clk3`` insertion at SS
     - 139.2 to 212.6 ps
     - 350 ps
     - met
   * - Gray pointer delay, SS and FF
     - 59.2 to 159.2 ps
     - 600 ps
     - met
   * - Gray pointer spread, SS and FF
     - 2.4 to 63.6 ps
     - 100 ps
     - met
   * - SLVT share
     - 4.8% (3,778 of 78,213)
     - 32%
     - met
   * - NAK to first replayed flit
     - 9 cycles (bench ``errors``)
     - 10
     - met

The core tree is the stock tree builder's, started from the mid-north pin.
Its skew and insertion miss, and the RAM clock pins sit 50 to 70 ps ahead of
the flops, more than the planned 40 ps. The own trunk and spine of the plan
are the next fix. On place-4 the lane 0 read Gray pointer had a spread of
130.4 ps before the tree; here all eight buses are met.
