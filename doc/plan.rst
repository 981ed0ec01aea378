Ascella-LL specification
========================

Ascella-LL is the link layer of one fabric port of a storage-class memory
controller. It takes four 32-bit lanes from the SerDes PHY on its south edge,
turns them into one 128-bit flit per core cycle, checks and buffers received
packets per virtual channel (VC), and sends request packets out over the same
four lanes with replay on error. A table of 256 request tags retries requests
end to end. The block is hardened flat as ``ascella_ll`` in ASAP7 at 1.0 GHz
and is placed twice in the controller.

This document is the specification. The ports and registers are given in
:doc:`interface`, the faults found in the plan and their cover in
:doc:`design_review`, and the notes for chip integration in
:doc:`integration`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - Period
     - Uncertainty setup / hold
   * - ``core_clk``
     - ``core_clk``
     - SoC PLL, mid north edge
     - 1.000 ns
     - 30 / 8 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - ``rx_clk[3:0]``
     - PHY CDR, one per lane, south edge beside its data
     - 0.9997 ns (1.0 GHz +300 ppm)
     - 30 / 8 ps
   * - ``hclk``
     - ``hclk``
     - fabric clock, west edge
     - 2.500 ns
     - 75 / 8 ps
   * - ``scan_clk``
     - ``scan_clk``
     - tester, east edge, mode ``shift`` only
     - 10.0 ns
     - 30 / 8 ps

The functional clocks are asynchronous to each other. The block has two
modes. In ``func`` (``test_mode`` = 0, ``scan_en`` = 0) every domain runs on
its own clock. In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) a clock mux
at the root of each of the six functional domains selects ``scan_clk``, so
every scan chain shifts on ``scan_clk`` and no chain crosses a domain.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n`` low
     - ``core_clk`` and all four lane domains
     - 16 ``core_clk`` cycles
     - Link state returns to INIT, transmit staging, replay state, receive
       buffers, tag table and counters are cleared, and ``REISSUE_TIMEOUT``
       and ``RETRY_LIMIT`` return to 1024 and 2. ``req_ready`` and
       ``rsp_valid`` fall as soon as ``core_rst_n`` falls and stay low until
       the reset has ended. After the reset ``req_ready`` stays low for the
       completion lifetime (2,048 cycles) so that no completion of a request
       sent before the reset can be taken for a new one. An AHB access to a
       core register during the reset ends with an ERROR response. A read
       that the core side acknowledged just before the reset may end OKAY
       with the value that the register held before it.
   * - ``rx_locked[i]`` low
     - lane *i*
     - 16 ``core_clk`` cycles, with or without ``rx_clk[i]`` running
     - The lane's capture, marker lock and elastic-buffer write side are held
       in reset. The core side sees the lane down within 4 ``core_clk``
       cycles, empties its deskew FIFO and drops alignment. The link state is
       kept and recovery is by NAK and replay (see `Lane loss`_).
   * - ``hresetn`` low
     - ``hclk``
     - 4 ``hclk`` cycles
     - AHB registers in the ``hclk`` domain return to their reset values.
       ``hreadyout`` is high and no transfer is accepted. A core register
       access under way is abandoned. The core side finishes its half of the
       handshake, and a write under way may land or not, by how far the
       handshake had got. Core-side registers otherwise keep their values.

``core_rst_n`` and ``rx_locked`` are asserted asynchronously and released
through a two-stage reset synchronizer in each domain that they clear.
``hresetn`` is released synchronously to ``hclk`` by the system, as AHB-Lite
defines it, so the ``hclk`` domain takes it as a synchronous reset without a
synchronizer and times it like the other AHB inputs (1.10 ns). A master may
then start a transfer on the first ``hclk`` edge after ``hresetn`` rises,
and the block takes it. While ``hresetn`` is low, ``hreadyout`` is forced high
and ``hresp`` low without waiting for a clock edge. Flops outside the reset
synchronizers use synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. A lane's reset is asserted while ``core_rst_n`` or
``rx_locked[i]`` is low. The minimum lengths cover the synchronizer, the
longest clear pipeline (the deskew FIFO drain) and the four-phase handshakes.
In ``shift`` mode ``test_mode`` holds every synchronized reset inactive.

Lane protocol
-------------

Word stream
~~~~~~~~~~~

Every lane carries one 32-bit word per cycle. Each transmitter counts words
from 0 to 1,023 on all four lanes together. Word 0 is an alignment marker,
words 1 and 2 are skip words, and words 3 to 1,023 carry data. The marker and
skip words are sent unscrambled.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
   * - Alignment marker
     - ``32'h4B1E_A5C3``
   * - Skip
     - ``32'h1C1C_1C1C``

Scrambler
~~~~~~~~~

Data words are scrambled by an additive PRBS31 generator per lane
(polynomial x\ :sup:`31` + x\ :sup:`28` + 1). The 31-bit state is reseeded
at each marker and advances by 32 steps on each data word, never on a marker
or skip word. For each of the 32 bits, from bit 0 to bit 31, the next key bit
is ``s[30] ^ s[27]``, the state shifts left by one with that bit entering at
bit 0, and the key bit is XORed into the word's bit. The descrambler is the
same. The seeds are:

.. list-table::
   :header-rows: 1

   * - Lane
     - Seed
   * - 0
     - ``31'h1234_5678``
   * - 1
     - ``31'h1335_5779``
   * - 2
     - ``31'h1436_587A``
   * - 3
     - ``31'h1537_597B``

Marker lock
~~~~~~~~~~~

A receiving lane searches for the marker value. When it finds one it counts
1,024 words and looks for a second marker exactly there. After the second
marker the lane is marker-locked. When the second marker is missing, the
search resumes with the word after the missing one, so a data word equal to
the marker value delays lock by up to 1,024 words. A locked lane recognizes markers and skip
words by their position in its word count, never by their value, and
descrambles words 3 to 1,023. A locked lane that finds a value other than the
marker at position 0 counts a miss, and a marker at position 0 clears the
count. Two misses in a row drop the lock and restart the search. Only a locked
lane writes its elastic buffer.

