Own checks on the frozen databases of the current RTL
=====================================================

``make own-checks`` at commit 9ba9df8, on the sign-off folders of run
signoff-top-4 (the final top of top-rebuild-4) and signoff-sampler-7 (the
partition that a clean ``make`` builds), beside the top's kit-update ECO
round 1. All checks pass but flat timing, which fails with the top's own
setup miss.

::

    four_state: netlist build/signoff/dcn_top/layout/final.v build/signoff/dcn_sampler/layout/final.v: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS
    latency: 18 cycles from the last tap's entry register in u_sampler_0 to the output register (out_valid on the port one cycle later), worst of 64 positions (position 0), least 18, case tests/cases/small, bound 22: PASS
    scan_shift: dcn_top: 8 chains of 2146 to 2151 flops, 17182 scan flops all on a chain, 6 chains inverting, 36 lockup latches; 2215 shifts at 10 ns, 0 of 538 compared bits wrong (0 unknown): PASS
    flat_timing: SS func: setup -0.0808 ns flat, -0.080752 ns at the top alone (-0.0000); hold -0.0075 ns flat, -0.003607 ns at the top alone (-0.0039); 0 drivers partly annotated; worst paths in build/own_checks/flat_timing/flat_SS_*.rpt: FAIL
    flat_timing: FF func: setup 0.1604 ns flat, 0.16039 ns at the top alone (+0.0000); hold -0.0021 ns flat, -0.002097 ns at the top alone (-0.0000); 0 drivers partly annotated; worst paths in build/own_checks/flat_timing/flat_FF_*.rpt: FAIL
    ir_sum: top 1.67% + partition 0.22% = 1.89% of the supply, limit 3%: PASS
    accumulate_loop: worst setup slack of the loop 21.2 over 96 reported paths (build/own_checks/accumulate_loop/setup_SS.rpt): PASS
    scan_only_paths: dcn_top: 36 lockup latches, 5434 scan enables, 0 misses: PASS
    slvt_share: dcn_top: SLVT 2.2% of 51677 cells (L 14509, R 36032, SL 1136), limit 32%
    reset_sweep: rst_n fall swept in 20 ps steps over one clk cycle at SS and FF: PASS
    own checks failed: check-flat-timing

Flat timing reads the same setup miss as the top alone (the partial adder),
and hold 3.9 ps worse flat at SS (-7.5 ps) than the top alone. The clock
slew check does not apply (no SDC sets a clock-path transition), as in run
own-checks-1.
