Partition sign-off after the threshold-voltage ECO
==================================================

The routed partition of sampler-route-6 (M2-M5) through the new
threshold-voltage ECO stage (commit 59f85e1), then the final stage, GDS and
views, and ``signoff run signoff/dcn_sampler.toml --record`` whole, in both
modes at SS, TT and FF.

The ECO swapped three cells in place, with no wire changed:

===================================  =====================  ============
cell                                 swap                   for
===================================  =====================  ============
``_46771_``                          AO21x1 R to L          setup
``place21168``                       BUFx6f L to SL         setup
``u_window_banks.bank_enable[6]``    SDFHx1 L to R          hold
===================================  =====================  ============

Verdict: SIGNOFF OPEN, 25 checks pass; slack and clocks are open, each item
under its pending row. Excerpt of the run::

    PASS  lvs          7 of 7 items passed, 283 s
    PASS  electrical   13 of 13 items passed, 1430 s
    OPEN  slack        35 of 36 items passed, 1433 s
            fail setup/func/SS: -0.005845 ns (at least 0), u_channel_mac.g_sum[3].level_1[1]$_DFF_P_/QN
            to u_channel_mac.g_accumulate[3].tap_sum_signed[15]$_DFF_P_/D; 7 of 6245 endpoints miss,
            by 0.02499 ns in all
    OPEN  clocks       8 of 10 items passed, 1741 s
            fail slew/func/TT: 137.11 ps (at most 60), u_window_banks.bank_enable[7]$_SDFF_PP0_/CLK;
            22 of 2938 pins over
    SIGNOFF OPEN dcn_sampler (not signed off): 25 passed; open: slack, clocks

==========================  ============  ============
                            signoff-4     signoff-5
==========================  ============  ============
database                    routed        ECO
setup WNS, SS               -8.0 ps       -5.8 ps
hold WNS, FF                -0.4 ps       +4.2 ps
clock slew, TT              137.1 ps      137.1 ps
data slew over 320 ps       none          none
port skew, SS               (not read)    26.3 ps
IR drop                     0.30%         0.30%
power, workload at TT       57.9 mW       57.9 mW
DRC                         0             0
==========================  ============  ============

signoff-sampler-4 was the same database without the ECO; its six data-slew
pending rows no longer failed and were removed. A first try of this ECO
extracted the wire in its own session and so lost one router patch on M2;
that run's lvs failed on gds/wires and it was stopped. The stage now reads
the route stage's parasitics.

.. image:: signoff-sampler-5.png
   :width: 300
