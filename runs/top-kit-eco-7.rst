Kit-update ECO of the top: round 2 (hold-buffer bypass, clock tuning, repeaters)
================================================================================

``make top-eco-kit`` at commit 08390aa, from a checkout of its own, 8
threads, alone on the machine's memory (the start before it was ended by
the kernel, run top-kit-eco-6): round 2 on round 1 of run top-kit-eco-5 and
its extracted wire, with the partition's views of run sampler-kit-eco-8.
17:13 to 18:58 for the round, then fill, extraction, the final files and
the GDS (19:08).

.. image:: top-kit-eco-7.png
   :width: 400

::

    eco: before: -198.6 ps setup, -19.2 ps hold, 0 banned cells, 373 slew and 0 capacitance violations
    eco: _43935_/A from net24934 to net24933, past hold buffers: -150.1 to 7.0 ps setup, 68.5 ps hold
    eco: 14 inputs moved past hold buffers
    eco: far clock buffer cts_far_buf_2 to the middle of its 174.1 um wire
    eco: 217 repeaters on long wires
    eco: 11 buffers that drove nothing removed
    eco: 655 cells added, 11 removed, 5 resized, 17 threshold-voltage swaps, 837 with pins swapped, 15 moved; 1319 nets to route again
    eco: every wire taken off, 50347 nets to route again
    [INFO DRT-0199]   Number of violations = 22481.
    [INFO DRT-0199]   Number of violations = 0.

=================================  ======================  ======================
figure, updated kit (extracted)    after round 1           after round 2
=================================  ======================  ======================
setup WNS / TNS, SS                -198.6 / -16,831 ps     -148.5 / -17,344 ps
setup WNS, FF                      +103.4 ps               +100.7 ps
hold WNS / TNS, SS                 -19.2 / -23.0 ps        -16.7 / -24.1 ps
hold WNS / TNS, FF                 -7.9 / -22.9 ps         -36.8 / -694.1 ps
slew / capacitance violations      373 / 0                 231 / 0
cells (top level), SLVT share      50,006, 2.6%            50,650, 3.0%
router violations                  0, after 6 passes       0, after 8 passes
=================================  ======================  ======================

Figures of the final database (after fill and extraction); the round's own
figures after extraction are the same for WNS (TNS -16,147 ps at SS).

What the round did: 14 inputs moved past hold buffers that another branch
of their net needed (the core reset into the partitions among them: the
branch now leaves the reset tree ahead of the hold buffers), 11 buffers
that then drove nothing removed, 6 far-sink clock buffers moved to the
middle of their wire (74 to 190 um), 64 one-buffer delays ahead of
registers that missed setup with slack after them and hold to spare, 217
BUFx6f repeaters halfway along wires of failing paths that took 40 ps or
more, then the round's slew, setup and hold repair. Every net was routed
again.

Result and cause:

* Setup improved by 50 ps at the worst endpoint, but the total barely
  moved: the misses of the weight store's read data and of the partial
  adder's XOR chains remain. The core reset no longer leads.
* Hold at FF worsened from -7.9 to -36.8 ps, on the cfg_clk registers of
  the AXI slave (``write_address[12]`` into ``request_address[12]`` the
  worst). The far-sink buffers moved to mid-wire on the cfg_clk tree and
  the delay buffers changed clock nets whose wire the round's session did
  not have, so its hold repair read those clocks early. The partition met
  the same fault with a repair round on the tuned round's extracted wire
  (its round 4); the top has no such round yet. That round is the next
  step; it did not fit in this session.
* The two-buffer clock-delay chains and a capture pull were not used at the
  top: hold allowed at most one buffer on 72 of 72 clock nets (session
  trial in run top-kit-eco-6).

The partition's stamps of its extraction and rounds 1 to 4 in the build
folder were rewritten, not rerun, for commits e1bb97d and 08390aa: their
change to the round script acts only with settings that the partition's
rounds 1 to 4 do not set (``ECO_HOLD_BYPASS``, ``ECO_WIRE_REPEAT``), and the
fix to ``delay_capture_clocks`` only skips endpoints without a register
clock pin, which the partition's round 3 did not meet. A clean build reruns
them.
