eco-7: timing and electrical ECO on route-7
===========================================

The ECO stage (``make eco``) was run on the router's database of route-7
(``5_2_route_drt.odb``) with 5 threads, to repair the misses of
signoff-7.

The shift session extracted the routed wires and listed the scan inputs
within 10 ps of a hold miss. It found the two first flops of chain 14 that
sign-off reported, and two more::

    eco shift: u_lane_tx3.tx_data[14]$_SDFF_PP0_/SI hold slack 7.146589 ps at slow
    eco shift: u_lane_tx3.tx_data[26]$_SDFF_PP0_/SI hold slack 2.497808 ps at fast
    eco shift: u_tx_link.staging[1][1006]$_DFFE_PP_/SI hold slack 8.497480 ps at fast
    eco shift: u_tx_link.staging[0][128]$_DFFE_PP_/SI hold slack 9.751005 ps at fast

Sign-off read ``tx_data[26]`` at -6.5 ps where this session reads +2.5 ps,
so paths from the scan ports read about 9 ps shorter in sign-off; the
10 ps margin is set from that.

The functional session read the same wires at both corners and started at
the sign-off figures (setup -6.29 ps). It then made 25 changes, each
legalized with every other cell locked::

    eco: buffered scan_in[2]
    eco: buffered scan_out[14]
    eco: buffered scan_out[15]
    eco: buffered scan_out[2]
    eco: buffered scan_out[3]
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco: 25 cells added or resized

Two points are weak. ``repair_design`` found 3 slew violations where
sign-off counted 28 to 49 pins over the limit, so the slew check of the
session and of sign-off differ and the slew misses may remain. Setup
repair found nothing after the slew repair although the session had read
-6.29 ps before it, with ``EST-0027`` warnings that the new nets had no
parasitics.

Detailed routing of the changed nets then ran in the full design and
ended without a violation after three iterations (136, 53 at 80% of the
second, 0). Fill, the final report and GDS followed.

``signoff run -D work=build/route2eco_a --record`` on the result, all
checks, 46 minutes::

    SIGNOFF FAIL ascella_ll (not signed off): 26 passed; failed: slack, record; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels
    OPEN  electrical   11 of 13 items passed, 449 s
            fail slew/func/FF: 19 pins over; worst clone16171/A 0.335 ns (at most 0.32), clone16179/A 0.3343 ns (at most 0.32)
    FAIL  slack        39 of 40 items passed, 465 s
            fail pending/*: nothing fails under the pending row ascella_ll:slack:*: remove the row

``slack`` and ``record`` failed only on pending rows with nothing left under
them (slack met everywhere, ``runs/signoff.csv`` written by this run), and
both rows are removed. Every other check passes, among them drc, lvs,
routing, ir (1.91%), gatesim (22 of 22), equiv, structure, mutants and
faults (6 of 6). ``rtl`` stays open for the reason given in signoff-7.
Worst slack over both modes and the three corners is +16.1 ps for setup and
+1.6 ps for hold.

.. list-table::
   :header-rows: 1

   * - Check
     - route-7
     - eco-7
   * - setup, hold, both modes, SS, TT and FF
     - setup -6.3 ps, hold -6.7 ps (func FF), -8.5 ps (shift FF)
     - met everywhere
   * - slew over 320 ps
     - 28 to 49 pins at every corner
     - 19 pins at FF only, worst 335 ps
   * - scan ports without a buffer
     - 5
     - 0
   * - structure
     - 45 unread inputs and 18 constant outputs unlisted
     - pass with ``[[allow]]``

The slew misses at FF are on the inputs of two cloned gates and their
neighbours, which the session's ``repair_design`` did not see. ``make
targets`` on the result meets all 25 targets with the same clock figures as
route-7, and the scan shift simulation passes on its netlist. The pending
row for slack is removed.
