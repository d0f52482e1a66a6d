Sign-off of the top's ECO database after round 5
=================================================

``signoff run signoff/dcn_top_eco.toml -j 12 --record --out
build/signoff-eco/dcn_top`` at commit d53a50f on the final database of run
top-kit-eco-12, with the partition's views and GDS of run
sampler-kit-eco-10, updated kit, 15:26 to 16:08, alone on the machine.

::

    SIGNOFF FAIL dcn_top_eco (not signed off): 26 passed; failed: routing, slack, clocks; open: electrical; not applicable: antenna, rebuilt, faults, record
    fail pending/hold/func/FF: nothing fails under the pending row dcn_top_eco:slack:hold/func/FF: remove the row
    fail pending/hold/shift/TT: nothing fails under the pending row dcn_top_eco:slack:hold/shift/TT: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row dcn_top_eco:slack:hold/shift/FF: remove the row
    fail setup/func/SS: -0.11176 ns (at least 0), u_partial_adder.capture_data[170]$_DFF_P_/QN to u_partial_adder.low_carry[3]$_DFF_P_/D; 24 of 12477 endpoints miss, by 0.6799 ns in all
    fail pending/port_skew/func/SS/clk: nothing fails under the pending row dcn_top_eco:clocks:port_skew/func/SS/clk: remove the row
    fail slew/func/TT: 86.749 ps (at most 60), u_axi_slave.s_axi_rdata[19]$_SDFFCE_PP0P_/CLK; 59 of 5466 pins over
    fail port_skew/func/TT/clk: 0.048121 ns (at most 0.04545), u_output_buffer.out_valid$_SDFF_PP0_/CLK at 0.6016, mean 0.5535; 2 of 682 port registers over
    fail port_skew/func/FF/clk: 0.051521 ns (at most 0.04545), u_output_buffer.out_valid$_SDFF_PP0_/CLK at 0.5031, mean 0.4516; 2 of 682 port registers over
    fail pending/rules/Metal_Spacing/M3: nothing fails under the pending row dcn_top_eco:routing:rules/Metal_Spacing/M3: remove the row
    fail slew/func/SS: 37 pins over; worst eco_slew_7226708/A 0.5989 ns (at most 0.32), u_partial_adder.pass_multiplier[0]$_DFF_P_/D 0.5934 ns (at most 0.32)
    figures: power_mw=300.59 setup_slack_ns=-0.11176 hold_slack_ns=5.5e-05

Every failing item that is not a miss is a pending row with nothing left
under it: hold in the func mode at FF, hold in the shift mode at TT and FF,
port skew at SS and the M3 spacing of round 4 are met. Those five rows were
removed after the run. What misses is listed in ``signoff/pending``: setup
at SS, clock slew at TT, port skew at TT and FF, data slew. DRC (212 of
1,058 windows, as the command draws them), LVS, IR (1.67%), power
(300.59 mW), levels and the frozen check pass.

=================================  ======================  ======================
figure, updated kit                signoff-top-eco-4       this run
=================================  ======================  ======================
verdict                            FAIL, 26 pass           FAIL, 26 pass
setup WNS, SS                      -121.0 ps, 45 endp.     -111.8 ps, 24 endp.
setup negative slack, SS           -1.36 ns                -0.68 ns
setup WNS, TT / FF                 met / met               +80.1 / +125.4 ps
hold WNS, func SS / TT / FF        met / met / -1.1        +7.8 / +6.0 / +0.06 ps
hold WNS, shift SS / TT / FF       met / -13.9 / -20.9     +7.8 / +6.0 / +0.06 ps
clock slew at TT                   88.3 ps, 51 pins        86.7 ps, 59 pins
port skew, SS / TT / FF            58.2 / 60.2 / 58.8 ps   40.3 / 48.1 / 51.5 ps
data slew pins over, SS / TT / FF  43 / 29 / 26            37 / 26 / 23
routing (sign-off's check)         1 metal spacing on M3   pass
power                              300.50 mW               300.59 mW
IR drop                            1.67%                   1.67%
=================================  ======================  ======================

Causes, read in the run's per-endpoint table (func mode, SS): the partial
adder's XOR chain from ``capture_data[170]`` into ``low_carry[3]`` and
``low_sum`` (-111.8 and -56.2 ps); the register file's write data into
weight macros 3 and 2 (-81.6 and -34.1 ps) and ``pass[0]`` into
``pass_multiplier[40]`` (-44.4 ps), both behind slew buffers of round 5
that legalisation put beside their loads (run top-kit-eco-12); the
``guide_valid`` input into the offset head's position registers (-50.9 ps
on 5 endpoints, -69.3 ps on 22 before the repeater); ``scan_in[3]`` into
``core_reset_first`` (-37.4 ps); the partial adder's ``pass_multiplier[52]``
into the requantizer (-25.2 ps). The data slew's worst pins are the same
slew buffers' inputs. The clock slew and the port skew at TT and FF are
those of round 4, a few ps smaller: the far-sink buffer of the AXI
read-data registers, and ``out_valid`` and ``tail_valid`` on one leaf. Hold
at FF is met by 0.06 ps.

After the rows were rewritten, ``signoff run signoff/dcn_top_eco.toml -j 6
--only slack,clocks,routing --out build/signoff-eco-top-rerun`` (16:14 to
16:36, beside the own checks) read slack OPEN (38 of 39 items passing),
clocks OPEN (9 of 13) and routing PASS (6 of 6). The whole run was not
repeated, so this run's verdict stays FAIL.
