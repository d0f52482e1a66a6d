First whole sign-off run of the partition
=========================================

``signoff run signoff/dcn_sampler.toml -j 8`` on the partition's final
database, GDS and views of run sampler-route-4 (the routed database without
ECO, see sampler-eco-1), flow of commit fb73602. Both modes (func and shift)
at SS, TT and FF. The run took 33 min.

Verdict: SIGNOFF FAIL. 24 checks pass, 4 fail, 6 are not applicable.

===========  ======  ==========================================================
check        result  figure
===========  ======  ==========================================================
slack        fail    setup -16.9 ps at SS in func, 15 of 6,245 endpoints
                     (crossbar weight to interpolator level 1); hold +0.9 ps
                     at FF; every other corner and mode met
routing      fail    6 M4 spacing violations between abutted banks
clocks       fail    port skew 47.3 ps against 45.45 ps at SS (1 of 302 port
                     registers); clock slew 132.1 ps against 60 ps at TT on
                     12 of 2,938 clock pins (bank enable registers), in both
                     modes
record       fail    the run was made without ``--record``
drc          pass    0 violations
lvs          pass    metal and vias traced to the cells' pins (the kit has no
                     device deck)
equiv        pass    with scan_enable and scan_mode at 0
ir           pass    0.21% (1.46 mV) static drop
power        pass    57.9 mW, of which 36.8 mW in the banks
bench        pass    the partition bench, 14 of 14 items
===========  ======  ==========================================================

Figures: 53,128 placed cells on 86.174 x 178.470 um (15,379 um2), 60.6%
utilization, 231 mm of wire, 492,509 vias, clock latency 293.9 ps at SS
(74.0 ps skew), 12,700 timed endpoints. The slack figures equal the flow's
own on the routed database (-16.937 ps).
