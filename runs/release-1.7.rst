release-1.7
===========

Release 1.7 of Ascella-LL is the commit at which this record was added. Its
RTL carries the repairs of the six defects found at the ports of release
1.6 (``doc/design_review.rst``, CH-13 to CH-18). Run clean-23 built its
final database (``clean-23.rst``): synthesis to the clock trees from
commit ``277c175``, and global routing, detailed routing, the ECO, the
swap stage, fill and GDS from ``ba38d42``, which differs from ``277c175``
only in the global-route settings (``flow/grt_pre.tcl``). The sign-off
commands of ``make signoff`` ran on that database at ``ba38d42``. The
commits after ``ba38d42`` change documents and run records only.

The block is signed off: clean-23's sign-off ended in ``SIGNOFF PASS``
with every own check passing, ``signoff/pending`` is empty, and the
release bars pass on the same database.

Release 1.7 differs from release 1.6 (``release-1.6.rst``) in the RTL of
``rx_link``, ``rx_buffer``, ``replay_ctrl``, ``tx_link``, ``tag_table``
and the top, in the bench, and in the flow, which keeps 10% of M6 in
reserve in global routing and routes the ECO's retries in OpenROAD
sessions of their own. Outline, signal pins, port budgets and power grid
are unchanged. The ``core_clk`` insertion fell from 327.2 to 325.5 ps at
SS with the derates, and the skew rose from 72.9 to 76.5 ps. Hold at FF
rose from +5.7 to +7.4 ps, still under the 10 ps that the ECO aims for
(README, open).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release`` on clean-23's final database
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels)
   * - ``signoff run --record``, as ``make signoff`` runs it
     - ``SIGNOFF PASS ascella_ll: 29 passed``, figures in ``signoff.csv``
   * - setup and hold slack
     - +6.9 ps (``func``, SS), +7.4 ps of hold at FF, at least +15.1 ps of
       hold at SS and TT in both modes
   * - die and cells
     - 422.82 x 93.96 um, 82,761 cells in the final netlist
   * - IR drop at SS
     - 1.02% on VDD, 1.05% on VSS
   * - power, bench ``workload`` at SS
     - 103.43 mW
   * - bench, gate simulation, mutants and planted faults
     - bench 21 of 21 items, gatesim 24 of 24, mutants 2 of 2 (30 of 30
       drawn mutants caught, 20 of 20 in control logic), faults 31 of 31
   * - own checks
     - scan shift (16 chains, 12,304 flops) and four-state run pass; 25 of
       25 targets, ``core_clk`` skew 76.5 ps over every sink, insertion
       325.5 ps; ``make checks-cases``: every check failed on its bad input
   * - hand-off views
     - accepted, every model within 0.89 ps of flat timing at SS, TT and FF
       (bound 2 ps); ``make views-cases`` fails on each of its seven bad
       inputs
   * - ``signoff/pending``
     - empty

Views for integration are built from the database with ``make views``
(``doc/integration.rst``); they are not committed.
