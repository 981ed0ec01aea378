release-1.4
===========

Release 1.4 of Ascella-LL is the commit tagged ``v1.4``. Its RTL is frozen
at ``425a11a``, and its constraints, flow scripts and sign-off
configuration are those of commit ``054525c``, from a clean checkout of
which run clean-16 built the final database in one call of ``make
signoff`` (``clean-16.rst``). The commits after ``054525c`` change run
records and documents only.

The block is signed off: clean-16's ``make signoff`` ended in ``SIGNOFF
PASS`` with every own check passing, ``signoff/pending`` is empty, and the
release bars pass on the same database.

Release 1.4 differs from release 1.3 (``release-1.3.rst``) in one flow
step: the global-route stage mends slew after its last setup repair, so
the routed block meets the slew and capacitance limits before the ECO
(3 pins at SS over the 320 ps limit in clean-14 and clean-15, none in
clean-16). The final netlist has 3 cells more. Outline, signal pins, port
budgets and power grid are unchanged. In the views' insertion tables the
mean ``core_clk`` insertion fell by 0.5 ps at SS (287.8 to 287.3 ps), the
mean of every other clock moved by at most 1.5 ps at SS (``rx_clk[2]``),
and no earliest or latest register by more than 1.9 ps
(``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release`` on clean-16's final database
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels)
   * - ``signoff run --record`` in ``make signoff``
     - ``SIGNOFF PASS ascella_ll: 29 passed``, figures in ``signoff.csv``
   * - setup and hold slack
     - +7.9 ps (``func``, SS), +10.5 ps (FF), at least +10.5 ps of hold at
       every corner in both modes
   * - die and cells
     - 422.82 x 93.96 um, 76,736 cells in the final netlist
   * - IR drop at SS
     - 1.02% on VDD, 0.97% on VSS
   * - power, bench ``workload`` at SS
     - 100.45 mW
   * - bench, gate simulation, mutants and planted faults
     - bench 20 of 20 items, gatesim 22 of 22, mutants 2 of 2 (29 of 30
       drawn mutants caught, one survivor, listed open in the README),
       faults 12 of 12
   * - own checks
     - scan shift (16 chains, 11,758 flops) and four-state run pass; 25 of
       25 targets with the clock wires timed, ``core_clk`` skew 69.0 ps;
       ``make checks-cases``: every check failed on its bad input
   * - hand-off views
     - accepted, every model within 0.83 ps of flat timing at SS, TT and FF
       (bound 2 ps); ``make views-cases`` fails on each of its seven bad
       inputs
   * - ``signoff/pending``
     - empty

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
