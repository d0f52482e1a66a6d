The frozen partition from a clean make, third time
==================================================

``make -k -j3 build/dcn_top_eco/final/dcn_top.gds
build/dcn_sampler_eco/final/dcn_sampler.gds`` at commit dcce604 on an
empty build folder (the machine had been replaced again), stages at 4
threads and the detailed route at 8, beside the top's synthesis and
placement. Synthesis from 06:25, placed by 06:39, tree repair by 07:05,
global route by 07:26, detailed route by 08:24 (seven passes: 12,788,
1,875, 1,539, 33, 1, 1 and 0 violations), threshold-voltage ECO, final
stage and views by 08:30.

.. image:: sampler-rebuild-2.png
   :width: 200

The final stage's picture (``build/dcn_sampler/final/dcn_sampler.png``).

=========================  ==================  ==================
stage, slow corner         sampler-rebuild-1   this run
=========================  ==================  ==================
placed, setup WNS          -31.5 ps            -28.1 ps
tree repair, setup WNS     -39.1 ps            -27.6 ps
global route, setup WNS    -49.9 ps            -43.2 ps, 0 overflow
routed, setup WNS / TNS    -47.8 / -174.4 ps   -30.3 / -172.0 ps
routed, hold WNS at FF     -12.5 ps            +3.9 ps
threshold-voltage ECO      2 setup, 2 hold     0 swaps
final, setup WNS           -47.8 ps            -30.3 ps
final, hold WNS at FF      -6.7 ps             +3.9 ps
router violations          0                   0
cells                      53,041              54,110
=========================  ==================  ==================

The figures are the flow's own reports on its extraction. The worst path
is again the interpolator's channel-0 rounding sum,
``u_interpolator.g_channel[0].level_1[104]`` into ``sample_s6[6]``
(-30.3 ps).

Run-to-run repeatability
------------------------

The partition's stages did not change between commit b2fb658 (run
sampler-rebuild-1) and this commit, yet the database differs (1,069 more
cells). Run sampler-rebuild-1 records that it kept an earlier synthesis;
this run synthesized afresh. A probe beside this run repeated the
partition's synthesis (ORFS with Yosys, 4 threads) into a scratch folder
and gave a netlist with the same checksum, and repeated the stages
``gpl`` and ``place`` from this run's ``scan`` database at 4 threads:
their logs (times left out) and metrics were identical. Synthesis and
placement therefore repeat on this machine at a fixed thread count, and
the difference from run sampler-rebuild-1 comes from its kept netlist (the
synthesis of another machine and session, whose tools may differ) or from
a later stage; the clock tree, global and detailed route were not
repeated.
