gatesim-9: resets asserted after time zero
==========================================

Sign-off of clean-8 failed ``gatesim`` on the final netlist from two of
the four start states::

    gatesim final/test=workload fail fails from seed2, seed3: BENCH FAIL cycle 0: req_ready high during core reset
    ...
    gatesim final/test=shift fail fails from seed2, seed3: BENCH FAIL cycle 0: req_ready high during core reset

Every run but ``resets`` failed the same way, with ``rsp_valid`` high at
cycle 0 as well. The synthesized netlist passed every run from every
start.

Cause
-----

The logic at ``req_ready`` is the same in both netlists (``NOR2`` of
``ready_register``'s QN and the inverted ``core_reset``), and the rest of
each run passed, so the miss lies before the first clock edge. The bench
set ``core_rst_n`` and ``hresetn`` low in their declarations, so both
resets were asserted at time zero with no falling edge. The gate
simulation gives each flop with an asynchronous set or reset a power-on
trigger at time zero as well (``always @(posedge CLK or negedge SETN or
posedge so_power_on)`` in its flattened netlist). The order of the two in
that time step is not defined, and in the final netlist
``u_core_reset_sync.stage2`` read its set input (``core_rst_n |
test_mode``) as released and kept its random start value. ``core_reset``
was then low until the first ``core_clk`` edge, which opened both ports at
cycle 0. In silicon the set acts on the level, so the block is not at
fault.

Fix
---

Both resets now start released and fall 0.1 ns after time zero, before any
clock edge (``tb/ascella_ll_tb.sv``). ``bring_up`` waits for that instant
before it drives them. The check that both ports stay closed during a
core reset is unchanged.

``signoff run --only gatesim`` with the new bench on clean-8's synthesized
and final netlists (``build/signoff/gatesim8``, 1,115 s) passed all 22 runs::

    final/test=workload pass passes from seed1, seed2, seed3, ones
    ...
    final/test=shift pass passes from seed1, seed2, seed3, ones
    pending/* fail nothing fails under the pending row ascella_ll:gatesim: remove the row

The ``gatesim`` row is removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Netlist
     - Runs passed (of 11, four starts each)
   * - resets asserted at time zero
     - clean-8 final
     - 1
   * - resets asserted at 0.1 ns
     - clean-8 final
     - 11
   * - resets asserted at 0.1 ns
     - clean-8 synthesized
     - 11
