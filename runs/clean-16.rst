clean-16: the routed block meets slew before the ECO
===================================================

Clean-15 (``clean-15.rst``) found that the router's database has carried
pins over the 320 ps slew limit since clean-9, which only the ECO mended:
the global-route stage's repair session clones gates onto ``net11578``
after the stage's ``repair_design``. Commit ``054525c`` runs
``repair_design`` after that session's setup and hold repair
(``flow/grt_repair.tcl``). Clean-16 ran ``make signoff`` once from a clean
checkout of ``054525c`` and ended in ``SIGNOFF PASS`` with every own check
passing; the router's database now passes sign-off's slack and electrical
checks before the ECO.

Run
---

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` in a fresh clone of
``054525c`` with ``build`` linked to an empty folder under ``/var/cache``,
from 04:09 to 06:24 UTC (2 h 15 min), exit code 0::

    flow: synth done in 427 s
    flow: floorplan done in 83 s
    flow: place done in 482 s
    flow: cts done in 248 s
    flow: grt done in 890 s
    flow: route done in 2446 s
    flow: eco done in 1530 s
    flow: final done in 273 s

Synthesis to clock trees have the stamps of clean-15 (the change is in the
global-route stage). The repair session, with the new step::

    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0046] Found 387 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 390 hold buffers.
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.

The shift hold session then added 2 hold buffers (1 in clean-15). Detailed
routing ended with 0 violations and 580,755 um of wire.

ECO
---

The ECO's input sign-off on the router's database, before any ECO
change::

    PASS  electrical   13 of 13 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  slack        39 of 39 items passed, 174 s
    figures: period_ns=1 setup_slack_ns=0.008018 hold_slack_ns=0.009345

against ``FAIL electrical`` with 3 pins over (worst ``clone16033/A``,
333.5 ps) in clean-15. The ECO then worked only to its own goals: the
``core_clk`` skew, 81.9 ps on the router's database against the ECO
clock step's goal of 70 ps, took 9 pads on 8 leaves; one scan input
(``u_lane_tx3.tx_data[27]``, 9.3 ps of shift hold at SS) was delayed to the
10 ps hold margin; and its ``repair_design``, which works to the flow's 20%
slew margin, buffered 2 nets::

    eco before: slow setup 8.1 ps, hold 19.8 ps
    eco before: fast setup 141.8 ps, hold 10.5 ps
    eco after: slow setup 9.9 ps, hold 19.8 ps
    eco after: fast setup 142.8 ps, hold 10.1 ps
    eco: 12 cells added or resized

Sign-off and own checks
-----------------------

::

    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11758 flops, 981 shift cycles at 10 ns
    PASS core_clk skew and insertion at SS: skew 69.0 ps, insertion 319.2 ps (target skew 80 ps, insertion 350 ps), 10112 flops, 30.8 ps without OCV, 9 RAM clock pins at 250.5 to 279.6 ps
    TARGETS PASS: 25 of 25 targets met

The RTL proof noted 1,202 of 38,119 compare points resting on 20,000
random cycles: 1,024 in the transmit staging, 128 in the four CRC
accumulators and 50 in receive-side control registers. Clean-15's sign-off
run noted the same 1,202 points, while its release run and clean-14 noted
1,348 on equal netlists, so the count differs from one run of the proof to
the next.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-15 (= clean-14)
     - clean-16
   * - slew pins over the limit on the router's database
     - 3 at SS (worst 333.5 ps)
     - 0
   * - setup slack, ``func`` SS / TT / FF
     - +8.9 / +98.1 / +143.7 ps
     - +7.9 / +96.6 / +141.6 ps
   * - hold slack, ``func`` SS / TT / FF
     - +19.1 / +19.9 / +10.2 ps
     - +19.4 / +20.1 / +10.5 ps
   * - hold slack, ``shift`` SS / TT / FF
     - +31.3 / +19.9 / +10.2 ps
     - +30.7 / +20.1 / +10.5 ps
   * - ``core_clk`` skew / insertion at SS with wires and derates
     - 69.4 / 319.5 ps
     - 69.0 / 319.2 ps
   * - ``rx_clk`` skew
     - 30.9 to 54.9 ps
     - 30.7 to 55.6 ps
   * - Gray buses, SS: delay / spread
     - 147.6 / 53.5 ps
     - 147.5 / 53.1 ps
   * - IR drop VDD / VSS
     - 1.02% / 0.97%
     - 1.02% / 0.97%
   * - final cells, cell area
     - 76,733, 10,913 um2
     - 76,736, 10,914 um2
   * - routed wire (final)
     - 580,751 um
     - 580,684 um
   * - power (SS, bench ``workload``)
     - 100.45 mW
     - 100.45 mW
   * - SLVT share
     - 7.6% (5,824 cells)
     - 7.6% (5,825 cells)

The worst setup path is still ``rsp_ready`` into the receive buffer's
output registers (``clean-16-paths.txt``), now +7.9 ps at SS against
+8.9 ps in clean-15. The flow's setup repair works to 0 ps
(``SETUP_SLACK_MARGIN``); the cause of the 1.0 ps difference, after a new
global and detailed route, was not traced.

The layout picture ``pictures/routed.png`` was drawn from this run's final
database (``flow/picture.tcl``, reduced to 1,400 pixels wide).

``mutants`` passed with 29 of 30 drawn mutants caught and one proved
equivalent; the survivor, ``~test_mode`` inverted in ``rtl/reset_sync.sv``
line 28 in the reset of ``u_lane_rx2.u_elastic_buffer.u_read_gray_sync``,
is the same as in clean-10 to clean-15 and is listed open in the README.

Views and release bars
----------------------

``make views VIEWS_CPUS=0-6 VIEWS_JOBS=2`` ran beside the sign-off, once the
final database was written, and ended in ``views: every view accepted``
(largest model-to-flat difference -0.83 ps, ``shift`` FF hold at
``scan_in[2]``, bound 2 ps). ``make views-cases`` ended in ``views-cases:
every bad input failed`` (seven cases), ``make views-pins`` gave the pin
table of ``doc/integration.rst``, and ``make checks-cases`` ended in
``checks-cases: every check failed on its bad input``. After the sign-off::

    signoff run signoff/ascella_ll.toml --release --out build/signoff/release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ascella_ll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
