clean-21: the repairs of release 1.6's port defects laid out
============================================================

Clean-21 builds a new layout for the repairs of two defects found at the
ports of release 1.6 (``doc/design_review.rst``, CH-13 and CH-14). The RTL
of ``replay_ctrl``, ``tx_link``, ``rx_link``, ``rx_buffer`` and the top
changed (commits ``7bf2668`` and ``b12283d``), so every stage ran again
from synthesis. The repairs add a second LCRC engine and the state of the
check of a cut to ``rx_link``: synthesis gave 76,574 cells against 74,565
in clean-20.

First attempt
-------------

The first attempt started at ``7bf2668``. While it ran, a new bench case
(a timer replay whose cut write the partner takes whole) found that the
settled cut write's last flit went out once more as the replay ended: the
settle cleared the select registers of ``tx_link`` but kept the select
flit, and the mux register loaded it. Commit ``b12283d`` loads an IDLE
there. The attempt was stopped in global routing, where its setup repair
had started at -146.2 ps and still stood at -48.5 ps after 1,640
iterations, on the path from ``u_tx_link.head1_older`` through the tag
table's generation to ``u_tx_link.crc_flit``. That path was +7.8 ps at the
clock-tree stage on placement parasitics.

Run
---

A fresh clone of ``b12283d`` with ``build`` on an empty folder ran ``make
final FLOW_THREADS=8 FLOW_CPUS=7-14``. The clone took the later commits
(bench cases, planted faults and their entries in the sign-off
configuration, plan) during global routing; none of them changes an input
of synthesis to detailed routing. The global route's setup repair started
at -103.7 ps and ended at +0.07 ps::

    flow: synth done in 464 s
    flow: floorplan done in 73 s
    flow: place done in 330 s
    flow: cts done in 389 s
    core clock balance: before leaves 554 latest 288.8 to 350.2 ps, spread 61.4 ps, 0 pads
    core clock balance: round 2 clkbuf_core_leaf_, 56 branches with 56 pads, 15.1 ps per pad leaves 554 latest 330.6 to 350.2 ps, spread 19.6 ps, 380 pads
    flow: grt done in 1188 s
    flow: route done in 2503 s

Detailed routing ended with 0 violations (0th iteration 22,944).

ECO routing
-----------

The ECO's detailed routing stopped in its first iteration::

    [ERROR DRT-1231] Pin u_lane_rx3.descrambler\[8\]$_SDFFE_PP1P_/SE does not have access point
    Error: eco.tcl, 205 DRT-1231

``flow/eco.tcl`` drops the wires of such a pin's net and routes again, but
it took the pin's name from the error, and the error reached the script as
its code alone. Commit ``2cdc477`` reads the name from the stage's log
(and, failing that, drops the wires of every cell within 2 um of a changed
cell). The ECO ran again, dropped ``net14455`` and routed, and ended with 63
violations that 64 iterations did not clear (32 shorts, 18 end-of-line
keep-outs, 11 spacing, one cut short, one end-of-line spacing), spread over
the die, most with a net of a changed cell on one side. Clean-20's ECO
routing ended with 0. Commit ``cd07a52`` drops the wires of the signal nets
named in the routing report when violations are left and routes them again,
at most twice. A trial of that on the ECO's database was killed by the
kernel when the ECO's own routing started beside it, so the stage itself is
its test.

The ECO's own figures, from sign-off's parasitics of the routed database
before and after its repair (the same in both tries)::

    eco clock: 563 leaves and RAM pins, latest sink 333.9 ps, 1 pads out for the cap of 330.0 ps, then sinks 232.6 to 329.3 ps, skew 96.8 ps against the goal of 70.0; 89 pads
    eco before: slow setup -22.3 ps, hold 20.5 ps
    eco before: fast setup 136.9 ps, hold 5.5 ps
    eco after: slow setup 3.5 ps, hold 20.5 ps
    eco after: fast setup 146.2 ps, hold 10.0 ps
    eco: 115 cells added or resized, 1 taken out

The third try, with ``cd07a52``, met the pin again, routed to the 63
violations, dropped the wires of the 52 signal nets in them and routed
once more. That routing went from 314 violations after its first iteration
back to exactly 63, so dropping those nets' wires inside the same session
does not clear them. Among the 32 shorts are clock nets on M4 to M6 against
signal nets, for example ``clknet_clkbuf_core_middle_17`` against
``replay_read_data0[15]`` on M4; the ECO took one pad out of that branch.
The run was stopped in the second of these rounds.

A probe then loaded the database of the second try (63 violations) in a new
OpenROAD session, dropped the wires of the same 52 nets and routed them::

    [INFO DRT-0199]   Number of violations = 252.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

So the router keeps its own copy of the design between calls in one
session, and wires dropped from the database after its first call do not
reach it. The same holds for the retry after a pin without access, which
left the 63. Both retries must route in a session of their own: the ECO
script writes its database when routing stops or leaves violations, and a
step after it loads that database, drops the wires and routes. That change
and a new ECO were not made in this run.

Not run
-------

The ECO did not finish, so the swap stage (``eco-vt``), fill, GDS,
``make signoff``, the release bars, the hand-off views and the own checks
have not run on clean-21. The bench,
mutants and coverage (``signoff run --only
lock,design,bench,mutants,coverage`` at ``f3a8a77``: 21 of 21 bench items,
30 of 30 mutants and 20 of 20 in control logic caught) and the planted
faults (``--only faults`` at ``faa0123``: 24 of 24) ran on the RTL alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-20
     - clean-21
   * - cells after synthesis
     - 74,565
     - 76,574
   * - setup after the global route's repair
     - +0.76 ps
     - +0.07 ps
   * - ``core_clk`` latest sink before the balance (global routes)
     - 340.3 ps
     - 350.2 ps
   * - ECO before: setup SS / hold FF
     - -13.7 / +4.7 ps
     - -22.3 / +5.5 ps
   * - ECO after: setup SS / hold FF
     - +3.3 / +10.0 ps
     - +3.5 / +10.0 ps
   * - ECO clock pads
     - 147
     - 89
