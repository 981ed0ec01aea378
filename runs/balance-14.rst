balance-14: a wire-balanced core_clk tree
=========================================

Clean-13 met every sign-off check but missed the project's own
``core_clk`` skew target: 107.0 ps at SS with the 5% OCV derates against
80 ps (74.3 ps without derates). This record gives the probes and trials
that led to ``flow/core_clock_balance.tcl``. The full run on it is
``clean-14.rst``.

Cause
-----

Every register sits six buffers below the clock mux, but the wires are not
balanced. Probe sessions on clean-13's databases, at SS without derates,
listed the input and output arrivals of every tree buffer and the latest
register arrival below it:

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Routed, clean-13 SPEF
   * - root net to the two spine-1 buffers
     - 94.6 / 107.6 ps at their inputs. The net has 304 um of wire (118.9 um
       M4, 98.9 um M5, 86.4 um M6) for two sinks 103 um east and west, so
       the router took a detour on each side.
   * - sector tap outputs
     - 176.3 to 200.2 ps
   * - middle buffer outputs
     - 204.3 to 248.4 ps
   * - middle nets (latest leaf input less the middle output)
     - 2.6 to 33.0 ps
   * - leaf buffers with their nets (latest register less the leaf input)
     - 16.0 to 32.5 ps, by load (6 to 24 registers)
   * - latest register per leaf
     - 226.4 to 297.2 ps

Which parasitics predict the routed arrivals
--------------------------------------------

A balance is only as good as the timing that it is done on. Each estimate
was compared with the routed arrivals leaf by leaf (latest register per
leaf, differences routed less estimate):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean
     - Standard deviation
     - Range
   * - placement (Steiner, M5 clock RC), clean-13 ``4_cts.odb``
     - +0.5 ps
     - 8.6 ps
     - -15.0 to +36.9 ps
   * - a fresh global route of clean-13 ``4_1_cts.odb``, before the
       global-route stage's repair
     - -26.7 ps
     - 8.6 ps
     - -62.9 to -9.0 ps
   * - the global-route stage's own routes, clean-13 ``5_1_grt.odb``
     - -26.4 ps
     - 3.0 ps
     - -32.5 to -15.8 ps

The stage's own global routes give the routed arrivals, less a common
offset of about 26 ps, within 3 ps. A route made at the clock tree stage
does not: the timing repair after it adds about 3,000 hold buffers, and the
final global route then takes other paths for some clock nets. So the
balance runs after the global-route stage's repair, in its session, and
routes only the pads' nets incrementally. A probe showed that
``global_route -start_incremental`` and ``-end_incremental`` work after the
database is read in a new session: two pads in front of
``clkbuf_core_leaf_495`` moved its output by +31.5 ps and one in front of
``clkbuf_core_middle_3`` by +15.6 ps. No other probed arrival moved by more
than 0.6 ps.

Trials
------

All trials were on clean-13's placement and clock tree.

1. Balance at the clock tree stage (``post_cts.tcl``, before its timing
   repair, on a fresh global route). Before the balance the leaves ranged
   from 257.2 to 392.8 ps (135.6 ps, with derates). The balance chased the
   latest leaf, which each level's pads moved: after 932 pads the leaves
   stood at 410.0 to 439.8 ps. It was stopped there, because those routes
   do not predict the final ones (table above).
2. The same rule on clean-13's ``5_1_grt.odb`` in a probe session: 1,181
   pads, leaves at 334.0 to 353.1 ps, insertion 29 ps later. The target
   moved with each level's overshoot.
3. The rule that the flow keeps: the target is the latest leaf at the
   start and does not move. Sector taps and middle buffers get only as many
   pads as keep their latest leaf at or before the target, counted at
   15 ps per pad. The leaves then get the count that brings them nearest
   to the middle of a 20 ps band below the target, at the pad delay
   measured on the previous leaf round. Two rounds. On ``5_1_grt.odb``
   (no derates): 256.4 to 324.1 ps before (67.7 ps), 306.0 to 324.1 ps after
   (18.1 ps), with 405 ``BUFx4f`` pads (8 at taps, 78 at middles, 319 at
   leaves). The pads measured 11.6 to 14.7 ps each.
4. Rule 3 inside the global-route stage (``POST_GLOBAL_ROUTE_TCL``) on a
   clone: 269.2 to 340.3 ps before and 319.5 to 340.5 ps after (with
   derates), 395 pads. The ``repair_timing`` that followed in the same
   session stopped with::

       [ERROR EST-0104] inconsistent parasitics state

   The repair was therefore moved to sessions of their own that read the
   stage's database (``flow/grt_repair.tcl`` for ``func`` setup and hold,
   ``flow/grt_shift_hold.tcl`` for shift hold).
5. Those two sessions on the database of trial 3: ``func`` had 2 setup
   endpoints (margin 0) and 366 hold endpoints (15 ps margin), fixed with
   1 upsize, 1 VT swap and 368 hold buffers; shift had 51 hold endpoints,
   fixed with 53 hold buffers. The result, timed on its global routes at
   SS: register arrivals 292.2 to 325.0 ps (32.8 ps; the band of 18.1 ps
   widens by the spread inside the leaves and by the legalization of the
   pads), setup +5.9 ps and hold +15.0 ps with the derates. With the 26 ps
   offset to the routed arrivals, that predicts a routed skew of about
   61 ps with OCV.

Trial 5 was not routed in detail: a detailed route needs about 29 GB and
the full run was started instead.

On the router's database of clean-14 (the balance in the global-route
stage, then the detailed route), the target check measured::

    FAIL core_clk skew and insertion at SS: skew 80.9 ps, insertion 319.5 ps (target skew 80 ps, insertion 350 ps), 10112 flops, 44.4 ps without OCV, 9 RAM clock pins at 250.4 to 280.2 ps

The spread of the latest arrivals fell from 74.3 ps (clean-13) to 44.4 ps,
but the earliest register reads 10 ps earlier under the early derate than
the latest arrivals suggest, and the skew missed by 0.9 ps. The ECO stage
therefore times the routed tree once more, as the target check does
(``flow/eco_clock.tcl``: SS, the kit's extraction rules, the SDC's
derates). On the same database it reproduced 80.9 ps and listed the 8
leaves whose earliest register lies more than 70 ps before the latest
register (246.6 to 247.7 ps against 319.5 ps, and ``clkbuf_core_leaf_170``
at 238.6 ps); ``flow/eco.tcl`` puts one ``BUFx4f`` pad in front of each.
The first ECO of clean-14, without this step, was stopped, and the ECO
stage ran again with it (``clean-14.rst``).
