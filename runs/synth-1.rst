synth-1: first synthesis and the deskew depth
=============================================

Commit ``b125bde`` and earlier RTL, ORFS synthesis at the slow corner
(``CORNER = WC``), LVT and SLVT, ``SYNTH_ARGS = -noabc``, empty adder map,
``DONT_USE_CELLS`` with ``DFFHQx4`` added, 8 threads, ``DESKEW_DEPTH`` 8.

The whole design was synthesized flat with all nine macros. Yosys reported
79,783 cells, of which 7,237 were buffers that ABC inserts and the placer
removes again.

.. list-table::
   :header-rows: 1

   * - Run
     - ``DESKEW_DEPTH``
     - Cells
     - Without ABC buffers
     - Flip-flops
     - Standard-cell area (um2)
   * - synth-1
     - 8
     - 79,783
     - 72,546
     - 12,219
     - 10,067
   * - synth-2
     - 4
     - 77,142
     - 70,074
     - 11,819
     - 9,792

A generic hierarchical count of the same RTL put 20,462 cells and 2,583
flip-flops in the tag table, 10,580 and 3,161 in the transmit link and
5,452 and 1,898 in the receive buffer. The architecture estimate of about
30,000 logic cells left out the 8-bit generations with their read ports and
the staging of 8 flits per VC, which the review cases SR-4 and SR-5 added.

The plan sets ``DESKEW_DEPTH`` to come nearest 50,000 placed cells within 4
to 16. Every depth gives more than 50,000, so the depth is 4, the smallest,
and the rated lane-to-lane skew is 2 words. Each lane's FIFO holds 5 words
(review SR-6). The placed count stays above the estimate. It is reported in
the README against the estimate and the limit file's ceiling of 100,000.

Unit counts on the frozen RTL
-----------------------------

The unit-by-unit table of ``doc/plan.rst`` was counted later on the frozen
RTL (``DESKEW_DEPTH`` 4) with Yosys alone, each instance kept as its own
module and mapped to the LVT cells at SS::

    read_liberty -lib <LVT SS Liberty files> fakeram_256x128.lib fakeregfile_128x64.lib
    read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ascella_ll <design.json files>
    hierarchy -check -top ascella_ll
    synth -run :fine -noabc
    opt -fast -full; memory_map; opt -full; techmap; opt -fast
    dfflibmap -liberty <SEQ LVT SS> -dont_use *DFFHQx4* -dont_use SDF* -dont_use ICG*
    abc -liberty <LVT SS Liberty files> -dont_use *x1p* -dont_use *xp*
    stat

The units add up to 64,786 cells and 11,850 flip-flops with the nine
macros. The flat synthesis of the flow gives 70,074 cells without ABC's
buffers at the same depth (synth-2 above), because it maps adders and
comparators in its own way and merges logic across the units.
