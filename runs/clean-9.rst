clean-9: make signoff from a clean checkout
===========================================

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` was run once in a fresh
clone of commit ``fe24f41`` with ``build/`` linked to an empty folder. It
carries the three fixes for clean-8's misses: ``-nofsm`` in synthesis
(``rtl-9.rst``), ``core_clk`` leaves of at most 20 um span
(``clocks-9.rst``) and resets asserted after time zero in the bench
(``gatesim-9.rst``), and the bench's ``scan_clk`` pulse phase.

While the flow ran, the clone was brought forward with ``git pull`` to
commit ``594be3d`` and then ``c545ebe``. The commits in between change run
records, ``signoff/pending``, ``scripts/worst_paths.py`` and the view
scripts, none of which is an input of a flow stage, so every stage stamp
stayed valid. Sign-off therefore read the emptied pending list. No file of
the build folder was changed by hand.

Flow to the routed database
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 12 min
     - 73,129 cells, no unnamed flop, state registers in RTL encoding
   * - floorplan
     - 2 min
     - frozen outline 422.82 x 93.96 um
   * - placement
     - 12 min
     - 614 port buffers, 32 scan port buffers, repair with 20% slew margin
   * - clock trees and repair
     - 6 min
     - ``core_clk`` tree of 621 buffers (71 middle, 535 leaves), 484
       ``scan_en`` and ``test_mode`` buffers, 2,891 hold buffers, 17 more
       in ``shift``
   * - global route and repair
     - 22 min
     - no overflow, 730,089 um, 96 slew violations repaired (145 buffers),
       4 hold buffers
   * - detailed route
     - 101 min
     - 0 violations, 582,845 um, 28.3 GB peak

Sign-off on the routed database
-------------------------------

The ECO stage first runs ``signoff run --only parasitics,slack,electrical``
on the router's database. Setup and hold were met in both modes at every
corner (setup +13.8 ps, hold +4.2 ps). Two pins were over the slew limit::

    PASS  parasitics   3 of 3 items passed, 289 s
    PASS  slack        39 of 39 items passed, 290 s
    FAIL  electrical   7 of 13 items passed, 282 s
            fail slew/func/SS: 2 pins over; worst clone16056/A 0.329 ns (at most 0.32), place11574/A 0.3269 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst clone16056/A 0.3246 ns (at most 0.32), place11574/A 0.3223 ns (at most 0.32)
    figures: period_ns=1 setup_slack_ns=0.013799 hold_slack_ns=0.004228

The clock pin slew at TT on this database was 32.4 ps at worst
(``clocks-9.rst``).

ECO
---

The ECO session read sign-off's SS and FF SPEF and saw the same two slew
misses (``clone16056/A 329.01``, ``place11574/A 326.89``). Its
``repair_design`` and setup repair made three changes
(``reports/5_2_eco_changes.txt``)::

    place9373 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
    place9376 BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L
    wire16667 new BUFx12f_ASAP7_75t_L

The new buffer needs wires, so the stage ended the incremental global
route and ran the detailed router: 80 violations after its first pass, 0
after the third (about 25 minutes). The fill and GDS stage then took 8
minutes.

.. list-table::
   :header-rows: 1

   * - ECO session, SS
     - Before
     - After
   * - setup slack
     - +0.7 ps
     - +4.8 ps
   * - hold slack
     - +16.7 ps
     - +16.7 ps
   * - slew violators
     - 2
     - 0

Sign-off
--------

The full ``signoff run --record`` on the final database took 44 minutes
and signed the block off::

    PASS  electrical   13 of 13 items passed, 527 s
    PASS  slack        39 of 39 items passed, 538 s
    PASS  clocks       40 of 40 items passed, 1567 s
    PASS  gatesim      22 of 22 items passed, 1573 s
    PASS  rtl          7 of 7 items passed, 2187 s
    PASS  faults       11 of 11 items passed, 413 s
    figures: ... synth_cells=73129 die_area_um2=39728 ... power_mw=99.689 period_ns=1 setup_slack_ns=0.018049 hold_slack_ns=0.004228 ...
    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst paths of every mode, corner and check are in
``clean-9-paths.txt`` (``make paths``). The worst setup path is at SS in
``func`` (+18.0 ps), the worst hold path at FF in both modes (+4.2 ps).
``runs/signoff.csv`` holds the recorded figures.

Own checks
----------

``make checks`` on the final database passed: the four-state run (9
outputs known at 8,580 samples), the scan shift simulation (16 chains,
11,758 flops, 981 shift cycles at 10 ns) and 25 of 25 targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-8
     - clean-9
   * - sign-off
     - FAIL (26 passed; rtl, gatesim, clocks)
     - PASS (29 passed)
   * - setup / hold slack, worst of all modes and corners
     - +6.1 / +2.5 ps
     - +18.0 / +4.2 ps
   * - clock slew at TT
     - 96.7 ps (19 pins over 60)
     - met (``clocks`` 40 of 40)
   * - synthesized / final cells
     - 73,529 / 76,431
     - 73,129 / 76,161
   * - ``core_clk`` skew and insertion at SS
     - 56.9 / 170.1 ps
     - 58.3 / 171.4 ps
   * - SLVT share
     - 6.8%
     - 7.0%
   * - IR drop VDD / VSS
     - 1.87% / 1.91%
     - 1.88% / 1.91%
   * - power (SS, bench workload)
     - 98.87 mW
     - 99.69 mW
   * - routed wire
     - 585,715 um
     - 582,845 um

The views were built from this database with ``make views`` on commit
``c545ebe`` (24 minutes on four cores) and were accepted: every timing
model is within 0.86 ps of flat timing against a bound of 2 ps
(``doc/integration.rst``).

Not run in clean-9: the Murphi models (run separately with ``make model``
on commit ``15ddfe8``, all four pass) and CI, which runs on landing.
