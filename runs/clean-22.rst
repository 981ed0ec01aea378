clean-22: the repairs of release 1.6's port defects laid out
============================================================

Clean-22 builds a new layout for the repairs of six defects found at the
ports of release 1.6 (``doc/design_review.rst``, CH-13 to CH-18). Against
clean-21 the RTL of ``rx_link``, ``rx_buffer``, ``tx_link``,
``tag_table`` and the top changed again (commits ``a6bbf96`` and
``7ee7c05``), so every stage ran from synthesis, and the ECO's routing
retries now run in an OpenROAD session of their own (``aba1383``).

First attempt
-------------

The first attempt started at ``aba1383`` (RTL ``a6bbf96``). While it ran,
the new bench cases found two more faults of that RTL: a completion cut by
a link clear was answered by a timeout completion before the tag's
deadline, and a reissue closed the request port for four cycles, which
left an IDLE flit in a data slot under full load. Commit ``7ee7c05`` gives
the cut completion's tag back and lets a reissue take one port cycle. The
attempt was stopped in detailed routing.

Run
---

The clone at ``7ee7c05`` with ``build`` on the first attempt's folder ran
``make final FLOW_THREADS=8 FLOW_CPUS=7-14``; every stage ran again,
because synthesis's inputs changed. Synthesis gave 78,684 cells against
76,574 in clean-21::

    flow: synth done in 400 s
    flow: floorplan done in 66 s
    flow: place done in 320 s
    flow: cts done in 421 s
    flow: grt done in 3453 s

Global routing needed three rounds of 30 extra iterations to clear its
overflow, and dropped the double-spacing rule of two clock nets
(``bus_clock`` and a lane's reset synchronizer clock) on the way. The
``core_clk`` tree came out late in sector 5 (x = 269 to 314 um, between
the receive banks of VC0)::

    core clock balance: before leaves 588 latest 283.6 to 408.6 ps, spread 125.0 ps, 0 pads
    core clock balance: round 2 clkbuf_core_leaf_, 52 branches with 52 pads, 15.3 ps per pad leaves 588 latest 389.2 to 409.7 ps, spread 20.5 ps, 489 pads

On placement parasitics at the clock-tree stage the same sector's leaves
read 303.9 to 330.3 ps, and the latest leaf of any sector 362.4 ps, so the
lateness comes from the global routes. The middle nets of sector 5 run
130 to 156 um (``clkbuf_core_middle_53``, ``_54``, ``_56``, with wire on
M2 to M5) where the other middle nets run 58 to 77 um on M6 and M7, and the
root net has 252 um of M6 and 107 um of M7 for a span of 210 um (clean-20:
240 and 33). The balance pads every other branch up to the late sector,
and the ECO can only take out pads that the balance put in, so the
insertion stays above the target of 350 ps. The setup repair after global
routing ended at +0.16 ps.

Detailed routing ended with 0 violations (0th iteration 24,068) in 2,795 s.

ECO
---

Sign-off's parasitics of the routed database read setup -2.5 ps at SS (one
endpoint, ``rsp_ready`` to ``u_rx_buffer.out_data[1][6]``) and hold
+5.0 ps at FF. The ECO's clock step found the late sector and took out
every pad above the cap of 330 ps, which it can do only where the balance
put pads::

    eco clock: 597 leaves and RAM pins, latest sink 419.1 ps, 446 pads out for the cap of 330.0 ps, then sinks 249.0 to 376.8 ps, skew 127.8 ps against the goal of 70.0; 1177 pads
    eco before: slow setup -1.7 ps, hold 15.7 ps
    eco before: fast setup 139.5 ps, hold 5.0 ps
    eco after: slow setup 5.6 ps, hold 15.7 ps
    eco after: fast setup 144.3 ps, hold 10.0 ps
    eco: 1488 cells added or resized, 446 taken out

The latest sink stays at 376.8 ps, 26.8 ps over the insertion target. The
ECO's routing stopped on a pin without access, and the retry in a session
of its own (``flow/eco_retry.tcl``) routed to 0 violations::

    eco route: stopped at u_tag_table.issue_generation\[92\]\[6\]$_SDFFCE_PN0P_/SE, net net14421 goes to a new session
    eco retry: dropped the wires of 1 nets
    [INFO DRT-0199]   Number of violations = 1552.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0199]   Number of violations = 180.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage took 2,510 s.

The swap stage (``eco-vt``) took 273 s and fill and GDS 258 s.

Sign-off
--------

