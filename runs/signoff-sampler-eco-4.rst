Sign-off of the partition's ECO database on the updated kit (round 4)
=====================================================================

``signoff run signoff/dcn_sampler_eco.toml -j 4 --record`` at commit 5c4d5ba
on the database of run sampler-kit-eco-8 (four ECO rounds on the frozen
partition of signoff-sampler-6), both modes, SS, TT and FF, with the updated
kit's Liberty and extraction rules. About 35 minutes.

::

    SIGNOFF FAIL dcn_sampler_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.005448 ns (at least 0), u_interpolator.g_channel[0].level_1[104]$_DFF_P_/QN to u_interpolator.sample_s6[6]$_DFF_P_/D; 4 of 6245 endpoints miss, by 0.007828 ns in all

======================  =====================  =====================  =====================
figure                  frozen, installed kit  ECO round 3            ECO round 4
                        (signoff-sampler-6)    (signoff-sampler-      (this run)
                                               eco-3)
======================  =====================  =====================  =====================
verdict                 FAIL, 26 pass          FAIL, 28 pass          FAIL, 28 pass
setup WNS, SS           -9.8 ps, 11            -7.1 ps, 5             -5.4 ps, 4
hold WNS, FF            -1.8 ps, 3             -0.9 ps, 2             met, +4.9 ps
clock slew and skew     fail                   pass                   pass
static IR drop          0.23%                                         0.24%
power, workload, TT     58.1 mW                58.5 mW                58.5 mW
======================  =====================  =====================  =====================

Only setup at SS fails, on the four endpoints of run sampler-kit-eco-8. DRC,
LVS, equivalence, the rtl check, the bench on the final netlist, clocks,
electrical, IR and the frozen check (ports, logic, pins, pin order and
outline kept) pass. The run renewed this configuration's record.
