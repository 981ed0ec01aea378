release-1.0
===========

Release 1.0 of Ascella-LL is commit ``53affe8``, tagged ``v1.0``. Its RTL is frozen
at ``425a11a``, and its constraints, flow scripts and sign-off
configuration are those of commit ``1c40a84``, from which run clean-11
rebuilt the block in a clean checkout (``clean-11.rst``). The commits after
``1c40a84`` change run records and documents only.

An earlier candidate, commit ``993ab73``, rested on clean-10, which had
passed ``signoff run --release`` as well. Its ECO stage read the SDC before
sign-off's wires and repaired a false setup miss, so the release moved to
the fixed flow and its clean run.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release`` on clean-11's final database
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels)
   * - ``signoff run --record`` in ``make signoff``
     - ``SIGNOFF PASS ascella_ll: 29 passed``, figures in ``signoff.csv``
   * - setup and hold slack
     - +13.8 ps (``func``, SS), +4.2 ps (FF)
   * - die and cells
     - 422.82 x 93.96 um, 76,161 cells in the final netlist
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
       (bound 2 ps)
   * - ``signoff/pending``
     - empty

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
