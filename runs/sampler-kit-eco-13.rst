Kit-update ECO of the partition of sampler-rebuild-2
====================================================

``make -k -j3 ... build/dcn_sampler_eco/final/dcn_sampler.gds`` at commit
dcce604 (ten rounds, 8 threads), on the final database of run
sampler-rebuild-2, with the updated kit copy. Extraction and round 1 from
08:30, round 10 ended at 11:48, the final stage, GDS and views followed;
every round routed with 0 router violations.

.. image:: sampler-kit-eco-13.png
   :width: 200

The final stage's picture (``build/dcn_sampler_eco/final/dcn_sampler.png``).

=======  ====================================================  ===========  ==========
round    what it did                                           setup, SS    hold, FF
=======  ====================================================  ===========  ==========
frozen   the frozen wire under the updated kit                 -38.0 ps     +1.9 ps
1        7 far clock buffers beside the tree; repair: 69       -37.8 ps     +4.5 ps
         cells added, 22 resized, 155 threshold-voltage
         swaps, 27 moved
2        repair on round 1's wire: 4 added, 19 swaps           -37.8 ps     +5.4 ps
3        clock tune: 6 far clock buffers to mid-wire, capture  -38.8 ps     -11.9 ps
         clocks delayed
4        repair on round 3's wire: 8 added, 11 swaps           -38.8 ps     +5.0 ps
5        2 capture registers pulled toward their driver        -28.3 ps     +5.0 ps
6        repair: 1 swap                                        -28.3 ps     +5.0 ps
7        slower capture clock: nothing to change               -28.3 ps     +5.0 ps
8        clock hastening: launch clock buffers of the misses   -1.4 ps      +4.9 ps
         to a faster flavour of the same layout
9        2 launch registers on a clock buffer of their own     0.0 ps       +4.2 ps
10       later capture clocks: none needed; repair             0.0 ps       +5.0 ps
=======  ====================================================  ===========  ==========

The figures are the rounds' own extractions. The final database has 54,213
cells (54,110 frozen), 7.5% SLVT and no banned cell; its worst setup path
at SS is ``u_interpolator.sample_s6[23]`` into
``u_channel_mac.g_sum[3].level_1[51]`` at +0.02 ps. On this partition the
rounds set for an earlier clean make's database (run sampler-kit-eco-11)
reached setup, where on the partition of sampler-rebuild-1 they ended at
-56.8 ps (run sampler-kit-eco-12). The abstract equals the frozen one (the
views stage compares them).
