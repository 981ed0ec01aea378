clean-12: hold margin inside the block
======================================

Cause
-----

Clean-11 met hold with +4.2 ps at FF, on the write-data inputs of the RAMs
(``u_rx_buffer.u_bank_vc0_odd.u_macro/wd_in[111]``). Flat timing of a chip
that contains an ASAP7 block of this size is expected to read hold on the
block's internal paths 4 to 6 ps worse than the block timed alone, so that
slack would not survive integration. The ECO stage repaired hold to zero
(``ECO_HOLD_MARGIN`` of 0 in ``flow.mk``, which was not a stage input).

Fix
---

``flow/eco_margins.tcl`` (commit ``4e34b4a``) holds the ECO's margins and is
an input of the ``eco`` stage. Hold is repaired to 10 ps at every corner.
``flow/eco_shift.tcl`` takes scan inputs whose hold in sign-off's shift
reports lies under the same margin, not only those that miss, and warns
where every reported path of a group lies under it (FLW-0933), since the
report then may not show every such end. No other setting was changed.

Runs
----

A trial first ran the new ECO stage on a copy of clean-11's build folder,
from the router's database of clean-11, at 7 threads: 9 hold buffers on 8
endpoints, hold +10.2 ps at FF, setup unchanged, full sign-off
``SIGNOFF PASS ascella_ll: 29 passed``.

The first clean run of ``4e34b4a`` was killed by the kernel's OOM killer
22 minutes into detailed routing (``Out of memory: Killed process 1703
(openroad.bin)``, 27.9 GB resident), because the trial's sign-off shared
the machine. It was started again from an empty build folder and ran
alone: ``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` in a fresh clone,
1 h 52 min. Every stage up to the router's database equals clean-11
(detailed route 33 minutes, 0 violations). The ECO stage:

.. list-table::
   :header-rows: 1

   * - ECO session
     - clean-11
     - clean-12
   * - setup slack at SS before / after
     - +13.3 / +13.3 ps
     - +13.3 / +13.3 ps
   * - hold slack at SS / FF after
     - +16.7 / +4.2 ps
     - +16.7 / +10.2 ps
   * - scan inputs delayed (sign-off's shift reports)
     - 0
     - 0 (FLW-0933 for ``scan_core_clk`` at FF, whose five reported
       paths are RAM data inputs that the ``func`` repair covers)
   * - changes
     - ``wire16667`` new ``BUFx12f``
     - ``wire16667`` new ``BUFx12f``, ``hold16668`` to ``hold16676``
       new ``BUFx2``

The full sign-off of the final database::

    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        39 of 39 items passed, 205 s
    figures: ... synth_cells=73129 die_area_um2=39728 core_area_um2=38656 cell_area_um2=10857 wire_length_um=5.8288e+05 power_mw=99.694 period_ns=1 setup_slack_ns=0.013801 hold_slack_ns=0.01017 ...
    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 11758 flops, 981 shift cycles at 10 ns
    TARGETS PASS: 25 of 25 targets met

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-11
     - clean-12
   * - sign-off
     - PASS (29 passed)
     - PASS (29 passed)
   * - setup slack, ``func`` SS
     - +13.8 ps
     - +13.8 ps
   * - hold slack, ``func`` SS / TT / FF
     - +16.3 / +18.9 / +4.2 ps
     - +16.3 / +18.9 / +10.2 ps
   * - hold slack, ``shift`` SS / TT / FF
     - +25.3 / +18.4 / +4.2 ps
     - +25.3 / +18.4 / +10.2 ps
   * - final cells, cell area
     - 76,161, 10,857 um2
     - 76,170, 10,857 um2
   * - routed wire
     - 582,847 um
     - 582,879 um
   * - power (SS, bench ``workload``)
     - 99.69 mW
     - 99.69 mW
   * - IR drop VDD / VSS
     - 1.88% / 1.91%
     - 1.88% / 1.91%
   * - ``core_clk`` skew and insertion at SS, SLVT, utilization
     - 58.3 / 171.4 ps, 7.0%, 53.8%
     - 58.3 / 171.4 ps, 7.0%, 53.8%

The worst paths are in ``clean-12-paths.txt`` (``make paths``) and the
recorded figures in ``signoff.csv``.

The largest IR drop of each rail is at the supply pins of the two tag-table
register files, read from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``:

.. list-table::
   :header-rows: 1

   * - Rail
     - ``u_tag_table.u_tag_even`` / ``u_tag_odd``
     - other RAMs
     - standard cells (worst)
   * - ``VDD``
     - 11.84 / 11.32 mV
     - 3.42 to 4.25 mV
     - 6.86 mV at ``clkbuf_core_middle_22``
   * - ``VSS``
     - 12.04 / 11.60 mV
     - 3.55 to 4.15 mV
     - 7.22 mV at ``clkbuf_core_middle_22``

Each register file is 8.36 um wide and gets three M5 straps of the macro
grid per rail, with 157 vias in all. A 256x128 RAM gets six, with 797. A
denser macro grid over the register files was not tried.

Release run and views
---------------------

``signoff run --release`` on the final database, in the same clone, took
about 25 minutes beside ``make views``::

    PASS  gatesim      22 of 22 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1243 s
    PASS  rtl          7 of 7 items passed, 1275 s
    PASS  faults       12 of 12 items passed, 271 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ascella_ll: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views VIEWS_CPUS=0-6 VIEWS_THREADS=3 VIEWS_JOBS=2`` ended in
``views: every view accepted``. The largest model-to-flat difference is
again -0.86 ps (``shift`` FF hold at ``scan_in[2]``), and no model reads
more than 0.01 ps more slack than flat timing, against a bound of 2 ps.
The clock insertion tables of the views equal clean-11's.
``make views-cases`` then ran on these views and ended in ``views-cases:
every bad input failed``. The layout picture
``pictures/routed.png`` was drawn from this database.

The Murphi models ran on ``4e34b4a`` (``make model model-cases``): the
four runs hold (``link_faults`` 78 s, ``link_resets`` 87 s,
``link_long_packet`` 27 s, ``pipeline`` 1 s) and both bad inputs fail.
``make model-plan`` was not run. CI was not run in this clone.
