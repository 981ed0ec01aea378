release-1.2
===========

Release 1.2 of Ascella-LL is commit ``a7e7ecb``, tagged ``v1.2``. Its RTL
is frozen at ``425a11a``, and its constraints, flow scripts and sign-off
configuration are those of commit ``99dd4c1``, from which run clean-13
rebuilt the block in a clean checkout (``clean-13.rst``). The commits after
``99dd4c1`` change the target check, run records and documents only.

The block is not signed off. The ``signoff`` command passes on clean-13's
final database, but the own target check, once it timed the clock wires,
measures a ``core_clk`` skew of 107.0 ps at SS against the specification's
80 ps. That row stands in ``signoff/pending``, and the release goes ahead
from clean-13, the best routed database. The same check gives 112.8 ps on
clean-12's database, so releases 1.0 and 1.1 missed the target as well,
although their records report 58.3 ps timed without wires.

Release 1.2 differs from release 1.1 (``release-1.1.rst``) in its power
grid. M8 and M9 straps pair up every 10 um instead of 20, so each rail has
42 M9 straps, and the two tag register files get M5 straps every 0.72 um.
The block's own static IR drop fell from 1.88% to 1.02% on VDD and from
1.91% to 0.97% on VSS. Outline, signal pins and port budgets are
unchanged. The clock insertion tables of the views moved by up to 22 ps
(``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release`` on clean-13's final database
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels), once before and
       once after the ``core_clk_skew`` row was added to ``signoff/pending``.
       The command does not judge the project's own rows.
   * - ``signoff run --record`` in ``make signoff``
     - ``SIGNOFF PASS ascella_ll: 29 passed``, figures in ``signoff.csv``
   * - setup and hold slack
     - +9.1 ps (``func``, SS), +10.2 ps (FF), at least +10.2 ps of hold at
       every corner in both modes
   * - die and cells
     - 422.82 x 93.96 um, 75,939 cells in the final netlist
   * - IR drop at SS
     - 1.02% on VDD, 0.97% on VSS
   * - power, bench ``workload`` at SS
     - 99.63 mW
   * - bench, gate simulation, mutants and planted faults
     - bench 20 of 20 items, gatesim 22 of 22, mutants 2 of 2, faults 12 of 12
   * - own checks
     - scan shift (16 chains, 11,758 flops) and four-state run pass; 24 of
       25 targets with the clock wires timed, ``core_clk`` skew 107.0 ps
       against 80 ps open
   * - hand-off views
     - accepted, every model within 0.83 ps of flat timing at SS, TT and FF
       (bound 2 ps); ``make views-cases`` fails on each bad input
   * - ``signoff/pending``
     - ``core_clk_skew``

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
