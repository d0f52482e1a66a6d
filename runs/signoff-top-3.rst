Whole sign-off of the top on the 2:1 outline (top-route-5)
==========================================================

``signoff run signoff/dcn_top.toml -j 4`` at commit 3a4be1f on the top of
run top-route-5 (the frozen database of the kit-update ECO), both modes, SS,
TT and FF, about 95 minutes while other runs shared the machine.

::

    SIGNOFF FAIL dcn_top (not signed off): 23 passed; failed: rtl, routing, electrical, levels, record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults
    fail pending/registers: nothing fails under the pending row dcn_top:rtl:registers: remove the row
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row dcn_top:routing:rules/Metal_Spacing/M4: remove the row
    fail setup/func/SS: -0.19636 ns (at least 0), u_registers.memory_write_data[34]$_SDFFE_PP0P_/QN to u_weight_store.u_weight_3.u_macro/wd_in[34]; 1052 of 12477 endpoints miss, by 42.17 ns in all
    fail hold/func/SS: -0.050049 ns (at least 0), feat_data[88] to u_feat_intake.entry_0[88]$_DFF_P_/D; 44 of 12505 endpoints miss, by 1.086 ns in all
    fail capacitance/func/SS: 2 pins over; worst _42133_/Y 33.27 fF (at most 23.04), _42131_/Y 30.85 fF (at most 23.04)
    fail levels dcn_sampler: build/signoff/dcn_sampler/report.json says FAIL

===============================  =====================  =====================
figure                           signoff-top-2 (old)    signoff-top-3
===============================  =====================  =====================
setup WNS, SS                    -208.2 ps              -196.4 ps
setup endpoints missing, SS      1,099                  1,052 (-42.2 ns)
hold WNS, SS / FF                -50.5 / -56.2 ps       -50.0 / -35.3 ps
data slew, SS                    458 pins               513 pins
clock slew, TT                   116.4 ps, 105 pins     100.2 ps, 48 pins
port skew, SS                    154.4 ps, 53 regs      54.2 ps, 2 regs
static IR drop                   3.01%                  passes (2.0% bound)
M4 spacing marker                1                      0
rtl registers differing          464                    0
power, workload, TT                                     296.8 mW
===============================  =====================  =====================

The packed registers of commit d34d8fd clear the rtl check on the layout,
and the offset head's macro spacing clears the M4 marker, so both rows are
removed. What fails is what the frozen flow leaves on routed wire: the
placement buffers of the register file's write data and of other long nets
were sized for the placement estimate and now drive 27 to 63 fF at up to
840 ps of slew, which is the setup miss into the weight macros, the slew
misses and the two capacitance misses. The frozen top has no repair on
routed wire, since the global-route repair stopped with GRT-0228 (run
top-route-4). The levels check fails because the partition's own sign-off
(run signoff-sampler-6) fails, and the record check because the exception
count and hold slack moved since the last recorded run; the record is not
renewed, since a whole run with ``--record`` was not made on this layout.
