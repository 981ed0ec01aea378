rtl-8: register names kept through synthesis
============================================

Sign-off of route-7 and eco-7 failed ``rtl``, the proof of the final
netlist against the RTL::

    fail outputs: 1 of 316 outputs differ from the RTL: rsp_valid
    fail registers: 3717 of 11709 registers' next states differ from the RTL: u_lane_rx0.u_elastic_buffer.read_data[0], ...
    fail macros: 16 of 1265 macro inputs differ from the RTL: u_tag_table.u_header_store.u_macro/wd_in[8], ...
    note: 610 registers of the RTL have no partner: u_rx_link.expected[1][7], ...
    note: 308 registers of the final netlist have no partner: _134031_, ...

Cause
-----

The check pairs the registers of the two designs by name, and the RTL's
names are those of each array word. The flow's synthesis had changed the
words of several arrays before it mapped them to flip-flops. The clearest
case is the receive buffer's output stage, ``logic [127:0] out_data [4]``:
the netlist named its flops ``out_data[0][0]`` to ``out_data[1][255]``, two
words of 256 bits, where the RTL has four words of 128. That alone gave
256 registers only in the RTL (``out_data[2]`` and ``[3]``), 256 only in
the netlist, and registers that share a name but hold different words,
which then differ in next state. ``replay_ctrl``'s ``acked`` and
``freed_limit`` (two words each) became one word of twice the width in the
same way, and 24 flops lost their names altogether (``_134031_`` and
others). The registers fed by these, among them the elastic buffers' read
data, the ACK and NAK flits and ``rsp_valid``, could then not be proved
either.

Fix
---

``flow/synth_names.tcl`` (``SYNTH_CANONICALIZE_TCL``) runs ``proc``,
``memory_collect`` and ``memory_map`` before synthesis, so that each array
word becomes registers under its own RTL name before any pass can widen or
merge words. This is a synthesis setting. The RTL is unchanged.

On the new synthesized netlist (commit ``cbdb4db``, ``build/synthtest``)
the netlist has ``out_data[0]`` to ``[3]`` of 128 flops each and 2 unnamed
flops in place of 24, and ``signoff run --only rtl -D database=1_synth``
passes every item (36 minutes)::

    pass outputs: 316 of 316 outputs proved equal to the RTL
    pass registers: 10766 of 12117 registers' next states proved equal to the RTL
    pass macros: 1257 of 1265 macro inputs proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 1359 of 37932 compare points rest on 20000 random cycles

The 1,359 points that the proof leaves undecided are the CRC accumulators,
the transmit staging that feeds them and 8 header-store inputs, which rest
on the random runs. The ``rtl`` row is removed from ``signoff/pending``.
The final netlist is checked in the clean rebuild (``runs/clean-8.rst``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Unnamed flops
     - RTL registers without partner
     - Next states differing
     - rtl
   * - route-7 and eco-7 (final)
     - 308 without partner, 24 unnamed in synthesis
     - 610
     - 3,717
     - fail
   * - synthtest (synthesized, arrays mapped first)
     - 2
     - 0
     - 0 (1,351 rest on random runs)
     - pass
