Ascella-LL interface
====================

This page gives what you see at the block's ports and registers. The flit
formats, CRCs and link rules are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     -
     - north, middle
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - north, middle
     - core and lane reset, active low
   * - ``rx_clk[3:0]``
     - in
     -
     - south
     - recovered clock of lane *i*
   * - ``rx_locked[3:0]``
     - in
     - async
     - south
     - PHY lock of lane *i*; the lane is held in reset while low
   * - ``rx_data0`` to ``rx_data3`` [31:0]
     - in
     - ``rx_clk[i]``
     - south
     - received words, sampled on the rising edge of ``rx_clk[i]``
   * - ``tx_data0`` to ``tx_data3`` [31:0]
     - out
     - ``core_clk``
     - south
     - transmitted words, one per cycle, from registers
   * - ``req_valid``, ``req_ready``, ``req_data[127:0]``, ``req_sideband[23:0]``
     - in, out, in, in
     - ``core_clk``
     - north
     - request flits from the transaction layer
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[127:0]``, ``rsp_sideband[23:0]``
     - out, in, out, out
     - ``core_clk``
     - north
     - completion flits to the transaction layer
   * - ``hclk``, ``hresetn``
     - in
     -
     - west
     - AHB-Lite clock and reset
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     -
     - east
     - scan clock, shift enable, test mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``scan_clk``
     - east
     - sixteen scan chains

Request port
------------

A flit is transferred in each cycle in which ``req_valid`` and ``req_ready``
are both high. The transaction layer sends each packet's flits in order,
header first, and may leave gaps between them. ``req_ready`` comes from a
register and is forced low as soon as ``core_rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - ``req_sideband`` bits
     - Field
   * - [0]
     - start: this flit is a header
   * - [1]
     - end: last flit of the packet (set with start for a header-only packet)
   * - [2]
     - VC
   * - [5:3]
     - payload length, 0 to 4 (header flit only)
   * - [23:6]
     - zero

The block finds packet boundaries by counting flits from the header's
payload length, so it does not read the start and end bits or bits [23:6].
The transaction layer must still drive them as the table gives.

The header flit's bits [39:0] are the transaction header of :doc:`plan`.
Bits [127:40] and the generation [15:8] are replaced by the block. A request
with payload must be a write request and a header-only request a read.

``req_ready`` is low while ``core_rst_n`` is low, for 2,048 cycles after it
rises, while a flit waits in the block for its VC's staging room,
and in the cycle in which a reissued header enters the block. The link carries one flit per cycle for
any mix of lengths on either VC, apart from skip sets. ACK flits and
reissued requests share those link slots, so the request port itself takes
somewhat fewer flits (94% of cycles for header-only reads on one VC in the
``credit`` run).

Two requests with the same tag are never outstanding together, because the
transaction layer reuses a tag only after its completion or timeout has
been delivered. A request accepted in the cycle after that completion left
the response port is taken normally.

Response port
-------------

A flit is transferred in each cycle in which ``rsp_valid`` and ``rsp_ready``
are both high. A packet's header is offered only once the whole packet is in
the block's output buffer, so a packet never has a gap, and packets follow
each other in each VC's order. The VCs alternate at packet boundaries. ``rsp_sideband`` has the
layout of ``req_sideband``, with the completion's VC and length. A header
flit is delivered with bits [127:40] zero and the transaction header in
[39:0]. A timeout completion made by the block has kind 2, status 1, the
request's tag, generation and VC, and no payload.

``rsp_valid`` is low while ``core_rst_n`` is low. Outside a core reset, once
``rsp_valid`` is high it holds, with ``rsp_data`` and ``rsp_sideband``,
until a cycle in which ``rsp_ready`` is high.

A completion is good when it passed the LCRC and ECRC checks, whatever its
status, so error completions from the partner are delivered and free the
tag. A completion is delivered only once per request: the first good
completion for a valid tag and its current generation, in the order in
which the output side reaches them, frees the tag, and every later one is
dropped.
When a completion for a tag and its timeout meet in the same cycle, the
completion wins and the timeout is dropped.

Port drivers and loads
----------------------

Every input, clocks included, is timed as driven by a ``BUFx4_ASAP7_75t_L``
of the neighbouring block, and every output drives 4 fF. The neighbouring
blocks abut the long edges, so the wire to them is short.

PHY ports
---------

