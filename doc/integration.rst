Integration notes
=================

Ascella-LL is hardened flat as ``ascella_ll`` and placed twice in the
controller, once per fabric port. Each copy sits in a strip between the SerDes
PHY to the south and the transaction layer to the north, so its pins are on
the long edges facing those blocks. The ports are in :doc:`interface` and the
protocols in :doc:`plan`.

The outline, pins, straps and budgets on this page are fixed. Every figure
that depends on the routed database stands in `Figures of the current
database`_ at the end of the page and is replaced there when the block is
built again.

Hand-off views
--------------

Run ``make views`` to build the views below under ``build/views/`` from the
final database. Name another database with ``VIEWS_ODB``. The target ends
with the acceptance check described at the end of this page.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``ascella_ll.gds``
     - a copy of the GDS that sign-off checked, with the SRAM cells empty
       because the platform ships no layout for them
   * - Abstract
     - ``ascella_ll.lef``
     - written from the database by ``flow/views.tcl``
   * - Timing models
     - ``ascella_ll_{func,shift}_{slow,typical,fast}.lib`` and
       ``..._early.lib``
     - one pair for each mode and corner, see `Timing models`_
   * - Netlist
     - ``ascella_ll.v``
     - final netlist with scan chains stitched, without tap, filler or decap
       cells
   * - Parasitics
     - ``ascella_ll_{slow,typical,fast}.spef``
     - the flow's extraction of the routed block, equal to sign-off's own
       apart from its date line. ASAP7 has one set of extraction rules, so
       the three files are equal
   * - Constraints
     - ``ascella_ll_func.sdc``, ``ascella_ll_shift.sdc``
     - the block's constraints written resolved after the tree. Port budgets
       name a register clock pin (``-reference_pin``), so read them with
       ``ascella_ll.v``. The header of each file lists its exceptions with
       the reasons that ``constraints/`` gives, see also `Timing
       exceptions`_

Outline and pins
----------------

The outline is a rectangle of 422.82 x 93.96 um with the long edges north
and south. It was fixed at RTL freeze (``flow/outline.mk``,
``runs/rtl-freeze.rst``). Every signal pin is a shape at the outline,
0.024 um wide and 0.24 um deep, on M5 on the long edges and on M4 on the
short ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Place (um, from the south-west corner)
   * - South
     - M5
     - lane 0 to lane 3 from west to east, each as ``tx_data{i}``,
       ``rx_data{i}``, with ``rx_clk[i]`` and ``rx_locked[i]`` inside the
       span of ``rx_data{i}`` (264 pins)
     - x 11.2 to 411.6
   * - North
     - M5
     - ``req_valid``, ``req_ready``, ``req_sideband``, ``req_data``, then
       ``core_clk`` and ``core_rst_n`` in the middle, then ``rsp_valid``,
       ``rsp_ready``, ``rsp_sideband``, ``rsp_data`` (310 pins)
     - x 21.8 to 401.1, ``core_clk`` at 210.4
   * - West
     - M4
     - AHB-Lite slave from south to north, ``hclk`` at y 45.0 (108 pins)
     - y 5.1 to 88.9
   * - East
     - M4
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]`` from south to north (35 pins)
     - y 10.5 to 83.5

The abstract obstructs M1 to M7 over the whole outline, because the block
routes its signals on them. On M8 it obstructs only the block's own 18
supply straps, and on M9 the straps are the pins. No other layer carries an
obstruction. You can therefore reach the supply pins on M9 and route in the
gaps between the straps on M8 and M9. Note that the block was extracted with
nothing above its M7 wiring, so keep chip wires over the block sparse.

Orientation
-----------

Place the block at R0 or MY only, which is what ``SYMMETRY Y`` in the
abstract allows. Both keep the PHY pins on the south edge and the
transaction-layer pins on the north edge. MX and R180 would turn the lanes
away from the PHY, and the quarter turns do not fit the strip.

MY mirrors the block east to west. The lanes then run from lane 3 in the west
to lane 0 in the east, the AHB-Lite pins face east and the test pins face
west. Use MY only for a port whose PHY has its lanes mirrored as well. The
acceptance check places port 0 at R0 and port 1 at MY beside it, with their
test edges facing each other across a 20 um channel.

Supply
------

The block has one supply, ``VDD``, and one ground, ``VSS``. Each is brought
out as 42 straps on M9, 1.6 um wide, running from y 1.071 to 92.889 um on a
10 um pitch.

