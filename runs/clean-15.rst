clean-15: one uninterrupted make signoff
========================================

Clean-14 reached its result in two calls of ``make signoff`` in one clone.
Clean-15 ran it once, in a fresh clone of ``fbbf1fe`` (whose flow,
constraints and sign-off configuration are those of ``f5647e9``) with an
empty build folder, and ended in ``SIGNOFF PASS`` with every own check
passing. It rebuilt clean-14's final database byte for byte.

Run
---

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` in ``/work``'s fresh clone,
``build`` linked to an empty folder under ``/var/cache``, from 01:36 to
04:02 UTC (2 h 26 min), exit code 0::

    flow: synth done in 461 s
    flow: floorplan done in 96 s
    flow: place done in 436 s
    flow: cts done in 276 s
    flow: grt done in 913 s
    flow: route done in 2620 s
    flow: eco done in 1639 s
    flow: final done in 312 s

The sign-off run and the own checks took the remaining 33 minutes. Every
stage stamp equals clean-14's (``c4e73f7e`` for synthesis to ``ee77ffb8``
for fill and GDS).

The ECO's input sign-off on the router's database failed on slew, as in
clean-14, with three pins at SS over the 320 ps limit::

    clone16033/A                          320.00  333.50  -13.50 (VIOLATED)
    clone16026/A                          320.00  332.86  -12.86 (VIOLATED)
    place11574/A                          320.00  327.26   -7.26 (VIOLATED)

The ECO mended them with three buffers, put 8 pads on early ``core_clk``
leaves (skew on the router's database 80.9 ps against its goal of 70 ps)
and delayed one scan input (``u_lane_tx3.tx_data[27]``)::

    eco before: slow setup 9.6 ps, hold 19.5 ps
    eco before: fast setup 143.6 ps, hold 10.2 ps
    eco: 12 cells added or resized

Result
------

::

    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11758 flops, 981 shift cycles at 10 ns
    PASS core_clk skew and insertion at SS: skew 69.4 ps, insertion 319.5 ps (target skew 80 ps, insertion 350 ps), 10112 flops, 30.4 ps without OCV, 9 RAM clock pins at 250.4 to 280.2 ps
    TARGETS PASS: 25 of 25 targets met

``signoff run --record`` wrote ``runs/signoff.csv`` with the same figures
as clean-14, so the file did not change. The worst paths of every mode and
corner (``make paths``) equal ``clean-14-paths.txt`` line for line.

Repeatability
-------------

MD5 sums of clean-15's databases against clean-14's:

.. list-table::
   :header-rows: 1

   * - File
     - Against clean-14
   * - ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - equal
   * - ``5_1_grt.odb``, ``5_1_grt_repair.odb``
     - differ in bytes; the stage logs give the same repair counts and the
       same balance, line for line
   * - ``6_final.odb``, ``6_final.v``
     - equal
   * - ``6_final.gds``
     - differ in bytes (the GDS carries its writing date); drawn from
       equal databases

At 8 threads the flow therefore repeats exactly, and clean-14's figures
hold for a single uninterrupted call from a clean checkout.

Views and release bars
----------------------

In the same clone: ``make views VIEWS_CPUS=0-6 VIEWS_JOBS=2`` ended in
``views: every view accepted`` (largest model-to-flat difference -0.83 ps,
``shift`` FF hold at ``scan_in[2]``, bound 2 ps), ``make views-cases`` in
``views-cases: every bad input failed``, ``make checks-cases`` in
``checks-cases: every check failed on its bad input``, and::

    signoff run signoff/ascella_ll.toml --release --out build/signoff/release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ascella_ll: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its RTL proof noted 1,348 of 38,119 compare points resting on 20,000
random cycles, as in clean-14; the proof in ``make signoff``'s own
sign-off run of clean-15 noted 1,202, on the same netlist. ``make views-pins`` of commit ``90afe10``
on these views gave the pin capacitance table of ``doc/integration.rst``,
and ``make views-cases`` of that commit, with its seventh case (a model
pin without a budget driver), ended in ``views-cases: every bad input
failed``.

Finding: slew left to the ECO
-----------------------------

Since clean-9 the router's database has carried 2 to 14 pins over the
slew limit (``clean-9.rst``, ``clean-13.rst``), and the ECO has mended
them. They are loads of one net, ``net11578``, driven by ``place11579``:
the global-route stage's setup repair clones gates onto it after its
``repair_design``, and no later step repairs slew again. A probe on
clean-15's ``5_1_grt.odb`` (``probes/grt_slew.tcl``), timed on the stage's
global routes::

    probe: clone16033/A slew_max_rise 356.480438 (limit 320, with the 20% margin 256)
    probe: net net11578 driver place11579/Y loads 36
    worst slack max 0.3
    worst slack min 15.0
    probe before: slew violators 10 capacitance violators 0
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    worst slack max 0.3
    worst slack min 15.0
    probe after: slew violators 0 capacitance violators 0

Commit ``054525c`` therefore runs ``repair_design`` after the setup and
hold repair of the global-route stage's repair session
(``flow/grt_repair.tcl``). Run clean-16 tests it from a clean checkout.
