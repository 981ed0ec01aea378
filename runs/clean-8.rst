clean-8: make signoff from a clean checkout
===========================================

``make signoff FLOW_THREADS=8 FLOW_CPUS=7-14`` was run in a fresh clone of
commit ``4d6db4e`` with ``build/`` linked to an empty folder. The flow
stages are stamped by the content of their inputs, so each restart below
took up the run at the stage whose inputs had changed. Failures were fixed
in committed files, the clone was brought to the new commit with
``git pull``, and ``make signoff`` was run again. No file of the build
folder was changed by hand.

Flow to the routed database
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 8 min
     - arrays mapped to registers first (``flow/synth_names.tcl``)
   * - floorplan
     - 2 min
     - frozen outline 422.82 x 93.96 um
   * - placement
     - 12 min
     - 614 port buffers, 32 scan port buffers, repair with 20% slew margin (36 slew and 9 capacitance violations, 134 buffers)
   * - clock trees and repair
     - 8 min
     - 482 ``scan_en`` and ``test_mode`` buffers, 2,819 hold buffers, 15 more in ``shift``
   * - global route and repair
     - 23 min
     - no overflow, 733,089 um, 84 slew violations repaired (128 buffers), 716 hold buffers
   * - detailed route
     - 85 min
     - 0 violations, 585,715 um, 28.7 GB peak

Sign-off on the routed database
-------------------------------

The ECO stage first runs ``signoff run --only parasitics,slack,electrical``
on the router's database. Electrical passed at every corner, so the slew
margins of placement and global route close the FF slew misses of eco-7
without an ECO. Setup missed at SS in ``func`` only, and hold was met::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   13 of 14 items passed   (only the then stale pending row)
    FAIL  slack        38 of 39 items passed
            setup/func/SS -0.008061 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN1_/QN to
            u_tag_table.issue_generation[59][3]$_SDFFCE_PN0P_/D; 26 of 24554 endpoints miss, by 0.1515 ns in all
    figures: period_ns=1 setup_slack_ns=-0.008061 hold_slack_ns=0.002467

ECO
---

The ECO session read sign-off's SS and FF SPEF and started at the same
slack as sign-off (``eco before: slow setup -8.1 ps``). Four attempts were
needed before its result was clean:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Fix
   * - 1 (commit ``4d6db4e``)
     - The shift session, with both corners loaded, read ``tx_data[28]/SI`` at
       -4.9 ps and the 3 ps margin added a second hold buffer. Detailed
       routing of the four changed cells stopped after 50 minutes with
       ``[ERROR DRT-1231] Pin u_ahb_regs.u_slave.core_write_data\[4\]$_DFFE_PP_/SE
       does not have access point``, on a net that the ECO had not touched.
     - Shift hold one corner a session, no hold margin, a retry that drops
       the named net's wires, and no new routing for threshold-voltage swaps.
   * - 2 (``2953c5f``)
     - With one corner loaded the session still read -4.9 ps at
       ``tx_data[28]/SI``. Sign-off reads +7.3 ps there (its SS, TT and FF
       shift hold reports list no violated path).
     - The ECO takes the scan inputs to delay from sign-off's own shift hold
       reports of the routed database (``flow/eco_shift.tcl``).
   * - 3 (``c324c07``)
     - Two VT swaps (``place11566``, ``place11430`` to SLVT) repaired setup
       (``eco after: slow setup 6.1 ps``); the script then stopped on a
       top-level ``return``.
     - No ``return`` in the run script.
   * - 4 (``4198c6c``)
     - Sign-off of the result passed lock, placement, size, design,
       structure, crossings, bench (20 of 20), equiv, grid, coverage,
       electrical (13 of 13), corners and slack (39 of 39), and failed
       ``lvs`` and ``parasitics``: the four nets of the two swapped buffers
       were open. On the routed database, ``global_route -end_incremental``
       was seen to drop the detailed wires of every net that the resizer
       touched, swaps included (``net11430``: 1,211 wire elements before,
       none after).
     - With swaps alone the ECO leaves the incremental global route open
       and fails if a swapped cell's net has lost its wires.

   * - 5 (``5471f8b``)
     - The new check stopped the ECO: ``[ERROR FLW-0932] net net11567 of
       swapped cell place11566 has lost its wires``. The repair session
       itself leaves the touched nets without wires.
     - The repair session only lists its swaps, and ``flow/eco_swap.tcl``
       makes them with ``swapMaster`` on ``5_2_route_drt.odb``, which keeps
       every wire (tried on this run's database: 2 swaps, wires kept).

The run on ``2abfc49`` takes up at the ECO stage, with the routed database
of the first run unchanged. The swap session applied both swaps with their
wires kept, and fill, the final report and GDS followed.

Sign-off of the final database
------------------------------

``signoff run --record`` on the result, every check, in both modes at SS,
TT and FF::

    PASS  lock, placement, size, structure, design, equiv, parasitics, corners, grid, crossings, lvs,
          coverage, bench (20 of 20), macros, exceptions, constrained, sdc, power, routing, drc, ir, mutants
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    FAIL  clocks       38 of 40 items passed
            fail slew/func/TT: 96.704 ps (at most 60), u_tx_link.replay_write_data[69]$_SDFFE_PP0P_/CLK; 19 of 11823 pins over
            fail slew/shift/TT: 96.704 ps (at most 60), u_tx_link.replay_write_data[69]$_SDFFE_PP0P_/CLK; 19 of 11823 pins over
    FAIL  gatesim      12 of 22 items passed
            fail final/test=workload: fails from seed2, seed3: BENCH FAIL cycle 0: req_ready high during core reset
    FAIL  rtl          4 of 6 items passed, 3068 s
            fail registers: 1 of 12279 registers' next states differ from the RTL: u_tx_link.ready_register
            note: 2 registers of the final netlist have no partner: _133667_, _133668_
            note: every difference comes through those registers
    PASS  goals        4 of 4 items passed
    PASS  faults       10 of 10 items passed
    SIGNOFF FAIL ascella_ll (not signed off): 26 passed; failed: gatesim, rtl, clocks; not applicable: frozen, antenna, rebuilt, levels, record

Every run on the synthesized netlist passes, and the final netlist passes
``resets`` and every run from the other start states. The failures are at
cycle 0 of the first core reset from two random start states, where the
final netlist shows ``req_ready`` high. The RTL drives ``req_ready`` as
``ready_register & ~core_reset``, and eco-7's final netlist passed the
same check with the earlier bench. The ``rtl`` failure points at the same register: on the final netlist
``ready_register`` differs from the RTL only through two flops that
synthesis left unnamed (``_133667_``, ``_133668_``), while the proof on the
synthesized netlist of rtl-8 passed. The cause was not found in this
session. ``runs/signoff.csv`` holds this run's figures.
The clock slew miss is at TT only, 19 clock pins of the transmit link's
replay write data, where SS and FF pass. Both stand in ``signoff/pending``
with their figures.
