clean-23: the current RTL laid out, with M6 kept open over the macro columns
============================================================================

Clean-23 lays out the RTL of ``277c175``, which carries the tag-table mend
of ``2d2df94`` that clean-22 did not have, and mends the stop of ``make
signoff`` in global routing at that commit.

Global routing at 277c175
-------------------------

A clone of ``277c175`` with ``build`` on an empty folder ran ``make cts``
and then ``make grt`` with ``FLOW_THREADS=8 FLOW_CPUS=7-14``::

    flow: synth done in 222 s
    flow: floorplan done in 42 s
    flow: place done in 199 s
    flow: cts done in 194 s

Synthesis gave 78,328 cells (``synth_stat.txt``). The global route ran all
30 of its extra iterations and stopped::

    M4              778224        140448           18.05%             1 /  0 /  2
    M6              647092        186472           28.82%             1 /  1 / 66
    M7              651090          8480            1.30%             1 /  2 / 204
    Total          4656943       1088256           23.37%             3 /  3 / 272
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every overflowed cell in the stage's congestion reports was horizontal.
The overflow that they count fell from 384 at iteration 5 to 75, 16, 5 and
7 at iterations 10 to 25, and from iteration 15 on every overflowed cell
lay over the receive bank ``u_bank_vc0_odd`` (x = 290.0 to 306.8 um),
most of them on its east edge; 6 cells stayed over at the end, each with a
capacity of 6 and a usage of 7. The nets in them are bits of the bank
write data of ``u_rx_buffer``, of ``flit`` and of ``u_deskew.head_word``,
and one ``core_clk`` spine net.

The macros block M1 to M4, so over a macro column M6 is the only
horizontal layer, and a global-route cell (0.57 um) there offers 6 M6
tracks at the platform's reserve of 25%. Counted on the placed pins, 1,044
nets cross the middle of ``u_bank_vc0_odd``, more than any other column
(``u_replay_buffer1`` 874, ``u_bank_vc1_even`` 781, the other six 352 to
655). In a probe global route of the same database at 25%, with the
clock nets routed as signals, the guides that cross x = 298.4 um held 800
M6 segments, 46 to 64 in each 6 um band over the macro against about 63
tracks: about 80% of the derated capacity over the whole column. Over a macro M6 carries straight
through-routes, with no pins to reach and no cells below, so the router
needs less reserve there than among the cells.

Probe global routes of the same clock-tree database, each in an OpenROAD
session of its own with the clock nets on M6 and M7 and the platform's
25% on the other layers; the stage itself runs ``pin_access`` first:

.. list-table::
   :header-rows: 1

   * - Reserve
     - ``pin_access``
     - extra iterations
     - overflow at the end
     - ``core_clk`` sinks before the balance
   * - M6 25% (the stage above)
     - yes
     - 30
     - 272, GRT-0116
     - not reached
   * - M6 15%
     - no
     - 18
     - 0
     - not timed
   * - M6 10%
     - no
     - 9
     - 0
     - not timed
   * - M6 10%
     - yes
     - 6
     - 0
     - 256.6 to 328.7 ps
   * - M6 and M7 10%
     - no
     - 6
     - 0
     - not timed
   * - M6 and M7 10%
     - yes
     - 9
     - 0
     - 271.4 to 350.4 ps

Commit ``e8e4af4`` sets M6's reserve to 10% in ``flow/grt_pre.tcl``, and
``ba38d42`` restates its comments. The database keeps the setting, so the
incremental routes of the later stages use it too.

Run
---

The same clone at ``ba38d42`` ran ``make final FLOW_THREADS=8
FLOW_CPUS=7-14``; synthesis to the clock trees were kept by their stamps::

    flow: grt done in 552 s
    flow: route done in 1704 s
    flow: eco done in 1329 s
    flow: eco-vt done in 167 s
    flow: final done in 172 s

The global route took 6 extra iterations and ended with no overflow on any
layer, and the ``core_clk`` tree read as in the probe::

    core clock balance: before leaves 560 latest 256.6 to 328.7 ps, spread 72.1 ps, 0 pads
    core clock balance: round 2 clkbuf_core_leaf_, 92 branches with 92 pads, 14.5 ps per pad leaves 560 latest 309.4 to 329.1 ps, spread 19.7 ps, 463 pads

The setup repair after global routing started at -34.9 ps and ended at
+0.4 ps. Detailed routing ended with 0 violations (0th iteration 23,039).

ECO
---

