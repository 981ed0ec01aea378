release-1.0
===========

Release 1.0 of Ascella-LL is the commit tagged ``v1.0``. Its RTL
(frozen at ``425a11a``), constraints, flow scripts and sign-off
configuration are those of commit ``fe24f41``, from which run clean-9
rebuilt the block in a clean checkout. The commits after ``fe24f41``
change run records, documents, ``signoff/pending`` (emptied), the view
scripts and ``scripts/worst_paths.py``.

The release rests on clean-9 (``clean-9.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - sign-off of the final database
     - ``SIGNOFF PASS ascella_ll: 29 passed``, both modes at SS, TT and FF
   * - setup and hold slack
     - +18.0 ps (``func``, SS), +4.2 ps (FF)
   * - die and cells
     - 422.82 x 93.96 um, 76,161 cells in the final netlist
   * - IR drop at SS
     - 1.88% on VDD, 1.91% on VSS
   * - power, bench ``workload`` at SS
     - 99.69 mW
   * - own checks
     - scan shift (16 chains, 11,758 flops), four-state run, 25 of 25 targets
   * - hand-off views
     - accepted, every model within 0.86 ps of flat timing (bound 2 ps)
   * - ``signoff/pending``
     - empty

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
