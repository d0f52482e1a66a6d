Sign-off of the frozen partition of run sampler-rebuild-2
=========================================================

``make signoff-sampler SIGNOFF_JOBS=4`` at commit dcce604, on the partition
that a clean ``make`` built in run sampler-rebuild-2, 08:35 to 09:13
beside the partition's kit-update ECO rounds and the top's tree and
global-route stages::

    PASS lock, size, structure, design, equiv, lvs, grid, crossings, coverage, macros, power,
         routing, bench, parasitics, electrical, corners, rtl, exceptions, constrained, sdc,
         ir, drc, gatesim, mutants, goals
    FAIL slack; OPEN clocks; OPEN record
    fail pending/hold/func/FF: nothing fails under the pending row dcn_sampler:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row dcn_sampler:slack:hold/shift/FF: remove the row
    fail setup/func/SS: -0.030296 ns (at least 0), u_interpolator.g_channel[0].level_1[104]$_DFF_P_/QN to u_interpolator.sample_s6[6]$_DFF_P_/D; 22 of 6245 endpoints miss, by 0.172 ns in all
    fail port_skew/func/SS/clk: 0.07052 ns (at most 0.04545), u_channel_mac.part_valid$_SDFF_PP0_/CLK at 0.386, mean 0.3155; 1 of 301 port registers over
    fail slew/func/TT: 63.312 ps (at most 60), u_window_banks.held[3]$_SDFF_PP0_/CLK; 1 of 2938 pins over
    fail setup_slack_ns: -0.030296, recorded as -0.005845 (within 0.0182)
    SIGNOFF FAIL dcn_sampler (not signed off): 26 passed; failed: slack; open: clocks, record

==================  =========================  =========================
figure              signoff-sampler-8          this run
==================  =========================  =========================
setup at SS         -47.8 ps, 11 endpoints     -30.3 ps, 22 endpoints
hold at FF          -6.7 ps, 8 endpoints       met, +3.9 ps
clock slew at TT    80.4 ps, 2 pins            63.3 ps, 1 pin
port skew, SS       139.6 ps                   70.5 ps (57.2 TT, 49.7 FF)
IR drop             0.23%                      0.20%
power               58.08 mW                   58.21 mW
placed cells        53,041                     54,110
==================  =========================  =========================

Slack fails only because the two hold rows of the pending list had nothing
left under them; they are removed, which leaves slack open on setup. The
setup misses are the interpolator's channel-0 rounding sums into
``sample_s6``, as in run signoff-sampler-8; the port skew is again
``u_channel_mac.part_valid``, a far sink behind a clock buffer of its own;
the clock slew pin is ``u_window_banks.held[3]``, whose cause was not read.
The run was not made with ``--record``. The pending rows of
``dcn_sampler`` now quote this run.
