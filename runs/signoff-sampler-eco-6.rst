Sign-off of the partition's ECO database: SIGNOFF PASS
======================================================

``signoff run signoff/dcn_sampler_eco.toml -j 4 --record --out
build/signoff-eco/dcn_sampler`` on the final database of run
sampler-kit-eco-10 (rounds 1 to 7 of the kit-update ECO on the frozen
partition), updated kit, at commit f396686 with the partition's setup row
taken out of ``signoff/pending`` (landed with this record), 20:07 to about
20:35.

::

    SIGNOFF PASS dcn_sampler_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6375.3 wire_length_um=2.3836e+05 power_mw=58.541 period_ns=0.909 setup_slack_ns=0.000826 hold_slack_ns=0.005035 timed_endpoints=12700 exceptions=2 excepted_endpoints=0

======================  =======================  =====================
figure, updated kit     round 4                  round 7
                        (signoff-sampler-eco-4)  (this run)
======================  =======================  =====================
setup WNS, SS           -5.4 ps, 4 endpoints     +0.8 ps
hold WNS                +4.9 ps (FF)             +5.0 ps
clock slew, worst pin   met                      56.0 ps (limit 60)
port register skew      met                      29.0 ps (limit 45.5)
static IR drop          0.24%                    0.24%
power                   58.54 mW                 58.54 mW
DRC, LVS, equivalence   pass                     pass
======================  =======================  =====================

The margins are thin: 0.8 ps of setup at SS and 5.0 ps of hold at FF.
Flat timing across both levels is the own checks' (run own-checks-eco-2).

During this run the top's sign-off (run signoff-top-eco-2) read the
partition's report from the same folder, which a run empties at its start:
its power, ir and levels checks stopped on the missing file and were run
again afterwards.
