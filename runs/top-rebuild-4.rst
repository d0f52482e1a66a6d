The top's ECO stage laying every wire again
===========================================

``make top-final`` at commit f51d6a2, on the route of run top-rebuild-2.
After its edits the stage takes every wire of the top off and routes the
whole level again on its guides, as the top's kit-update rounds do, since
a route of the changed nets alone stopped with DRT-1231 in both earlier
runs (top-rebuild-2 and top-rebuild-3).

The session repaired as in those runs::

    eco: extracted wire read, 240 slew misses    40 s  setup   -86.8 ps  hold   -52.6 ps  cells 62392
    eco: 2529 nets renamed apart from the instance of the same name
    eco: setup repair                     148 s  setup   -26.5 ps  hold   -52.6 ps  cells 62417
    eco: hold repair                      164 s  setup   -26.5 ps  hold     5.0 ps  cells 62847
    eco: round timing, every wire taken off, 44726 more nets to route

The detailed route did not stop this time, but it converged far more slowly
than the route stage's:

=====  ===================  =====================
pass   route stage          this stage
=====  ===================  =====================
0      19,562               19,788
1      7                    4,307 (49 min)
=====  ===================  =====================

After pass 1 most markers sit on M2 to M4 (845 M3 spacings, 774 M2 and 643
M4 end-of-line keep-outs, 284 M4 shorts). Why this route does so much
worse than the route stage's was not read. The clock nets carry no non-default
rule in either (the stage groute_final takes them off). The first things
to compare are the 430 cells that the hold repair adds (410 of them delay
buffers at capture pins) and the guides of the 7,831 changed nets, which
the stage's incremental global route lays in two passes with congestion
allowed. The session was still in pass 2 when the work
landed and was ended with it, so no database, extraction or sign-off came
out of this run.
