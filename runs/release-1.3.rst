release-1.3
===========

Release 1.3 of Ascella-LL is the commit tagged ``v1.3``. Its RTL is frozen
at ``425a11a``, and its constraints, flow scripts and sign-off
configuration are those of commit ``f5647e9``, on which run clean-14 built
the final database (``clean-14.rst``). The commits after ``f5647e9``
change run records and documents only.

The block is signed off: clean-14's ``make signoff`` ended in ``SIGNOFF
PASS`` with every own check passing, ``signoff/pending`` is empty, and the
release bars pass on the same database. Clean-14 reached its final database
in two calls of ``make signoff`` in one clone (synthesis to detailed route
on ``3f840a5``, the ECO and every later step on ``f5647e9``, with the
earlier stages kept by their content stamps); one uninterrupted call from a
clean checkout of ``f5647e9`` has not been run.

Release 1.3 differs from release 1.2 (``release-1.2.rst``) in its
``core_clk`` tree, whose wires are now balanced after global routing
(395 pads) and in the ECO (8 pads). The skew at SS with the 5% derates fell
from 107.0 ps to 69.4 ps against 80 ps, and the insertion rose from 312.1
to 319.5 ps. Outline, signal pins, port budgets and power grid are
unchanged. In the views' insertion tables the mean ``core_clk``
insertion rose by 28.9 ps at SS (258.9 to 287.8 ps) and its earliest
register by 49.0 ps, the mean ``scan_clk`` insertion by 21.2 ps, and the
lane and bus clocks moved by at most 3.4 ps at SS
(``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release`` on clean-14's final database
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels)
   * - ``signoff run --record`` in ``make signoff``
     - ``SIGNOFF PASS ascella_ll: 29 passed``, figures in ``signoff.csv``
   * - setup and hold slack
     - +8.9 ps (``func``, SS), +10.2 ps (FF), at least +10.2 ps of hold at
       every corner in both modes
   * - die and cells
     - 422.82 x 93.96 um, 76,733 cells in the final netlist
   * - IR drop at SS
     - 1.02% on VDD, 0.97% on VSS
   * - power, bench ``workload`` at SS
     - 100.45 mW
   * - bench, gate simulation, mutants and planted faults
     - bench 20 of 20 items, gatesim 22 of 22, mutants 2 of 2, faults 12 of 12
   * - own checks
     - scan shift (16 chains, 11,758 flops) and four-state run pass; 25 of
       25 targets with the clock wires timed, ``core_clk`` skew 69.4 ps;
       ``make checks-cases``: every check failed on its bad input
   * - hand-off views
     - accepted, every model within 0.83 ps of flat timing at SS, TT and FF
       (bound 2 ps); ``make views-cases`` fails on each bad input
   * - ``signoff/pending``
     - empty

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
