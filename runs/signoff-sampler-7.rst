Sign-off of the frozen partition from a clean make
==================================================

``make signoff-sampler`` (``-j 3``) at commit 78a5d63, on the partition that
``make`` built from synthesis on an empty build folder (stages synth to
final, route on 8 threads with 0 router violations, the threshold-voltage
ECO with 5 setup and 5 hold swaps). 02:30 to 03:58, beside the partition's
kit-update ECO rounds and the top's tree and global-route stages.

.. image:: signoff-sampler-7.png
   :width: 200

::

    PASS lock; N/A rebuilt, frozen, antenna, levels, faults; PASS placement, size, design,
    structure, grid, lvs, equiv, crossings, routing, macros, electrical, parasitics, corners,
    power, rtl, exceptions, constrained, sdc, bench, coverage, ir, drc, gatesim, mutants, goals
    OPEN  slack; FAIL clocks, record
    fail setup/func/SS: -0.049323 ns, u_channel_mac.g_sum[3].level_1[37]$_DFF_P_/QN to u_channel_mac.g_accumulate[3].tap_sum_signed[17]$_DFF_P_/D; 25 of 6245 endpoints miss, by 0.3056 ns in all
    fail hold/func/FF: -0.000901 ns, u_window_banks.g_bank[7].entry_data[14]$_DFF_P_/QN to u_window_banks.bank_enable[7]$_SDFF_PP0_/SI; 3 of 6245 endpoints miss
    fail port_skew/func/SS/clk: 0.1102 ns (at most 0.04545), u_channel_mac.part_valid$_SDFF_PP0_/CLK at 0.4188, mean 0.3086
    fail pending/slew/func/TT: nothing fails under the pending row dcn_sampler:clocks:slew/func/TT: remove the row
    fail setup_slack_ns: -0.049323, recorded as -0.005845 (within 0.0182)
    SIGNOFF FAIL dcn_sampler (not signed off): 26 passed; failed: clocks, record; open: slack

==================  =========================  =========================
figure              signoff-sampler-6          signoff-sampler-7
==================  =========================  =========================
setup at SS         -9.8 ps, 11 endpoints      -49.3 ps, 25 endpoints
hold at FF          -1.8 ps, 3 endpoints       -0.9 ps, 3 endpoints
clock slew at TT    60.43 ps, 1 pin            53.7 ps, met
port skew at SS     97.0 ps                    110.2 ps
IR drop             0.23%                      0.22%
power               not compared               58.26 mW
placed cells        53,361                     53,317
==================  =========================  =========================

The clean make does not rebuild the database of signoff-sampler-6 (route
stage of commit 036b771, run sampler-route-7, and the threshold-voltage ECO
of run sampler-eco-vt-2): its route reads -49.3 ps at SS against -20.0 ps,
and its worst path is now the channel MAC's level-1 sum into the
accumulator's ``tap_sum_signed[17]``, through an XOR chain in LVT. Four
commits since 036b771 change stages that the partition runs (96afad0,
ad4565d in the tree stage's far-sink mend, 3fba048 in the ECO's common
procedures, 3cefafc in the stitch), and the earlier database was not built
again with them. Which of them moves the result, or whether a stage does
not repeat, was not read. The
clock slew rows have nothing left under them and are removed. The record
check fails because setup moved; the run was not made with ``--record``.
The partition's RTL is the same as before.
