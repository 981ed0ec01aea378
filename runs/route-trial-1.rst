route-trial-1: pin access on turned macros
==========================================

The plan turned the 256x128 macros a quarter so that they would lie along the
long edges, and asked for a routed trial before the floorplan was fixed
(review BU-1). The trial started global and detailed routing on the placed
databases of place-3 and place-4 in a separate work folder. Detailed
routing's pin access stopped before any net was routed::

    [ERROR DRT-0073] No access point for u_replay_buffer0.u_sram.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_rx_buffer.u_bank_vc0_even.u_macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_tag_table.u_tag_even.u_macro/rdata_out[0] (fakeregfile_128x64).

The second trial, on place-4, had every macro pin centred on both an M4 and
an M5 track, no M5 obstruction left and no supply shape within 0.3 um of a
pin. Pin access with vias from M4 to M5 inside the pin failed the same way.
As a control, one tag RAM was set back to R0 and one receive bank to MX in
the same database, and both left the error list while the turned macros of
each class stayed in it.

The kit's macro pins are 24 nm M4 squares on one long edge, and the 256x128
macro also has an M4 obstruction over its whole area. The router reaches such
a pin only along M4 from outside the macro. Turned a quarter, that approach
runs against the preferred direction of M4, and a via from M5 needs an M4
enclosure that overlaps the obstruction. The turned floorplan therefore
cannot be routed with the kit views, and neither the supply connection of
the turned macros by routing nor their signal access could be shown.
``pdngen`` did connect their supply stripes (``check_power_grid`` passed on
place-3 and place-4).

The floorplan was changed to upright macros in columns, with each macro's pin
edge facing a channel of its logic. The 84 um macro fits the 91.8 um core
that 53% utilization and 4.5:1 give. See ``place-6.rst``.
