Design review
=============

The plan was checked against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in
:doc:`plan`, and the bench run, assertion, model or flow run that covers it.
Bench runs are named by their ``+test`` argument. The status column gives
the result in the clean rebuild clean-9 (``runs/clean-9.rst``, commit
``fe24f41``), whose sign-off ran every bench run on the RTL (``bench``) and
on the synthesized and final netlists from four start states each
(``gatesim``). The bench, gate-simulation and flow checks passed again
in clean-20 (``runs/clean-20.rst``), the block's current database, with
every target of ``make targets``. The
Murphi models ``link.m`` and ``pipeline.m`` were run with ``make model`` on
commits ``15ddfe8``, ``4e34b4a`` and ``99dd4c1`` and hold; they model the
link's messages, not the framing of payload, and were not run again for
CH-2 to CH-12. Rows CH-2 to CH-8 come from defects found at the ports after
release 1.4, and their status is from run clean-18
(``runs/clean-18.rst``). Rows CH-9 to CH-12 come from defects found at the
ports of release 1.5, and their status is from run clean-20
(``runs/clean-20.rst``), whose bench and gate simulation passed on the RTL
that carries all twelve repairs. Rows CH-13 to CH-18 come from defects
found at the ports of release 1.6; their bench cases and planted faults
ran on the RTL, and their status is from run clean-23
(``runs/clean-23.rst``), whose sign-off, with bench, mutants, planted
faults and gate simulation, passed on the RTL that carries all eighteen
repairs. Row CH-19 comes from a defect found at the ports of release 1.7,
and its status is from run clean-24 (``runs/clean-24.rst``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - OP-1
     - A skip set falls while a 5-flit packet is in flight and the transmit
       path cannot wait, so payloads are lost or the header leaves before
       its CRCs are complete.
     - high
     - Staging, transmit mux and stripe register share one stall raised by
       the lane transmitter before each skip set and by replay control.
       ``req_ready`` falls a cycle ahead with a one-flit skid register.
     - ``workload``, ``lane_plus``, ``lane_minus`` (scoreboard on every flit)
     - passed in clean-9: ``workload``, ``lane_plus`` and ``lane_minus``
   * - OP-2
     - The scanner reads a reallocated tag's old, expired entry and reissues
       or times out the new request.
     - high
     - The valid bit is set when the entry write lands. The scanner samples
       valid and generation at its read and drops the result unless both
       still match and no entry write landed since.
     - ``pipeline.m``, ``retry``
     - passed in clean-9: ``pipeline.m`` and ``retry``
   * - OP-3
     - A VC short of credit stops the other VC at the request port.
     - medium
     - Staging per VC, and an arbiter that picks only packets whose VC has
       credit and replay space. Only a full staging of the offered VC holds
       ``req_ready`` low.
     - ``credit``
     - passed in clean-9: ``credit``
   * - OP-4
     - A NAK during a 5-flit packet makes replay reads meet that packet's
       writes on the single-port replay RAM.
     - high
     - The packet in progress is cut after its current flit and no new flit
       is written until the replay ends.
     - ``errors`` (NAK in every position of a 5-flit packet)
     - passed in clean-9: ``errors``
   * - OP-5
     - The throughput figures count idle flits, so a block that stalls
       still reads 100%.
     - high
     - The figures count only packet and control flits. The workload offers
       a request every cycle, holds ``rsp_ready`` high and the partner always
       has completions.
     - ``workload``, and a stalled request port seen to lower the figure
     - passed in clean-9: ``workload`` (100.00% each way)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - LE-1
     - A NAK in mid-packet waits for the packet to finish and misses the
       10-cycle bound.
     - high
     - The packet in progress is cut once the NAK is registered.
     - ``errors`` (bound asserted for every position)
     - passed in clean-9: ``errors`` (9 cycles at worst)
   * - LE-2
     - A NAK rewinds only the failing VC while the receiver discarded both.
     - high
     - A NAK rewinds both VCs to the numbers it carries.
     - ``link.m``, ``errors``
     - passed in clean-9: ``link.m`` and ``errors``
   * - LE-3
     - Credits returned on discard leak after a lane loss or double after
       repeated errors.
     - high
     - A sequence number is charged once when first sent and freed when its
       accepted flit leaves the buffer. Nothing is returned on discard.
     - ``link.m``, ``resets`` (lane loss, then credits back to full)
     - passed in clean-9: ``link.m`` and ``resets``
   * - LE-4
     - A reset of one end leaves the two ends with different sequence
       numbers.
     - high
     - INIT and ACTIVE link states with an INIT flit. An INIT received while
       active clears the link state, and tag deadlines recover requests.
     - ``link.m``, ``init``, ``resets``
     - passed in clean-9: ``link.m``, ``init`` and ``resets``
   * - LE-5
     - A packet with a good LCRC and a bad ECRC is NAKed and replayed for
       ever.
     - high
     - Such a packet is acknowledged, dropped before delivery and counted.
       The tag deadline recovers the request.
     - ``errors`` (ECRC-only error)
     - passed in clean-9: ``errors``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - BU-1
     - After a quarter turn the macros' M4 supply stripes run parallel to
       M5, so the grid crosses none of them, and the signal pins are
       reachable only from M5.
     - high
     - A macro grid puts M5 straps on the stripes at their 0.768 um pitch,
       short of the pin edge, and joins them to M6.
     - routed trial of the floorplan (``runs/``), signoff ``grid`` and
       ``macros``
     - failed on turned macros (``route-trial-1``). The floorplan was
       changed to upright columns. In clean-9 every macro pin is routed
       and signoff ``macros`` (11 of 11), ``grid`` (7 of 7) and ``routing``
       (6 of 6) pass.
   * - BU-2
     - At the rated skew an early-lane drop and a late-lane add in one skip
       set need one entry more than the deskew FIFO has.
     - medium
     - Skip words are never written into the FIFO and the release is
       combinational from the head flags. The worst occupancy is counted in
       the specification against ``DESKEW_DEPTH``.
     - ``lane_plus``, ``lane_minus`` at the rated skew of 2 words
     - passed in clean-9: ``lane_plus``, ``lane_minus`` and ``deskew``
   * - BU-3
     - The band stack fits the 4.5:1 core only above about 5,800 um2 of
       cells.
     - medium
     - The macro rows keep about 39 um with halos and the lane band and
       channel take the rest. The first synthesis area sets the outline.
     - floorplan run record, channel tracks at placement
     - superseded by the column floorplan, placed legally in ``place-6``
       and again in clean-9 (signoff ``placement``, 4 of 4)
   * - BU-4
     - A skip set in the NAK-to-replay window gives 11 cycles against 10.
     - high
     - The transmit mux sits in the RAM output register stage: 6 cycles, 9
       with a skip set.
     - ``errors`` (skip set at the worst place)
     - passed in clean-9: ``errors`` (9 cycles with the skip set)
   * - BU-5
     - IR drop was to be checked at the typical corner, and the size bar
       looked loosened.
     - medium
     - IR drop is judged at SS in the limits. The cell bar is a ceiling on
       the synthesized count, and the placed count is reported against
       50,000.
     - signoff ``ir`` at SS, cell count in the README
     - passed in clean-9: signoff ``ir`` at SS gives 1.88% on VDD and
       1.91% on VSS; cell count in the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - SR-1
     - A NAK cuts a VC0 packet while VC1 has unacknowledged flits. VC0 is
       replayed first, so VC1's replay sits between the cut packet's header
       and its remaining payload, and the replay fails its own LCRC.
     - high
     - The VC of the cut packet is replayed last, and the rest of the cut
       packet follows its replayed flits directly.
     - ``link.m``, ``errors``
     - passed in clean-9: ``link.m`` and ``errors``
   * - SR-2
     - Only one end is reset. Without a rule for answering an INIT the
       other end either never answers or restarts on every trailing INIT.
     - high
     - INIT carries a seen bit. An active end restarts only on an INIT with
       seen clear, and an end in INIT goes active on an INIT with seen set
       or on another good flit once it has seen an INIT.
     - ``link.m``, ``init``
     - passed in clean-9: ``link.m`` and ``init``
   * - SR-3
     - The scanner reads a free tag's expired entry, the tag is allocated
       before the compare, and both guards pass.
     - high
     - Valid and generation are sampled at the read and must still match at
       the compare and again when the reissue or timeout is carried out.
     - ``pipeline.m``, ``retry``
     - passed in clean-9: ``pipeline.m`` and ``retry``
   * - SR-4
     - After a core reset, or after the 2-bit generation wraps, a late
       completion of an old request matches a new use of its tag.
     - high
     - A completion lifetime of 2,048 cycles is part of the link protocol.
       The generation is 8 bits, and no request is accepted for 2,048
       cycles after a core reset.
     - ``resets``, ``retry``
     - passed in clean-9: ``resets`` and ``retry``
   * - SR-5
     - Staging of two packets per VC with a 5-cycle start delay limits
       header-only requests to 40% of the required rate.
     - high
     - Staging holds 8 flits per VC, so a stream of header-only requests on
       one VC runs at one per cycle.
     - ``credit`` (header-only stream), ``workload``
     - passed in clean-9: ``credit`` (header-only stream at one link flit per cycle)
   * - SR-6
     - At the rated skew of ``DESKEW_DEPTH`` minus 2, with the early lane
       dropping a skip word and the late lane adding one in the same skip
       set, the early lane has written ``DESKEW_DEPTH`` plus 1 words before
       the first flit can leave, so one word is lost.
     - high
     - Each lane FIFO holds one entry beyond ``DESKEW_DEPTH``. The rated
       skew stays at ``DESKEW_DEPTH`` minus 2, and the occupancy count in
       :doc:`plan` includes the difference in elastic-buffer fill between
       lanes, which the add and drop marks limit to two words.
     - ``lane_plus``, ``lane_minus`` (worst case at the rated skew)
     - passed in clean-9: ``deskew``, ``lane_plus`` and ``lane_minus``

Changes after review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - CH-1
     - The plan clocks the registers from LVT clock buffers. Built that way,
       by the flow's tree builder or by the project's own six-level tree,
       ``core_clk`` insertion is 364 to 369 ps at SS against 350 ps.
     - high
     - The ``core_clk`` tree is the project's own, six levels deep, in SLVT
       buffers (about 500 cells), with its wires balanced by pads after
       global routing and in the ECO (about 400 cells). The ECO takes
       pads out of branches that are late on the routed wires, and the
       last stage slows the earliest leaves by moving them to LVT. Clock
       nets are routed on M6 and M7 only, so that the global router's
       overflow passes cannot move the root net into a detour. The lane
       and bus trees stay in LVT.
     - ``make targets`` (insertion, skew, SLVT share)
     - passed in clean-20: insertion 327.2 ps at SS, skew 72.9 ps over
       every sink (see CH-8), SLVT 6.8%. Its first global route, with the
       clock nets on M4 to M7, put the root net into a detour and the tree
       at 402 ps before the route was stopped (``runs/clean-20.rst``).
       Passed in clean-18: insertion 338.6 ps, skew 77.0 ps, SLVT 8.4%.
       Clean-17 missed the insertion
       with 365.8 ps (``runs/clean-17.rst``). Passed in clean-16 with extracted
       wires: skew 69.0 ps over the registers alone, insertion 319.2 ps
       (``runs/clean-16.rst``; clean-14 and clean-15: 69.4 ps). Clean-13 missed
       the skew with 107.0 ps (clean-12: 112.8 ps); the 58.3 ps reported
       for clean-9 to clean-12 was timed without wires
       (``runs/clean-13.rst``)
   * - CH-2
     - A completion header whose type or length bit flips on the wire is
       taken as a bad flit, and its payload is then read at packet
       boundaries. A payload flit equal to an ACK with a good control CRC
       hands the transmitter freed counts 400 too high, so it sends a
       packet past the partner's receive buffer; one equal to a NAK replays
       from the middle of a packet; one equal to INIT with seen = 0
       restarts this end alone, and the two ends keep different sequence
       numbers until a reset.
     - high
     - Framing doubt (:doc:`plan`, Receiving): after an error that can hide
       a packet boundary, no ACK, NAK or INIT is taken until a unit ends
       five or more flits into a run of good units.
     - ``framing`` (ACK, NAK and INIT images, type and length bit);
       fault ``bench_framing_doubt_ignored``
     - passed in clean-18 and clean-20: the bench run on the RTL and on
       both netlists, and the planted fault fails the bench; the rule by
       position passes the bench on the RTL at ``f3a8a77``
   * - CH-3
     - A REPLAY_START right after a header that follows an error is judged
       on the error state of two flits earlier: it is taken as payload, so
       a second error period is lost and a replay after a sequence error
       is discarded. A payload flit equal to REPLAY_START right after the
       one that ended the error state cuts its packet.
     - medium
     - The error state that decides a cut is the one that follows from
       every earlier flit, the two in the receive pipeline included.
     - ``framing`` (three cases); fault ``bench_replay_cut_stale``
     - passed in clean-18 and clean-20: the bench run on the RTL and on
       both netlists, and the planted fault fails the bench
   * - CH-4
     - ``REISSUE_TIMEOUT`` above 32,768: a deadline more than 32,767
       cycles ahead reads as already past at the scanner's first visit, so
       every write times out and every read is reissued at once.
     - high
     - The cycle count and the stored deadline have 17 bits and are
       compared modulo 2\ :sup:`17`.
     - ``retry`` (33,000, 40,000 and 65,535); fault
       ``bench_deadline_half_range``
     - passed in clean-18 and clean-20: the bench run on the RTL and on
       both netlists, and the planted fault fails the bench
   * - CH-5
     - Both VCs share one intake queue. With VC0 out of credit or replay
       space, a VC1 request that the port took waits behind a VC0 flit or
       a VC0 reissue for hundreds of cycles, and a partner whose VC0
       consumer waits for a VC1 answer deadlocks.
     - high
     - A head register per VC; the skid register takes only a flit whose
       VC's head register is occupied, and a reissue is granted only while
       its VC has staging room.
     - ``credit`` (port and reissue cases); fault
       ``bench_intake_shared``
     - passed in clean-18 and clean-20: the bench run on the RTL and on
       both netlists, and the planted fault fails the bench
   * - CH-6
     - A VC0 reissue that waits for VC0 room keeps the tag table's
       reissue register, so a VC1 reissue that falls due meanwhile waits
       until VC0 gets credit back.
     - high
     - A reissue that has not been granted and whose VC has no room does
       not hold the register. A new reissue replaces it, and the scanner
       finds the replaced tag again.
     - ``credit``; fault ``bench_reissue_register_held``
     - passed in clean-18 and clean-20: the bench run on the RTL and on
       both netlists, and the planted fault fails the bench
   * - CH-7
     - A core-register read overtaken by a core reset: the reset clears the
       core side's read data one ``core_clk`` edge after the acknowledge,
       while the ``hclk`` side may still capture it on the acknowledge that
       it synchronized, so the read ends OKAY with zero or mixed bits.
     - medium
     - The core side's read data has no reset and changes only when a read
       starts.
     - ``resets`` (``core_rst_n`` swept across a read in 200 ps steps);
       fault ``bench_read_data_reset``
     - passed in clean-18 and clean-20: the bench run on the RTL and on
       both netlists, and the planted fault fails the bench
   * - CH-8
     - ``core_clk`` skew was measured over the register clock pins only.
       The RAM clock pins hang one buffer level above the leaves and, with
       the derates, arrive up to about 93 ps before the latest register.
     - high
     - Skew counts every sink, RAM clock pins included. The global-route
       balance and the ECO's clock step put pads in front of early RAM
       clock pins, the ECO takes pads out of late branches, and the last
       stage moves the tree cells of the earliest branches to LVT.
     - ``make targets``
     - passed in clean-20: skew 72.9 ps over every sink, insertion
       327.2 ps (``runs/clean-20.rst``); in clean-18 77.0 and 338.6 ps.
       Clean-17 met the skew with
       72.1 ps but missed the insertion with 365.8 ps, because the ECO
       could only add pads (``runs/clean-17.rst``)
   * - CH-9
     - After an error, a REPLAY_START image at flit 0 of read data ends
       the packet and the error state, and flit 1 then stands at a packet
       boundary with framing certain: an ACK image hands over credit that
       the partner never gave, a NAK image starts a replay at a payload
       flit, and an INIT image restarts this end alone.
     - high
     - A cut can itself be payload. With framing in doubt it keeps framing
       in doubt, and with framing certain the cut packet's LCRC is run on
       through the flits after it (:doc:`plan`, Receiving).
     - ``framing`` (ACK, NAK and INIT images after a REPLAY_START image);
       fault ``bench_cut_keeps_framing``
     - passed in clean-20: the bench run on the RTL and on both netlists,
       and the planted fault fails the bench
   * - CH-10
     - A NAK that arrives while framing is in doubt starts no replay, and
       the replay timer answers it 500 cycles or more later, against the
       bound of 10 cycles.
     - high
     - A NAK in doubt starts a replay from the numbers of the last ACK
       taken, without taking its own numbers.
     - ``framing`` (NAK behind a bad packet, 18 cycles pin to pin); fault
       ``bench_nak_doubt_ignored``
     - passed in clean-20: the bench run on the RTL and on both netlists,
       and the planted fault fails the bench
   * - CH-11
     - A head register that waited for staging room gives way to the other
       VC's newer flit, so an eligible packet waits and the link sends an
       IDLE under full load.
     - medium
     - When both head registers can move, the one accepted first goes
       first (:doc:`plan`, Transmit path).
     - ``credit`` (VC1 read and VC0 write at swept offsets from the
       credit); fault ``bench_head_waited_yields``
     - passed in clean-20: the bench run on the RTL and on both netlists,
       and the planted fault fails the bench
   * - CH-12
     - A tag whose timeout or reissue waits 65,536 cycles or more after
       its deadline, for the response port or for staging room, reads as
       not due until the 17-bit count wraps.
     - medium
     - The scanner sets a late bit for each tag that it finds past its
       deadline, and the tag's next entry write clears it.
     - ``retry`` (twelve timeouts held 70,000 cycles); fault
       ``bench_late_mark_lost``
     - passed in clean-20: the bench run on the RTL and on both netlists,
       and the planted fault fails the bench
   * - CH-13
     - A partner outside its error state reads the REPLAY_START of a timer
       replay that cuts a write right after its header as that write's
       payload. When the write's data equals that flit, the packet passes
       its LCRC and the partner acknowledges its end, one past the last
       flit written. The replay after the partner's NAK then runs over the
       whole replay buffer from old numbers, the timer restarts it before
       it ends, and the rest of the cut write never goes out.
     - high
     - A carried number is taken only up to the last flit sent or as the
       end of the packet in progress, and a replay from that end settles
       the rest of the cut packet without sending it (:doc:`plan`,
       Replay).
     - ``framing`` (VC1 writes whose payload equals REPLAY_START, no ACK
       for 600 cycles, the partner's NAK 50 cycles after the cut); fault
       ``bench_ack_past_written``
     - passed on the RTL and on both netlists of clean-23 (``bench``,
       ``mutants``, ``faults`` and ``gatesim`` in its sign-off)
   * - CH-14
     - After one bit error in a completion header, a header-only packet
       image with a good LCRC in the read data made framing certain, and an
       ACK image after it handed over 400 flits of credit. After a
       REPLAY_START image, a packet image with the expected number was
       delivered as a completion.
     - high
     - A packet no longer makes framing certain. A unit is certain once it
       ends five or more flits into a run of good units, a packet with the
       expected number earlier in that run is held until the next packet of
       its VC continues its numbers with framing certain, and a cut with
       framing certain is checked by running the cut packet's LCRC on
       through the flits after it (:doc:`plan`, Receiving).
     - ``framing`` (packet image and ACK image after a type error, and
       after a REPLAY_START image, with the expected and another number);
       fault ``bench_packet_image_certain``
     - passed on the RTL and on both netlists of clean-23 (``bench``,
       ``mutants``, ``faults`` and ``gatesim`` in its sign-off)
   * - CH-15
     - The partner resets while ``rsp_ready`` is held low and the output
       side stands inside a completion. After the restart the new
       session's completions are accepted at the same numbers, and the
       old completion is delivered with the last flit of the new
       session's first completion on that VC.
     - high
     - A packet that the output side reads on after a link clear is
       dropped whole, and a completion whose lookup freed its tag gives
       the tag back, so its deadline recovers the request
       (:doc:`plan`, Receive buffers).
     - ``resets`` (``restart_with_response_held_case``, reads and random
       requests at 0.2 flits per cycle); faults ``bench_clear_cut_lost``
       and ``bench_cut_tag_kept``
     - passed on the RTL and on both netlists of clean-23 (``bench``,
       ``mutants``, ``faults`` and ``gatesim`` in its sign-off)
   * - CH-16
     - The partner's REPLAY_START is hit by a bit error where payload is
       due and read as payload. A REPLAY_START image in the replayed read
       data then cuts a packet that the partner never sent, the check
       fails, framing stays certain, and an INIT image behind it restarts
       this end alone.
     - high
     - Every cut puts framing in doubt, whatever its check gives, so a
       packet that ends inside the check is held in doubt and taken only
       with the next packet of its VC that ends with framing certain
       (:doc:`plan`, Receiving).
     - ``framing`` (``init_image_after_failed_check_case``,
       ``image_traffic_case``); fault ``bench_failed_check_certain``
     - passed on the RTL and on both netlists of clean-23 (``bench``,
       ``mutants``, ``faults`` and ``gatesim`` in its sign-off)
   * - CH-17
     - A check that passes sets the error state at stage 2, and the cut at
       stage 0 does not see it for the flit right behind the check's last
       flit. A REPLAY_START there is read as payload and the next error
       requests no NAK.
     - medium
     - The error state for the flit in the deskew register also counts a
       pass that is known in stage 1.
     - ``framing`` (``replay_start_after_passed_check_case`` with zero,
       one and two IDLE flits); fault ``bench_pass_lags``
     - passed on the RTL and on both netlists of clean-23 (``bench``,
       ``mutants``, ``faults`` and ``gatesim`` in its sign-off)
   * - CH-18
     - With a request offered in every cycle on both VCs, an IDLE flit
       leaves in a data slot. One VC's full staging closed the request
       port for two cycles, and a reissue closed it for four cycles to
       insert one flit, which the 6-cycle staging delay line could not
       cover.
     - medium
     - ``req_ready`` stays open while the skid register is free. A reissue
       reads its header while the port stays open and takes one port
       cycle at a packet boundary (:doc:`plan`, Transmit path and
       Request tags and end-to-end retry).
     - ``credit`` (``skid_block_case``: 10 VC1 and 5 VC0 flits taken
       without VC1 credit before ``req_ready`` stays low), fault
       ``bench_ready_both_heads``; ``workload`` (``full_load_case``, seeds
       11, 23 and 37, with two reads left unanswered per window), fault
       ``bench_reissue_port_held``
     - passed on the RTL and on both netlists of clean-23 (``bench``,
       ``mutants``, ``faults`` and ``gatesim`` in its sign-off)
   * - CH-19
     - One bit error in a header-only completion, with read completions of
       four flits behind it back to back. The partner's replay cuts a
       completion after its header, so framing is in doubt, and its first
       packet ends two flits after the REPLAY_START and was discarded as an
       error. The partner took every NAK right behind a header and cut
       again, so the same NAK left every 20 to 40 cycles and nothing was
       accepted for more than 40,000 cycles.
     - high
     - A packet with the expected number that ends in doubt is held and
       accepted with the next packet of its VC that carries the number
       after it and ends with framing certain. Two IDLE or ACK flits in a
       row with framing certain while packets are held are an error, so
       a replay whose first packets are the last of their VC comes again
       between packets (:doc:`plan`, Receiving).
     - ``framing`` (``held_replay_case`` on the failing input and a sweep
       of 64 points over lengths, NAK delays and error places,
       ``held_tail_case``, ``held_two_vc_case``, ``held_ecrc_case``,
       ``held_image_case``); faults ``bench_held_rejected``,
       ``bench_pause_ignored`` and ``bench_held_other_vc``
     - passed on the RTL and on both netlists of clean-24 (``bench``,
       ``mutants``, ``faults`` and ``gatesim`` in its sign-off)
