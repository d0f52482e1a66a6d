Sign-off of the top's ECO database after round 2
=================================================

``signoff run signoff/dcn_top_eco.toml -j 8 --record --out
build/signoff-eco/dcn_top`` at commit f396686 on the final database of run
top-kit-eco-7, with the partition's views and GDS of run sampler-kit-eco-10
(the top's GDS merged again with them; the top's rounds were timed with the
views of sampler-kit-eco-8, whose boundary timing differs slightly), updated
kit, 19:32 to about 20:28.

::

    SIGNOFF FAIL dcn_top_eco (not signed off): 24 passed; failed: power, ir, slack, levels; open: clocks, electrical; not applicable: antenna, rebuilt, faults, record
    fail setup/func/SS: -0.14847 ns (at least 0), u_partial_adder.pass_multiplier[8]$_DFF_P_/QN to u_requantizer.reduced_sum[15]$_DFF_P_/D; 343 of 12477 endpoints miss, by 16.19 ns in all
    fail hold/func/FF: -0.03678 ns (at least 0), u_axi_slave.write_address[12]$_DFFE_PP_/QN to u_axi_slave.request_address[12]$_DFFE_PP_/D; 48 of 12505 endpoints miss, by 0.6438 ns in all
    fail hold/shift/FF: -0.053733 ns (at least 0), s_axi_awaddr[10] to u_axi_slave.write_address[10]$_DFFE_PP_/D; 102 of 12488 endpoints miss, by 1.559 ns in all
    fail slew/func/TT: 84.836 ps (at most 60), u_offset_head.guide[64]$_DFF_P_/CLK; 38 of 5466 pins over
    fail port_skew/func/SS/clk: 0.058898 ns (at most 0.04545), u_output_buffer.tail_valid$_SDFF_PP0_/CLK at 0.7927, mean 0.7338; 2 of 682 port registers over
    fail slew/func/SS: 225 pins over; worst u_output_buffer.u_tail_gate.u_icg/SE 1.039 ns (at most 0.32), place14557/A 0.6685 ns (at most 0.32)
    ERROR power        0 of 1 items passed, 896 s
            error run: macro.report: there is no file build/signoff-eco/dcn_sampler/report.json

power, ir and levels stopped because the partition's sign-off (run
signoff-sampler-eco-6) emptied the folder that they read while this run
went on. They were run again once it had finished, ``signoff run
signoff/dcn_top_eco.toml --only power,ir,levels -j 4 --out
build/signoff-eco-top-rerun``, 20:36 to 20:54::

    PASS  power        4 of 4 items passed, 282 s
    PASS  ir           2 of 2 items passed, 760 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/dcn_sampler: nothing fails under the pending row dcn_top_eco:levels:dcn_sampler: remove the row
    figures: power_mw=299.34

and, with that row removed, ``--only levels --out
build/signoff-eco-top-levels``: ``PASS levels 1 of 1``. With the reruns the
top passes 27 checks; slack fails and clocks and electrical stay open.
The power figure is not in ``runs/signoff.csv``, since the reruns did not
record.

====================================  ======================  ======================
figure, updated kit                   signoff-top-eco-1       this run
                                      (round 1)               (round 2)
====================================  ======================  ======================
setup WNS, SS                         -198.6 ps, 412 endp.    -148.5 ps, 343 endp.
setup TNS, SS                         -17.0 ns                -16.2 ns
hold WNS, SS / TT / FF                -12.9 / met / -7.9 ps   -16.7 / -19.2 / -36.8 ps
hold WNS in shift, FF                 -18.4 ps                -53.7 ps
clock slew at TT                      268.9 ps, 62 pins       84.8 ps, 38 pins
port register skew, SS                60.4 ps                 58.9 ps
data slew misses, SS                  362                     225
static IR drop                        1.67%                   1.67% (rerun)
power                                 299.1 mW                299.3 mW (rerun)
DRC, LVS, equivalence, frozen         pass                    pass
====================================  ======================  ======================

Setup and clock slew improved; hold got worse, on cfg_clk registers of the
AXI slave and the ports into them, behind the cfg_clk far-sink buffers that
round 2 moved to mid-wire (run top-kit-eco-7). The partition's ECO met the
same fault with a repair round on the tuned round's extracted wire; the top
has not had that round.
