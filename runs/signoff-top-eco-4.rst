Sign-off of the top's ECO database after round 4
=================================================

``signoff run signoff/dcn_top_eco.toml -j 5 --record --out
build/signoff-eco/dcn_top`` at commit 8e71c04 on the final database of run
top-kit-eco-10, with the partition's views and GDS of run
sampler-kit-eco-10, updated kit, 09:06 to 11:04, beside the top's round 5
(8 threads). A first start without ``--record`` was stopped after 20
minutes and is not counted.

::

    SIGNOFF FAIL dcn_top_eco (not signed off): 26 passed; failed: routing, slack; open: clocks, electrical; not applicable: antenna, rebuilt, faults, record
    fail pending/hold/func/SS: nothing fails under the pending row dcn_top_eco:slack:hold/func/SS: remove the row
    fail pending/hold/func/TT: nothing fails under the pending row dcn_top_eco:slack:hold/func/TT: remove the row
    fail pending/hold/shift/SS: nothing fails under the pending row dcn_top_eco:slack:hold/shift/SS: remove the row
    fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: feat_beat[106] and inst:u_weight_store.u_weight_0.u_macro at 32.121 21.352 um
    fail setup/func/SS: -0.12097 ns (at least 0), u_partial_adder.capture_data[170]$_DFF_P_/QN to u_partial_adder.low_carry[3]$_DFF_P_/D; 45 of 12477 endpoints miss, by 1.357 ns in all
    fail hold/func/FF: -0.001089 ns (at least 0), u_guide_intake.read_pointer$_SDFF_PP0_/QN to u_offset_head.guide[96]$_DFF_P_/D; 2 of 12505 endpoints miss, by 0.00172 ns in all
    fail hold/shift/FF: -0.020915 ns (at least 0), s_axi_awvalid to u_axi_slave.write_address[10]$_DFFE_PP_/D; 55 of 12488 endpoints miss, by 0.5532 ns in all
    fail slew/func/TT: 88.326 ps (at most 60), u_axi_slave.s_axi_rdata[19]$_SDFFCE_PP0P_/CLK; 51 of 5466 pins over
    fail port_skew/func/SS/clk: 0.058195 ns (at most 0.04545), u_output_buffer.out_valid$_SDFF_PP0_/CLK at 0.7939, mean 0.7357; 2 of 682 port registers over
    fail slew/func/SS: 43 pins over; worst _66293_/A 0.5821 ns (at most 0.32), _66294_/A1 0.582 ns (at most 0.32)
    figures: power_mw=300.5 setup_slack_ns=-0.12097 hold_slack_ns=-0.020915

The slack check fails, not only stays open, because three of its pending
rows had nothing left under them: hold in the func mode at SS and TT and
in the shift mode at SS are met. Those rows were removed after the run, and
the routing check's metal spacing, which had no row, was listed. DRC (212 of 1,058 windows, as the command draws them), LVS, IR (1.67%), power (300.50 mW), levels and the frozen check pass.

=================================  ======================  ======================
figure, updated kit                signoff-top-eco-3       this run
=================================  ======================  ======================
verdict                            OPEN, 27 pass           FAIL, 26 pass
setup WNS, SS                      -140.4 ps, 147 endp.    -121.0 ps, 45 endp.
setup negative slack, SS           -3.39 ns                -1.36 ns
hold WNS, func SS / TT / FF        -12.0 / -14.0 / -13.7   met / met / -1.1
hold WNS, shift SS / TT / FF       -9.5 / -8.6 / -27.3     met / -13.9 / -20.9
clock slew at TT                   88.8 ps, 46 pins        88.3 ps, 51 pins
port skew at SS                    56.8 ps, 2 registers    58.2 ps, 2 registers
data slew pins over, SS / TT / FF  105 / 49 / 38           43 / 29 / 26
routing (sign-off's check)         pass                    1 metal spacing on M3
power                              300.51 mW               300.50 mW
IR drop                            1.67%                   1.67%
=================================  ======================  ======================

Causes, read in the run's reports (timing at SS, func mode, from the
per-endpoint table): the worst setup paths are the partial adder's XOR
chain from ``capture_data[170]`` into ``low_carry[3]`` and ``low_sum``
(-121.0 and -66.3 ps), then the ``guide_valid`` input into the offset
head's position registers and the guide intake (22 endpoints, -69.3 ps)
and ``scan_in[3]`` into the AXI slave's ``core_reset_first`` scan input
(-40.8 ps), whose hold took the buffers that make it late. The write data
into weight macro 3 have +325 ps, and the weight store's read data -0.6
ps. The hold misses are one guide-intake path at FF (-1.1 ps) and AXI
inputs into their cfg_clk capture registers in the shift mode, which the
ECO's sessions do not load. The clock slew and port skew misses are those
of round 3: the far-sink buffer of the AXI read-data registers, and
``out_valid`` and ``tail_valid`` on one late leaf. The spacing is between
``feat_beat[106]`` and weight macro 0, the one violation that round 4's
router left.

After the rows were rewritten (commit 9806e42), ``signoff run
signoff/dcn_top_eco.toml -j 4 --only slack,routing --out
build/signoff-eco-top-rerun`` (11:06 to 11:42) read both checks OPEN:
slack with 35 of 39 items passing, routing with 5 of 6. The whole run was
not repeated, so this run's verdict stays FAIL.
