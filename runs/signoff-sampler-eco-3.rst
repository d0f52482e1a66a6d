Sign-off of the partition's ECO database on the updated kit (round 3)
=====================================================================

``signoff run signoff/dcn_sampler_eco.toml -j 4 --record`` at commit af765dd
on the database of run sampler-kit-eco-7 (three ECO rounds on the frozen
partition of signoff-sampler-6), both modes, SS, TT and FF, with the updated
kit's Liberty and extraction rules. About 36 minutes.

::

    SIGNOFF FAIL dcn_sampler_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.007062 ns (at least 0), u_tap_decode.tap_x_s0[3]$_DFF_P_/QN to u_tap_decode.plane_weight_s1[16]$_DFF_P_/D; 5 of 6245 endpoints miss, by 0.01503 ns in all
    fail hold/func/FF: -0.000939 ns (at least 0), u_channel_mac.g_sum[0].level_1[65]$_DFF_P_/QN to u_tap_decode.tap_y_s0[1]$_DFF_P_/SI; 2 of 6245 endpoints miss, by 0.001793 ns in all
    PASS  frozen       5 of 5 items passed
    PASS  clocks       10 of 10 items passed

======================  =====================  =====================  =====================
figure                  frozen, installed kit  ECO round 2            ECO round 3
                        (signoff-sampler-6)    (signoff-sampler-      (this run)
                                               eco-2)
======================  =====================  =====================  =====================
verdict                 FAIL, 26 pass          FAIL, 27 pass          FAIL, 28 pass
setup WNS, SS           -9.8 ps, 11            -11.4 ps, 9            -7.1 ps, 5
hold WNS, FF            -1.8 ps, 3             met                    -0.9 ps, 2
clock slew, TT          60.43 ps, 1 pin        108.22 ps, 7 pins      met
port skew, SS           97.0 ps, 1 register    met                    met
frozen check                                   pass                   pass
banned cells            0                      0                      0
power, workload, TT     58.1 mW                                       58.5 mW
======================  =====================  =====================  =====================

Clocks pass for the first time on this partition: the far-sink buffers sit
one level up and halfway along their wire. The frozen check passes with
ports, logic, pins, pin order and outline kept, so the ECO moved no pin or
boundary and changed the logic only by buffers and sizes. Only slack fails.
The record had no figures for this configuration, so this run recorded
them. Round 4, which repairs on round 3's wire, is the next database
(run sampler-kit-eco-8).
