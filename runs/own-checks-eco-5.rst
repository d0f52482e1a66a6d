Own checks on the ECO's layouts, after the top's round 5 and the partition's round 7
====================================================================================

``make own-checks-eco`` at commit d53a50f, on the sign-off folders of runs
signoff-top-eco-5 and signoff-sampler-eco-6, 16:12 to 16:38, beside
``make handoff`` and a sign-off rerun of slack, clocks and routing.

::

    four_state: netlist ...: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS
    latency: 18 cycles from the last tap's entry register in u_sampler_0 to the output register (out_valid on the port one cycle later), worst of 64 positions (position 0), least 18, case tests/cases/small, bound 22: PASS
    scan_shift: dcn_top: 8 chains of 2146 to 2151 flops, 17178 scan flops all on a chain, 2 chains inverting, 36 lockup latches; 2215 shifts at 10 ns, 0 of 542 compared bits wrong (0 unknown): PASS
    flat_timing: SS func: setup -0.1118 ns flat, -0.111764 ns at the top alone (-0.0000); hold 0.0031 ns flat, 0.00783 ns at the top alone (-0.0047); 0 drivers partly annotated: FAIL
    flat_timing: FF func: setup 0.1254 ns flat, 0.12538 ns at the top alone (+0.0000); hold 0.0001 ns flat, 5.5e-05 ns at the top alone (+0.0000); 0 drivers partly annotated: PASS
    ir_sum: top 1.67% + partition 0.24% = 1.91% of the supply, limit 3%: PASS
    accumulate_loop: worst setup slack of the loop 28.46 over 96 reported paths: PASS
    scan_only_paths: dcn_top: 36 lockup latches, 5430 scan enables, 0 misses: PASS
    slvt_share: dcn_top: SLVT 4.8% of 52667 cells (L 14086, R 36069, SL 2512), limit 32%
    own checks failed: check-flat-timing

All pass but flat timing at SS, which fails on the top's own worst path:
setup -111.8 ps flat, the same as the top alone (-121.0 ps after round 4,
run own-checks-eco-4). Hold reads +3.1 ps flat at SS (4.7 ps less than the
top alone) and +0.1 ps at FF, where flat timing now passes. The bad inputs
of the scan, flat-timing and scan-only checks fail, as they must.
