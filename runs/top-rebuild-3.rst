The top's ECO stage again, with the mended retry
================================================

``make top-final`` at commit a215b58, on the route of run top-rebuild-2.
After a DRT-1231 stop the stage now takes the wire off every net of the
round (7,832 nets) and drops the markers stored in the database before it
routes again. The stage also renames the 2,529 hold nets of the global-route
repair that share their buffer's name (their SPEF nodes read as the
buffer's pins, so their wire was dropped at every read) and names its own
hold nets apart.

The session repaired as before: setup -86.8 to -26.5 ps and hold -52.6 to
+5.0 ps (299 endpoints padded, 93 threshold-voltage swaps kept on their
wires). The first detailed route stopped at the same point and pin::

    Completing 90% with 11991 violations.
    [ERROR DRT-1231] Pin u_registers.requant_bias\[19\]$_SDFFE_PP0P_/SE does not have access point
    eco: round timing, DRT-1231 on ...: the wires of 7832 nets taken off, with net13852, route again
    Completing 10% with 13803 violations.

The second route began with 13,803 violations although no net of the round
had a wire and no marker was stored. The router holds the stopped route's
markers in its own memory, so its count after a stop is not the wire's.
The register lies 3 rows and more from the nearest new cell, and its cell,
orientation and place did not change. Four minutes into the second route
the session was killed for memory, when a design-rule check of the earlier
database was started beside it (25 GB with 17 GB of the partition's round
10 on a 47 GB machine). No database came out of this run.

Two checks were read on the way. A fresh ``check_drc`` in a session of its
own found 74 violations in a 60 x 60 um window of run top-rebuild-2's final
database, where the router had reported 683. The same check found 515
violations on round 9 of the partition's kit ECO, which the router, the
sign-off's routing check and its DRC pass, so it was not taken as a counter.

Since commit f51d6a2 the stage lays every wire of the top again after its
edits, as the top's kit-update rounds do (five rounds without a DRT-1231
stop), and it stops on router violations only when no route stopped. That
stage has not run yet. No sign-off exists of the top of the current RTL.
