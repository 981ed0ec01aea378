release-1.1
===========

Release 1.1 of Ascella-LL is commit ``68eeb0f``, tagged ``v1.1``. Its RTL is
frozen at ``425a11a``, and its constraints, flow scripts and sign-off
configuration are those of commit ``4e34b4a``, from which run clean-12
rebuilt the block in a clean checkout (``clean-12.rst``). The commits after
``4e34b4a`` change run records and documents only.

It differs from release 1.0 (``release-1.0.rst``) in the ECO stage alone,
which now leaves at least 10 ps of hold slack at every corner in both
modes. Nine hold buffers on RAM write-data inputs raised hold at FF from
+4.2 ps to +10.2 ps. Outline, pins, clock trees, power grid and port
budgets are unchanged, and so are the views' clock insertion tables.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release`` on clean-12's final database
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels)
   * - ``signoff run --record`` in ``make signoff``
     - ``SIGNOFF PASS ascella_ll: 29 passed``, figures in ``signoff.csv``
   * - setup and hold slack
     - +13.8 ps (``func``, SS), +10.2 ps (FF), at least +10.2 ps at every
       corner in both modes
   * - die and cells
     - 422.82 x 93.96 um, 76,170 cells in the final netlist
   * - IR drop at SS
     - 1.88% on VDD, 1.91% on VSS
   * - power, bench ``workload`` at SS
     - 99.69 mW
   * - bench, gate simulation, mutants and planted faults
     - bench 20 of 20 items, gatesim 22 of 22, mutants 2 of 2, faults 12 of 12
   * - own checks (``make checks``)
     - scan shift (16 chains, 11,758 flops), four-state run, 25 of 25 targets
   * - hand-off views
     - accepted, every model within 0.86 ps of flat timing at SS, TT and FF
       (bound 2 ps); ``make views-cases`` fails on each bad input
   * - ``signoff/pending``
     - empty

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
