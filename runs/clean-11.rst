clean-11: ECO session on sign-off's reference registers
=======================================================

Cause
-----

In clean-9 and clean-10 the ECO session read +0.7 ps of setup at SS on the
router's database where sign-off read +13.8 ps on the same database and
the same SPEF. Both report the same worst path, ``req_valid`` to
``u_tx_link.head_data[29]``, and differ only in the launch clock of the
port budget::

    sign-off   0.2481 ^ u_tx_link.replay_write_data[125]$_SDFFE_PP0P_/CLK   slack 0.0138
    ECO        261.2  ^ u_deskew.flit[12]$_DFF_P_/CLK                        slack 0.7

The transaction-layer budgets are set with ``at_mean_arrival core_clk``,
which takes as reference the register whose clock arrival is nearest the
mean, from the arrivals at the moment the SDC is read. ``flow/eco.tcl``
read the SDC before sign-off's SPEF, so the reference was chosen without
wires and came out 13 ps later. A probe session on clean-10's routed
database with only SS loaded read the same +0.7 ps, so the mix of corners
in one session is not the cause. With the SPEF read first it read +13.3 ps,
and chose ``u_lane_rx2.u_elastic_buffer.read_data[30]`` at 248.6 ps.

The false miss made the ECO's setup repair, whose margin is 3 ps, resize
two buffers on that path in clean-9 and clean-10.

Fix
---

``flow/eco.tcl`` reads sign-off's parasitics before the SDC (commit
``1c40a84``). No margin was changed.

Run
---

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` in a fresh clone of
``1c40a84`` with an empty build folder took 2 h 8 min. Every stage up to
the router's database equals clean-10 (detailed route 38 minutes, 0
violations). The ECO stage:

.. list-table::
   :header-rows: 1

   * - ECO session, SS
     - clean-10
     - clean-11
   * - setup slack before
     - +0.7 ps
     - +13.3 ps
   * - setup slack after
     - +4.8 ps
     - +13.3 ps
   * - hold slack (SS / FF)
     - +16.7 / +4.2 ps
     - +16.7 / +4.2 ps
   * - slew violators before / after
     - 2 / 0
     - 2 / 0
   * - changes
     - ``place9373`` and ``place9376`` resized, ``wire16667`` new
       ``BUFx12f``
     - ``wire16667`` new ``BUFx12f``

The full sign-off of the final database::

    PASS  electrical   13 of 13 items passed, 275 s
    PASS  slack        39 of 39 items passed, 279 s
    figures: ... synth_cells=73129 die_area_um2=39728 core_area_um2=38656 cell_area_um2=10857 wire_length_um=5.8285e+05 power_mw=99.689 period_ns=1 setup_slack_ns=0.013799 hold_slack_ns=0.004228 ...
    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11758 flops, 981 shift cycles at 10 ns
    TARGETS PASS: 25 of 25 targets met

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-10
     - clean-11
   * - sign-off
     - PASS (29 passed)
     - PASS (29 passed)
   * - setup slack, ``func`` SS
     - +18.0 ps
     - +13.8 ps
   * - hold slack, FF
     - +4.2 ps
     - +4.2 ps
   * - final cells, cell area
     - 76,161, 10,857 um2
     - 76,161, 10,857 um2
   * - routed wire
     - 582,845 um
     - 582,847 um
   * - power (SS, bench ``workload``)
     - 99.69 mW
     - 99.69 mW
   * - IR drop VDD / VSS
     - 1.88% / 1.91%
     - 1.88% / 1.91%
   * - worst slew at SS
     - met
     - 288.5 ps (limit 320)
   * - ``core_clk`` skew and insertion at SS, SLVT, utilization
     - 58.3 / 171.4 ps, 7.0%, 53.8%
     - 58.3 / 171.4 ps, 7.0%, 53.8%

Setup at SS is 4.2 ps lower than in clean-10 because the two resizes of
the false miss are gone. It is the same as on the router's database. The
worst paths are in ``clean-11-paths.txt`` (``make paths``) and the
recorded figures in ``signoff.csv``.

Release run and views
---------------------

``signoff run --release`` on the final database, in the same clone, took
26 minutes beside ``make views``::

    PASS  gatesim      22 of 22 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1471 s
    PASS  rtl          7 of 7 items passed, 1518 s
    PASS  faults       12 of 12 items passed, 281 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ascella_ll: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views VIEWS_CPUS=0-6 VIEWS_THREADS=3 VIEWS_JOBS=2`` ended in
``views: every view accepted``. The largest model-to-flat difference is
-0.86 ps (``shift`` FF hold at ``scan_in[2]``), and no model reads more
than 0.01 ps more slack than flat timing, against a bound of 2 ps. The
layout picture ``pictures/routed.png`` was drawn from this database.

Not run in clean-11: the Murphi models, CI and ``make views-cases``, which
last ran on clean-10's views and does not depend on the database.
