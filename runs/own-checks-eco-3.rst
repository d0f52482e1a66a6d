Own checks on the ECO's layouts, after the top's round 3 and the partition's round 7
====================================================================================

``make own-checks-eco`` at commit 92fff81, on the sign-off folders of runs
signoff-top-eco-3 and signoff-sampler-eco-6, 04:39 to 05:27.

::

    four_state: netlist ...: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS
    latency: 18 cycles from the last tap's entry register in u_sampler_0 to the output register (out_valid on the port one cycle later), worst of 64 positions (position 0), least 18, case tests/cases/small, bound 22: PASS
    scan_shift: dcn_top: 8 chains of 2146 to 2151 flops, 17178 scan flops all on a chain, 2 chains inverting, 36 lockup latches; 2215 shifts at 10 ns, 0 of 542 compared bits wrong (0 unknown): PASS
    flat_timing: SS func: setup -0.1512 ns flat, -0.140366 ns at the top alone (-0.0108); hold -0.0227 ns flat, -0.012016 ns at the top alone (-0.0107); 0 drivers partly annotated: FAIL
    flat_timing: FF func: setup 0.0923 ns flat, 0.097278 ns at the top alone (-0.0050); hold -0.0125 ns flat, -0.013663 ns at the top alone (+0.0012); 0 drivers partly annotated: FAIL
    ir_sum: top 1.67% + partition 0.24% = 1.91% of the supply, limit 3%: PASS
    accumulate_loop: worst setup slack of the loop 28.46 over 96 reported paths: PASS
    scan_only_paths: dcn_top: 36 lockup latches, 5430 scan enables, 0 misses: PASS
    slvt_share: dcn_top: SLVT 4.5% of 52121 cells (L 14087, R 35691, SL 2343), limit 32%
    own checks failed: check-flat-timing

All pass but flat timing. Its worst setup path is still the core reset
into ``u_sampler_0/rst_s0``, now -151.2 ps flat (-200.1 ps in run
own-checks-eco-2), 10.8 ps below the top alone through the partition's
view; hold reads 10.7 ps worse flat at SS. The IR sum now reads the main
sign-off run's figure (1.91%) and passes.
