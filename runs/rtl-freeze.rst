RTL freeze
==========

The RTL is frozen at commit ``425a11a``. Every flow run from place-6 on uses
it, and no file under ``rtl/`` has changed since. From here an RTL change
needs a reason from a report, a review row or a failing test, written in its
commit message.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized area (Yosys, macros included)
     - 19,631.6 um2
   * - Cells at floorplan sizing (plain flops counted as their scan twins)
     - 9,834 um2 of cells, 11,827 flops
   * - Macros
     - 10,393 um2 (seven 256x128, two 128x64)
   * - Taps (estimate)
     - 262 um2
   * - Starting utilization
     - 53.0%
   * - Die
     - 422.82 x 93.96 um, 4.5:1, long edges north and south
   * - Core
     - 421.092 x 91.800 um (0.864 um and 1.080 um margins)

``flow/outline.tcl`` wrote these figures from the synthesized netlist
(log ``2_0_outline`` of place-6)::

    outline: cells 9834 um2 (11827 flops at scan size), macros 10393 um2, taps about 262 um2
    outline: die 422.8200 x 93.9600 um, core 421.092 x 91.800 um, expected utilization 53.0%

The outline is frozen in ``flow/outline.mk``, which the floorplan stage now
reads instead of sizing the block again.