.. list-table::
   :header-rows: 1

   * - Pin
     - Strap x at R0 (um)
     - Strap x at MY (um)
   * - ``VSS``
     - 4.064 + 10 k to 5.664 + 10 k
     - 417.156 - 10 k to 418.756 - 10 k
   * - ``VDD``
     - 6.064 + 10 k to 7.664 + 10 k
     - 415.156 - 10 k to 416.756 - 10 k

with k = 0 to 41. Connect every strap to the chip's supply, from the pad
layer above or by M9 straps of the chip laid on them. The block's M8 straps
are internal and stop short of the outline.

The specification's static IR-drop limit is 2% per rail, and the drops of
the chip's grid and of the block's grid add. Sign-off finds the block's own
drop with ideal supplies at the 42 straps of each rail at SS (0.63 V). The
chip gets the rest of the 2% as its share, which `Figures of the current
database`_ gives for each rail with the resistance from the bumps to the
straps that it allows. The block uses about half of the budget. Each RAM's
power in these figures is its Liberty pin power at the bench's workload
plus the specification's estimate of 4 mW per 256x128 and 2 mW per 128x64
macro, 6.8 to 7.5 mW in all, so the figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Period
     - Mode
   * - ``core_clk``
     - 1.000 ns
     - ``func``
   * - ``rx_clk[3:0]``
     - 0.9997 ns
     - ``func``
   * - ``hclk``
     - 2.500 ns
     - ``func``
   * - ``scan_clk``
     - 10.0 ns
     - ``shift``

The insertion delay of each clock is listed in `Figures of the current
database`_. It is the rising edge's delay from the pin to the clock pins of
the block's registers, without OCV derates, with the extracted parasitics
and with the ``BUFx4_ASAP7_75t_L`` of the port budgets driving the pin
(``build/views/work/clocks_*.txt``). It therefore includes that driver's
delay into the pin's own wire, as flat timing counts it. RAM
clock pins and clock gates are left out. Balance the chip's tree to the
mean, which is also the point from which the port budgets below count. In
``shift`` ``scan_clk`` reaches each domain through its clock mux, so the
spread covers all six domains.

Route each ``rx_clk[i]`` with its lane's data from the PHY, because the
receive window is stated at the block's pins and the block's own tree is
inside that budget. ``core_clk`` enters in the middle of the north edge.

The block's flow repairs hold on its internal paths to 10 ps at every
corner in both modes, because flat timing of the chip, in which your tree
drives the clock pins with its own slew, can read them a few picoseconds
worse than the block timed alone. On the current database eight endpoints
at FF stay under that margin, the worst at +4.9 ps (`Figures of the
current database`_).

Port budgets
------------

The budgets are the specification's and stand in ``constraints/func.sdc``
and ``constraints/shift.sdc``. Except for ``rx_data``, a budget counts from
the mean clock arrival at the block's registers, that is from the clock edge
at the pin plus the mean insertion above. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Budget
   * - ``func``
     - ``rx_data{i}``
     - ``rx_clk[i]`` at the pin
     - changes 100 to 450 ps after the edge
   * - ``func``
     - ``tx_data{i}``
     - ``core_clk``
     - output delay 0 (hold) and 400 ps (setup)
   * - ``func``
     - ``req_*``, ``rsp_*``
     - ``core_clk``
     - 0 and 500 ps, in and out
   * - ``func``
     - AHB-Lite inputs and outputs, ``hresetn``
     - ``hclk``
     - 0 and 1,100 ps, in and out
   * - ``func``
     - ``core_rst_n``, ``rx_locked[3:0]``
     - none
     - asynchronous, at most 1 ns from the pin to the first synchronizer
       stage
   * - ``func``
     - ``scan_in``, ``scan_out``
     - the chain's domain
     - held still, bounded to 1 ns
   * - ``shift``
     - ``scan_in[i]``, ``scan_out[i]``
     - ``scan_clk``, from the mean arrival in chain *i*'s domain
     - 0 and 2,000 ps, in and out
   * - ``shift``
     - functional inputs and outputs
     - none
     - held still by the tester, bounded to 10 ns
   * - ``shift``
     - ``core_rst_n``, ``hresetn``, ``rx_locked[3:0]``
     - none
     - bounded to 1 ns

Timing models
-------------

