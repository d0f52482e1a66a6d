Kit-update ECO of the partition: round 3, clock tuning
======================================================

``make sampler-eco-kit`` at commit af765dd (round 3 added; rounds
1 and 2 as in run sampler-kit-eco-6), 8 threads. Round 3 reads round 2's
extracted wire and only tunes the clock: the 9 far-sink buffers that round 1
had moved beside the tree go to the middle of their wire, and registers that
miss setup with at least 20 ps to spare after them and 25 ps of hold take
their clock through a BUFx2 (RVT). About 20 minutes for the round, 5 for
the final files and views.

.. image:: sampler-kit-eco-7.png
   :width: 300

::

    eco: far clock buffer cts_far_buf_14 to the middle of its 143.8 um wire
    eco: u_interpolator.sample_s6[6]$_DFF_P_ misses 4.2 ps, left alone (6.0 ps after it, 105.1 ps hold)
    eco: eco_skew_buf_0 delays the clock of 2 registers on clknet_leaf_21_u_interpolator.clk_s5
    eco: 5 cells added, 0 removed, 0 resized, 0 threshold-voltage swaps, 6 with pins swapped, 9 moved; 21 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

=============================  =================  =================
extracted wire, updated kit    after round 2      after round 3
=============================  =================  =================
setup WNS / TNS, SS            -11.4 / -31.9 ps   -7.1 / -15.0 ps
setup endpoints missing        9                  5
hold WNS, SS / FF              +22.0 / +5.3 ps    +14.7 / -0.9 ps
cells                          53,649             53,654
views insertion SS / TT / FF   278.7 / 211.2 /    277.3 / 211.2 /
                               172.1 ps           172.1 ps
=============================  =================  =================

The delay buffers cleared the six interpolator products that had slack
after them. What is left: ``u_interpolator.sample_s6[6]`` and ``[4]``
(-5.5 and -1.5 ps), whose own outputs have only 6 and 3 ps to spare, so a
later clock does not help them, and a new miss of -7.1 ps into
``u_tap_decode.plane_weight_s1[16]`` with hold misses of -0.9 ps into
``u_tap_decode.tap_y_s0[1]`` and ``tap_t_s0[3]``. The last two come from
the spread itself: half of each long wire now hangs on the upper nets of the
ungated register tree, which moves the arrival of that tree's leaves, and
the round's own repair cannot see it, since the changed clock nets have no
extracted wire in its session. A fourth round that only repairs would see
them; it was not run. The first attempt of this round stopped with 4 nets
left without wire, because the tuning was made before the router's
incremental mode started; since commit af765dd it is made after.