Each lane's word stream is described under Lane protocol in :doc:`plan`.
Received data must change between 0.10 ns and 0.45 ns after the rising edge
of ``rx_clk[i]`` at the pin. ``tx_data`` changes at most 0.40 ns before the
next ``core_clk`` edge as the PHY sees it (output delay 0.40 ns). The
receiving lanes tolerate ``DESKEW_DEPTH`` minus 2 words of lane-to-lane
skew (2 words) and ±300 ppm of ``rx_clk`` against ``core_clk``.

Registers
---------

The registers are 32 bits wide at word addresses. Only 32-bit transfers
(``hsize`` = 2) are supported. Any other size, an unmapped address, or an
access to a core register while the ``core_clk`` domain is in reset gets a
two-cycle ERROR response. A core register read that the core side
acknowledged just before its reset answers OKAY with the value that the
register held before the reset. ``haddr[31:8]`` are not decoded, so the map repeats
every 256 bytes. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high, so SEQ and NONSEQ are handled alike and
``htrans[0]`` is not read. Registers in the ``hclk`` domain answer with no wait state.
Core registers answer after a handshake of a few cycles of each clock,
during which ``hreadyout`` is low.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - ``hclk``
     - ``0x4153_4C01``
     - block identifier and version
   * - 0x04
     - ``SCRATCH``
     - RW
     - ``hclk``
     - 0
     - free for software
   * - 0x08
     - ``STATUS``
     - RO
     - core
     - 0
     - [3:0] lane *i* marker-locked, [4] lanes aligned, [5] link active
   * - 0x0C
     - ``REISSUE_TIMEOUT``
     - RW
     - core
     - 1024
     - [15:0] cycles from a request's acceptance or reissue to its deadline
   * - 0x10
     - ``RETRY_LIMIT``
     - RW
     - core
     - 2
     - [1:0] reissues of a read before it times out
   * - 0x14
     - ``LCRC_ERRORS``
     - RC
     - core
     - 0
     - [15:0] error periods (NAKs requested)
   * - 0x18
     - ``ECRC_ERRORS``
     - RC
     - core
     - 0
     - [15:0] packets accepted with a bad ECRC (dropped later)
   * - 0x1C
     - ``DUP_COMPLETIONS``
     - RC
     - core
     - 0
     - [15:0] completions dropped as duplicates
   * - 0x20
     - ``REISSUES``
     - RC
     - core
     - 0
     - [15:0] requests reissued
   * - 0x24
     - ``TIMEOUTS``
     - RC
     - core
     - 0
     - [15:0] timeout completions made
   * - 0x28
     - ``REPLAYS``
     - RC
     - core
     - 0
     - [15:0] replays started, by NAK or by the replay timer

Unused bits read as zero and ignore writes. A write to a read-only register
(``ID``, ``STATUS``) is ignored and answered OKAY. The counters saturate at
``0xFFFF``. RC means that a write of any value sets the counter to zero. When
such a clear and an event meet in the same ``core_clk`` cycle, the clear
wins and the event is not counted. A write to ``REISSUE_TIMEOUT`` or
``RETRY_LIMIT`` applies to deadlines set and retries judged after the write
lands in the ``core_clk`` domain. An entry whose deadline was already set
keeps it.

A read of ``STATUS`` returns the value sampled in the ``core_clk`` domain
during the handshake, so it may be a few cycles old.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset.
``req_ready`` and ``rsp_valid`` are low during a core reset. During
``hresetn`` the AHB outputs are ``hreadyout`` = 1 and ``hresp`` = 0 and no
transfer is taken. A lane whose ``rx_locked`` is low ignores its
``rx_data``. The minimum lengths and the effect of each reset alone are in
:doc:`plan`.

Test ports
----------

``test_mode`` and ``scan_en`` are static in each mode and are held low in
functional operation. In ``shift`` mode chain *i* shifts from ``scan_in[i]``
to ``scan_out[i]`` on the rising edge of ``scan_clk``. The tester drives
``scan_in`` from 0 to 2.0 ns after the ``scan_clk`` edge and samples
``scan_out`` 2.0 ns before the next edge, counted from the mean clock arrival
at the flops of the chain's domain. Chains 0 to 3 are lanes 0 to 3, chain 4
is the ``hclk`` domain and chains 5 to 15 are the ``core_clk`` domain. Scan outputs are low until the chains are
stitched.

With ``test_mode`` high every domain is clocked by ``scan_clk``, and
``core_clk``, ``rx_clk`` and ``hclk`` are ignored. While ``scan_clk`` is
stopped the block holds its state and its outputs do not change, whatever
the other clocks do.
