signoff-7: full sign-off of route-7
===================================

``signoff run signoff/ascella_ll.toml -D work=build/route2`` ran every
check on route-7 (flow of commit ``f190344`` with the own ``core_clk`` tree,
RTL ``425a11a``) in both modes and at SS, TT and FF, with parasitics that
the command extracted itself. It took 61 minutes on 10 cores::

    SIGNOFF FAIL ascella_ll (not signed off): 25 passed; failed: rtl, structure, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels

Note that the bench files changed during this run (the NAK sweep of commit
``cb9e092``), so its ``bench``, ``gatesim``, ``coverage`` and ``mutants``
items rest on a bench between the two versions. ``signoff --only
lock,design,bench,mutants,coverage`` on the final bench passes on its own
(``cb9e092``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, crossings, grid, macros, routing,
       power, clocks, corners, parasitics, sdc, constrained, exceptions,
       goals
     - pass
   * - bench, coverage (100% lines and branches), mutants, faults (4 of 4),
       gatesim (22 of 22: every run on the synthesized and final netlists,
       the lane test included)
     - pass
   * - equiv (synthesized against final netlist)
     - pass, 6 of 6
   * - drc, lvs
     - pass; drc ran on 86 of the die's 430 windows and left 39,223 markers
       in 19 rules that stock blocks also break
   * - ir at SS
     - pass: 1.88% on VDD, 1.91% on VSS (limit 2%), fed at the 21 M9 pins of
       each net
   * - power
     - 98.7 mW, of which 63.1 mW in the RAMs (``workload`` activity)
   * - slack
     - fail: setup ``func`` SS -6.3 ps (11 endpoints,
       ``_134047_/QN`` to ``u_tx_link.crc_flit[12]``); hold ``func`` FF
       -6.7 ps (``req_data[0]`` to ``u_tx_link.skid_data[0]``); hold
       ``shift`` -2.0, -3.2 and -8.5 ps at SS, TT and FF (``scan_in[14]``
       and ``scan_in[15]`` to the first flops of chain 14)
   * - electrical
     - fail: 28 to 49 pins over the 320 ps slew limit (worst 364 ps at FF);
       5 scan ports with no buffer (``scan_in[2]``, ``scan_out[2]``,
       ``scan_out[3]``, ``scan_out[14]``, ``scan_out[15]``)
   * - structure
     - fail: 45 unread inputs and 18 constant outputs not listed; each is
       unread or constant by the interface, and ``[[allow]]`` now names
       them (commit ``cfb7459``)
   * - rtl (RTL against final netlist)
     - fail: 308 flops of the synthesized netlist lost their names
       (``_134031_`` and on), 610 RTL registers have no partner, and the
       points fed by them are unproved: ``rsp_valid``, 3,717 register next
       states and 16 macro inputs. ``equiv`` and ``gatesim`` pass on the
       same netlists
   * - record
     - fail: ``runs/signoff.csv`` had no row yet

The slack, slew and port-buffer misses are repaired by the ECO stage
(``eco-7``). The rtl miss needs synthesis to keep flop names (Yosys
``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``), which changes
the netlist after RTL freeze and was not run.

Worst slack by mode and corner (signoff ``slack``, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold path
   * - func
     - SS
     - -6.3 (``_134047_/QN`` to ``u_tx_link.crc_flit[12]``)
     - +15.5
     - not extracted for this record
   * - func
     - TT
     - +116.2
     - +10.8
     - ``req_data[127]`` to ``u_tx_link.skid_data[127]``
   * - func
     - FF
     - +150.5
     - -6.7
     - ``req_data[0]`` to ``u_tx_link.skid_data[0]``
   * - shift
     - SS
     - +500.1
     - -2.0
     - ``scan_in[14]`` to ``u_lane_tx3.tx_data[14]``
   * - shift
     - TT
     - +649.0
     - -3.2
     - ``scan_in[14]`` to ``u_lane_tx3.tx_data[14]``
   * - shift
     - FF
     - +731.5
     - -8.5
     - ``scan_in[14]`` to ``u_lane_tx3.tx_data[14]``

The first path of the ``func`` SS setup report, in the lane 1 read Gray
pointer group, shows the bound Gray bus with 428.5 ps to spare::

    Startpoint: u_lane_rx1.u_elastic_buffer.read_pointer[3]$_SDFFE_PP0P_
    Endpoint: u_lane_rx1.u_elastic_buffer.u_read_gray_sync.stage1[3]$_SDFF_PP0_
                                           0.4285   slack (MET)

Congestion at global routing (grt-7) was 21.55% of the derated resources
with no overflow on any layer; M2 and M3 carried the most (37% and 36%).
