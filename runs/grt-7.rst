grt-7: global routing of cts-7
==============================

The cts-7 database (own ``core_clk`` tree, ``scan_en`` buffered after the
tree) was routed globally on M2 to M7 with 4 threads::

    Total          4664248       1005215           21.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 730939 um

Repair with global-route parasitics found 945 setup endpoints and ended at
+0.2 ps, then inserted 599 hold buffers for +15.0 ps::

    final |       4 |     147 |       33 |      6 |    15 |    +0.0% |    0.184 |   -46415.5 |        0.0 |      0 | u_rx_buffer.freed\[0\]\[15\]$_SDFFCE_PN0P_/D
    final |       0 |     599 |            0 |    +0.2% |  15.002 |   0.000 | u_tag_table.valid[205]$_SDFFE_PP0P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-6 (stock tree)
     - grt-7 (own tree)
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 737,922 um
     - 730,939 um
   * - Setup WNS after repair
     - +0.4 ps
     - +0.2 ps
   * - Hold buffers added at global routing
     - 1,152
     - 599
   * - Hold buffers in all, tree to global routing
     - 6,614
     - 3,522

The core_clk balancing script was not ready, so detailed routing started
from this database as it is.