``make signoff`` at ``812069f`` (flow stages kept by their stamps) ran the
command on the final database: ``SIGNOFF FAIL``, 27 passed, failed
``gatesim`` and ``slack``. The release bars (``signoff run --release`` on
seven other cores) failed the same two checks. Every other check passed,
among them ``drc``, ``lvs``, ``ir`` (1.02% on VDD, 0.98% on VSS),
``clocks`` (40 of 40, skew 75.7 ps), ``equiv``, ``crossings``, ``bench``
(21 of 21), ``mutants`` and ``faults`` (30 of 30)::

    fail hold/func/FF: -0.013617 ns (at least 0), u_rx_buffer.bank_write_data[7]$_DFFE_PP_/QN to u_rx_buffer.u_bank_vc0_even.u_macro/wd_in[7]; 19 of 25614 endpoints miss, by 0.1129 ns in all
    fail hold/func/TT: -0.006235 ns (at least 0), u_lane_rx2.u_elastic_buffer.read_gray[2]$_SDFFE_PP0P_/QN to u_lane_rx2.u_elastic_buffer.read_gray[1]$_SDFFE_PP0P_/SI; 3 of 25614 endpoints miss
    fail hold/func/SS: -0.000195 ns (at least 0), u_lane_tx3.scrambler[26]$_SDFFE_PP1N_/QN to u_lane_tx3.scrambler[24]$_SDFFE_PP1N_/SI; 2 of 25614 endpoints miss
    fail synth/test=resets,seed=3,verilator+rand+reset+2: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 20307: tag 39 reissued 3 times, retry limit 2
    fail synth/test=init: fails from seed1, ones: BENCH FAIL cycle 8569: tag 152 reissued at cycle 8569 before its deadline 8687

The hold misses at FF end on the write data of ``u_bank_vc0_even``, whose
clock pin got four ECO pads (``clkbuf_core_eco_pad19702`` to ``19705``,
the last driving 25.6 fF): the ECO timed those pads on its estimate of
their new wires and read hold +10.0 ps, sign-off read -13.6 ps on the
extracted ones.

The gate-simulation failures are a fault of the RTL of ``7ee7c05``, seen
only from non-zero start states. Since a reissue no longer waits for an
empty intake, an allocation can hold the granted reissue's entry rewrite
back, and a new reissue could load the tag table's reissue register in
between: the rewrite then took the new tag, and the granted tag kept its
old deadline and was reissued again at the scanner's next visit. The RTL
bench ran ``init`` from zeros and passed; from flops at one it fails the
same way. Commit ``2d2df94`` keeps the register busy until the rewrite is
loaded, and the ``init`` run now starts from ones (``675e2f7``,
``f43cc1f``); every bench run then passes from ones and from random
values, and the planted fault ``bench_rewrite_slot_lost`` fails the bench
(``faults``, 31 of 31 at ``f43cc1f``). Neither change is in this layout.

The own checks of ``make signoff`` stopped at the four-state run: Icarus
could not compile the reissue state machine of ``7ee7c05`` (a ternary of
two enum values). Commit ``675e2f7`` writes it as if/else, and the run
then passes on the RTL (9 outputs known over 1,100 cycles). The scan shift
simulation and the target checks ran on clean-22's final database by hand
(``make scan-shift targets``). Every chain shifted (16 chains, 12,304
flops, ``SCAN PASS``), and 24 of 25 targets were met. The miss is the
``core_clk`` tree::

    FAIL core_clk skew and insertion at SS: skew 140.5 ps, insertion 421.2 ps (target skew 80 ps, insertion 350 ps), 10658 flops 280.7 early to 404.2 late, 9 RAM clock pins 344.4 early, 393.5 to 421.2 late, 99.1 ps without OCV
    TARGETS FAIL: 24 of 25 targets met

So the late sector of the global routes stayed late after the ECO, and
the ECO's pads in front of the RAM clock pins put those pins latest of
all. The release bars gave ``SIGNOFF FAIL`` with 28 passed and the same
two checks failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-21
     - clean-22
   * - cells after synthesis
     - 76,574
     - 78,684
   * - ``core_clk`` latest sink before the balance (global routes)
     - 350.2 ps
     - 408.6 ps
   * - ECO before: setup SS / hold FF
     - -22.3 / +5.5 ps
     - -1.7 / +5.0 ps
   * - ECO after: setup SS / hold FF
     - +3.5 / +10.0 ps
     - +5.6 / +10.0 ps
   * - ECO routing
     - 63 violations left (same session)
     - 0 (second session)
   * - sign-off setup / hold
     - not run
     - +3.2 / -13.6 ps
   * - power, cell area, wire length
     - not run
     - 103.87 mW, 11,845 um2, 623,233 um

Not run on clean-22: the hand-off views (``make views``) and ``make
checks-cases``.

The picture ``runs/pictures/routed.png`` was drawn from clean-22's
``6_final.odb`` by ``flow/picture.tcl`` and scaled to 1,400 pixels wide
with 256 colours (ImageMagick ``convert``).
