clean-13: supply grid over the register files
=============================================

Cause
-----

Clean-12 met the 2% static drop limit with 1.88% on VDD and 1.91% on VSS,
which left the chip's grid 0.76 mV of a rail's 12.6 mV. Nearly all of the
block's share was taken at the two tag register files
(``u_tag_table.u_tag_even`` and ``u_tag_odd``, 11.3 to 12.0 mV), while the
standard cells saw at most 6.9 and 7.2 mV. In sign-off's power analysis
each register file draws about 7.5 mW on 8.36 x 33.6 um, over five times
the power density of a 256x128 RAM (6.8 to 6.9 mW on 16.72 x 84 um).

Over each register file the old grid had one M7 strap per rail, one M8
strap per rail (M8 and M9 on a 20 um pitch) and three M5 straps per rail
of the macro grid with 24 M5-to-M6 vias. The nearest M9 straps, where the
supply enters, stood 5 um beyond either edge of the macro, so the current
ran along one M8 strap to reach them.

Trial
-----

Each grid was tried on clean-12's final database in a scratch OpenROAD
session: ``pdngen -ripup``, the grid script, ``pdngen``, then
``analyze_power_grid`` with the instance powers, layer resistances and
strap sources of clean-12's sign-off. The clean-12 grid rebuilt this way
gave sign-off's figure exactly. These sessions are not part of the flow,
and their figures are estimates until a full run.

.. list-table::
   :header-rows: 1

   * - Grid (VDD)
     - Worst drop
     - Register file
     - Standard cells
   * - clean-12: M8 and M9 every 20 um, M5 every 2.7 um over every macro
     - 1.88%
     - 11.8 mV
     - 6.9 mV
   * - M5 every 0.72 um over the register files
     - 1.64%
     - 10.4 mV
     - 6.9 mV
   * - and M6 every 1.35 um in their macro grid
     - 2.14%
     - 13.5 mV
     - 6.8 mV
   * - and M7 every 2.7 um in their macro grid
     - 2.32%
     - 14.6 mV
     - 6.8 mV
   * - M8 and M9 every 10 um
     - 1.26%
     - 7.9 mV
     - 5.5 mV
   * - M8 and M9 every 10 um, M5 every 0.72 um over the register files
     - 1.02% (VSS 0.97%)
     - 6.4 mV
     - 5.5 mV

The M6 and M7 straps of a macro grid replace the core grid's straps over
the macro and end at its halo, so they no longer carry the current sideways
to the neighbouring M7 and M8 straps, and the drop grew. The last grid was taken.
It uses no signal track, because M8 and M9 carry only supply straps, and the
denser M5 straps lie over the register files, which signals do not cross
on M5.

Fix
---

``flow/pdn.tcl`` (commit ``99dd4c1``) pairs the M8 and M9 straps every
10 um and gives the register files a macro grid of their own with M5
straps every 0.72 um. The RAMs keep theirs. The block now has 42 M9 straps
per rail.

