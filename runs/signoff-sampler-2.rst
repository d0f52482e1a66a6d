Whole sign-off run of the partition routed with its banks apart
===============================================================

``signoff run signoff/dcn_sampler.toml -j 8 --record`` on the final
database, GDS and views made from the routed database of sampler-route-5
(``BACKEND_SAMPLER_FINISH_FROM``, the ECO having stopped: sampler-eco-3),
flow of commit bc79052. Both modes at SS, TT and FF; 23 min.

Verdict: SIGNOFF FAIL, 23 checks pass. Three of the four failures were open
items that no longer failed: the M4 spacing row (routing now has 0
violations), the port skew row (44.3 ps against 45.45 ps) and the record row
(this run wrote runs/signoff.csv). The fourth, electrical, was new: 13 to 25
data pins over the 320 ps transition limit. Clock slew at TT had grown to
144.7 ps on 22 pins, and setup at SS was -5.6 ps (open).

signoff/pending was brought up to date (rows removed, electrical rows added)
and the run made again as signoff-sampler-3.

The picture is that of the routed database of sampler-route-5, which this run judged.
