Kit-update ECO of the partition that a clean make builds
========================================================

``make build/dcn_sampler_eco/views/dcn_sampler.lef`` on the frozen partition
of run signoff-sampler-7, rounds 1 to 7 at commit 45ca3c4 (the rounds set for
the earlier database), round 8 at commit c7a5897, round 9 at 75c9daa and
round 10 at 75c9daa. Rounds 8 to 10 were added for this database. Two of
them first stopped on script faults, mended at c7a5897 (a dummy clock load
with no output net in the hastening walk) and 6bb699d (delay-buffer names
taken by an earlier round). A first round 9 broke when eco/eco.tcl was
edited under its session. After each mend the stamps of the rounds before
were rewritten, since the mended code runs only in the rounds that ask for
its step; a clean make runs them with the same result.

===========  ===============  ==============  ========================================
round        setup WNS / TNS  hold, SS / FF   step of the round
===========  ===============  ==============  ========================================
1            -52.4 / -257 ps  +14.0 / +2.3    banned cells swapped, far clock buffers
2            -52.4 / -243 ps  +17.7 / +5.1    repair
3            -51.1 / -166 ps  +1.8 / -10.2    clock tuning
4            -51.1 / -143 ps  +16.2 / +4.2    repair
5            -35.0 / -84 ps   +14.0 / +2.7    capture registers pulled to their driver
6            -35.0 / -81 ps   +14.0 / +5.1    repair
7            -35.0 / -81 ps   +14.0 / +5.1    slower capture clocks (none found)
8            -34.3 / -63 ps   +13.3 / n/a     faster clock flavours, capture skew
9            -32.6 / -62 ps   +14.5 / -0.6    launch registers on a clock buffer of their own
10           -32.6 / -58 ps   +14.5 / +1.9    capture skew, repair
===========  ===============  ==============  ========================================

Rounds 1 to 9 routed with 0 router violations. Round 10 left 6: three
end-of-line keep-outs on M2 between ``_02058_`` and ``net22133`` and three
M3 spacings between VDD and the leaf clock nets of ``clk_s5`` and
``clk_s6``. Its detailed route stopped with DRT-1231 on the scan enable of
``u_tap_decode.trilinear_weight_s2[56]`` after its second pass, with those 6
already there, and the route after it did not clear them. The round ran
again with a first mend that takes every net of the round off again
before that second route (104 nets): the same stop, the same 6 markers
through 14 passes, and the same timing. The router stores its markers in
the database and reads them back when it starts, and these 6 were in the
second route's count from its first pass on. The sign-off's routing check
and its DRC (on 36 of 160 windows) pass on this database, so the 6 are
taken to be markers of the stopped route that no longer stand in the wire.
Round 10 ran again at commit f51d6a2, where the stored markers are
dropped before the second route as well: the same stop, a count of 6
through its passes, and the same timing (setup -32.6 ps at SS, hold +1.9 ps
at FF). The router holds the stopped route's markers in its own memory, as
run top-rebuild-3 shows at the top. Its final stage and views were built
again from that round. The worst paths are the
interpolator's channel-0 rounding sum: a level-1 sum register
(``g_channel[0].level_1[*]``, clock gate ``u_gate_s5``) through 24 gates,
the XNOR2 stages in LVT since the update bans their SLVT flavour, into
``sample_s6[7]`` and ``sample_s6[5]`` (clock gate ``u_gate_s6``). The launch
registers are clocked about 43 ps after the capture registers at SS::

    round 7: level_1[24] CLK 332.2 ps, sample_s6[7] CLK 289.0 ps (next edge), slack -35.0 ps
    level_1[24]: 372.7 ps setup at D, 17.5 ps hold after it
    sample_s6[7]: 42.1 ps setup after it, 115.6 ps hold at D

Round 8 could not make the launch clocks faster by flavour: each of the
leaf and branch buffers ahead of ``level_1[24]`` also clocks level-1
registers whose inputs had 3 to 6 ps, and the swap would have failed them.
It gave the far port register ``u_channel_mac.part_valid`` a faster branch
(10 buffers to SLVT, its arrival 47 ps earlier). Round 9 gave 12 launch
registers of the failing paths a BUFx4f SLVT of their own, fed from ahead of
their leaf buffer (step ``split_launch_clocks``): in the session setup went
from -34.3 to -18.6 ps, but on the extracted result only to -32.6 ps, since
the worst path then starts at ``level_1[4]``, one of the launch registers
whose move would have raised the total negative slack (its leaf's other
sinks come earlier with one load less). The sum has more launch registers
than one round reaches.

Round 10 delayed the clocks of three level-1 registers by one buffer each,
and the worst slack stayed at -32.6 ps. The final stage reads setup
-32.6 ps (TNS -57.6 ps) at SS and hold +1.9 ps at FF. The sign-off of this
database (run signoff-sampler-eco-7, on round 10 before it ran again)
gives SIGNOFF
FAIL with 28 checks passing: slack fails on setup at SS (2 endpoints,
57.6 ps in all) and the record on the same figure::

    fail setup/func/SS: -0.032624 ns (at least 0), u_interpolator.g_channel[0].level_1[4]$_DFF_P_/QN to u_interpolator.sample_s6[7]$_DFF_P_/D; 2 of 6245 endpoints miss, by 0.05761 ns in all
    fail setup_slack_ns: -0.032624, recorded as 0.000826 (within 0.0182)
    SIGNOFF FAIL dcn_sampler_eco (not signed off): 28 passed; failed: slack, record

In round 7 ``sample_s6[7]`` had 115.6 ps of hold at its input and 42.1 ps
of setup after it, yet the capture skew of rounds 8 to 10 gave it no later
clock. Why the step passed it over was not read. The
partition's earlier ECO database (run signoff-sampler-eco-6, SIGNOFF PASS)
is not what a clean make builds.
