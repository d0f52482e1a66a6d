Whole sign-off of the top of the current RTL (top-rebuild-4)
============================================================

``make signoff-top SIGNOFF_JOBS=12`` (``signoff run signoff/dcn_top.toml -j 12``)
at commit 9ba9df8 on the final database of run top-rebuild-4: the frozen
top of the RTL with the reset carries, as a clean ``make`` builds it, with
the ECO stage that lays every wire again. Both modes, SS, TT and FF, 52
minutes, with the gate-level reset sweep (run reset-sweep-2) beside it.

::

    SIGNOFF FAIL dcn_top (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.080752 ns (at least 0), u_partial_adder.capture_data[48]$_DFF_P_/QN to u_partial_adder.low_sum[35]$_DFF_P_/D; 91 of 12484 endpoints miss, by 1.38 ns in all
    fail hold/func/SS: -0.003607 ns (at least 0), u_feat_intake.entry_1[73]$_DFF_P_/QN to u_window_writer.win_data[73]$_DFF_P_/D; 1 of 12512 endpoints miss, by 0.003607 ns in all
    fail hold/shift/FF: -0.024894 ns (at least 0), s_axi_wdata[23] to u_axi_slave.request_data[23]$_DFFE_PP_/D; 56 of 12509 endpoints miss, by 0.6878 ns in all
    fail slew/func/SS: 141 pins over; worst u_partial_adder.u_split_gate.u_icg_split1/SE 0.6696 ns (at most 0.32), u_partial_adder.u_split_gate.u_icg_split2/SE 0.6531 ns (at most 0.32)
    pass port_skew/func/SS/clk: 0.034428 ns (at most 0.04545), u_offset_head.u_port_position.rows_left_q[6]$_SDFFE_PP0P_/CLK at 0.7066, mean 0.6721; 0 of 681 port registers over
    pass slew/func/TT: 56.125 ps (at most 60), u_axi_slave.core_reset_first$_DFF_P_/CLK; 0 of 5470 pins over
    pass drop/VSS: 1.6707 % (at most 2), 11.7 mV at u_offset_buffer.u_macro (5.26, 164.352)
    pass total: 296.7 mW on the run test=workload, mode func, corner TT
    fail levels dcn_sampler: build/signoff/dcn_sampler/report.json says FAIL

==============================  ==========================  ==========================
figure                          signoff-top-3 (old RTL)     signoff-top-4
==============================  ==========================  ==========================
setup WNS, SS                   -196.4 ps                   -80.8 ps
setup endpoints missing, SS     1,052 (-42.2 ns)            91 (-1.38 ns)
hold WNS, func SS / FF          -50.0 / -35.3 ps            -3.6 / -2.1 ps (1 endpoint)
hold WNS, shift FF              -35.3 ps                    -24.9 ps (56 endpoints)
data slew, SS                   513 pins                    141 pins
capacitance                     2 pins                      0 pins
clock slew, TT                  100.2 ps, 48 pins           56.1 ps, 0 pins
port skew, SS                   54.2 ps, 2 regs             34.4 ps, 0 regs
static IR drop                  passes                      1.67% (VSS)
router and DRC deck             pass                        pass
power, workload, TT             296.8 mW                    296.7 mW
==============================  ==========================  ==========================

What fails, read from the reports:

- Setup: the partial adder's capture data into its low sums and carries.
  The launch register ``capture_data[48]`` takes its clock at 751 ps through
  the register tree's 14 delay buffers, and the capture register
  ``low_sum[35]`` at 632 ps through another branch; the two share only the
  clock port, so 119 ps of skew stands against a path of about 770 ps of
  logic. The ECO stage's session read these paths at -26.5 ps on estimated
  wire.
- Hold in func mode: one endpoint, -3.6 ps. Hold in shift mode: the AXI
  inputs timed from ``cfg_clk``, whose shift-mode reference the flow's
  func-mode hold repair does not see (56 endpoints at FF).
- Data slew: the scan enable of the split clock gates (670 ps) and the
  reset logic beside the synchronizers (595 ps), both nets that the flow
  left with their placement drivers.
- Levels: the partition's own sign-off fails (run signoff-sampler-7).
- Record: cell area, setup and hold moved against the recorded run, which is
  of the RTL before the reset carries; the record is not renewed.

Eleven pending rows had nothing left under them (setup at TT, port skew at
all corners, clock slew, capacitance) and were removed; the rows of the
failing items now quote this run.