Each mode has a model at SS (``slow``), TT (``typical``) and FF (``fast``),
because sign-off times both modes at all three corners. Each model comes as
a pair: read ``ascella_ll_MODE_CORNER.lib`` as the corner's max library and
``ascella_ll_MODE_CORNER_early.lib`` as its min library, for example::

    read_liberty -corner slow -max build/views/ascella_ll_func_slow.lib
    read_liberty -corner slow -min build/views/ascella_ll_func_slow_early.lib

The two differ only in their clock-to-output and input-to-output tables,
which carry the latest and the earliest path of the block. A single table
from ``write_timing_model`` carries the latest path only, which would time
hold against the block's slowest path.

The models carry the block's own 5% OCV derates and the 10% derate of the
RAM arcs, because ``flow/views_corner.tcl`` writes them from delays scaled by
those derates. Set the derate of the block instances to 1.0 in the chip's
timing, for example
``set_timing_derate -cell_delay -early 1.0 [get_cells u_port*]`` and the
same with ``-late``, so that the chip's own derates are not applied to them
a second time. Each model was written in a session with its own corner
alone loaded, so that no other corner's delays enter its arcs.

Every arc from an input pin is written with the ``BUFx4_ASAP7_75t_L`` of the
port budgets driving the pin, as flat timing has it, and then set back by
that driver's own delay into the pin capacitance of the model, derated 5% as
the block's constraints derate it. This holds for the clock pins too. When
your timing drives a model pin with a ``BUFx4`` and derates that driver by
5%, it adds exactly that delay back, so the chip sees flat timing. The setback is largest at the pins with a long wire inside the
block, which `Figures of the current database`_ lists.
``scripts/views_liberty.py`` prints it for each model.

The arcs hold the delay of a ``BUFx4`` into the block's wire, so the model is
exact for that driver only. A driver of another strength is timed into the
lumped pin capacitance, and its delay into the resistive wire behind the pin
differs from that. Keep the chip's drivers of the listed pins near a
``BUFx4``, or time those ports flat.

``VDD`` and ``VSS`` are ``pg_pin`` groups in every model, and every signal
pin is related to them. The area is that of the outline.

The ``shift`` models are a separate pair. In ``shift`` the block's SDC names
``scan_clk`` again at the output of each domain's clock mux, and a model can
only carry a clock that enters at a port. They are written from
``flow/views_shift_model.sdc``, in which ``scan_clk`` itself reaches every
register through the muxes, with the same derates and exceptions on the
ports as ``constraints/shift.sdc``. Load the ``shift`` pair when you time the
chip in scan shift, and time ``scan_in`` and ``scan_out`` against
``scan_clk``. Only ``scan_out`` has early tables in the ``shift`` pair. The
functional outputs keep the single table, because their hold is cut in
``shift``, and ``scan_out`` keeps it in ``func`` for the same reason.

Ports that only a bound without clock latency times (``core_rst_n``,
``rx_locked``, and in ``func`` the scan ports, in ``shift`` every functional
port) appear in the models as ordinary arcs that count the block's clock
latency. Do not take their slack from the models. Time them against the
bounds in `Port budgets`_.

Timing exceptions
-----------------

``write_sdc`` drops the comments of ``constraints/``, so
``flow/views_sdc.tcl`` lists every exception of the source with its reason
at the head of each resolved file. The table below sums them up.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - both
     - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - each mode holds them static: 0 and 0 in ``func``, 1 and 1 in
       ``shift``
   * - both
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
       from ``core_rst_n`` and ``rx_locked`` (and ``hresetn`` in ``shift``)
     - asynchronous inputs into reset synchronizers, whose release is
       sampled there. In ``shift`` test_mode holds the synchronizers
       released
   * - ``func``
     - the same pair from ``scan_in`` and to ``scan_out``
     - the tester holds ``scan_in`` still and samples nothing in this mode
   * - ``func``
     - ``set_max_delay 600 -ignore_clock_latency`` from ``rx_clk{i}`` and
       ``core_clk`` to the first stage of each Gray pointer synchronizer
     - the specification's 600 ps launch-to-first-stage bound, which keeps
       the bits of a pointer within one cycle of each other
   * - ``func``
     - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` between each ``rx_clk{i}`` and ``core_clk``,
       and between ``hclk`` and ``core_clk``
     - asynchronous crossings. The words behind a synchronized pointer or
       handshake are read two cycles after they are written, so one core
       cycle bounds them
   * - ``shift``
     - ``create_generated_clock`` on the output of each of the six clock
       muxes
     - names ``scan_clk`` in each domain, so that the crossings between
       domains keep their own bounds
   * - ``shift``
     - ``set_max_delay 10000 -ignore_clock_latency`` and
       ``set_false_path -hold`` on every functional input and output
     - the tester holds the inputs still while it shifts and does not strobe
       the outputs
   * - ``shift``
     - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` between the domains
     - only the plain first stages of the synchronizers capture across a
       domain boundary in ``shift``, and no chain crosses one

