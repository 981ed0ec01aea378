clean-14: a balanced core_clk tree
==================================

Clean-13 passed the ``signoff`` command but missed the project's own
``core_clk`` skew target: 107.0 ps at SS with the 5% derates against 80 ps.
Clean-14 adds the balance of the tree after global routing and a last
clock step in the ECO (``balance-14.rst``), and ends with ``SIGNOFF PASS``
and every own check passing, ``core_clk`` skew 69.4 ps.

Run
---

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` ran in a fresh clone of
``3f840a5`` with an empty build folder (21:30 to 23:10 UTC): synthesis
457 s, floorplan 93 s, placement 329 s, clock trees 244 s, global route
with the balance and the two repair sessions 963 s, detailed route 2,693 s
(0 violations). Synthesis to clock trees ran with the same content stamps
as in clean-13.

On the router's database the target check read 80.9 ps of ``core_clk``
skew (``balance-14.rst``). The ECO stage was stopped 17 minutes in, the ECO
clock step was committed (``f5647e9``, which changes ``flow/eco.tcl``,
``flow/eco_clock.tcl`` and the ECO rule of ``flow.mk`` only), the clone was
brought to ``f5647e9``, and ``make signoff`` ran again (23:11 to 00:20 UTC).
By their content stamps synthesis to detailed route were up to date, and
the ECO and every later step ran: ECO 1,720 s, fill and GDS 333 s,
sign-off about 30 min, own checks 6 min. The figures below are from this
second call. A fresh clone of ``f5647e9`` hashes the same inputs for every
stage up to detailed route.

Global-route stage
------------------

The balance, in the stage's session after its repair (with derates)::

    core clock balance: before leaves 535 latest 269.2 to 340.3 ps, spread 71.0 ps, 0 pads
    core clock balance: round 1 clkbuf_core_middle_, 52 branches with 81 pads, 12.3 ps per pad leaves 535 latest 298.5 to 340.5 ps, spread 41.9 ps, 89 pads
    core clock balance: round 2 clkbuf_core_leaf_, 58 branches with 58 pads, 15.3 ps per pad leaves 535 latest 319.5 to 340.5 ps, spread 21.0 ps, 395 pads

The repair after it fixed 12 setup endpoints (3 buffers, 5 resized cells)
and 387 hold endpoints with 390 hold buffers; the shift session found one
hold endpoint and added one buffer.

ECO
---

The ECO's input sign-off on the router's database::

    FAIL  electrical   7 of 13 items passed, 153 s
            fail slew/func/SS: 3 pins over; worst clone16033/A 0.3305 ns (at most 0.32), clone16026/A 0.3299 ns (at most 0.32)

The clock step (``flow/eco_clock.tcl``) timed the routed tree as the target
check does::

    eco clock: 535 leaves, registers 238.6 to 319.5 ps, skew 80.9 ps against the goal of 70.0; 8 pads

The ECO then put one ``BUFx4f`` pad in front of each of the 8 leaves,
delayed one scan input (``u_lane_tx3.tx_data[27]``), and mended the three
slew pins with three buffers; setup and hold needed nothing::

    eco before: slow setup 9.6 ps, hold 19.5 ps
    eco before: fast setup 143.6 ps, hold 10.2 ps
    eco after: slow setup 9.6 ps, hold 19.5 ps
    eco after: fast setup 143.6 ps, hold 10.2 ps
    eco: 12 cells added or resized

Its incremental detailed route ended with 0 violations.

Sign-off and own checks
-----------------------

::

    PASS  slack        39 of 39 items passed, 214 s
    PASS  electrical   13 of 13 items passed, 207 s
    PASS  clocks       40 of 40 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1032 s
    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11758 flops, 981 shift cycles at 10 ns
    PASS core_clk skew and insertion at SS: skew 69.4 ps, insertion 319.5 ps (target skew 80 ps, insertion 350 ps), 10112 flops, 30.4 ps without OCV, 9 RAM clock pins at 250.4 to 280.2 ps
    TARGETS PASS: 25 of 25 targets met

``make signoff`` exited with 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-13
     - clean-14
   * - sign-off
     - PASS (29 passed)
     - PASS (29 passed)
   * - ``core_clk`` skew / insertion at SS with wires and derates
     - 107.0 / 312.1 ps
     - 69.4 / 319.5 ps
   * - ``core_clk`` spread of the latest arrivals (without OCV)
     - 74.3 ps
     - 30.4 ps
   * - ``rx_clk`` skew
     - 30.7 to 55.2 ps
     - 30.9 to 54.9 ps
   * - Gray buses, SS: delay / spread
     - 147.4 / 59.2 ps
     - 147.6 / 53.5 ps
   * - setup slack, ``func`` SS / TT / FF
     - +9.1 / +99.1 / +144.8 ps
     - +8.9 / +98.1 / +143.7 ps
   * - hold slack, ``func`` SS / TT / FF
     - +20.4 / +16.8 / +10.2 ps
     - +19.1 / +19.9 / +10.2 ps
   * - hold slack, ``shift`` SS / TT / FF
     - +28.3 / +16.8 / +10.2 ps
     - +31.3 / +19.9 / +10.2 ps
   * - IR drop VDD / VSS
     - 1.02% / 0.97%
     - 1.02% / 0.97%
   * - final cells, cell area
     - 75,939, 10,837 um2
     - 76,733, 10,913 um2
   * - routed wire
     - 580,547 um
     - 580,751 um
   * - power (SS, bench ``workload``)
     - 99.63 mW
     - 100.45 mW
   * - SLVT share, utilization
     - 7.1%, 53.8%
     - 7.6%, 53.8%

The final netlist has 794 cells more than clean-13's: 403 pads (395 in the
global-route stage, 8 in the ECO), 394 cells of the repairs after the
balance (390 + 1 hold buffers, 3 buffers), and 4 other ECO cells against 7
in clean-13. They cost 76 um2 of cell area and 0.8 mW. The worst setup path is the same as in clean-13,
``rsp_ready`` into the receive buffer's output registers
(``clean-14-paths.txt``). The ``core_clk_skew`` row is removed from
``signoff/pending``, which is now empty.

The layout picture ``pictures/routed.png`` was drawn from this run's final
database (``flow/picture.tcl``, reduced to 1,400 pixels wide).

Release run and views
---------------------

``make views VIEWS_CPUS=0-3 VIEWS_JOBS=2`` ended in ``views: every view
accepted``, with the largest model-to-flat difference -0.83 ps (``shift``
FF hold at ``scan_in[2]``) against a bound of 2 ps, and ``make
views-cases`` in ``views-cases: every bad input failed``. ``make
checks-cases`` on this run's databases ended in ``checks-cases: every check
failed on its bad input``. ``signoff run signoff/ascella_ll.toml --release``
on the final database ended in::

    SIGNOFF PASS ascella_ll: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its RTL proof noted 1,348 of 38,119 compare points resting on 20,000
random cycles (1,345 in clean-13).