Elastic buffer
~~~~~~~~~~~~~~

Each lane has an elastic buffer of 8 entries, each holding 32 data bits and a
2-bit word type (data, marker, skip). The write side runs on the lane's
``rx_clk`` and the read side on ``core_clk``. Each side keeps a 4-bit binary
pointer and a 4-bit Gray copy in a register (``write_gray``, ``read_gray``),
and each Gray pointer reaches the other side through a two-stage
synchronizer.

* The write side writes every word of a locked lane, but drops the first
  skip word of a skip set when its occupancy (write pointer minus
  synchronized read pointer) is above 5.
* The read side starts reading once its occupancy (synchronized write
  pointer minus read pointer) reaches 4 after the lane comes up. It then
  reads one entry per cycle while the occupancy is above 0. When the head
  entry is the first skip word of a skip set and the occupancy is below 3, it
  outputs that skip word twice, which adds one.

Each pointer therefore moves by at most one per cycle. At 600 ppm of
difference one word of slip accrues every 1,667 words, so one add or drop
per skip set is enough. Skip words are discarded after the elastic buffer, so
an add or drop only shows as a one-cycle gap in the lane's word stream.

Deskew
~~~~~~

Deskew keeps a FIFO of ``DESKEW_DEPTH`` plus 1 words per lane
(``DESKEW_DEPTH`` is a parameter, 4 in this block, 4 to 16 accepted) holding
data and marker words. Skip words are never
written into it. Lane *i* carries flit bits [32\ *i*\ +31:32\ *i*].

* While not aligned, each lane whose head is not a marker discards its head.
  When all four heads are markers, all four are released together and the
  lanes are aligned.
* While aligned, the four heads are released together in each cycle in
  which all four FIFOs hold a word. Four data words form one flit. Four
  markers form no flit. A mix of markers and data drops alignment.
* A lane that goes down drops alignment and empties its FIFO.

The release is decided combinationally from the four head flags in the cycle
after the last marker is written, because a registered release would cost an
entry.

The FIFO size follows from the worst case at a skew of *S* words. The early
lane writes its marker at the end of cycle *m* and the late lane at *m* + *S*.
When the early lane drops a skip word and the late lane adds one in the same
skip set, the early lane writes its first data word at the end of *m* + 2 and
the late lane at the end of *m* + *S* + 4. The first flit leaves in cycle
*m* + *S* + 5, by which time the early lane holds *S* + 3 data words. At the
rated skew of ``DESKEW_DEPTH`` minus 2 words (2 ns here) that is
``DESKEW_DEPTH`` plus 1 words. The elastic buffers of the lanes differ by at
most one word in steady state, because each lane's buffer alternates between
a drop and an add, and that swing is the one counted here. A flit leaves deskew in a register (``flit_valid``,
``flit``).

Flits
-----

Every link cycle carries one flit. A packet is a header flit followed by 0 to
4 payload flits, always back to back in the flit stream. Control flits stand
alone between packets. Payload flits have no format of their own. The
receiver knows them from the length in their header.

Header and control flits
~~~~~~~~~~~~~~~~~~~~~~~~

Bits [127:124] give the flit type.

.. list-table::
   :header-rows: 1

   * - Type
     - Flit
   * - 0
     - IDLE (control)
   * - 1
     - INIT (control)
   * - 2
     - ACK, which is a NAK when bit 123 is set (control)
   * - 3
     - REPLAY_START (control)
   * - 8
     - packet header
   * - other
     - invalid, treated as a corrupted flit

A header whose length field is 5 to 7 is treated as a corrupted flit as
well.

Control flit fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:124]
     - type
   * - [123]
     - NAK (ACK only)
   * - [122]
     - seen (INIT only): the sender has received an INIT since it entered
       INIT
   * - [120:112]
     - next expected sequence number of VC0 (ACK only)
   * - [104:96]
     - next expected sequence number of VC1 (ACK only)
   * - [95:80]
     - freed-flit count of VC0, cumulative modulo 2\ :sup:`16` (ACK only)
   * - [79:64]
     - freed-flit count of VC1 (ACK only)
   * - [15:0]
     - control CRC
   * - all others
     - zero

Header flit fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Filled by
   * - [127:124]
     - type = 8
     - block
   * - [123]
     - VC
     - block, from ``req_sideband``
   * - [122:120]
     - length, payload flits 0 to 4
     - block, from ``req_sideband``
   * - [119:111]
     - sequence number
     - block
   * - [110:104]
     - zero
     - block
   * - [103:72]
     - LCRC
     - block
   * - [71:40]
     - ECRC
     - block
   * - [39:0]
     - transaction header
     - transaction layer, except the generation

Transaction header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - tag
   * - [15:8]
     - generation, filled by the block for requests and echoed in completions
   * - [17:16]
     - kind: 0 read request, 1 write request, 2 completion, 3 reserved
   * - [19:18]
     - completion status: 0 good, 1 timeout (made by this block), 2 error
       (from the partner)
   * - [39:20]
     - address or other fields of the transaction layer, carried unchanged

CRCs
~~~~

All three CRCs are computed MSB first over 128-bit flits, bit 127 of each
flit first, with no reflection and no final inversion. For each bit *b* the
feedback is the CRC's top bit XOR *b*, the CRC shifts left by one, and the
polynomial is XORed in when the feedback is 1.

