release-1.8
===========

Release 1.8 of Ascella-LL is the commit at which this record was added. Its
RTL carries the repair of the defect found at the ports of release 1.7
(``doc/design_review.rst``, CH-19): a packet with the expected number that
ends in framing doubt is held and accepted with the next packet of its VC,
so one channel error no longer holds the link in NAK rounds. Run clean-24
built its final database (``clean-24.rst``): synthesis to detailed routing
from commit ``f247c4e``, and the ECO, the swap stage, fill and GDS from
``23aa3d8``, which differs from ``f247c4e`` in the bench, the planted faults
and the sign-off configuration, an input of the ECO, and gave the same
ECO result. The sign-off commands of ``make signoff`` ran on that database
at ``23aa3d8``. The commits after ``23aa3d8`` change documents and run
records only.

The block is signed off: clean-24's sign-off ended in ``SIGNOFF PASS``
with every own check passing, ``signoff/pending`` is empty, and the
release bars pass on the same database.

Release 1.8 differs from release 1.7 (``release-1.7.rst``) in the RTL of
``rx_link`` and in the bench. Outline, signal pins, port budgets, power
grid and flow scripts are unchanged. The ``core_clk`` insertion rose from
325.5 to 331.9 ps at SS with the derates, and the skew fell from 76.5 to
72.2 ps. Hold at FF rose from +7.4 to +7.9 ps, still under the 10 ps that
the ECO aims for (README, open).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``signoff run --release`` on clean-24's final database
     - ``SIGNOFF PASS ascella_ll: 30 passed``, both modes at SS, TT and FF
       (not applicable: frozen, antenna, rebuilt, levels)
   * - ``signoff run --record``, as ``make signoff`` runs it
     - ``SIGNOFF PASS ascella_ll: 29 passed``, figures in ``signoff.csv``
   * - setup and hold slack
     - +6.6 ps (``func``, SS), +7.9 ps of hold at FF, at least +17.5 ps of
       hold at SS and TT in both modes
   * - die and cells
     - 422.82 x 93.96 um, 82,898 cells in the final netlist
   * - IR drop at SS
     - 1.02% on VDD, 0.98% on VSS
   * - power, bench ``workload`` at SS
     - 103.10 mW
   * - bench, gate simulation, mutants and planted faults
     - bench 21 of 21 items, gatesim 24 of 24, mutants 2 of 2 (29 of 30
       drawn mutants caught, 20 of 20 in control logic), faults 34 of 34
   * - own checks
     - scan shift (16 chains, 12,339 flops) and four-state run pass; 25 of
       25 targets, ``core_clk`` skew 72.2 ps over every sink, insertion
       331.9 ps; ``make checks-cases``: every check failed on its bad input
   * - hand-off views
     - accepted, every model within 0.76 ps of flat timing at SS, TT and FF
       (bound 2 ps); ``make views-cases`` fails on each of its seven bad
       inputs
   * - ``signoff/pending``
     - empty
