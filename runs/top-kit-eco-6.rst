Kit-update ECO of the top: two starts of round 2 that did not finish
=====================================================================

``make top-eco-kit`` with round 2 of the top (hold-buffer bypass, far-sink
clock buffers to mid-wire, one-buffer capture delays), from a checkout of
its own, 8 threads, on round 1 of run top-kit-eco-5 and its extracted wire.
Neither start left a database.

First start, commit e1bb97d
---------------------------

The round moved 14 inputs past hold buffers, the core reset's branch into
the partitions among them, and moved 6 far-sink clock buffers to the middle
of their wire (74 to 190 um). It then stopped in ``delay_capture_clocks``::

    eco: _43935_/A from net24934 to net24933, past hold buffers: -150.1 to 7.0 ps setup, 68.5 ps hold
    eco: 14 inputs moved past hold buffers
    eco: far clock buffer cts_far_buf_26 to the middle of its 189.8 um wire
    Error: eco.tcl, 138 invalid command name "NULL"

Cause: a failing endpoint was a weight macro's address pin
(``u_weight_store.u_weight_3.u_macro/addr_in[4]``), whose master counts as
sequential but whose clock pin is not named ``CLK``; the procedure asked
the missing pin for its net. Fix (commit 08390aa): only endpoints with a
register clock pin are delayed. The same commit adds the repeaters halfway
along long wires of failing paths.

Second start, commit 08390aa (16:42 to 17:12)
---------------------------------------------

::

    eco: 14 inputs moved past hold buffers
    eco: 217 repeaters on long wires
    eco: 655 cells added, 11 removed, 5 resized, 17 threshold-voltage swaps, 837 with pins swapped, 15 moved; 1319 nets to route again
    eco: every wire taken off, 50347 nets to route again
        Completing 30% with 5499 violations.
        elapsed time = 00:10:23, memory = 20658.59 (MB).

The kernel ended the session in its first detailed-route pass (``Out of
memory: Killed process 3508 (openroad.bin) ... anon-rss:21905852kB``): two
trial rounds of the partition ran beside it at 3 threads each, and each
took 15.9 GB in its own detailed route, which was not foreseen. The
partition's detailed route of a 13-net change takes as much memory as a
full one. The round was started again alone (run top-kit-eco-7); the
partition's trial continued as one 8-thread run with a raised OOM score.

Session trials behind the round's design
----------------------------------------

On round 1's database and extraction, in sessions of their own:

* Hold-buffer bypass: ``u_sampler_0/rst`` from -198.6 to +8.8 ps setup
  with 283 ps of hold left (session estimate, the changed nets without
  wire).
* Capture clocks delayed by chains of up to six buffers: hold allowed 0
  or 1 buffer on 72 of 72 clock nets with failing registers, and the timer
  stopped with signal 11 after the chains were taken off and put back;
  the chains were dropped.
* Repeaters: 253 wires of failing paths took 40 ps or more from their
  driver, up to 221 ps (placement buffers sized for the placement estimate;
  the weight store's read paths hold 215 to 276 ps of wire each).
