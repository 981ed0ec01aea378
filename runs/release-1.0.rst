release-1.0
===========

Release 1.0 of Ascella-LL is commit ``993ab73``, tagged ``v1.0``. Its RTL (frozen
at ``425a11a``), constraints, flow scripts and sign-off limits are those of
commit ``fe24f41``, from which run clean-9 rebuilt the block. Run clean-10
rebuilt it again from a clean checkout of ``9b59dbb`` on a new machine and
came out equal to clean-9 in every stage and sign-off figure. The commits
after ``fe24f41`` change run records, documents, ``signoff/pending``
(emptied), the view scripts, ``scripts/worst_paths.py``, and the bench,
which now holds the ACK refresh to exactly 257 cycles with a twelfth
planted fault.

The release rests on clean-10 (``clean-10.rst``). ``signoff run
--release`` ran on its final database at commit ``30bf3d2``, whose bench
and sign-off configuration equal those of ``v1.0``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release``
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels)
   * - ``signoff run --record`` in ``make signoff``
     - ``SIGNOFF PASS ascella_ll: 29 passed``, ``runs/signoff.csv``
       unchanged from clean-9
   * - setup and hold slack
     - +18.0 ps (``func``, SS), +4.2 ps (FF)
   * - die and cells
     - 422.82 x 93.96 um, 76,161 cells in the final netlist
   * - IR drop at SS
     - 1.88% on VDD, 1.91% on VSS
   * - power, bench ``workload`` at SS
     - 99.69 mW
   * - bench, mutants and planted faults
     - bench 20 of 20 items, mutants 2 of 2, faults 12 of 12, gatesim 22 of 22
   * - own checks (``make checks``)
     - scan shift (16 chains, 11,758 flops), four-state run, 25 of 25 targets
   * - hand-off views
     - accepted, every model within 0.86 ps of flat timing at SS, TT and FF
       (bound 2 ps)
   * - ``signoff/pending``
     - empty

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
