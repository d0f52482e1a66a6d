Kit-update ECO of the top: round 5 with clock buffers moved toward their sinks (failed)
=========================================================================================

``make ECO_ROUNDS_dcn_top=5 build/dcn_top_eco/round_5/dcn_top.odb`` at
commit 8e71c04, from a checkout of its own, 8 threads, with ``-o`` on round
4's database and extraction (run top-kit-eco-10) and on the partition's
views of run sampler-kit-eco-10: round 5 on round 4's extracted wire.
08:35 to 10:53, beside the sign-off of round 4. No final stage and no
sign-off were run: the round's own extraction read worse timing than round
4, and round 4 stays the top's ECO database. No layout picture is kept.

::

    eco: before: -121.0 ps setup, -1.1 ps hold, 0 banned cells, 43 slew and 0 capacitance violations
    eco: 11 clock buffers moved toward their sinks or resized
    eco: 1 hold buffers gathered at their loads
    [INFO RSZ-0051] Resized 19 instances: 3 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0032] Inserted 32 hold buffers.
    eco: 34 cells added, 0 removed, 2 resized, 13 threshold-voltage swaps, 39 with pins swapped, 12 moved; 94 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

=================================  ======================  ======================
figure, updated kit (extracted)    after round 4           after round 5 (this)
=================================  ======================  ======================
setup WNS / TNS, SS                -121.0 / -1,263 ps      -151.0 / -2,370 ps
hold WNS / TNS, SS                 +7.3 / 0 ps             -32.4 / -1,860 ps
hold WNS / TNS, FF                 -1.1 / -1.7 ps          -25.0 / -2,369 ps
router violations                  1, after 18 passes      0, after 7 passes
=================================  ======================  ======================

Round 4's figures are its final database's; round 5's are its own
extraction after routing (``metrics.txt`` of the round).

What the round did: the new step ``relieve_clock_slew`` moved 8 clock
buffers whose sinks saw more than 70 ps at the slow corner toward those
sinks (``delaybuf_1_clk`` 99 um toward the leaf buffers of ``out_valid``
and ``tail_valid``, ``cts_far_buf_0`` 62 um toward the AXI read-data
registers, ``delaybuf_127_clk`` and 5 more), each with at most 120 clock
pins below it and no partition, and gave 3 of round 2's BUFx2 clock delay
buffers BUFx6f. Then one hold buffer was gathered at its loads, and repair
and the full reroute followed.

Result and cause: setup fell by 30.0 ps on the same path (the partial
adder's ``capture_data[170]`` into ``low_carry[3]``), and hold now misses
by 32.4 ps at SS on 1.9 ns in all, from ``u_sampler_1`` into the partial
adder's ``capture_data`` registers. ``capture_data[170]`` takes its clock
through the capture clock gate below ``delaybuf_127_clk``, one of the moved
buffers (round 4's final report). A later clock there fits both misses;
the arrivals themselves were not read. The round's session read the nets
of the moved clock buffers without wire, so its repair did not see the new
arrivals. This is the failure of run top-kit-eco-8 again: a clock change
and the repair of its effect cannot share a round.
The step is kept and set to no round; a clock change needs a round of its
own, followed by a repair round on its extracted wire.