.. list-table::
   :header-rows: 1

   * - CRC
     - Width, polynomial
     - Initial value
     - Covers
   * - LCRC
     - 32, ``32'h04C1_1DB7``
     - all ones
     - the header flit with bits [103:40] zero, then each payload flit
   * - ECRC
     - 32, ``32'h1EDC_6F41``
     - all ones
     - the header flit with bits [127:40] zero, then each payload flit
   * - control CRC
     - 16, ``16'h1021``
     - all ones
     - bits [127:16] of the control flit (112 bits)

The LCRC leaves out both CRC fields. A corrupted ECRC field is therefore an
ECRC error, which the tag deadline recovers, and not a link error.

Link protocol
-------------

Link states
~~~~~~~~~~~

After ``core_rst_n`` the link is in INIT and sends INIT flits in every
cycle. The seen bit is set once an INIT has been received in this INIT
period.

.. list-table::
   :header-rows: 1

   * - State
     - Received
     - Action
   * - INIT
     - INIT with seen = 0
     - set seen
   * - INIT
     - INIT with seen = 1
     - set seen, go ACTIVE
   * - INIT
     - any other good flit, with seen set
     - go ACTIVE and handle the flit
   * - INIT
     - any other flit, seen clear, or a bad flit
     - ignore
   * - ACTIVE
     - INIT with seen = 0, framing certain (see Receiving)
     - restart: clear the link state, go INIT with seen set
   * - ACTIVE
     - INIT with seen = 1
     - ignore

