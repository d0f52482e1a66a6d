Kit-update ECO of the partition: rounds 5 to 7 (register pull, clock-buffer flavour)
=====================================================================================

``make sampler-eco-kit`` at commit 4ca816c, 8 threads, in a copy of the
build folder (rounds 1 to 4 of run sampler-kit-eco-8 unchanged), then
copied into the build folder: rounds 5, 6 and 7 on round 4 and its
extracted wire, final files, GDS and views. 18:26 to about 19:30.

.. image:: sampler-kit-eco-10.png
   :width: 250

Cause of the last misses
------------------------

After round 4 (run signoff-sampler-eco-4): -5.4 ps at SS on 4 endpoints.
A session probe on that database read the paths out of the failing
registers: ``sample_s6[6]`` -5.4 ps in and +5.9 ps out, ``sample_s6[4]``
-1.5 ps in and +2.9 ps out, so the slack over the two stages sums to +0.5
and +1.4 ps and no clock move closes them with margin. Their input wire runs
37 um from an XNOR2x2 of the rounding logic (LVT, no legal SLVT after the
update) to the register beside the channel MAC.

Round 5: capture registers pulled toward their input's driver
-------------------------------------------------------------

::

    eco: u_interpolator.sample_s6[6]$_DFF_P_ (SDFHx2_ASAP7_75t_SL, now SDFHx4_ASAP7_75t_SL) pulled 0.50 of the way toward _55536_/Y: missed 5.4 ps with 5.9 ps of input wire, 5.9 ps after it
    eco: u_interpolator.sample_s6[4]$_DFF_P_ (SDFHx4_ASAP7_75t_L, now SDFHx4_ASAP7_75t_SL) pulled 0.50 of the way toward _55544_/Y: missed 1.5 ps with 9.0 ps of input wire, 2.9 ps after it
    eco: u_channel_mac.g_accumulate[1].tap_sum_signed[17]$_DFF_P_ misses 0.7 ps with 3.9 ps of input wire and 202.4 ps after it, not pulled
    eco: 2 cells added, 0 removed, 0 resized, 0 threshold-voltage swaps, 2 with pins swapped, 2 moved; 13 nets to route again

Half of the wire moved to the register's output, which the stronger SLVT
register drives. Extracted: -1.0 ps on one endpoint, ``tap_sum_signed[17]``
of the second accumulate lane (202 ps after it, 16.8 ps of hold at FF);
the three ``sample_s6`` registers meet.

Round 6: repair on round 5's wire. It found nothing to change (0 cells);
-1.0 ps stays.

Round 7: a slower flavour for the clock buffer of the register left
---------------------------------------------------------------------

::

    eco: clock buffer cts_far_buf_6 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, later clock for 1 registers on cts_far_net_6
    eco: 0 cells added, 0 removed, 0 resized, 1 threshold-voltage swaps, 0 with pins swapped, 0 moved; 0 nets to route again

The buffer drives that register alone; the swap keeps its layout, so no
wire changed. A session on round 5 read +9.0 ps of setup and 11.6 ps of
hold there with it.

======================  =====================  =====================  =====================  =====================
figure (extracted)      round 4                round 5                round 6                round 7
======================  =====================  =====================  =====================  =====================
setup WNS / TNS, SS     -5.4 / -7.8 ps         -1.0 / -1.0 ps         -1.0 / -1.0 ps         +0.8 / 0 ps
hold WNS, SS / FF       met / +4.9 ps          +16.6 / +5.0 ps        +16.6 / +5.0 ps        +16.6 / +5.0 ps
cells, SLVT share       53,670, 6.5%           53,672, 6.5%           53,672, 6.5%           53,672, 6.5%
router violations       0                      0                      0                      0
======================  =====================  =====================  =====================  =====================

Trials before this run
----------------------

* Two scratch runs of round 5 at 3 threads each (pull fractions 0.5 and
  0.8), beside the top's round 2: each took 15.9 GB in its detailed route,
  and the kernel ended the top's session for memory (run top-kit-eco-6).
  The 0.8 run was stopped; the 0.5 run was stopped for an 8-thread run.
* Rounds 5 and 6 at commit bf525cf, 8 threads, in the build folder: the
  same -1.0 ps. Commit 4ca816c then added the full arrival update after each
  tuning step (the timer's worst slack read -816.9 ps against +0.83 ps in
  its path reports after one buffer swap in a session) and round 7; rounds
  5 to 7 were run again at that commit, with the same round-5 figures.

The stamps of the extraction and rounds 1 to 4 in the build folder were
rewritten, not rerun, for commits bf525cf and 4ca816c: their changes act
only with settings that rounds 1 to 4 do not set. Those of rounds 1 to 7
were rewritten again for the commit that merges two slack procedures of
``eco/eco_tune.tcl`` into one, with the same results. A clean build reruns
them.