Sign-off's parasitics of the routed database read setup +1.1 ps and hold
+6.3 ps, and one slew of 321.1 ps at SS against 320 ps. The ECO's clock
step took out 5 pads above its cap of 330 ps::

    eco clock: 569 leaves and RAM pins, latest sink 337.3 ps, 5 pads out for the cap of 330.0 ps, then sinks 232.0 to 329.9 ps, skew 97.9 ps against the goal of 70.0; 201 pads
    eco before: slow setup 1.2 ps, hold 21.1 ps
    eco before: fast setup 126.0 ps, hold 6.4 ps
    eco after: slow setup 3.9 ps, hold 21.1 ps
    eco after: fast setup 128.8 ps, hold 10.0 ps
    eco: 321 cells added or resized, 5 taken out

The ECO's detailed route ended with 0 violations in its own session, so no
retry ran. On sign-off's parasitics of the ECO's database the swap stage
read setup -8.0 ps at SS, moved 32 cells to SLVT and read +6.9 ps; it
moved no clock buffer to LVT (skew 76.5 ps against its goal of 77 ps)::

    eco vt after: slow setup 6.9 ps, hold 20.9 ps
    eco vt after: fast setup 131.6 ps, hold 7.4 ps

Sign-off
--------

The first ``make signoff`` ran beside the release bars on the other seven
cores. The kernel's OOM killer ended its ``signoff run`` (14 GB resident)
after ``crossings``; the release bars went on to ``SIGNOFF FAIL`` with 29
passed and only ``record`` failed, since ``runs/signoff.csv`` still held
clean-22's figures (hold -13.6 ps, wire length 623,233 um). ``make
signoff`` at ``ba38d42`` then ran alone, with the flow stages kept by their
stamps, and wrote the new record::

    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 12304 flops, 1031 shift cycles at 10 ns
    PASS core_clk skew and insertion at SS: skew 76.5 ps, insertion 325.5 ps (target skew 80 ps, insertion 350 ps), 10658 flops 249.0 early to 325.5 late, 9 RAM clock pins 267.0 early, 305.8 to 311.3 late, 39.0 ps without OCV
    TARGETS PASS: 25 of 25 targets met

Among the passed checks are ``gatesim`` (24 of 24 runs on both netlists),
``drc``, ``lvs``, ``ir`` (1.02% on VDD, 1.05% on VSS), ``clocks``
(40 of 40), ``equiv``, ``rtl``, ``crossings``, ``bench`` (21 of 21),
``mutants`` and ``faults`` (31 of 31). Worst slack, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``func``
     - +6.9 / +20.9
     - +97.3 / +15.1
     - +131.6 / +7.4
   * - ``shift``
     - +470.7 / +25.6
     - +629.4 / +15.1
     - +716.8 / +7.4

The release bars (``signoff run --release`` on cores 7 to 14, after
``make signoff``) gave ``SIGNOFF PASS ascella_ll: 30 passed``, with ``record`` passing on
the new figures.

``make views`` on clean-23's final database ended in ``views: every view
accepted``; every model is within 0.89 ps of flat timing (bound 2 ps), and ``make views-cases``
fails on each of its seven bad inputs. ``make checks-cases`` on clean-23's
databases ended in ``checks-cases: every check failed on its bad input``.
``make paths`` wrote ``clean-23-paths.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-22
     - clean-23
   * - cells after synthesis (sign-off ``synth_cells``)
     - 78,675
     - 78,319
   * - global route: extra iterations, overflow
     - 3 rounds of 30, 0
     - 6, 0
   * - grt stage
     - 3,453 s
     - 552 s
   * - ``core_clk`` latest sink before the balance (global routes)
     - 408.6 ps
     - 328.7 ps
   * - ECO clock pads
     - 1,177 (446 taken out)
     - 201 (5 taken out)
   * - sign-off setup / hold
     - +3.2 / -13.6 ps
     - +6.9 / +7.4 ps
   * - ``core_clk`` skew / insertion (``make targets``, SS with OCV)
     - 140.5 / 421.2 ps
     - 76.5 / 325.5 ps
   * - cells placed (sign-off ``placed_cells``)
     - not recorded
     - 82,761
   * - power, cell area, wire length
     - 103.87 mW, 11,845 um2, 623,233 um
     - 103.43 mW, 11,664 um2, 604,496 um

The picture ``runs/pictures/routed.png`` was drawn from clean-23's
``6_final.odb`` by ``flow/picture.tcl`` and scaled to 1,400 pixels wide
with 256 colours (ImageMagick ``convert``).