After a core reset the receiver ignores every received flit for 256 cycles
while it sends INIT with seen = 0. Flits that the partner sent before it saw
this end's reset, including INIT with seen = 1 left from an earlier link-up,
are then gone, because the link round trip (both PHYs, lanes and both
blocks' pipelines) must be below 256 cycles. Without the quiet time such a
stale INIT would make this end active while the partner keeps its old
sequence numbers.

Because the link keeps order, every INIT with seen = 0 of one end arrives
before any flit that it sends once seen is set. One reset of either end
therefore gives exactly one restart of the other and no restart of itself.
Clearing the link state sets sequence numbers, freed counts and credits of
both VCs to zero, empties transmit staging, ends any replay, discards the
contents of the replay and receive buffers, and leaves the receiver out of
its error state. The tag table is kept, and its deadlines recover the
requests whose packets were discarded. Requests are accepted while INIT as
well and wait in staging.

Sequence numbers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers count flits per VC modulo 512. A packet's header carries
the number of its header flit, and its payload flits take the following
numbers. The low 8 bits of a flit's number are its replay-buffer address. The
block assigns numbers as packets enter staging, in the order in which each VC
sends them.

The receiver has 512 flits of buffer per VC. The transmitter counts the
flits it has sent for the first time per VC (``sent``, 16 bits), and the
receiver counts the flits that have left its buffer per VC (``freed``, 16
bits), whether delivered or dropped for a bad ECRC or a duplicate tag. Every
ACK flit carries both freed counts. A packet of *n* flits may be sent for the
first time only while ``freed`` + 512 - ``sent`` >= *n* (modulo
2\ :sup:`16`), and only while its flits fit in the replay buffer: (``sent`` - ``acked``)
modulo 512, plus *n*, is at most 256, where ``acked`` is the VC's next
expected sequence number from the latest ACK. A replay charges nothing. A flit discarded before
acceptance (bad LCRC, out of sequence, duplicate, or lost with a lane) never
enters the buffer and is never counted as freed. Its replay is counted once
it is accepted. Credit therefore neither leaks nor doubles. Because a flit leaves the buffer
when it is read from its bank, the freed count can run up to 8 flits ahead of
the flits delivered on the response port (output FIFO and read stages).

Receiving
~~~~~~~~~

The receiver parses the flit stream from deskew. Between packets it reads a
header or control flit. After a header of length *n* the next *n* flits are
that packet's payload.

.. list-table::
   :header-rows: 1

   * - Flit or event
     - Condition
     - Action
   * - control flit
     - control CRC good, framing certain
     - handle it (ACK to the replay control, INIT by link state, REPLAY_START
       leaves the error state)
   * - control flit
     - control CRC good, framing in doubt
     - handle a REPLAY_START, start a replay on a NAK without taking its
       numbers, ignore ACK and INIT
   * - REPLAY_START where payload is due
     - error state, control CRC good
     - end the packet and the error state, framing in doubt; with framing
       certain before it, check the cut packet (see below)
   * - control flit or unknown type
     - control CRC bad or type invalid
     - error, framing in doubt
   * - packet, at its last flit
     - LCRC bad
     - discard, error, framing in doubt
   * - packet, at its last flit
     - error state, LCRC good
     - discard
   * - packet, at its last flit
     - LCRC good, sequence number = expected, framing certain
     - accept: write to the receive buffer, expected += *n* + 1
   * - packet, at its last flit
     - LCRC good, sequence number = expected, framing in doubt
     - hold (see below)
   * - packet, at its last flit
     - LCRC good, sequence number 1 to 256 behind expected
     - discard silently (duplicate of an accepted packet)
   * - packet, at its last flit
     - LCRC good, other sequence number
     - discard, error
   * - accepted packet
     - ECRC bad
     - acknowledged, marked to be dropped, counted in ``ECRC_ERRORS``
   * - alignment regained after a lane loss
     -
     - error, framing in doubt from this flit on

The table applies flit by flit, so an error already applies to the next
flit. An error moves the receiver into the error state. If it was not already
there, a NAK is requested and ``LCRC_ERRORS`` counts it. Requests that meet
before the transmit mux chooses the NAK are sent as one NAK. In the error state
every packet is discarded and control flits are still handled. A good
REPLAY_START ends the error state. In the error state a good REPLAY_START is
also recognized where the packet in progress expects payload, and it ends
that packet. Such a cut can be a payload flit that only looks like
REPLAY_START, and the rules below settle which it was. No other control flit
is recognized inside a packet. When the partner restarts in the middle of a
packet, its first INIT flits are taken as that packet's payload, the packet
fails its LCRC and the INIT flits that follow restart the link. The partner cuts its
packet in progress when it takes a NAK, so the REPLAY_START can arrive where
payload was due. A packet is delivered on the response
port only after its last flit passed both checks.

A bad control flit, an invalid type (a header with length 5 to 7
included), a failed LCRC, a cut and a lane loss can each hide a packet boundary,
because the corrupted bit can be a header's type or length. Framing is
then in doubt, and the payload flits that follow can look like control
flits or packets of any value, LCRC included, because whoever writes the
data can compute it.

Framing becomes certain again by position. The receiver counts the flits of
good units in a row: control flits of type 0 to 3 with a good control CRC,
and packets that pass their LCRC, each counted with all its flits at its
end. A bad control flit, an invalid type, a failed LCRC and a loss of
alignment set the count to zero, and a cut sets it to one, for the
REPLAY_START. A packet has at most four payload flits, so of any five flits
in a row one is a header or a control flit. A unit that ends five or more
flits into the run therefore stands on the packet boundaries, unless the
LCRC of a packet image inside a payload also covers a header of the partner.
That unit is handled with framing certain, and framing stays certain from
there. Core reset and a restart make framing certain. In INIT, doubt only
keeps the values of an ACK or NAK from the replay control.

A packet with the expected number that ends earlier in the run, while
framing is in doubt, is held. Its flits stay in the receive buffer without
being committed or acknowledged, and the number expected next on its VC
moves past it. The held packets of a VC are accepted together with the next
packet of that VC if it carries the number after them, passes its LCRC and
ends with framing certain. If it ends in doubt with that number, it is held
behind them. Any other packet of that VC, an error, a REPLAY_START and a
restart discard the held packets of both VCs, and the expected numbers go
back to those after the last accepted packets. A held packet requests no
NAK and takes no part in the error state. Control flits and packets of the
other VC are handled as usual meanwhile. The held packets of a VC end at
most four flits into the run, so at most four flits are held per VC.

The packet that accepts the held ones ends with framing certain, so it
starts on a packet boundary, and so do the held packets' ends. A payload
image that ends there lies in the tail of one real packet of the partner,
after its header and after the REPLAY_START or bad flit that began the run.
An image of that packet's VC claims the expected number and fewer flits than
the real packet, which starts at that number or later, so the partner's next
packet on that VC carries a higher number than the one after the image, and
the image is discarded. An image of the other VC is accepted only if the
partner's next packet on that VC follows the real packet and carries the
number after the image. That takes a packet of that VC that the receiver
lost after its last accepted one, a second channel error that made the cut's
check fail or hid the partner's REPLAY_START, and an image that copies the
lost packet's number and length.

A channel error therefore costs one NAK round trip, whatever the traffic.
The first packets of the replay that end within four flits of its
REPLAY_START are held and accepted with the next packet of their VC. When
they are the last packets of their VC, two IDLE or ACK flits in a row with
framing certain show that the partner has paused. The held packets are then
discarded as an error, and its NAK brings a replay that starts between
packets, so they are taken with framing certain one round trip later. A
held packet whose VC sends nothing more, while the other VC keeps the
partner busy without a pause, waits for the next packet of its VC or for
the partner's first pause.

A cut with framing certain before it is also checked. The REPLAY_START is
then either the partner's or a payload flit of the packet in progress. The
receiver keeps parsing the flits after it as new units, and also runs the
REPLAY_START and the flits after it through the cut packet's LCRC as that
packet's remaining payload. A cut at the last payload flit is therefore
decided at the REPLAY_START itself, and one right after a header of length 4
at the third flit after it. If the cut packet passes, the REPLAY_START was
payload, and the receiver goes back to the error state from the flit after
the check's last flit on. The pass requests no NAK of its own. If it fails,
the REPLAY_START can still be a payload image: the partner's own
REPLAY_START may have been hit by a bit error where payload was due and
read as payload, so that the replayed flits after it are parsed as that
packet's payload. Framing therefore stays in doubt after a cut whatever the
check gives, and becomes certain again only by a run of good units.

The count of good units runs on through the check and is not changed by its
outcome. A unit that ends inside the check ends at most four flits into the
run, so it is handled in doubt, and a packet with the expected number there
is held. A check that passes puts the receiver back in its error state, which
discards the held packets. When the cut packet's remaining payload happens to
equal the partner's REPLAY_START and the flits after it, the check passes
although the cut was real, and the partner's replay timer then repeats the
replay.

ACK values are cumulative, so the next ACK or the refresh makes good an ACK
ignored in doubt. A NAK in doubt can be a payload image, so its numbers are
not taken, but it starts a replay from the numbers of the last ACK taken.
That replay meets the NAK-to-replay bound, and the partner discards the
flits in it that it has already accepted as duplicates.
After a reset of the partner, framing is usually in doubt when its first
INIT flits arrive, and the fifth of them in a row restarts the link. The
partner sends INIT with seen = 0 for at least its 256 quiet cycles, so the
restart is never missed.

Acknowledging
~~~~~~~~~~~~~

The receiver's expected sequence numbers and freed counts are sent in ACK
flits. The transmitter sends an ACK between packets when a NAK is pending,
when these values changed and 16 cycles have passed since the last ACK, or
in place of an IDLE flit when they changed at all. It also sends one between
packets, or in place of an IDLE flit, whether or not the values changed, once
256 cycles have passed since the cycle in which the last ACK entered the
transmit mux register. At the pins the refresh is therefore due 257 cycles
after the last ACK, or 254 cycles when a skip set held that ACK after the
mux, and takes the first slot between packets or of an IDLE flit from then
on. Without this refresh a lost last ACK would leave the
partner short of credit for good once traffic stops. A NAK is an ACK flit with bit 123 set.
An ACK or NAK carries the numbers of the cycle in which the mux chose it, so
one held behind a replay carries its older numbers.

Replay
~~~~~~

An ACK or NAK moves each VC's acknowledged number to the number it carries,
which frees the replay buffer up to it. A NAK also starts a replay, as do a
NAK received in framing doubt, whose numbers are not taken, and the replay
timer. The timer counts consecutive cycles in which flits are
unacknowledged, restarts at every ACK that moves an acknowledged number and
at every replay start, runs during a replay, and starts a replay when it
reaches 512. A replay rewinds both VCs, because the
receiver discards every flit after an error whatever its VC.

* The packet in progress is cut after its current flit, and no new packet
  starts until the replay ends.
* The replay sends a REPLAY_START flit, then the unacknowledged flits of one
  VC, then those of the other. The VC of the cut packet goes last, and the
  rest of the cut packet follows its replayed flits directly, so that the
  receiver sees it whole. With no cut packet VC0 goes first.
* A NAK or the replay timer during a replay ends that replay after its
  current flit and starts a new one. The new replay takes the VC order of
  the one it ends, so a replayed packet that the new replay cuts is
  replayed whole with its VC.

A carried number is taken only if it lies between the VC's acknowledged
number and the number after its last flit sent, or is the end of the packet
in progress or cut. Outside its error state the partner reads a REPLAY_START
that cuts a packet as payload, and when that packet then passes its LCRC the
partner holds it whole and acknowledges its end. A replay that starts from
that end settles the rest of the cut packet: its flits were counted as sent
when the packet started, and they are neither replayed nor sent. The slot
of the cut packet's next flit can leave after the replay as one IDLE flit,
ahead of a pending NAK or ACK. An ACK or
NAK with any other number cannot come from the partner, so neither its
numbers nor its freed counts are taken, and such a NAK starts a replay from
the acknowledged numbers.

Replayed flits come from the replay buffer, which holds each flit exactly as
it was first sent, its header's CRCs included. The replay buffer is written
as each new flit leaves the transmit mux and is never written during a
replay, so its single port never sees a read and a write together.

The NAK that leaves deskew in cycle 0 produces the first replayed flit in the
transmit output registers in cycle 6. A skip set that starts 1 or 2 cycles
after the NAK leaves deskew makes it 7 or 8 cycles, and one that starts 3 to
6 cycles after makes it 9, the worst case. The specification's bound is 10.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at the end of the cycle
   * - 0
     - control flit in the deskew output register
   * - 1
     - control CRC checked, fields registered
   * - 2
     - acknowledged numbers of both VCs compared and updated, packet in
       progress cut, replay read address and chip enable registered
   * - 3
     - replay RAM read, REPLAY_START flit in the transmit mux register
   * - 4
     - RAM output through the transmit mux into its register
   * - 5
     - lane words in the stripe registers
   * - 6
     - first replayed flit, scrambled, in the transmit output registers

The deskew register cannot be seen at the ports, so the testbench measures
from the NAK's first word on ``rx_data`` to the first replayed word on
``tx_data`` and takes the front end (lane capture, elastic buffers and
deskew) apart from that count. Between two skip sets of the partner, every
flit leaves deskew at a fixed offset from its word index in the partner's
stream, and the offset changes by at most one cycle from one partner skip
period to the next. In one skip period at each rate the offset is taken
from the replay timer, whose first replayed flit is in the output registers
518 cycles after the ACK that last moved a sequence number left deskew. In
the others it is taken from the NAKs with no skip set of the block near
them. Every NAK must then take exactly the table's count: 6 cycles, 7 or 8
with the block's skip set 1 or 2 cycles after the NAK, and 9 with it 3 to 6
cycles after. The sweep runs at 0, +300 and -300 ppm, and the bench
reports the largest count as ``FIGURE nak_to_replay_cycles``. Pin to pin
the NAK took 13.95 to 17.95 core cycles in the bench. The bench's partner
may hold a NAK back for some cycles, as a partner with a deeper receive
pipeline would, to place the cut at every packet position. A delay that
every received control flit shares, or that timer and NAK replays share,
still looks like front-end delay at the ports.

Lane loss
~~~~~~~~~

A lane that loses lock or marker lock drops alignment. The flits in flight
are lost with it. When the four lanes are aligned again the receiver enters
the error state and, unless it was already there, sends a NAK, framing is in
doubt from the first flit on, and the partner replays from the numbers it
carries. The partner's replay timer
covers the other case and a NAK that is lost.

Transmit path
-------------

The transaction layer gives one flit per cycle on ``req_data`` with start,
end, VC and length in ``req_sideband``. Each VC has a staging buffer of 8
flits. A flit enters staging in the cycle after it is accepted, unless its
VC's staging is full or an older flit of the other VC goes first. The block
fills in the header's type, VC, length, sequence number, generation and both
CRCs, and computes the CRCs as the flits enter.

A packet becomes eligible when its last flit is staged, its CRCs are
complete, and 6 cycles have passed since its header was accepted. The fixed
delay makes staging a delay line for a transaction layer that sends packets
back to back, so the output never waits for a long packet behind a short
one. With 8 flits per VC one VC alone sustains one flit per cycle for any
mix of lengths, header-only reads included.

The arbiter picks among eligible packets whose VC has credit and replay
space, so a VC short of credit never holds the other back inside the block.
It alternates between the VCs when both can send. Each VC has a head
register in front of its staging, and a flit moves from it into staging
whenever that VC has room, so no flit waits inside the block behind a flit
of the other VC. One flit enters staging per cycle, and when both head
registers can move, the one accepted first goes first. Each VC keeps its
own running CRCs, because one VC's packet can stop in staging while the
other VC's packets pass it. With one ``req_ready`` for both VCs, a flit
whose VC's head register is still occupied waits in a one-flit skid
register. ``req_ready`` is low while the skid register holds a flit,
because the port cannot see the VC of the next flit. This is the port's only
head-of-line block.

The transmit mux chooses, in this order: a replay's flits, a pending NAK or
ACK at a packet boundary, the next flit of the packet in progress, a new
eligible packet, an ACK in place of an IDLE, and IDLE. The choice is made
one cycle ahead of the mux register, and a choice other than IDLE stands
through a replay or a skip set. A new packet or an ACK chosen before a
replay therefore leaves first when the replay ends, ahead of a NAK or ACK
that fell due during it, and a pending NAK and an ACK held through a replay
go in either order. After the link goes ACTIVE one IDLE flit leaves before
the first chosen flit, unless a skip set or a replay is under way in that
cycle. Each lane's
transmitter inserts the skip set, stalling staging, transmit mux and stripe
register together for the three cycles of each skip set, so that no flit is
lost and no packet is split. The stripe registers follow the mux register.
The scrambler's key is applied as a word enters the transmit output
register, which drives ``tx_data`` directly, so a word held in the stripe
register across a skip set takes the key of the new marker period.

Receive buffers
---------------

Each VC has two RAM banks, even and odd sequence numbers, 256 flits each. An
accepted packet's flits are written at their sequence numbers, the header
flit with a drop mark when its ECRC was bad. A packet becomes readable once
its last flit is written. A read goes only to a bank that is not written in
that cycle. The output side reads packets per VC in order and alternates
between the VCs at packet boundaries. Before a completion is delivered its
tag and generation are looked up in the tag table. A completion for a tag
that is not valid, or whose generation differs, is a duplicate and is
dropped and counted in ``DUP_COMPLETIONS``. A delivered completion frees its
tag. A dropped packet's flits are freed without using the response port. A
4-flit output FIFO holds flits for the response port and hides the one-cycle
slips of the bank schedule. The tag table's timeout completions enter the
response port between packets.

A link clear discards the unread packets, but the output side keeps reading
a packet whose header it has already read to its end, because that header
may have freed a tag. These reads are not counted as freed, and the new
session can have written its own flits at the same numbers before they are
read. Such a packet is therefore never delivered, and its flits are dropped
from the queue and the output FIFO. A completion whose lookup freed its tag
makes the tag valid again, with its entry as it was, so that the tag's
deadline recovers the request by a reissue or a timeout completion, as for
every packet that the clear discarded.

Request tags and end-to-end retry
---------------------------------

The transaction layer gives each request an 8-bit tag and does not reuse a
tag until the block has returned its completion. Each tag has a valid bit
and an 8-bit generation in flip-flops, and an entry in the tag RAM of its
parity (deadline, retry count, VC, payload flag). The header store keeps
each request's header flit at its tag.

* On acceptance of a request's header the generation of its tag is
  incremented and written into the header, the header is written to the
  header store, and the entry write (deadline = now + ``REISSUE_TIMEOUT``,
  retry count 0) is issued to the tag RAM. The valid bit is set in the cycle
  in which that write lands.
* A scanner reads one tag entry per cycle, alternating between the two tag
  RAMs, so it visits each tag every 256 cycles. It samples the tag's valid
  bit and generation in the cycle of its read. At its compare stage it drops
  the result unless the tag is still valid with the same generation and no
  entry write for that tag landed after the read. A write that lands at the
  end of the read cycle counts as landing after the read.
* A tag is past its deadline once the cycle count reaches it. The count and
  the stored deadline are 17 bits and are compared modulo 2\ :sup:`17`, so
  every ``REISSUE_TIMEOUT`` from 0 to 65,535 gives the deadline exactly. The
  compare alone would read a tag as due for only 65,536 cycles, so the
  scanner sets a late bit in flip-flops for each tag that it finds past its
  deadline, and the tag's next entry write clears it. A tag whose action
  waits for the response port or for staging room therefore stays due. Such a tag
  is reissued when it is a read request with a
  retry count below ``RETRY_LIMIT``: the header is read from the header store
  and is sent as a new packet with the same tag and generation. The entry is
  rewritten with a new deadline and the retry count plus one. A reissue is
  granted only while its VC's staging has room, and the header store is read
  in a cycle without an allocation while the request port stays open. The
  header then waits in a register for a packet boundary of the port with the
  skid register free, and ``req_ready`` is low in the one cycle in which it
  enters the intake, so the staging delay line never runs dry for a reissue.
* A write request past its deadline, or a read past its retry limit, gets a
  completion with timeout status on the response port and its tag is freed.
  Transaction-header bits [39:20] of a timeout completion are zero.
* A scanner result that finds its register still busy is dropped, and the
  scanner visits the tag again 256 cycles later. A reissue that has not been
  granted and whose VC has no staging room does not count as busy: a new
  reissue replaces it, and the replaced tag keeps its entry (valid, past its
  deadline, same retry count), so the scanner finds it again on a later
  visit. A granted reissue is never replaced, because a grant needs staging
  room. Timeout completions have a register of their own.
* Before a reissue or a timeout is carried out the tag's valid bit and
  generation are checked once more, and the action is dropped if they
  changed. A completion delivered in the cycle in which the action is
  carried out wins, and the action is dropped. A reissue that passed this
  check, made as its header is read from the header store, is sent even if
  its tag completes or times out before it leaves.

A completion arrives no later than 2,048 cycles after its request left this
block's transmitter, or never. This completion lifetime is a requirement on
the partner. Because a tag's request and completion take at least 12 cycles
through this block alone, 256 generations take longer than the lifetime, so
a late completion never matches a newer use of its tag. After a core reset
the block accepts no request for 2,048 cycles for the same reason, because
the generations restart.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - Gray write pointer, lane to core, and Gray read pointer, core to lane
       (two per lane)
     - two-stage synchronizer, bounded to 600 ps launch to first stage,
       bit-to-bit spread at most 100 ps
   * - elastic-buffer words
     - qualified by the synchronized write pointer
   * - ``rx_locked`` and ``core_rst_n`` into each lane
     - reset synchronizer
   * - lane-down status into ``core_clk``
     - synchronizer
   * - core reset status into ``hclk``
     - synchronizer, so that a core register access during a core reset
       ends with an ERROR response
   * - AHB register request and acknowledge
     - four-phase handshake through synchronizers
   * - AHB register address, write data and read data
     - held stable during the handshake, qualified by it. The read data
       has no reset and keeps its value through a core reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Port schedule
   * - 2 replay
     - fakeram_256x128 (1RW)
     - unacknowledged flits, one per VC
     - written as each new flit leaves the transmit mux, read only during a
       replay, in which no new flit is sent
   * - 4 receive
     - fakeram_256x128 (1RW)
     - VC and even or odd sequence number
     - a write goes to one bank per cycle, a read only to a bank not written
       in that cycle
   * - 1 header store
     - fakeram_256x128 (1RW)
     - request header flit by tag
     - written when a header's tag is allocated, read for a reissue in a
       cycle in which no header is written
   * - 2 tag
     - fakeregfile_128x64 (1R1W)
     - tag entry, even and odd tag
     - scanner reads on the read port, allocation and retry updates on the
       write port

Every RAM output is registered in the cycle after the read. The RAM views are
typical only, so their timing arcs carry a 10% derate, and figures that rest
on them are estimates.

Floorplan
---------

The block is a rectangle of 4.5:1 with its long edges north and south, sized
so that standard cells, taps and macros fill 53% of the core at the first
placement. The outline follows from the synthesized netlist: 9,811 um2 of
cells at scan size, 10,393 um2 of macros (seven 16.72 x 84.0 um and two
8.36 x 33.6 um) and about 261 um2 of taps need a core of about 38,600 um2.
With the margins for the pins, the die is 422.82 x 93.96 um and the core
420.66 x 91.80 um (run ``floorplan-5``). The outline is fixed at RTL freeze.

Pins are placed by interface. The PHY lanes take the south edge, lane 0 at
the west end, each lane's ``rx_clk`` among its receive pins. The request
port takes the west half of the north edge and the response port the east
half, with ``core_clk`` and ``core_rst_n`` in the middle. The AHB-Lite slave
is on the west edge and the test ports on the east edge. North and south
pins are on M5, west and east pins on M4.

The macros are placed in their own orientation, as columns across the
width. A quarter turn would lay the 256x128 macros along the edges, but their
pins are M4 squares on one long side that the router reaches only along M4
from outside. Turned, no pin had an access point (review BU-1, run
``route-trial-1``). An upright 256x128 macro is 84 um tall and fits the
91.80 um core with a few rows above and below it. Each macro's pin side faces
the channel that holds its logic, and M5 to M7 cross the columns. A halo of
2 um on the pin side and 1 um elsewhere keeps cells away from the macro
edges.

The power grid has M1 and M2 rails under every row, straps on M5 to M7 and
M8 and M9 straps over the whole block. The M9 straps are the supply pins.
A macro grid puts M5 straps on each macro's M4 supply stripes and joins them
to M6, stopping short of the pin side. Signals are routed on M1 to M7 only.

The grid is sized by the two tag register files. Each draws about 7.5 mW on
281 um2, over five times the power density of a 256x128 RAM, and its
current rises through the single M7 strap above it. The M8 and M9 straps
therefore pair up every 10 um, which costs no signal track, and the M5
straps over the register files stand at 0.72 um instead of the 2.7 um used
over the RAMs. With M8 and M9 at 20 um and the RAMs' M5 pitch, the block
alone used 1.88% of the 2% drop budget, almost all of it at the register
files (``runs/clean-13.rst``).

Clock trees
-----------

``core_clk`` enters at the middle of the north edge and runs to the clock
mux at the middle of the block. From there the project's own tree spans the
block: a root buffer on the spine, three binary spine levels placed
symmetrically east and west to eight sector taps, and in each sector a middle
level and a leaf level. The leaves are found by recursive bisection of the
sector's registers into groups of at most 24, and the middle buffers by
bisection of the leaves into groups of at most 8. Every register is six
buffers below the mux. The tree is built in SLVT, because the same six
levels in LVT give about 365 ps of insertion across the 420 um block
(``runs/cts-7.rst``). This adds about 500 SLVT cells.

Clock nets are routed on M6 and M7 only (``flow/grt_pre.tcl``). With M4
and M5 open to them, the global router's passes that clear signal overflow
can move the root net into a long detour, which makes half of the tree late
(``runs/clean-20.rst``).

Global routing keeps 10% of M6 in reserve, against the platform's 25% on
the other layers (``flow/grt_pre.tcl``). The macros block M1 to M4, so over
each macro column M6 is the only horizontal layer, and about 1,040 nets
cross the receive bank ``u_bank_vc0_odd``; at 25% they need more M6 than
that column offers (``runs/clean-23.rst``).

The tree's wires are balanced after global routing
(``flow/core_clock_balance.tcl``). In the global-route stage's session,
after its repair, the tree is timed on that stage's routes, which
predict the routed arrivals within about 3 ps, and each early sector,
middle buffer or leaf gets ``BUFx4f`` pad buffers in front of it, until
every leaf's latest register lies within a 20 ps band below the latest
leaf at the start. Only the pads' nets are routed again. Functional setup
and hold and shift hold are then repaired again, each in a session of its
own (``runs/balance-14.rst``). On the routed block the ECO stage times
the tree again as the target check does (``flow/eco_clock.tcl``). It first
takes out pads in front of each middle buffer, leaf or RAM clock pin whose
latest sink lies past 330 ps, nearest the branch first, as many as bring
the branch under that cap, because a routed sector net can reach a middle
buffer tens of picoseconds later than its global route predicted. It then
puts a pad in front of each leaf or RAM clock pin whose earliest sink is
more than 70 ps before the latest sink that remains. The ECO's new wires
move the arrivals by a few picoseconds, so a last stage times the ECO's
routed tree on sign-off's parasitics and moves the leaf buffer, then the
pads in front of it, of each branch whose earliest sink still comes more
than 77 ps before the latest from SLVT to LVT, one cell a round, which
slows the branch and keeps every wire (``flow/eco_vt_clock.tcl``).

The RAM clock pins are taken off the tree before it is built and are
then connected to the nearest middle buffer, one level above the leaves, so
that a RAM's 50 ps hold is met with few buffers. The balance step then puts
pads in front of each RAM clock pin, one a round with the tree timed again
after each, until its arrival at SS is no earlier than the earliest
register's and without passing the latest leaf, so the RAMs stay inside the
registers' skew band.
Each ``rx_clk`` has a local tree inside its lane and ``hclk`` has its own
small tree at the west end. The flow's tree builder makes these from LVT
buffers.

The targets are measured on the routed block at SS by ``make targets``:

* Skew is the latest minus the earliest clock arrival over every sink of
  one clock, register and RAM clock pins alike, with the 5% OCV derates of
  the constraints and no credit for a shared clock path. Limit 80 ps for
  ``core_clk`` and each ``rx_clk``.
* Insertion is the latest arrival at any register or RAM clock pin, counted
  from the clock port. Limit 350 ps.
* For each Gray pointer bus the delay is the bound path from the launching
  clock pin to the D pin of the first synchronizer stage, at most 600 ps.
  The spread is the largest difference between the bits' arrivals at their
  first stages, each counted from its own stage's clock edge, at most
  100 ps. Both are checked at SS and at FF.

Timing margins
--------------

Setup and hold are met with the uncertainties of `Clocks and modes`_ and
5% OCV at SS, TT and FF in both modes. Hold is repaired to 10 ps of slack
beyond that at every corner, because flat timing of a chip that contains an
ASAP7 block of this size is expected to read hold on the block's internal
paths 4 to 6 ps worse than the block timed alone. The chip's tree drives the
block's clock pins with its own slew, which shifts the block's branches
slightly against each other. The ECO stage repairs hold to the 10 ps on
sign-off's own parasitics, with its new wires estimated from global routes
(``flow/eco_margins.tcl``), and its detailed route can take part of the
margin back. Setup needs no margin
of its own, because the port budgets already carry the chip's share of
each path. The ECO's detailed route moves the wires that its repair timed
on global routes, so a last stage reads sign-off's parasitics of the ECO's
routed database, applies the tree's LVT cells of `Clock trees`_, and moves
the cells of each setup path under +1 ps at SS from LVT to SLVT, which
keeps every wire. It takes back any swap that puts a cell or a register's
clock on a hold path under the hold floor, the lower of 10 ps and the worst
hold slack before the stage (``flow/eco_vt.tcl``).

Scan
----

Every flop is a scan flop except the first stage of each synchronizer.
Sixteen chains are stitched by location after global placement. Chains 0 to
3 hold lanes 0 to 3, chain 4 the ``hclk`` domain and chains 5 to 15 the
``core_clk`` domain. No chain crosses a domain or ends on a synchronizer's
first stage. In ``shift`` the RAMs are clocked by ``scan_clk`` with their
enables and addresses taken from scan flops, so their contents are not kept
across a shift.

Size
----

The block is planned at about 76,000 cells in the final netlist, plus about
6,900 tap and end cells. The requirement's figure of about 50,000 placed
cells is an estimate, and the first synthesis showed that the function
needs more.

``DESKEW_DEPTH`` moves the count by about 260 cells per word and is set
from the first synthesis to come nearest 50,000 placed cells within 4 to 16.
Every depth gives more than 50,000, so ``DESKEW_DEPTH`` is 4, the smallest,
which gives a rated lane-to-lane skew of 2 words. Nothing is padded or cut
to reach a size.

The units below are counted on the frozen RTL, each synthesized on its own
to LVT cells at SS with its hierarchy kept (run ``synth-1`` in ``runs/``).
Flat synthesis merges and simplifies across the unit boundaries and adds
the adders' structure, so its count is higher.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Macros
   * - Transmit link (``tx_link``), with the CRC generators and the staging of 8 flits per VC
     - 21,369
     - 3,156
     -
   * - Request-tag table (``tag_table``), 256 valid bits and 8-bit generations with three read ports
     - 14,485
     - 2,607
     - 3
   * - Receive buffer (``rx_buffer``)
     - 9,004
     - 1,898
     - 4
   * - Receive link (``rx_link``)
     - 5,885
     - 720
     -
   * - Deskew (``deskew``)
     - 3,152
     - 846
     -
   * - Lane receive front ends (``lane_rx``, 4)
     - 7,185
     - 1,820
     -
   * - Lane transmit (``lane_tx``, 4)
     - 1,699
     - 428
     -
   * - AHB-Lite registers (``ahb_regs``)
     - 1,314
     - 263
     -
   * - Replay control and buffers (``replay_ctrl``, ``replay_buffer``, 2)
     - 631
     - 94
     - 2
   * - Reset synchronizers, clock muxes and top level
     - 62
     - 18
     -
   * - Total
     - 64,786
     - 11,850
     - 9

The back end adds to that count. From the flat netlist of 70,074 cells
without ABC's buffers, placement gives about 71,600 logic cells with the
port and repair buffers. The clock trees, the ``scan_en`` buffer tree and
the hold buffers after the tree bring the final netlist to about 76,000
(run ``route-7``: 76,262).
