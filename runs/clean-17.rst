clean-17: the port repairs in a new layout
==========================================

Clean-17 lays out the block again with the repairs of seven defects found
at the ports of release 1.4 (``doc/design_review.rst``, CH-2 to CH-7), the
flow's stage inputs completed, and ``core_clk`` skew measured over every
sink, RAM clock pins included (CH-8). The RTL changed in ``rx_link``,
``tx_link``, ``tag_table``, ``core_registers`` and the top.

Before the run
--------------

The integrated RTL passed ``signoff run --only
lock,design,bench,coverage,faults,mutants``: bench 21 of 21 items (twelve
runs, the new ``framing`` run among them), coverage 3 of 3, mutants 2 of 2
(50 drawn, 50 caught, one more proved equivalent and one set aside by
rule), faults 18 of 18, each of the six new planted faults failing the run
that covers it::

    fail run/test=framing: ... INIT image as payload 1, header type 8 read as 9: our block restarted its link although the partner did not
    fail run/test=framing: ... LCRC_ERRORS 1, expected 2
    fail run/test=retry: ... timeout completion for tag 81 at cycle 2414 before its deadline 35292
    fail run/test=credit: ... VC1 flit taken at cycle 15568 not sent 41 cycles later, behind VC0 without credit (VC0 read waiting)
    fail run/test=credit: ... read tag 126 not reissued 290 cycles after its deadline 14370 (VC0 reissue waiting for credit)
    fail run/test=resets,...: ... REISSUE_TIMEOUT read OKAY with 00000000, core_rst_n asserted 7.4 ns after the address phase

A probe flow of the new RTL to global routing (6 threads to placement,
then 8) showed the per-VC intake's select as the new worst path at
placement, closed by the repair of the clock-tree stage::

    core_clk     -19.0 ps  20 levels  u_tx_link.head_valid[1]$_SDFF_PP0_/QN -> u_tx_link.staging[0][906]$_DFFE_PP_/D
    final |  2 |  162 |  16 |  2 |  18 | +0.0% |  0.370 | ... | u_tx_link.staging\[1\]\[780\]$_DFFE_PP_/D

The new target measurement, run on that probe's clock-tree database,
failed as it must on a tree whose RAM pins were not yet padded::

    FAIL core_clk skew and insertion at SS: skew 91.0 ps, insertion 346.6 ps (target skew 80 ps, insertion 350 ps), 10291 flops 259.4 early to 346.6 late, 9 RAM clock pins 255.6 early, 293.1 to 319.0 late, 53.5 ps without OCV

