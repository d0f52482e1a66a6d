Kit-update ECO of the top on top-route-5, stopped in the detailed route
=======================================================================

``make top-eco-kit`` at commit 1b48bfa's round script on the top of run
top-route-5, with the partition's ECO views of run sampler-kit-eco-6 (round
2), 8 threads. The repair ran; the detailed route of the changed nets did
not finish, and the run was stopped after 2 h 15 min so that the session's
other results could land.

::

    eco: before: -257.9 ps setup, -44.8 ps hold, 0 banned cells, 739 slew and 2 capacitance violations
    [INFO RSZ-0038] Inserted 238 buffers in 383 nets.
        final |       0 |    1620 |        0 |      0 |     0 |    +0.0% | -138.999 |    -9445.9 |     -972.0 |     26 | u_partial_adder.low_sum\[47\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 929 hold buffers.
    eco: 1167 cells added, 0 removed, 112 resized, 825 threshold-voltage swaps, 1424 with pins swapped, 221 moved; 2813 nets to route again
    [ERROR DRT-1231] Pin u_partial_adder.capture_data\[172\]$_DFF_P_/SE does not have access point
    [INFO DRT-0199]   Number of violations = 40710.
    [INFO DRT-0199]   Number of violations = 18810.
    [ERROR DRT-1231] Pin u_requantizer.chunk_low\[43\]$_DFF_P_/SE does not have access point

=====================================  ===========================  ==============================
figure, updated kit                    frozen wire (extracted)      after repair, in the session
=====================================  ===========================  ==============================
setup WNS / endpoints, SS              -257.9 ps / 1,238            -139.0 ps / 26 (estimate)
hold WNS, SS / FF                      -44.8 / -34.5 ps             +5.0 ps (estimate)
slew / capacitance violations          739 / 2                      0 / 0 (estimate)
banned cells                           0                            0
=====================================  ===========================  ==============================

The repair sized the write-data path's placement buffers up and swapped
1,144 cells to a faster flavour, which took setup to -139.0 ps on 26
endpoints by the session's own estimate (the partial adder's sums the worst),
and padded 655 hold endpoints with 929 buffers. The figures after repair are
the resizer's, on the frozen wire with the changed nets estimated; they were
never extracted.

The detailed route of the 2,813 changed nets takes about 30 minutes for its
first pass over the whole die (40,710 violations, then 18,810 after the
second pass). It stopped twice with DRT-1231 on the scan-enable pin of a
register that the ECO had not touched, after the first and after the third
pass. The round then takes that net's wire off and starts the route again
from its first pass, so each stop costs the passes made so far.

Next: find the pins without an access point before the route (the router's
pin access step on the changed area) and take their nets' wire off in the
same pass, and route the top's hold padding in fewer nets. The kit-update
ECO of the top has no final database yet, so the top's ECO sign-off and
hand-off views have not run.