The RAM derates (``set_timing_derate`` on ``fakeram_256x128`` and
``fakeregfile_128x64``) are there because the RAM views are typical only.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Notes
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - clears the core and every lane. ``req_ready`` stays low for 2,048
       cycles after release.
   * - ``rx_locked[i]``
     - 16 ``core_clk`` cycles
     - holds lane *i* in reset, with or without ``rx_clk[i]`` running
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - AHB-Lite registers only

All resets may be asserted asynchronously. ``core_rst_n`` and
``rx_locked`` are released through the block's own reset synchronizers.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite defines
it, and meet the AHB input budget of 1.10 ns. While ``hresetn`` is low,
``hreadyout`` is high and ``hresp`` low without a clock edge, so the models
have an arc from ``hresetn`` to each of them.

Requirements on the partner and the transaction layer
-----------------------------------------------------

* The partner's replay timer must allow 10 core cycles from a NAK leaving its
  deskew to the first replayed flit, plus its own pipeline and the lane
  delays.
* The link round trip, from a flit leaving this block's transmit registers
  to the partner's answer arriving at this block's receive pins, must be
  below 256 core cycles. The block ignores received flits for 256 cycles
  after a core reset, which covers that round trip.
* The partner must deliver each completion no later than 2,048 cycles after
  the request left this block, or never. Later completions can be taken for
  a newer use of the same tag.
* The transaction layer reuses a tag only after the block has delivered its
  completion or timeout.

Scan
----

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) every flop shifts on
``scan_clk``. There are sixteen chains: one per lane domain, one for
``hclk`` and eleven for ``core_clk``. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. Hold ``test_mode`` and ``scan_en`` low in functional
operation.

Estimates
---------

The SRAM views of the platform are typical only, so every figure that
depends on a RAM arc is an estimate: the block's internal slack, the 10% RAM
derate inside the models, any model arc whose path starts or ends at a RAM
pin, and the block's power and IR drop, whose RAM share is the
specification's estimate.

Acceptance check
----------------

``make views-check`` reads only the views and the kit, each part in an
OpenROAD session of its own (``flow/views_accept.tcl``), and
``scripts/views_check.py`` judges the results. It prints a PASS or FAIL line
for each item and exits non-zero on any failure. A missing view, a session
that stops before its end or a line it cannot parse is a failure. It checks
that:

* the abstract has the frozen outline, ``CLASS BLOCK``, every pin on the
  outline, ``VDD`` and ``VSS`` as power and ground pins free of
  obstructions, and obstructions on routing layers only;
* the GDS has the same extent, the same pin shapes on each layer and a
  label inside each pin, and every shape it draws on a routing layer lies
  under an obstruction or a pin of the abstract;
* every model and the netlist have exactly the abstract's signal pins with
  the same directions, and the models have ``VDD`` and ``VSS`` as
  ``pg_pin``;
* two copies placed in a strip at R0 and MY lie in the strip without
  overlap, with the PHY pins south, the transaction-layer pins north and the
  lanes in the expected order;
* with the block SDC, every port of the flat netlist is timed, constant, a
  clock, or reaches nothing (the unread and tied ports), and every port of
  each model has the status that it has in flat timing;
* the port slacks of each model at SS, TT and FF are within 2 ps of flat
  timing of the netlist with its SPEF, in both modes.

For the comparison both sides count every budget from the clock edge at the
block's pin, since a model cannot name the reference register. The slacks
compared are therefore not the sign-off slacks, and the two sides agree only
if the model carries the block's latency and paths correctly. Both sides
drive every input with the ``BUFx4`` of the budgets. Ports bounded only
without clock latency are left out, as explained in `Timing models`_.

The bound is 2 ps. The models are built to give flat timing exactly. The
bound was set on clean-8, whose largest difference left was 0.83 ps on the
pessimistic side, at a little over twice that, because the source of that
difference was not traced further. The differences of the current database
are in `Figures of the current database`_. The bound is well below the
errors that the check found in earlier forms of the models, which it must
catch:

.. list-table::
   :header-rows: 1

   * - Form of the models
     - Largest error, model minus flat
   * - straight from ``write_timing_model``, without the block's OCV
     - +35.9 ps of setup at SS in ``func`` (``rsp_valid``, eco-7)
   * - derated, with a single clock-to-output table
     - +280 ps of hold at ``rsp_valid`` (eco-7)
   * - derated, with an ideal edge at each pin instead of the ``BUFx4``
     - -13.06 ps of setup and +10.97 ps of hold at ``scan_in[10]`` in
       ``shift`` at SS (eco-7), +7.52 ps of hold at ``rsp_ready`` in
       ``func`` at SS (clean-8)

The last form counted a long port wire twice. At ``scan_in[10]`` of eco-7
the chip's driver saw the wire as a lumped pin capacitance of 28.15 fF
(41.32 ps rising at SS), and the model's arc held the wire's delay from an
ideal edge again (52.41 ps to the first buffer, falling). Flat timing has
the driver into the wire once (80.26 ps rising, with a 207.67 ps slew at the
first buffer). The ``shift`` models missed the bound at ``scan_in[10]`` for
that reason, and ``scan_in[9]``, whose port wire is short (4.17 fF),
agreed within 2.5 ps.

``make views-cases`` shows the check failing on a grown outline, a dropped
pin, an obstruction on a via layer, a supply pin turned into a signal pin, a
model whose arcs are off and a model pin without arcs
(``tests/cases/views_*.sed``).

Figures of the current database
-------------------------------

The figures below come from run clean-24 (``runs/clean-24.rst``), whose
final database the flow of ``make signoff`` built from commits ``f247c4e``
(synthesis to detailed routing) and ``23aa3d8`` (ECO to GDS, the same
result), and from the views that ``make views`` built from it.

Worst slack of sign-off, in ps:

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

Hold at FF is +7.9 ps, from ``u_tx_link.tx_flit[55]`` to the scan input of
``u_tx_link.tx_flit[61]``. Four more endpoints lie under the block's 10 ps
hold margin at FF: the scan input of ``u_lane_tx1.stripe[19]`` (+8.4 ps),
the data inputs of ``u_lane_tx1.stripe[13]`` and ``[12]`` (+9.1 and
+9.2 ps) and a write-data pin of ``u_rx_buffer.u_bank_vc1_even`` (+9.3 ps).
Check them in flat timing of the chip (see `Clocks`_).

Clock insertion, earliest / mean / latest register, in ps (see `Clocks`_):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 285.1 / 302.9 / 316.1
     - 217.5 / 231.8 / 244.5
     - 180.7 / 194.0 / 206.8
   * - ``rx_clk[0]``
     - 139.4 / 147.7 / 161.1
     - 100.8 / 108.4 / 120.8
     - 79.1 / 86.5 / 98.3
   * - ``rx_clk[1]``
     - 123.7 / 130.3 / 136.0
     - 90.1 / 95.6 / 100.6
     - 70.8 / 75.9 / 80.7
   * - ``rx_clk[2]``
     - 136.7 / 143.8 / 150.0
     - 98.8 / 105.1 / 110.5
     - 77.4 / 83.4 / 88.5
   * - ``rx_clk[3]``
     - 118.4 / 122.2 / 126.4
     - 85.7 / 89.5 / 93.0
     - 67.3 / 71.0 / 74.0
   * - ``hclk``
     - 86.3 / 88.8 / 90.6
     - 63.0 / 65.1 / 66.5
     - 49.8 / 51.7 / 53.3
   * - ``scan_clk`` (``shift``)
     - 148.1 / 475.0 / 540.8
     - 107.0 / 352.3 / 390.7
     - 83.0 / 286.1 / 314.1

The ``core_clk`` spread over every sink, the nine RAM clock pins included,
is 32.6 ps at SS without derates, and 72.2 ps with the 5% derates against
the specification's 80 ps. The latest sink arrives at 331.9 ps with the
derates, against 350 ps (``make targets`` on clean-24). A chip that
balances its own registers to the mean of this table should leave that
spread in its budget.

Static IR drop at SS (0.63 V), from sign-off of clean-24 with ideal
supplies at the 42 straps of each rail and a block power of 103.10 mW,
about 164 mA per rail (see `Supply`_):

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Chip's share of 2% (12.6 mV)
     - Resistance from the bumps to the straps at 164 mA
   * - ``VDD``
     - 1.020% (6.43 mV)
     - 0.980% (6.17 mV)
     - 38 mOhm
   * - ``VSS``
     - 0.978% (6.16 mV)
     - 1.022% (6.44 mV)
     - 39 mOhm