Run
---

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` in a fresh clone with
``build`` linked to an empty folder under ``/var/cache``. The first call,
at ``d47132a``, ran from 16:54 UTC::

    flow: synth done in 774 s
    flow: floorplan done in 106 s
    flow: place done in 447 s
    flow: cts done in 427 s

Its global-route stage put three pads at once in front of most RAM clock
pins, using the leaves' pad delay. A pad in front of a RAM pin drives the
pin's large capacitance and also unloads the middle net, so the RAM pins
went from 307 to 326 ps to past the latest leaf while the earliest
register came earlier::

    core clock balance: 24 RAM pads, RAM pins from 366.3 ps, registers from 324.2 ps
    core clock balance: target 365.8 ps, tolerance 20.0 ps

The run was stopped there (17:48). Commit ``38b9d88`` pads the RAM pins one
pad a round and times the tree after each. The second call, in the same
clone pulled to ``38b9d88``, kept synthesis to clock trees by their
content stamps and ran the rest::

    flow: grt done in 1644 s
    flow: route done in 2595 s
    flow: eco done in 1966 s
    flow: final done in 299 s

with one round of RAM pads::

    core clock balance: round 2 clkbuf_core_leaf_, 76 branches with 76 pads, 14.7 ps per pad leaves 548 latest 345.7 to 365.9 ps, spread 20.3 ps, 464 pads
    core clock balance: RAM round 1, 9 pads, up to 37.5 ps each, RAM pins 338.9 to 363.4 ps, registers from 324.2 ps

The global-route repair then met setup (+0.19 ps) and put in 604 hold
buffers; detailed routing ended with 0 violations and 589,017 um of wire.

ECO
---

The ECO's input sign-off on the router's database failed slack, which
clean-16's had passed::

    PASS  electrical   13 of 13 items passed, 181 s
    FAIL  slack        34 of 39 items passed, 183 s
    figures: period_ns=1 setup_slack_ns=-0.013922 hold_slack_ns=-0.014891

and the clock step found the routed tree far from the global-route
prediction::

    eco clock: 548 leaves, 9 RAM pins, sinks 238.9 to 365.7 ps, skew 126.8 ps against the goal of 70.0; 1420 pads

Fifteen leaves (``clkbuf_core_leaf_153`` to ``199``, among them leaves that
the balance had padded as early) are the latest sinks at about 366 ps,
while the others' latest registers lie at 300 to 343 ps; on the
global-route timing every leaf lay within 345.7 to 365.9 ps. The clock step
can only add pads, so it delayed 533 leaves and the nine RAM pins
(2 to 4 pads each) with 1,420 pads. The ECO then repaired setup and hold::

    eco before: slow setup -13.9 ps, hold 19.3 ps
    eco before: fast setup 143.4 ps, hold -14.9 ps
    eco after: slow setup 3.3 ps, hold 19.3 ps
    eco after: fast setup 146.7 ps, hold 10.0 ps
    eco: 1526 cells added or resized

and its detailed route ended with 0 violations and 590,433 um of wire.

Sign-off and own checks
-----------------------

::

    SIGNOFF FAIL ascella_ll: 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
    fail setup/func/SS: -0.002223 ns (at least 0), u_rx_link.write_header$_SDFF_PP0_/QN to u_rx_buffer.bank_address[1][2]$_DFF_P_/D; 5 of 24898 endpoints miss, by 0.004634 ns in all
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (30 of 30 caught, 20 of 20 in control logic)
    PASS  faults       18 of 18 items passed
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11937 flops, 997 shift cycles at 10 ns
    FAIL core_clk skew and insertion at SS: skew 72.1 ps, insertion 365.8 ps (target skew 80 ps, insertion 350 ps), 10291 flops 293.7 early to 365.8 late, 9 RAM clock pins 303.6 early, 346.2 to 359.2 late, 29.0 ps without OCV
    TARGETS FAIL: 24 of 25 targets met

The setup miss is on the driver whose rebuffering the ECO's repair gave up
on (``RSZ-0075 makeBufferedNet failed for driver
u_rx_link.write_header``); the ECO's own timing read +3.3 ps after its
repair and before its detailed route. The insertion miss follows from the
late leaves above. Both stand in ``signoff/pending``. The RTL proof noted
1,295 of 38,496 compare points resting on 20,000 random cycles. The hand-off
views and the release bars were not run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-16
     - clean-17
   * - setup slack, ``func`` SS / TT / FF
     - +7.9 / +96.6 / +141.6 ps
     - -2.2 / +110.1 / +143.1 ps
   * - hold slack, ``func`` SS / TT / FF
     - +19.4 / +20.1 / +10.5 ps
     - +19.3 / +10.0 / +4.1 ps
   * - hold slack, ``shift`` SS / TT / FF
     - +30.7 / +20.1 / +10.5 ps
     - +20.2 / +10.0 / +4.1 ps
   * - router's database before the ECO
     - passes slack and electrical
     - setup -13.9 ps, hold -14.9 ps
   * - ``core_clk`` skew / insertion at SS with wires and derates
     - 69.0 ps over the registers / 319.2 ps
     - 72.1 ps over every sink / 365.8 ps
   * - ``rx_clk`` skew
     - 30.7 to 55.6 ps
     - 29.7 to 53.3 ps
   * - Gray buses, SS: delay / spread
     - 147.5 / 53.1 ps
     - 158.8 / 77.1 ps
   * - IR drop VDD / VSS
     - 1.02% / 0.97%
     - 1.02% / 1.27%
   * - synthesized cells, final cells, cell area
     - 73,129, 76,736, 10,914 um2
     - 74,070, 79,694, 11,279 um2
   * - power, bench ``workload`` at SS
     - 100.45 mW
     - 105.20 mW
   * - routed wire (final)
     - 580,684 um
     - 590,434 um
   * - ECO changes
     - 12 cells (9 clock pads)
     - 1,526 cells (1,420 clock pads)

The layout picture ``pictures/routed.png`` was drawn from this run's final
database (``flow/picture.tcl``, reduced to 1,400 pixels wide and 256
colours). The worst paths are in ``clean-17-paths.txt``.

Next
----

The ECO's clock step must be able to take pads out of branches that are
late on the routed wires before it pads the early ones, so that the
insertion stays at the latest leaf of the balance and not above it; the
cause of the fifteen late leaves on the routed wires was not traced. The
setup miss needs a scripted threshold-voltage swap on the routed database
(no new wires) or a repair of the ``write_header`` net.
