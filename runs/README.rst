Runs
====

Each row is one run of the flow or of a check that decided something. The
records beside this file give the cause and the fix. Flow runs use 8 threads
(6 where stated) on ORFS in ``build/flow``. Timing is at the slow corner with
the 5% derates and the SDC's uncertainty; "ideal" means before the clock
tree, with placement parasitics and no setup repair.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth-1
     - ``b125bde``
     - synthesis
     -
     -
     -
     -
     -
     - 72,546 (no ABC buffers)
     - ``synth-1.rst``
   * - place-1
     - ``b125bde``
     - global placement, stitch failed
     -
     -
     -
     - 944 (placement estimate)
     -
     -
     - ``place-1.rst``
   * - place-3
     - ``4f4d2b6``
     - detailed placement
     - -159.6 ideal
     - -111,157
     - -8.1
     -
     -
     -
     - ``place-1.rst``
   * - place-5
     - ``5f8ded2``
     - detailed placement
     - -250.5 ideal
     - -23,418
     - -4.0
     -
     -
     - 71,560 + 4,034 taps
     - ``place-1.rst``
   * - cts-5
     - ``5f8ded2``
     - clock tree, repair
     - -18.1
     - -221
     - +15.0
     -
     -
     - 71,560 + 6,714 hold buffers
     - ``cts-5.rst``
   * - route-trial-1
     - ``5f8ded2``
     - pin access (stopped)
     -
     -
     -
     -
     - DRT-0073 on every turned macro
     -
     - ``route-trial-1.rst``
   * - place-6
     - ``425a11a``
     - detailed placement, CI checks
     - -10.0 ideal
     - -211.5
     - -16.0 ideal
     -
     -
     - 71,594 + 6,941 taps
     - ``place-6.rst``
   * - cts-6
     - ``425a11a``
     - clock tree, repair
     - +0.5
     - 0
     - +15.0
     -
     -
     - 71,594 + 5,462 hold buffers
     - ``cts-6.rst``
   * - route-6
     - ``425a11a``
     - global route of cts-6 with ``scan_en`` buffered, repair; detailed route stopped in iteration 1
     - +0.4
     - 0
     - +15.0
     - 0
     - 5,932 at 90% of iteration 1
     - cts-6 + 488 ``scan_en`` buffers + 1,152 hold buffers
     - ``route-6.rst``
   * - cts-7
     - ``425a11a``
     - own ``core_clk`` tree, repair
     - +1.4
     - 0
     - +15.0
     -
     -
     - 71,594 + 2,923 hold buffers + 487 ``scan_en`` buffers
     - ``cts-7.rst``
   * - grt-7
     - ``425a11a``
     - global route of cts-7, repair
     - +0.2
     - 0
     - +15.0
     - 0
     -
     - cts-7 + 599 hold buffers
     - ``grt-7.rst``
   * - route-7
     - ``425a11a``
     - detailed route, fill, GDS; own target checks
     - -6.3 (signoff, SS)
     - -29.6 (11 endpoints)
     - -8.5 (signoff, shift FF)
     - 0
     - 0 (router); drc pass
     - 76,262 cells in the final netlist
     - ``route-7.rst``
   * - signoff-7
     - ``425a11a``
     - full ``signoff run`` on route-7, both modes, SS, TT, FF
     - -6.3
     - -29.6
     - -8.5
     - 0
     - 0
     - 76,262
     - ``signoff-7.rst``
   * - eco-7
     - ``425a11a``
     - ECO on route-7 (25 cells), detailed route, fill, GDS, sign-off
     - +16.1 (signoff, worst of every mode and corner)
     - 0
     - +1.6
     - 0
     - 0 (router)
     - route-7 + 25
     - ``eco-7.rst``
   * - slew-7
     - ``425a11a``
     - analysis of eco-7's FF slew misses and unbuffered scan ports
     -
     -
     -
     -
     -
     - eco-7
     - ``slew-7.rst``
   * - rtl-8
     - ``425a11a``
     - synthesis with the arrays mapped first, ``signoff --only rtl``
     -
     -
     -
     -
     -
     - 11,805 flip-flops, 2 unnamed
     - ``rtl-8.rst``
   * - clean-8
     - ``425a11a``
     - ``make signoff`` from a clean checkout: routed, ECO (2 VT swaps), fill, GDS, full sign-off
     - -8.1 before the ECO, met after it (signoff, every mode and corner)
     - -151.5 before the ECO (26 endpoints)
     - met (+2.5 at FF before the ECO)
     - 0
     - 0 (router); drc pass
     - 76,431 at global route
     - ``clean-8.rst``
   * - gatesim-9
     - ``425a11a``
     - bench with both resets asserted 0.1 ns after time zero, ``signoff --only gatesim`` on clean-8's netlists
     -
     -
     -
     -
     -
     - 22 of 22 gate runs pass
     - ``gatesim-9.rst``
   * - rtl-9
     - ``425a11a``
     - synthesis with ``-nofsm``, ``signoff --only rtl`` on clean-9's synthesized netlist
     -
     -
     -
     -
     -
     - 73,129 cells, 0 unnamed flops
     - ``rtl-9.rst``
   * - clocks-9
     - ``425a11a``
     - ``core_clk`` leaves of at most 20 um span; TT clock slew on clean-9's routed database
     -
     -
     -
     -
     -
     - 535 leaves, worst clock slew 32.4 ps at TT
     - ``clocks-9.rst``
   * - clean-9
     - ``425a11a``
     - ``make signoff`` from a clean checkout of ``fe24f41``: routed, ECO (2 resized, 1 buffer), fill, GDS, full sign-off
     - met (+18.0 at SS, every mode and corner)
     - 0, before the ECO too
     - met (+4.2 at FF)
     - 0
     - 0 (router); drc pass
     - 76,161 in the final netlist; SIGNOFF PASS
     - ``clean-9.rst``
   * - clean-10
     - ``425a11a``
     - ``make signoff`` from a clean checkout of ``9b59dbb`` on a new machine, then ``signoff run --release``
     - met (+18.0 at SS), equal to clean-9
     - 0, before the ECO too
     - met (+4.2 at FF)
     - 0
     - 0 (router); drc pass
     - 76,161 in the final netlist; SIGNOFF PASS, release PASS
     - ``clean-10.rst``
   * - clean-11
     - ``425a11a``
     - ``make signoff`` from a clean checkout of ``1c40a84`` (ECO reads sign-off's SPEF before the SDC): ECO (1 buffer), fill, GDS, full sign-off, then ``signoff run --release``
     - met (+13.8 at SS, every mode and corner)
     - 0, before the ECO too
     - met (+4.2 at FF)
     - 0
     - 0 (router); drc pass
     - 76,161 in the final netlist; SIGNOFF PASS, release PASS
     - ``clean-11.rst``
   * - trial-12
     - ``425a11a``
     - ECO stage of ``4e34b4a`` (10 ps hold margin) on a copy of clean-11's build folder, 7 threads, then ``make signoff`` from there
     - met (+13.8 at SS)
     - 0
     - met (+10.2 at FF)
     - 0
     - 0 (router); drc pass
     - 76,170 in the final netlist; SIGNOFF PASS
     - ``clean-12.rst``
   * - clean-12
     - ``425a11a``
     - ``make signoff`` from a clean checkout of ``4e34b4a`` (first attempt killed by the OOM killer in detailed routing, then run again from an empty build folder): ECO (9 hold buffers, 1 buffer), fill, GDS, full sign-off, then ``signoff run --release``
     - met (+13.8 at SS, every mode and corner)
     - 0, before the ECO too
     - met (+10.2 at FF)
     - 0
     - 0 (router); drc pass
     - 76,170 in the final netlist; SIGNOFF PASS, release PASS
     - ``clean-12.rst``
   * - clean-13
     - ``425a11a``
     - ``make signoff`` from a clean checkout of ``99dd4c1`` (M8 and M9 straps every 10 um, dense M5 straps over the register files): ECO (4 hold buffers, 2 buffers, 1 scan input delayed), fill, GDS, full sign-off, then ``signoff run --release``
     - met (+9.1 at SS, every mode and corner)
     - 0, before the ECO too
     - met (+10.2 at FF)
     - 0
     - 0 (router); drc pass
     - 75,939 in the final netlist; IR drop 1.02% / 0.97%; SIGNOFF PASS, release PASS; ``make targets`` with wires FAIL (``core_clk`` skew 107.0 ps against 80)
     - ``clean-13.rst``
   * - balance-14
     - ``425a11a``
     - probes and trials of a ``core_clk`` balance on clean-13's databases: the global-route stage's routes predict the routed arrivals within 3 ps, 405 pads bring the leaves within 18.1 ps
     - +5.9 (global routes)
     -
     - +15.0 (global routes)
     -
     -
     -
     - ``balance-14.rst``
   * - clean-14
     - ``425a11a``
     - ``make signoff`` in a fresh clone of ``3f840a5`` to detailed route, then of ``f5647e9`` from the ECO on (balanced ``core_clk`` tree, 403 pads): ECO (8 clock pads, 3 buffers, 1 scan input delayed), fill, GDS, full sign-off and own checks
     - met (+8.9 at SS, every mode and corner)
     - 0
     - met (+10.2 at FF)
     - 0
     - 0 (router); drc pass
     - 76,733 in the final netlist; SIGNOFF PASS, release PASS; ``make targets`` PASS 25 of 25 (``core_clk`` skew 69.4 ps)
     - ``clean-14.rst``
   * - clean-15
     - ``425a11a``
     - one uninterrupted ``make signoff`` in a fresh clone of ``fbbf1fe`` with an empty build folder, 2 h 26 min: every stage to the final database, full sign-off and own checks; final database equal to clean-14's byte for byte
     - met (+8.9 at SS, every mode and corner)
     - 0
     - met (+10.2 at FF)
     - 0
     - 0 (router); drc pass
     - 76,733 in the final netlist; SIGNOFF PASS, release PASS; ``make targets`` PASS 25 of 25 (``core_clk`` skew 69.4 ps); 3 slew pins left to the ECO, cause found
     - ``clean-15.rst``
   * - clean-16
     - ``425a11a``
     - one uninterrupted ``make signoff`` in a fresh clone of ``054525c`` (slew mended after the global-route stage's last setup repair), 2 h 15 min: router's database passes slack and electrical before the ECO; ECO (9 clock pads, 2 buffers, 1 scan input delayed), fill, GDS, full sign-off and own checks
     - met (+7.9 at SS, every mode and corner)
     - 0
     - met (+10.5 at FF)
     - 0
     - 0 (router); drc pass
     - 76,736 in the final netlist; SIGNOFF PASS, release PASS; ``make targets`` PASS 25 of 25 (``core_clk`` skew 69.0 ps); 0 slew pins before the ECO (3 in clean-15)
     - ``clean-16.rst``
   * - clean-17
     - ``38b9d88``
     - ``make signoff`` in a fresh clone: synthesis to clock trees at ``d47132a``, then global routing to sign-off at ``38b9d88`` (RAM clock pins padded one pad a round, after the first global routing padded them past the latest leaf); the port repairs; ECO 1,526 cells (1,420 clock pads); full sign-off and own checks, 2 h 27 min for the second call
     - -2.2 at SS (``func``, 5 endpoints)
     - -4.6
     - met (+4.1 at FF)
     - 0
     - 0 (router); drc pass
     - 79,694 in the final netlist; SIGNOFF FAIL (slack); ``make targets`` 24 of 25 (``core_clk`` insertion 365.8 ps against 350, skew 72.1 ps over every sink)
     - ``clean-17.rst``
   * - clean-18
     - ``2d125ba``
     - ``make signoff`` in a fresh clone of ``ada1af6`` with clean-17's flow folder, synthesis to detailed routing kept by their stamps; ECO 194 cells (28 clock pads out, 53 in); its sign-off stopped after the target check read 82.5 ps of skew; second call at ``2d125ba``: ``eco-vt`` (13 tree cells to LVT), fill, GDS, full sign-off and own checks
     - met (+5.0 at SS, every mode and corner)
     - 0
     - met (+4.9 at FF)
     - 0
     - 0 (router); drc pass
     - 78,317 in the final netlist; SIGNOFF PASS, release PASS; ``make targets`` PASS 25 of 25 (``core_clk`` skew 77.0 ps over every sink, insertion 338.6 ps)
     - ``clean-18.rst``
   * - hold-19
     - ``2d125ba``
     - probe: clean-18's flow folder, ECO hold margin 16 ps instead of 10 (not merged); ECO 1,636 cells (1,558 hold buffers), ``eco-vt``; stopped during fill
     - +5.4 at SS (sign-off parasitics of the ECO's database)
     - 0
     - +7.4 at FF (clean-18: +4.9)
     - 0
     - 0 (router)
     - not counted; not signed off
     - ``hold-19.rst``
   * - clean-20
     - ``588b05e``
     - ``make final`` in a fresh clone with an empty build folder: synthesis to clock trees at ``588b05e``, first global route stopped in detailed routing (root net detour, tree at 402 ps before the balance); global routing with the clock nets on M6 and M7 at ``3c22308``, detailed routing, ECO 156 cells (147 clock pads), ``eco-vt`` (no swap), fill, GDS; sign-off commands of ``make signoff`` at ``42ed34b``
     - met (+3.3 at SS, every mode and corner)
     - 0
     - met (+5.7 at FF)
     - 0
     - 0 (router); drc pass
     - 78,565 in the final netlist; SIGNOFF PASS, release PASS; ``make targets`` PASS 25 of 25 (``core_clk`` skew 72.9 ps over every sink, insertion 327.2 ps)
     - ``clean-20.rst``
   * - clean-21
     - ``b12283d``
     - ``make final`` in a fresh clone with an empty build folder: first attempt at ``7bf2668`` stopped in global routing (bench found a settled cut flit sent again); synthesis to detailed routing at ``b12283d``; ECO stopped on a pin without access (``2cdc477``), then 63 violations left (``cd07a52``); ECO's routing again 63 after its nets were routed again in the same session (0 in a new session, probe); stopped in the ECO (``eco-vt``, fill, GDS and sign-off not run)
     - +3.5 at SS after the ECO's repair (sign-off parasitics of the routed database)
     - 0
     - +10.0 at FF after the ECO's repair
     - 0
     - 0 (router, detailed routing); 63 in the ECO's routing
     - 76,574 after synthesis; not signed off
     - ``clean-21.rst``
   * - clean-22
     - ``7ee7c05``
     - ``make final`` in a clone, first attempt at ``aba1383`` (RTL ``a6bbf96``) stopped in detailed routing for two RTL faults found by the bench; synthesis to GDS at ``7ee7c05`` (``core_clk`` sector 5 late after global routing, 408.6 ps before the balance); ECO routing stopped on a pin without access and a retry in its own session routed to 0; ``make signoff`` at ``812069f``
     - +3.2 at SS (sign-off)
     - 0
     - -13.6 at FF (19 endpoints), -6.2 at TT, -0.2 at SS
     - 0
     - 0 (router, ECO retry); drc pass
     - 78,684 after synthesis; SIGNOFF FAIL (``gatesim`` 20 of 24 from a tag-table fault of ``7ee7c05``, mended in ``2d2df94``; ``slack``), release bars the same
     - ``clean-22.rst``
   * - clean-23
     - ``277c175``
     - ``make cts`` and ``make grt`` in a clone of ``277c175`` with an empty build folder: global routing stopped with overflow over ``u_bank_vc0_odd`` (GRT-0116, 272 after layer assignment); probes of the M6 reserve; ``make final`` at ``ba38d42`` (10% of M6 in reserve) from global routing to GDS, ``core_clk`` latest sink 328.7 ps before the balance; ``make signoff`` at ``ba38d42`` (a first attempt beside the release bars was ended by the OOM killer)
     - +6.9 at SS (sign-off)
     - 0
     - +7.4 at FF
     - 272 at ``277c175``; 0 at ``ba38d42``
     - 0 (router, ECO); drc pass
     - 78,319 after synthesis, 82,761 placed; SIGNOFF PASS; ``make targets`` PASS 25 of 25 (``core_clk`` skew 76.5 ps, insertion 325.5 ps); release bars SIGNOFF PASS (30 passed); views accepted
     - ``clean-23.rst``
   * - clean-24
     - ``f247c4e``
     - ``make final`` in a clone of ``f247c4e`` with an empty build folder (packets that end in framing doubt held, CH-19), ``core_clk`` latest sink 344.9 ps before the balance; ``make signoff`` at ``23aa3d8``, which ran the ECO to GDS again because the sign-off configuration is an ECO input, with the same result
     - +6.6 at SS (sign-off)
     - 0
     - +7.9 at FF
     - 0
     - 0 (router, ECO); drc pass
     - 78,921 after synthesis, 82,898 placed; SIGNOFF PASS; ``make targets`` PASS 25 of 25 (``core_clk`` skew 72.2 ps, insertion 331.9 ps); release bars SIGNOFF PASS (30 passed); views accepted
     - ``clean-24.rst``

``signoff.csv`` holds the main figures of the clean-24 sign-off run, written
by ``signoff run --record``: setup slack +6.6 ps, hold slack +7.9 ps, power
103.10 mW, cell area 11,699 um2 and wire length 608,547 um. Clean-23 wrote
setup slack +6.9 ps, hold slack +7.4 ps, power
103.43 mW, cell area 11,664 um2 and wire length 604,496 um. Clean-22 wrote
setup slack +3.2 ps, hold slack -13.6 ps, power 103.87 mW, cell area
11,845 um2 and wire length 623,233 um. Clean-20 wrote
setup slack +3.3 ps, hold slack +5.7 ps, power 102.07 mW, cell area
11,322 um2 and wire length 601,829 um. Clean-18 wrote
setup slack +5.0 ps, hold slack +4.9 ps, power
101.39 mW, cell area 11,118 um2 and wire length 589,111 um. Clean-17 wrote
setup slack -2.2 ps, hold slack +4.1 ps, power 105.20 mW, cell area
11,279 um2 and wire length 590,434 um. Clean-16 wrote
setup slack +7.9 ps, hold slack +10.5 ps, power 100.45 mW, cell area
10,914 um2 and wire length 580,684 um. Clean-14 and clean-15 wrote the same figures:
setup slack +8.9 ps, hold slack +10.2 ps, power 100.45 mW, cell area
10,913 um2 and wire length 580,751 um. Clean-13 wrote setup slack +9.1 ps, hold slack
+10.2 ps, power 99.63 mW, cell area 10,837 um2 and wire length 580,547 um.
Clean-12 wrote setup slack +13.8 ps, power
99.69 mW, cell area 10,857 um2 and wire length 582,879 um, and runs clean-9
to clean-11 the same apart from hold slack (+4.2 ps). ``clean-24-paths.txt`` lists the worst paths of clean-24, ``clean-23-paths.txt`` those of clean-23,
``clean-16-paths.txt`` those of clean-16, ``clean-17-paths.txt`` and ``clean-18-paths.txt`` those of clean-17 and clean-18, ``clean-14-paths.txt`` those of clean-14
(clean-15's are the same line for line), and ``clean-13-paths.txt``, ``clean-12-paths.txt``,
``clean-11-paths.txt`` and ``clean-9-paths.txt`` those of the earlier runs
(``make paths``, ``scripts/worst_paths.py``).