The worst drop on both rails is at the register file
``u_tag_table.u_tag_even`` (6.43 mV on ``VDD``, 6.16 mV on ``VSS``).

Signal pins with the largest capacitance, and the delay of the ``BUFx4`` of
the budgets into each, by which their arcs are set back before the 5%
derate (see `Timing models`_). Every other pin is below 9.8 fF at SS and
9.9 fF at FF (``core_clk`` next). ``make views-pins`` measured them on
clean-24's ``func`` models (``scripts/pin_caps.py``).

.. list-table::
   :header-rows: 1

   * - Pin
     - Capacitance at SS / FF (fF)
     - ``BUFx4`` delay into it at SS, rise / fall (ps)
     - ``BUFx4`` delay into it at FF, rise / fall (ps)
   * - ``rsp_ready``
     - 30.3 / 30.8
     - 42.1 / 35.5
     - 20.1 / 18.9
   * - ``scan_en``
     - 21.9 / 25.3
     - 31.3 / 27.1
     - 16.8 / 15.9
   * - ``test_mode``
     - 19.5 / 21.0
     - 28.1 / 24.5
     - 14.2 / 13.6
   * - ``req_valid``
     - 14.3 / 14.3
     - 21.2 / 18.8
     - 10.1 / 9.9
   * - ``req_sideband[2]``
     - 13.9 / 14.4
     - 20.7 / 18.4
     - 10.2 / 9.9
   * - ``rx_clk[0]``
     - 10.5 / 10.6
     - 16.2 / 14.6
     - 7.8 / 7.7

Acceptance check of the views, model minus flat, so that a positive figure
is a model that reads more slack than flat timing. The first column is the
same check on clean-8 with models written with an ideal edge at each pin,
the form before the driver setback, and was not repeated later. The second
column is the current form on clean-24, where every item of the check
passes. Clean-9 to clean-23 gave largest differences of 0.89 ps at worst.

.. list-table::
   :header-rows: 1

   * - Mode, corner and check
     - Ideal edge at the pin, clean-8 (largest, most optimistic)
     - ``BUFx4`` at the pin, set back, clean-24 (largest, most optimistic)
   * - ``func`` SS setup
     - -7.57 ps at ``rsp_ready`` (+4.21)
     - +0.01 ps at ``hwdata[13]`` (+0.01)
   * - ``func`` SS hold
     - +7.52 ps at ``rsp_ready`` (+7.52)
     - -0.18 ps at ``rsp_ready`` (+0.00)
   * - ``func`` TT setup
     - not run
     - +0.01 ps at ``haddr[2]`` (+0.01)
   * - ``func`` TT hold
     - not run
     - -0.17 ps at ``req_sideband[4]`` (+0.01)
   * - ``func`` FF setup
     - -5.00 ps at ``rsp_ready`` (+2.09)
     - -0.01 ps at ``req_data[104]`` (+0.01)
   * - ``func`` FF hold
     - +4.65 ps at ``rsp_ready`` (+4.65)
     - -0.05 ps at ``req_sideband[5]`` (+0.01)
   * - ``shift`` SS setup
     - +3.53 ps at ``scan_out[3]`` (+3.53)
     - +0.00 ps at ``scan_out[9]`` (+0.00)
   * - ``shift`` SS hold
     - -2.85 ps at ``scan_out[0]`` (+0.47)
     - +0.00 ps at ``scan_out[9]`` (+0.00)
   * - ``shift`` TT setup
     - not run
     - +0.01 ps at ``scan_in[12]`` (+0.01)
   * - ``shift`` TT hold
     - not run
     - +0.01 ps at ``scan_in[13]`` (+0.01)
   * - ``shift`` FF setup
     - +1.69 ps at ``scan_out[3]`` (+1.69)
     - -0.01 ps at ``scan_in[8]`` (+0.00)
   * - ``shift`` FF hold
     - -1.36 ps at ``scan_out[0]`` (+0.24)
     - -0.76 ps at ``scan_in[3]`` (+0.00)

In clean-9 each scan input drives a buffer beside its pin, so ``scan_in[10]``
has 0.76 fF at SS and no longer stands out. The setback form was also run
on eco-7 for ``shift`` at SS, where ``scan_in[10]`` came out at 8253.25 ps
of setup slack and -410.99 ps of hold slack in both the model and flat
timing.
