cts-7: own core_clk tree
========================

cts-6 missed both core_clk targets with the tree builder's H-tree (skew
116.7 ps, insertion 369.3 ps). A dump of that tree showed every register nine
BUFx12f stages below the clock mux. The mux output reached the root buffer at
57 ps, each stage took 25 to 45 ps, and the leaf inputs spread over 49 ps.
More depth cannot be balanced away, so insertion had to come down first.

``flow/core_clock_tree.tcl`` now builds the core_clk tree before the tree
builder runs, which then gets only the lane and bus clock nets. A root at the
middle of the spine feeds three binary spine levels, placed symmetrically
along the block, to eight sector taps. In each sector the registers are
split by recursive bisection into leaves of at most 24 and the leaves into
middle buffers of at most 8, so every register is six stages below the mux.

Trials on place-6 (RTL ``425a11a``), tree only, before timing repair, with
placement parasitics. The trial flows were run through ``check_targets.py``
on the tree database. Skew is the specification's figure, with OCV:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Insertion (ps)
     - Spread without OCV (ps)
     - Skew (ps)
   * - D
     - tree builder, BUFx12f LVT (as cts-6)
     - 368.1
     - 64.6
     - 116.1
   * - C
     - tree builder, BUFx12f SLVT
     - 338.1
     - 79.0
     - 120.7
   * - A
     - tree builder, clusters of 30 in 60 um, level balancing
     - 414.4
     - 126.8
     - not run
   * - E
     - own tree, LVT
     - 364.5
     - 64.2
     - 114.3
   * - F
     - own tree, LVT, leaves of 16, larger spine buffers
     - 376.7
     - 67.5
     - not run
   * - G
     - own tree, SLVT, leaves of 16, larger spine buffers
     - 325.5
     - 56.3
     - 100.0
   * - H
     - own tree, SLVT, leaves of 24, mux in SLVT
     - 305.7
     - 52.3
     - 94.4

In LVT the own tree is no faster than the builder's. Its long spine wires
cost what the builder loses in extra stages. Larger spine buffers only load
the stage above them more. The tree is therefore built in SLVT (trial H),
which moves about 500 cells to SLVT and keeps the share at 5.3%.

The flow run cts-7 used trial H's script with the full CTS stage, the scan
enable buffer tree and timing repair, 4 threads, in 438 s::

    final |       1 |      13 |        0 |      0 |     1 |    -0.0% |    1.381 |   -45219.5 |        0.0 |      0 | u_tx_link.staging\[1\]\[650\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 2907 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-6
     - cts-7
   * - Setup violations before repair
     - 498 endpoints (cts-5)
     - 103 endpoints
   * - Setup WNS after repair
     - +0.5 ps
     - +1.4 ps
   * - Hold buffers (func and shift)
     - 5,462
     - 2,923
   * - core_clk insertion at SS
     - 369.3 ps
     - 298.1 ps
   * - core_clk skew at SS with OCV
     - 116.7 ps
     - 86.8 ps (52.4 ps without OCV)
   * - RAM clock pins
     - 296.7 to 321.5 ps
     - 252.7 to 281.7 ps

Insertion is met. Skew still misses by 6.8 ps. The spread grows at the
sector taps, whose fanout ranges from 3 to 11 middle buffers, and on the
tap-to-middle and middle-to-leaf wires. Every rx_clk tree, every Gray pointer
bus at SS and FF and the SLVT share still meet their targets. All figures
use placement parasitics.
