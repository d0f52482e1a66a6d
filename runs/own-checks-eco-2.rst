Own checks on the ECO's layouts, after the top's round 2 and the partition's round 7
====================================================================================

``make own-checks-eco`` at commit 798ce33, on the sign-off folders of runs
signoff-top-eco-2 and signoff-sampler-eco-6, 20:55 to 21:24. The top's main
sign-off run has no IR figure (its ir check stopped, see
signoff-top-eco-2); the IR folder of its rerun was copied into the sign-off
folder, but the IR sum reads the figure from the main run's report.

::

    four_state: netlist ...: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS
    latency: 18 cycles ... bound 22: PASS
    scan_shift: dcn_sampler: 8 chains ... 0 of 518 compared bits wrong (0 unknown): PASS
    scan_shift: dcn_top: 8 chains ... 0 of 542 compared bits wrong (0 unknown): PASS
    flat_timing: SS func: setup -0.2001 ns flat, -0.148474 ns at the top alone (-0.0516); hold -0.0210 ns flat, -0.01671 ns at the top alone (-0.0043); 0 drivers partly annotated: FAIL
    flat_timing: FF func: setup 0.1007 ns flat, 0.100687 ns at the top alone (+0.0000); hold -0.0368 ns flat, -0.03678 ns at the top alone (-0.0000): FAIL
    ir_sum: the top's sign-off report build/signoff-eco/dcn_top/report.json gives no ir_drop_pct (its ir check did not run): FAIL
    clock_slew: does not apply, because no SDC in constraints sets set_max_transition -clock_path ...: PASS
    accumulate_loop: worst setup slack of the loop 28.46 over 96 reported paths: PASS
    scan_only_paths: dcn_sampler: 8 scan_in ports, 2938 scan enables, 0 misses: PASS
    scan_only_paths: dcn_top: 36 lockup latches, 5430 scan enables, 0 misses: PASS
    banned_cells: dcn_top: 0 banned of 50650 cells (101 banned kinds)
    slvt_share: dcn_sampler: SLVT 6.5% of 53672 cells, limit 32%
    slvt_share: dcn_top: SLVT 3.0% of 50650 cells, limit 32%
    own checks failed: check-flat-timing check-ir-sum

By hand on the rerun's report::

    python3 scripts/checks/ir_sum.py --top build/signoff-eco-top-rerun/report.json --partition build/signoff-eco/dcn_sampler/report.json --limit 3.0
    ir_sum: top 1.67% + partition 0.24% = 1.91% of the supply, limit 3%: PASS

Flat timing's worst path is the core reset into ``u_sampler_0/rst_s0``,
-200.1 ps (-269.1 ps in run own-checks-eco-1). Round 2 of the top moved the
partitions' branch past two of the four hold buffers at the core reset's
driver (a move further up left less than the 25 ps hold margin through that
input in the round's session); the top
alone, timed through the partition's view, now reads that path above its
worst of -148.5 ps. Flat, the partition's input passes five hold buffers of
the partition's own, the first at 123.7 ps behind the top's placement
buffer (113 ps of slew into 32.9 fF). The view does not carry that
slow-input delay.
