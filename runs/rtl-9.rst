rtl-9: state registers kept in their RTL encoding
=================================================

On clean-8's final netlist the RTL proof failed one register::

    fail registers: 1 of 12279 registers' next states differ from the RTL: u_tx_link.ready_register
    note: only in the final netlist: _133667_, _133668_

Cause
-----

Both unnamed flops came from the ``always_ff`` of ``u_tx_link.reissue_state``
(``rtl/tx_link.sv``, a two-bit enum of four states). Synthesis had run FSM
extraction and re-encoded the state one-hot: the netlist named four flops
``reissue_state[0]`` to ``[3]`` and kept the binary code in the two
unnamed flops, whose D inputs are ORs of the one-hot next state::

    DFFHQNx1_ASAP7_75t_L _133667_ (.CLK(core_clock), .D(_022747_), .QN(_011164_));
    OR2x2_ASAP7_75t_SL _131406_ (.A(_011779_), .B(_011790_), .Y(_022747_));

``ready_register`` reads ``reissue_state_next == REISSUE_IDLE``, so its next
state rests on flops that have no partner in the RTL, and the registers
named ``reissue_state[0]`` and ``[1]`` hold a different code from the RTL's.

Fix
---

``SYNTH_ARGS`` gets ``-nofsm`` (``flow/config.mk``), so every state
register keeps the encoding written in the RTL. This is a synthesis
setting. The RTL is unchanged.

On clean-9's synthesized netlist (commit ``fe24f41``) the two
``reissue_state`` flops carry their RTL names, no flop is unnamed, and
``signoff run --only rtl -D database=1_synth`` (``build/signoff/rtl9``,
1,486 s) passes every item::

    pass outputs: 316 of 316 outputs proved equal to the RTL
    pass registers: 10933 of 12284 registers' next states proved equal to the RTL
    pass macros: 1257 of 1265 macro inputs proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    fail pending/*: nothing fails under the pending row ascella_ll:rtl: remove the row

The ``rtl`` row is removed from ``signoff/pending``. The final netlist is
proved in clean-9's full sign-off. 1,359 compare points (the CRC
accumulators, the transmit staging that feeds them and 8 header-store
inputs) still rest on the random runs, as in rtl-8.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Unnamed flops
     - Cells
     - rtl
   * - clean-8 synthesized (FSM extraction)
     - 2
     - 73,529
     - fails on the final netlist
   * - clean-9 synthesized (``-nofsm``)
     - 0
     - 73,129
     - pass
