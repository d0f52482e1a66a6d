Own checks on the ECO's layouts, after the top's round 4 and the partition's round 7
====================================================================================

``make own-checks-eco`` at commit 8e71c04, on the sign-off folders of runs
signoff-top-eco-4 and signoff-sampler-eco-6, 11:04 to 11:53, beside a
sign-off rerun and CI.

::

    four_state: netlist ...: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS
    latency: 18 cycles from the last tap's entry register in u_sampler_0 to the output register (out_valid on the port one cycle later), worst of 64 positions (position 0), least 18, case tests/cases/small, bound 22: PASS
    scan_shift: dcn_top: 8 chains of 2146 to 2151 flops, 17178 scan flops all on a chain, 2 chains inverting, 36 lockup latches; 2215 shifts at 10 ns, 0 of 542 compared bits wrong (0 unknown): PASS
    flat_timing: SS func: setup -0.1210 ns flat, -0.120971 ns at the top alone (-0.0000); hold 0.0073 ns flat, 0.007301 ns at the top alone (-0.0000); 0 drivers partly annotated: FAIL
    flat_timing: FF func: setup 0.0925 ns flat, 0.095007 ns at the top alone (-0.0025); hold -0.0011 ns flat, -0.001089 ns at the top alone (-0.0000); 0 drivers partly annotated: FAIL
    ir_sum: top 1.67% + partition 0.24% = 1.91% of the supply, limit 3%: PASS
    accumulate_loop: worst setup slack of the loop 28.46 over 96 reported paths: PASS
    scan_only_paths: dcn_top: 36 lockup latches, 5430 scan enables, 0 misses: PASS
    slvt_share: dcn_top: SLVT 4.6% of 52285 cells (L 14114, R 35784, SL 2387), limit 32%
    own checks failed: check-flat-timing

All pass but flat timing, which fails on the top's own misses: setup
-121.0 ps flat at SS, the same as the top alone. The core reset into
``u_sampler_0``, the worst flat path after round 3 (-151.2 ps, run
own-checks-eco-3), is no longer the worst. Hold reads +7.3 ps flat at SS
and -1.1 ps at FF, the same as the top alone. The bad inputs of the scan,
flat-timing and scan-only checks fail, as they must.
