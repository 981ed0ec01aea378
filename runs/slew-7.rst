slew-7: the FF slew misses of eco-7 and the scan ports
======================================================

Sign-off of eco-7 left 19 pins at FF over the 320 ps slew limit, while SS
and TT passed. This record finds the cause on the eco-7 database with the
parasitics that sign-off extracted (``parasitics/SS.spef`` and
``FF.spef`` of that run), timed in OpenSTA with the Liberty files of each
corner and ``constraints/func.sdc``.

Cause
-----

Every pin over the limit is a load of one net, ``net12568``. It is driven
by ``place12569`` (``BUFx12f_ASAP7_75t_SL``), a buffer that ``repair_design``
added at placement, and it has 68 loads spread over about 17 x 19 um,
among them two more ``BUFx12f`` inputs of 2.3 to 2.8 fF each::

    FF: Pin capacitance: 37.43-63.54   Wire capacitance: 16.28   slew at driver 15.7 ps, at clone16171/A 335.0 ps
    SS: Pin capacitance: 31.71-53.52   Wire capacitance: 16.28   slew at driver 54.0 ps, at clone16171/A 308.5 ps

The driver's own slew is small at both corners, so the slew at the loads is
almost all wire RC. The wires are the same at both corners (ASAP7 has one
set of extraction rules), but the input pins are about 19% larger at FF
(0.77 V) than at SS (0.63 V). The degraded slew is therefore larger at FF,
which is why FF is the only corner over the limit.

The flow's repair had judged this net by the global-route estimate and
left it at its limit. The ECO session of eco-7 then saw only 3 slew
violations, because ``flow/eco_shift.tcl`` extracted the wires itself
without the via resistances that sign-off sets (17.2 ohm on V1 to V3, 11.8
on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). Its shift hold read
about 9 ps longer than sign-off's for the same reason.

Five scan ports met logic directly at sign-off of route-7
(``scan_in[2]``, ``scan_out[2]``, ``[3]``, ``[14]``, ``[15]``). The flow's
``buffer_ports`` runs before the chains are stitched, when the scan inputs
are unread and the scan outputs tied, and it skips such ports. The other
scan ports had a buffer only because repair or hold fixing had put one
there.

Fix
---

* Placement and global route repair slew with a 20% margin and capacitance
  with a 10% margin (``SLEW_MARGIN``, ``CAP_MARGIN`` in
  ``flow/config.mk``). 20% covers the 364 ps that route-7 reached at FF
  before its ECO, which is 14% over the limit.
* ``flow/scan_stitch.tcl`` puts a ``BUFx2`` on every scan port once the
  chains are stitched (32 buffers).
* The ECO stage first runs ``signoff run --only parasitics,slack,electrical``
  on the router's database and reads sign-off's SS and FF SPEF in both of
  its sessions, so its slack and slew are sign-off's. The repair margins
  fall from 10 ps of hold to 3 ps, which covers only the new wires of the
  ECO's own cells.

The figures after the fix come from the clean rebuild (``runs/clean-8.rst``).
