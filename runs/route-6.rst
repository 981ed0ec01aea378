route-6: global and detailed routing of cts-6
=============================================

This run took the cts-6 database (stock tree) through routing, to learn the
router's behaviour on the column floorplan while the own tree was being
written. It was stopped in detailed routing once cts-7 was ready, and no
figure of it stands in the README.

``scan_en`` reached 11,788 scan-enable pins unbuffered, because
``repair_design`` skips a net held constant by case analysis. One repair
pass with the case analysis lifted (``flow/scan_enable.tcl``) gave it and
``test_mode`` a buffer tree::

    scan enable: scan_en drives 11788 pins before repair
    [INFO RSZ-0038] Inserted 488 buffers in 3 nets.
    scan enable: scan_en drives 14 pins after repair

Global routing on M2 to M7, 8 threads, 25 min 29 s including pin access,
repair and the congestion iterations. Pin access found an access point for
every pin, the macros' included::

    #stdCellPinNoAp        = 0
    #macroNoAp             = 0
    Total          4664259       1013780           21.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 737922 um

Repair with global-route parasitics found 984 setup endpoints (worst
-123.0 ps) and ended at +0.4 ps, then inserted 1,152 hold buffers for a hold
slack of +15.0 ps.

Detailed routing, 8 threads: the first iteration took 34 min 28 s and ended
with 21,463 violations, most of them on M2 and M3 (end-of-line keep-out,
short and spacing markers left for the later iterations). The second
iteration had reached 90% with 5,932 violations after 33 min when the run was
stopped. Peak memory was 27.6 GB, so only one detailed route fits on this
machine at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Overflow after global routing
     - 0
   * - Setup WNS after global-route repair
     - +0.4 ps
   * - Hold after repair
     - +15.0 ps (1,152 hold buffers)
   * - Violations after detailed-route iteration 0
     - 21,463
   * - Violations at 90% of iteration 1
     - 5,932

Not run: the rest of detailed routing, fill, GDS and every check on routed
wires.
