clean-10: make signoff repeated on a new machine
================================================

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` was run in a fresh clone of
commit ``9b59dbb`` with ``build/`` linked to an empty folder, on a machine
that replaced the one of clean-9. The RTL, constraints, flow scripts and
sign-off configuration of ``9b59dbb`` equal those of ``fe24f41``, from
which clean-9 was built, so the run shows whether the flow repeats exactly
at a pinned thread count from the committed files alone.

It does. Every stage gave clean-9's result: 2,891 hold buffers after the
tree and 17 more in ``shift``, the same three ECO changes, and the same
sign-off figures to the last digit. ``signoff run --record`` left
``runs/signoff.csv`` unchanged. This machine is faster, so the whole run
took 1 h 49 min against about four and a half hours.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 5 min
     - 73,129 cells and nine macros
   * - floorplan and placement
     - 5 min
     - frozen outline 422.82 x 93.96 um
   * - clock trees and repair
     - 3 min
     - 2,891 hold buffers, 17 more in ``shift``
   * - global route and repair
     - 8 min
     - no overflow
   * - detailed route
     - 35 min
     - 0 violations, 28.0 GB peak
   * - ECO
     - 23 min
     - same input misses as clean-9 (two slew pins over 320 ps), same
       three changes, 0 violations after its detailed route
   * - fill, GDS and final report
     - 4 min
     -
   * - ``signoff run --record``
     - 23 min
     - ``SIGNOFF PASS ascella_ll: 29 passed``
   * - ``make checks``
     - 1 min
     - four-state run, scan shift, 25 of 25 targets

The ECO stage's sign-off input and the ECO's changes, as in clean-9::

    fail slew/func/SS: 2 pins over; worst clone16056/A 0.329 ns (at most 0.32), place11574/A 0.3269 ns (at most 0.32)
    figures: period_ns=1 setup_slack_ns=0.013799 hold_slack_ns=0.004228

    place9373 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL
    place9376 BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L
    wire16667 new BUFx12f_ASAP7_75t_L

The full sign-off of the final database::

    figures: ... synth_cells=73129 die_area_um2=39728 core_area_um2=38656 cell_area_um2=10857 wire_length_um=5.8285e+05 power_mw=99.689 period_ns=1 setup_slack_ns=0.018049 hold_slack_ns=0.004228 ...
    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11758 flops, 981 shift cycles at 10 ns
    TARGETS PASS: 25 of 25 targets met

The figures of ``clean-9.rst`` therefore stand for clean-10 as well:
setup +18.0 ps at SS, hold +4.2 ps at FF, 76,161 cells in the final
netlist, ``core_clk`` skew 58.3 ps and insertion 171.4 ps at SS, SLVT
7.0%, IR drop 1.88% and 1.91%, 99.69 mW.

The sign-off run inside ``make signoff`` used the bench of ``9b59dbb``,
with 11 planted faults. The release run below used the bench of
commit ``30bf3d2``, in which the ACK refresh is held to exactly 257 cycles
and a twelfth fault plants a refresh one cycle early.

Release run
-----------

The clone was then brought forward with ``git pull`` to commit
``30bf3d2``, whose changes (the exact ACK refresh window in the bench and
the plan, the twelfth fault, and the TT comparison of the views check) are
inputs of no flow stage, so every stage stamp stayed valid. ``signoff run
--release`` on the final database passed in 20 minutes::

    PASS  bench        20 of 20 items passed, 494 s
    PASS  gatesim      22 of 22 items passed, 881 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1103 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  faults       12 of 12 items passed, 208 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ascella_ll: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Views
-----

``make views VIEWS_CPUS=0-6 VIEWS_THREADS=3 VIEWS_JOBS=2`` on the same
database and commit took 10 minutes and ended in ``views: every view
accepted``. The models now are compared with flat timing at TT as well::

    PASS func typical setup: largest model-to-flat difference +0.01 ps at rx_data2[22] (model 522.32, flat 522.31), most optimistic +0.01 ps, over 608 ports, bound 2.0 ps
    PASS func typical hold: largest model-to-flat difference -0.07 ps at req_sideband[3] (model -130.36, flat -130.29), most optimistic +0.01 ps, over 608 ports, bound 2.0 ps
    PASS shift typical setup: largest model-to-flat difference -0.01 ps at scan_in[5] (model 8018.25, flat 8018.26), most optimistic +0.00 ps, over 32 ports, bound 2.0 ps
    PASS shift typical hold: largest model-to-flat difference -0.14 ps at scan_in[15] (model -302.98, flat -302.84), most optimistic +0.00 ps, over 32 ports, bound 2.0 ps

The differences at SS and FF equal those of clean-9 (largest 0.86 ps at
``scan_in[2]``, ``shift`` FF hold). ``make views-cases`` then failed each
of its six bad inputs with the expected line.

Not run in clean-10: the Murphi models (``make model``) and CI, which runs
on landing. A clean CI run (``make ci`` in a fresh clone of ``9b59dbb``
with an empty ``HOME``, pinned to seven cores at four flow threads) passed
in 12 min 25 s on this machine.

Release 1.0 was first to rest on this run. It moved to clean-11
(``clean-11.rst``) once the ECO stage was fixed to read sign-off's wires
before the constraints.
