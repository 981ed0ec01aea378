clean-24: packets that end in framing doubt are held, not rejected
==================================================================

Clean-24 lays out the RTL of ``f247c4e``, which holds a packet with the
expected number that ends in framing doubt instead of discarding it as an
error (``doc/design_review.rst``, CH-19), and signs it off.

Cause
-----

A replay that cuts a packet puts framing in doubt and restarts the run of
good units at one. Its first packet, when it ends fewer than five flits after
the REPLAY_START, was discarded as an error in doubt, and its NAK brought the
same replay again. A partner that took each NAK at the same place in its
stream, right behind a header, cut again, and the round repeated until a
skip set moved the stream. The bench case of one bit error in a header-only
write completion, with 16 read completions of four flits behind it, shows
it on the RTL of release 1.7 (``3f097af``)::

    [37080] our block sends NAK (VC0 111, VC1 28)
    ... the same NAK at 37104, 37125, 37146 and 37167
    BENCH FAIL ... 5 NAKs ... not every completion delivered

Over the sweep of that case (completions of 1 to 4 payload flits, the
partner's answer 0 to 7 cycles late, the error on either packet), 36 of 64
points failed: exactly those whose replay cuts a packet and begins with one
that ends within four flits of the REPLAY_START.

Fix
---

``rtl/rx_link.sv`` holds such a packet. Its header is written, its flits
stay uncommitted and unacknowledged, and the number awaited on its VC moves
past it. The next packet of that VC accepts it when it carries the number
after it and ends with framing certain. Any other packet of that VC, an
error, a REPLAY_START or a restart drops the held packets and rolls the write
pointers back. Two IDLE or ACK flits in a row with framing certain while
packets are held are an error, so a replay whose first packets are the last
of their VC comes again between packets. The plan's Receiving section gives
the rule and the reason why a payload image cannot be accepted this way
except through two channel errors and a copy of a lost packet's header.

The bench gained six framing cases and three planted faults
(``bench_held_rejected``, ``bench_pause_ignored``, ``bench_held_other_vc``),
and six counts of existing framing cases fell with the rule, for example from
five LCRC errors to two. A first planted fault, ``bench_held_any_number``,
passed the bench. It let any packet of a VC with held packets accept them,
but such a packet is not written, because its header is judged against the
write pointer that the held packets moved, so it changed nothing at the
ports. It was replaced by ``bench_held_other_vc``.

Run
---

A clone of ``f247c4e`` with ``build`` on an empty folder ran ``make final
FLOW_THREADS=8 FLOW_CPUS=7-14``::

    flow: synth done in 336 s
    flow: floorplan done in 61 s
    flow: place done in 220 s
    flow: cts done in 383 s
    flow: grt done in 614 s
    flow: route done in 1645 s
    flow: eco done in 1084 s
    flow: eco-vt done in 145 s
    flow: final done in 161 s

Synthesis gave 78,930 cells, 602 more than clean-23. The global route took
7 extra iterations and ended with no overflow. The latest ``core_clk`` sink
read 344.9 ps before the balance (clean-23: 328.7 ps)::

    core clock balance: before leaves 558 latest 270.2 to 344.9 ps, spread 74.7 ps, 0 pads
    core clock balance: round 2 clkbuf_core_leaf_, 48 branches with 48 pads, 14.9 ps per pad leaves 558 latest 325.5 to 345.1 ps, spread 19.7 ps, 477 pads

The setup repair after global routing ended at +0.001 ns, and detailed
routing ended with 0 violations (0th iteration 21,911). The ECO's clock step
took 17 pads out above its cap of 330 ps, and its detailed route ended clean
in its own session::

    eco clock: 567 leaves and RAM pins, latest sink 337.1 ps, 17 pads out for the cap of 330.0 ps, then sinks 242.9 to 329.9 ps, skew 86.9 ps against the goal of 70.0; 29 pads
    eco before: slow setup -17.3 ps, hold 22.2 ps
    eco before: fast setup 105.5 ps, hold 7.6 ps
    eco after: slow setup 3.0 ps, hold 22.2 ps
    eco after: fast setup 115.7 ps, hold 10.1 ps
    eco: 109 cells added or resized, 17 taken out

On sign-off's parasitics of the ECO's database the swap stage read setup
-8.7 ps at SS and moved 19 cells to SLVT, and no clock buffer to LVT (skew
72.2 ps against its goal of 77 ps)::

    eco vt after: slow setup 6.7 ps, hold 22.2 ps
    eco vt after: fast setup 121.8 ps, hold 7.9 ps

The sign-off configuration ``signoff/ascella_ll.toml`` is an input of the
ECO and swap stages, so the planted faults added after ``f247c4e`` ran them
again in ``make signoff`` at ``23aa3d8`` (ECO 1,261 s, swap 162 s, final
175 s). Every line that they print, from the clock step to the last timing,
is the same as in the first run, and synthesis to detailed routing were
kept by their stamps. A ``make signoff`` at ``2d7e094`` was stopped in its
ECO when ``bench_held_any_number`` turned out not to fail the bench.

Sign-off
--------

``make signoff`` at ``23aa3d8`` ran the command with ``--record`` and the own
checks on the final database::

    SIGNOFF PASS ascella_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    XPROP PASS: 9 outputs known at 8580 samples over 1100 core_clk cycles after reset
    SCAN PASS: 16 chains, 12339 flops, 1034 shift cycles at 10 ns
    PASS core_clk skew and insertion at SS: skew 72.2 ps, insertion 331.9 ps (target skew 80 ps, insertion 350 ps), 10693 flops 259.7 early to 331.9 late, 9 RAM clock pins 265.0 early, 303.1 to 319.9 late, 32.6 ps without OCV
    TARGETS PASS: 25 of 25 targets met

Among the passed checks are ``bench`` (21 of 21), ``gatesim`` (24 of 24
runs on both netlists), ``mutants`` (29 of 30 drawn mutants caught, 20 of
20 in control logic), ``faults`` (34 of 34), ``drc``, ``lvs``, ``ir``
(1.02% on VDD, 0.98% on VSS), ``clocks`` (40 of 40), ``equiv`` and ``rtl``.
The surviving mutant is the one of ``rtl/reset_sync.sv`` line 28 that the
README lists. Worst slack, in ps (``clean-24-paths.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``func``
     - +6.6 / +22.2
     - +87.7 / +17.5
     - +121.6 / +7.9
   * - ``shift``
     - +489.9 / +28.7
     - +644.8 / +17.5
     - +730.2 / +7.9

Five endpoints at FF lie under the ECO's 10 ps hold margin: the scan inputs
of ``u_tx_link.tx_flit[61]`` (+7.9 ps) and ``u_lane_tx1.stripe[19]``
(+8.4 ps), the data inputs of ``u_lane_tx1.stripe[13]`` and ``[12]`` (+9.1
and +9.2 ps), and a write-data pin of ``u_rx_buffer.u_bank_vc1_even``
(+9.3 ps, an estimate on the RAM's typical view).

The release bars (``signoff run --release`` on cores 7 to 14, after
``make signoff``) gave ``SIGNOFF PASS ascella_ll: 30 passed``, with
``record`` passing on the new figures.

``make views`` on the final database ended in ``views: every view
accepted``, every model within 0.76 ps of flat timing (bound 2 ps).
``make views-cases`` and ``make checks-cases`` failed on every bad input.
CI (``.ci/run`` in a clean clone of ``23aa3d8`` with an empty ``HOME``,
``FLOW_CPUS=0-6``) passed in 13 min 28 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-23
     - clean-24
   * - cells after synthesis (sign-off ``synth_cells``)
     - 78,319
     - 78,921
   * - cells placed (sign-off ``placed_cells``)
     - 82,761
     - 82,898
   * - global route: extra iterations, overflow
     - 6, 0
     - 7, 0
   * - ``core_clk`` latest sink before the balance
     - 328.7 ps
     - 344.9 ps
   * - sign-off setup / hold
     - +6.9 / +7.4 ps
     - +6.6 / +7.9 ps
   * - ``core_clk`` skew / insertion (``make targets``, SS with OCV)
     - 76.5 / 325.5 ps
     - 72.2 / 331.9 ps
   * - SLVT share
     - 8.5% (7,068 cells)
     - 8.6% (7,165 cells)
   * - power, cell area, wire length
     - 103.43 mW, 11,664 um2, 604,496 um
     - 103.10 mW, 11,699 um2, 608,547 um

Not run on clean-24: the Murphi models, which model the link's messages and
not the framing of payload, and a bench case that holds a packet while the
other VC keeps the partner busy for longer than a few hundred cycles.
