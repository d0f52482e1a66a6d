Kit-update ECO of the partition: round 4, repair on the tuned clock
===================================================================

``make sampler-eco-kit`` at commit 5c4d5ba (``ECO_ROUNDS_dcn_sampler`` 4) on
the database of run sampler-kit-eco-7: round 4 repairs on round 3's
extracted wire, then the final files, GDS and views. About 20 minutes.

.. image:: sampler-kit-eco-8.png
   :width: 300

::

    eco: before: -7.1 ps setup, -0.9 ps hold, 0 banned cells, 0 slew and 0 capacitance violations
    eco: 16 cells added, 0 removed, 0 resized, 1 threshold-voltage swaps, 16 with pins swapped, 0 moved; 32 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

===============================  =================  =================  =================
extracted wire, updated kit      frozen             after round 3      after round 4
===============================  =================  =================  =================
setup WNS / TNS, SS              -18.7 / -241.3 ps  -7.1 / -15.0 ps    -5.4 / -7.8 ps
setup endpoints missing          (many)             5                  4
hold WNS, SS / FF                +24.3 / -8.6 ps    +14.7 / -0.9 ps    +16.6 / +4.9 ps
cells                            53,361             53,654             53,670
views insertion SS / TT / FF     273.2 / 207.2 /    277.3 / 211.2 /    277.5 / 210.4 /
                                 168.9 ps           172.1 ps           171.5 ps
===============================  =================  =================  =================

Over the four rounds the ECO added 309 cells (hold and slew buffers, 5 clock
delay buffers), resized 25, swapped 178 to another threshold voltage in
place and moved 11 clock buffers, and routed 692 nets again, each round with
0 router violations; no banned cell was found or left.

Open: setup at SS misses on 4 endpoints, worst
``u_interpolator.sample_s6[6]`` by 5.4 ps, then ``sample_s6[4]`` (-1.5 ps),
``u_channel_mac.g_accumulate[1].tap_sum_signed[17]`` (-0.7 ps) and
``sample_s6[7]`` (-0.2 ps). The ``sample_s6`` registers have 3 to 6 ps to
spare after them, and their input paths run through LVT cells whose SLVT
flavour the update bans, so neither a later clock nor a flavour swap closes
them; the accumulator register keeps too little hold for a later clock. The
sign-off of this database is run signoff-sampler-eco-4.