Run
---

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` in a fresh clone of
``99dd4c1`` with an empty build folder took 2 h 21 min: synthesis 7 min,
floorplan 1, placement 7, clock trees 4, global route 11, detailed route
43 (0 violations), ECO 27, fill and GDS 5, sign-off 25. The placement moved
slightly, since the routability estimate sees the new M5 straps, and the
clock trees repeat clean-12's skew and insertion.

The ECO's input sign-off on the router's database read setup +9.7 ps and
hold +4.3 ps, with 14 pins over the 320 ps slew limit, against 2 in
clean-12::

    FAIL  electrical   7 of 13 items passed, 174 s
            fail slew/func/SS: 14 pins over; worst clone16033/A 0.3642 ns (at most 0.32), clone16026/A 0.3636 ns (at most 0.32)
            fail slew/func/FF: 14 pins over; worst clone16033/A 0.3696 ns (at most 0.32), clone16026/A 0.369 ns (at most 0.32)

The pins are loads of two nets that setup repair cloned at global route
(``clone160xx``) and their placement buffers (``place1157x``). The ECO
mended them with two buffers, added four hold buffers at FF and delayed one
scan input (``u_tx_link.replay_write_data[77]`` at 6.6 ps of hold at FF),
and warned again that every reported ``scan_core_clk`` path at FF lies
under the margin (FLW-0933)::

    eco before: slow setup 8.8 ps, hold 20.5 ps
    eco before: fast setup 144.5 ps, hold 4.3 ps
    eco after: slow setup 8.8 ps, hold 20.5 ps
    eco after: fast setup 144.5 ps, hold 10.0 ps
    eco: 7 cells added or resized

The full sign-off of the final database and the own checks::

    PASS  electrical   13 of 13 items passed, 197 s
    PASS  slack        39 of 39 items passed, 203 s
    PASS  ir           2 of 2 items passed, 985 s
    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11758 flops, 981 shift cycles at 10 ns
    TARGETS PASS: 25 of 25 targets met

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-12
     - clean-13
   * - sign-off
     - PASS (29 passed)
     - PASS (29 passed)
   * - IR drop VDD / VSS
     - 1.88% / 1.91%
     - 1.02% / 0.97%
   * - register files, VDD / VSS
     - 11.3 to 11.8 / 11.6 to 12.0 mV
     - 6.0 to 6.4 / 6.0 to 6.1 mV
   * - other RAMs, VDD / VSS
     - 3.4 to 4.3 / 3.6 to 4.2 mV
     - 2.3 to 2.6 / 2.4 to 2.6 mV
   * - standard cells (worst), VDD / VSS
     - 6.9 / 7.2 mV
     - 5.0 / 5.5 mV
   * - setup slack, ``func`` SS / TT / FF
     - +13.8 / +120.3 / +147.4 ps
     - +9.1 / +99.1 / +144.8 ps
   * - hold slack, ``func`` SS / TT / FF
     - +16.3 / +18.9 / +10.2 ps
     - +20.4 / +16.8 / +10.2 ps
   * - hold slack, ``shift`` SS / TT / FF
     - +25.3 / +18.4 / +10.2 ps
     - +28.3 / +16.8 / +10.2 ps
   * - final cells, cell area
     - 76,170, 10,857 um2
     - 75,939, 10,837 um2
   * - routed wire
     - 582,879 um
     - 580,547 um
   * - power (SS, bench ``workload``)
     - 99.69 mW
     - 99.63 mW
   * - ``core_clk`` skew and insertion at SS with wires (see below)
     - 112.8 / 305.8 ps
     - 107.0 / 312.1 ps
   * - SLVT share, utilization
     - 7.0%, 53.8%
     - 7.1%, 53.8%

The worst setup path moved from ``req_valid`` into the transmit header
registers to ``rsp_ready`` into the receive buffer's output registers
(``clean-13-paths.txt``). Setup slack is 4.7 ps smaller than in clean-12,
with the same constraints and repair margins, and stays met.

Clock targets timed without wires
---------------------------------

``make checks`` first reported the ``core_clk`` and ``rx_clk`` targets of
clean-13 with exactly the figures of clean-9 to clean-12 (``core_clk``
skew 58.3 ps, insertion 171.4 ps), although the ``core_clk`` root net had
been routed differently (45.9 fF of wire against 30.2 fF in clean-12's
SPEF) and the views' insertion tables had moved by up to 22 ps. A probe on
clean-13's final database showed the cause: ``extract_parasitics`` leaves
the timer without wires, and ``scripts/check_targets.tcl`` timed the
clocks and Gray buses with pin loads alone::

    none: 142.193619                       arrival at u_tx_link.nak_flit[66]/CLK
    after extract: 142.193619               Wire capacitance: 0.00
    after read_spef: 312.055145             Wire capacitance: 45.94-45.94

The check now writes the extracted parasitics as SPEF and reads them back,
and it fails unless every clock net carries wire capacitance. Its new bad
input, a copy of the final database with the wire of the ``core_clk`` root
net removed (``tests/cases/targets_clock_unwired.tcl``, in ``make
checks-cases``), fails with ``1 of 730 clock nets at SS have no wire
capacitance``. ``make checks-cases`` on clean-13's databases then ended
in ``checks-cases: every check failed on its bad input``.

With wires, on clean-13's final database::

    FAIL core_clk skew and insertion at SS: skew 107.0 ps, insertion 312.1 ps (target skew 80 ps, insertion 350 ps), 10112 flops, 74.3 ps without OCV, 9 RAM clock pins at 246.9 to 288.5 ps
    PASS rx_clk2 skew and insertion at SS: skew 55.2 ps, insertion 174.8 ps (target skew 80 ps, insertion 350 ps), 402 flops, 32.7 ps without OCV
    PASS lane 2 read Gray pointer at SS: delay 146.0 ps, spread 59.2 ps (target delay 600 ps, spread 100 ps)
    TARGETS FAIL: 24 of 25 targets met

Clean-12's database gives 112.8 ps of ``core_clk`` skew (81.6 ps without
OCV) by the same check, so the target was missed in every clean run, and
the figures of 58.3 ps in the records of clean-9 to clean-12 and in
releases 1.0 and 1.1 were timed without wires. The ``rx_clk`` skews (30.7
to 55.2 ps), every insertion (at most 312.1 ps) and the Gray buses (at
most 147.4 ps and 59.2 ps of spread at SS) meet their targets.

The arrivals at SS without derates, at the inputs of each level of the
``core_clk`` tree, show where the spread grows (probe session on clean-13's
final database with its extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Earliest / latest arrival (ps)
   * - sector taps (``clkbuf_core_spine3_*``)
     - 8
     - 154.7 / 171.9
   * - middle (``clkbuf_core_middle_*``)
     - 71
     - 180.2 / 217.9
   * - leaf (``clkbuf_core_leaf_*``)
     - 535
     - 206.3 / 271.3
   * - register clock pins
     - 10,112
     - 226.4 / 297.2

The spine adds 17 ps of spread, the sector-to-middle nets 21 ps and the
middle-to-leaf nets 27 ps and the leaf nets 6 ps. The ``core_clk`` tree gives every register six
buffer levels, but the wires of its spine, sector and leaf nets are not
balanced, and the 5%
derates add 33 ps, about a tenth of the insertion, to the spread of 74 ps.
A tree that meets 80 ps needs its register arrivals within about 50 ps
before derates at this insertion, or a shorter insertion. This needs a new
tree and a full run, and was not tried in this session. The miss stands in
``signoff/pending`` as ``core_clk_skew``. Clean-14 closed it with a balanced tree
(``balance-14.rst``, ``clean-14.rst``).

Release run and views
---------------------

``make views VIEWS_CPUS=0-3 VIEWS_JOBS=2`` ended in ``views: every view
accepted``, with the largest model-to-flat difference -0.83 ps (``shift``
FF hold at ``scan_in[2]``) against a bound of 2 ps, and ``make
views-cases`` in ``views-cases: every bad input failed``. ``signoff run
--release`` on the final database ended in ``SIGNOFF PASS ascella_ll: 30
passed`` both before and after the ``core_clk_skew`` row was added to
``signoff/pending``, since the command does not judge the project's own
rows. ``make model model-cases`` on ``99dd4c1``: the four runs hold
(``link_faults`` 119 s, ``link_resets`` 127 s, ``link_long_packet`` 32 s,
``pipeline`` 2 s) and both bad inputs fail. ``.ci/run`` in a clean clone of
``99dd4c1`` with an empty ``HOME`` passed in 17 min 26 s. The layout
picture ``pictures/routed.png`` was drawn from this database.
