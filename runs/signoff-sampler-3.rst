Whole sign-off run of the partition, open items up to date
==========================================================

``signoff run signoff/dcn_sampler.toml -j 8 --record`` on the same final
database, GDS and views as signoff-sampler-2 (routed database of
sampler-route-5 without ECO), with signoff/pending brought up to date. Both
modes (func, shift) at SS, TT and FF; 21 min.

Verdict: SIGNOFF OPEN. 24 checks pass; slack, clocks and electrical fail
only on items that signoff/pending lists; 7 are not applicable (record among
them: the figures went to runs/signoff.csv).

===========  ======  ==========================================================
check        result  figure
===========  ======  ==========================================================
slack        open    setup -5.6 ps at SS in func, 2 of 6,245 endpoints (channel
                     MAC level-1 sum into an accumulator); hold +11.6 ps at SS,
                     +5.0 ps at FF; TT and FF setup met, shift mode met
clocks       open    clock slew 144.7 ps against 60 ps at TT on 22 of 2,938
                     pins (worst ``u_channel_mac.part_valid``), both modes;
                     port skew 44.3 ps against 45.45 ps passes
electrical   open    data transition over 320 ps on 13 (SS), 16 (TT) and 25
                     (FF) pins, worst ``_77380_/A2`` at 341.7 ps at FF
routing      pass    0 violations, 0 opens, 0 shorts, nothing above M6
drc          pass    0 violations (258 rules)
lvs          pass    metal and vias traced to the cells' pins (the kit has no
                     device deck)
equiv        pass
ir           pass    0.30% (2.07 mV) static drop on VDD, 0.23% on VSS
power        pass    58.0 mW on the workload at TT, 36.8 mW of it in the banks
bench        pass    the partition bench
mutants      pass    29 of 30, 20 of 20 in control logic
===========  ======  ==========================================================

Figures: 53,098 placed cells on 86.174 x 178.470 um (15,379 um2), 60.6%
utilization, 231 mm of wire, 490,272 vias, clock latency 300.2 ps at SS
(85.4 ps skew), 12,700 timed endpoints. The slack figures equal the flow's
own on the routed database (-5.6 ps). The picture is the routed database's
(sampler-route-5).
