Own checks on the frozen layouts of the 2:1 outline
===================================================

``make own-checks`` at commit ef12922 on the sign-off folders of run
signoff-top-3 (top-route-5) and run signoff-sampler-6 (the frozen
partition), about 35 minutes beside other runs.

::

    four_state: netlist build/signoff/dcn_top/layout/final.v build/signoff/dcn_sampler/layout/final.v: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS
    scan_shift: dcn_top: 8 chains of 2146 to 2151 flops, 17178 scan flops all on a chain, 2 chains inverting, 36 lockup latches; 2215 shifts at 10 ns, 0 of 542 compared bits wrong (0 unknown): PASS
    scan_shift: a scan_out gate on scan_enable fails, as it must
    flat_timing: SS func: setup -0.1964 ns flat, -0.196355 ns at the top alone (-0.0000); hold -0.0593 ns flat, -0.050049 ns at the top alone (-0.0093); 0 drivers partly annotated; worst paths in build/own_checks/flat_timing/flat_SS_*.rpt: FAIL
    ir_sum: top 1.67% + partition 0.23% = 1.91% of the supply, limit 3%: PASS
    accumulate_loop: worst setup slack of the loop 33.37 over 96 reported paths (build/own_checks/accumulate_loop/setup_SS.rpt): PASS
    own checks failed: check-flat-timing

=====================================  ====================  ====================
check                                  old outline           this run
=====================================  ====================  ====================
four-state on the final netlists       142 of 1,562 unknown  0 unknown, pass
scan shift, top                        0 of 542 wrong        0 of 542 wrong, pass
IR drop of both levels added           3.31%                 1.91%, pass
flat timing, setup at SS               -391.2 ps             -196.4 ps, fail
flat timing, hold at SS / FF           -162.3 / -177.1 ps    -59.3 / -35.3 ps, fail
accumulate loop at SS                  +42.2 ps              +33.4 ps, pass
latency, scan-only paths, cells        pass                  pass
=====================================  ====================  ====================

The ``scan_out`` gate of commit 3cefafc clears the four-state check: the
chains' last flops have no reset, and the gate holds the ports low outside
the shift. Flat timing fails with the top, whose own misses it repeats; hold
inside the flat design reads 9.3 ps worse at SS than the top alone, within
the margin that the partition keeps. The clock slew check does not apply,
since no SDC sets a clock-path transition limit; the sign-off clocks check
holds the clock pins. The own checks have not run on the kit-update ECO's
layouts.
