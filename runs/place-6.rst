place-6: upright macros in columns
==================================

RTL of commit ``425a11a``, in which the tag table keeps each tag's next
generation in its flops. ORFS ran with 8 threads in ``build/flow_columns``.
The floorplan stands the macros upright (``flow/macros.tcl``): header store and replay buffers on the
request half with their pins east, the two tag RAMs stacked in the fourth
column, and the four receive banks on the response half with their pins west.
The channels between the columns are about 20 um wide and the middle channel
about 90 um.

Synthesis took 282 s, the floorplan 136 s and placement 675 s. The flow's own
check passed in both modes::

    ci: every name in func.sdc matches
    ci: func has no unconstrained endpoint
    ci: checked 9 macros
    ci: VDD grid is connected
    ci: VSS grid is connected
    ci: every name in shift.sdc matches
    ci: shift has no unconstrained endpoint

``scripts/check_floorplan.py`` passed every check (outline 4.500:1,
utilization 53.8% of a 421.1 x 91.8 um core, no cell in a keep-out, 16
chains).

.. list-table::
   :header-rows: 1

   * - Clock
     - place-5, turned (ps)
     - place-6, columns (ps)
   * - ``core_clk`` WNS
     - -250.5
     - -10.0
   * - ``core_clk`` TNS
     - -23,418
     - -211.5
   * - ``core_clk`` failing endpoints
     - 145
     - 24
   * - ``rx_clk0`` to ``rx_clk3`` WNS
     - +421 to +434
     - +367 to +418
   * - ``hclk`` WNS
     - +47.3
     - +64.8

Both are at the slow corner with ideal clocks, placement parasitics and no
setup repair. Two changes separate them: the tag table no longer adds one to
the generation after its 256-way read, and the macros stand in columns. The
remaining worst paths run from one intake register into the staging
registers in 16 levels.

The placed block has 71,594 logic cells, 6,941 tap and end cells and 9
macros. 3,515 cells (4.5%) are SLVT.

A global-route trial on the first column placement (``build/trial_columns``,
before this RTL change) passed pin access on every macro, with no DRT-0073,
and was still removing overflow when this record was written. Routing of the
column floorplan, and with it the supply connection of the macros by routing,
is not shown yet.
