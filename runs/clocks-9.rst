clocks-9: core_clk leaves of bounded span
=========================================

Sign-off of clean-8 failed ``clocks`` at TT in both modes::

    clocks slew/func/TT fail 96.704 ps (at most 60), u_tx_link.replay_write_data[69]$_SDFFE_PP0P_/CLK; 19 of 11823 pins over

Cause
-----

All 19 pins hang on one leaf of the own ``core_clk`` tree,
``clkbuf_core_leaf_122`` (BUFx12f, 24 registers). Recursive bisection had
put two register groups on it: staging flops at x = 111 to 113 um and
``replay_write_data`` and ``tx_flit`` flops at x = 136 to 137 um, a span of
25 um by 21 um. The buffer stood at the west group, so the east pins sat
at the end of the routed leaf wire (TT, sign-off parasitics)::

    24   28.052   16.181   32.352  190.492 ^ clkbuf_core_leaf_122/Y (BUFx12f_ASAP7_75t_SL)
                  91.018   27.040  217.531 ^ u_tx_link.replay_write_data[69]$_SDFFE_PP0P_/CLK

On clean-8's placement 51 of the 426 leaves spanned more than 20 um
(half-perimeter of their registers), the widest 51.6 um.

Fix
---

``flow/core_clock_tree.tcl`` halves every leaf cluster whose registers
span more than 20 um, after the bisection by count. On clean-8's placement
that gives 549 leaves, the widest 19.9 um. On clean-9 the tree has 621
buffers, 71 middle and 535 leaves.

The clock pin slew at TT was read on the routed databases with sign-off's
own TT parasitics, the SDC helper and ``func.sdc`` (``slew_max`` of every
register clock pin). The script reproduces clean-8's figure exactly.

.. list-table::
   :header-rows: 1

   * - Database
     - Worst clock pin slew at TT
     - Pins over 60 ps
   * - clean-8 final
     - 96.7 ps (``u_tx_link.replay_write_data[69]``)
     - 19 of 11,823
   * - clean-9 routed, before the ECO
     - 32.4 ps (``u_lane_rx2.u_elastic_buffer.entry_data[6][12]``)
     - 0 of 11,815

The ``clocks`` row is removed from ``signoff/pending``. Sign-off's own
``clocks`` check on clean-9 is in ``clean-9.rst``.
