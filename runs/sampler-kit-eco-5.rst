Kit-update ECO of the partition on its frozen database, round 1 with every far-sink clock buffer moved
=======================================================================================================

``make sampler-eco-kit`` (round 1 of commit 3a4be1f's scripts, before the
mend was limited to ungated trees) on the frozen partition database of run
signoff-sampler-6 (sampler-route-7 and its threshold-voltage ECO), 8
threads. Round 1 moved all 17 far-sink clock buffers that the tree stage had
added beside the tree, each with its input one level up, then repaired and
routed again. Stopped after round 1, at its final stage.

::

    eco: before: -18.7 ps setup, -8.6 ps hold, 0 banned cells, 1 slew and 0 capacitance violations
    eco: 17 far clock buffers moved beside the tree
    eco: 263 cells added, 0 removed, 23 resized, 229 threshold-voltage swaps, 225 with pins swapped, 48 moved; 593 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

===============================  =====================  =====================
extracted wire, updated kit      frozen                 after round 1
===============================  =====================  =====================
setup WNS / TNS, SS              -18.7 / -241.3 ps      -25.1 / -120.2 ps
hold WNS, SS / FF                +24.3 / -8.6 ps        +10.4 / -3.5 ps
banned cells                     0                      0
slew violations                  1                      0
router violations                                       0
cells                            53,361                 53,624
SLVT share                       6.4%                   6.5%
===============================  =====================  =====================

The worst setup path after the round is the channel MAC's level-1 sum into
``u_channel_mac.g_accumulate[1].tap_sum_signed[17]``, whose capture register
hangs on far-sink buffer ``cts_far_buf_6`` behind the ``clk_s8`` clock gate:
moved up a level, the buffer clocks it earlier, and the path that had the
buffer's late arrival as margin misses by 25.1 ps. The hold miss at FF
(-3.5 ps) is ``u_window_banks.held[3]`` into a bank entry register: the leaf
that clocks ``held[3]`` lost the far buffers' long input wires and now
arrives earlier. The round's own repair could not see either, since the
moved buffers' nets have no extracted wire in its session.

Change after this run: only far buffers in a tree that no clock gate drives
are moved (11 of 17), and the partition takes a second round, which repairs
on round 1's extracted wire.
