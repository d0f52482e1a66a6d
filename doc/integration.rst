Quassia-DCN integration notes
=============================

Quassia-DCN is a hard macro for the NPU. It abuts the upstream engine on its
west edge, faces the reconstruction engine across a channel on its east edge,
takes AXI4-Lite from the north and its core clock from the south. Inside it
are the top level ``dcn_top`` and four placements of one hardened sampler
partition, ``dcn_sampler``. The ports, registers and stream order are given in
the interface specification (Quassia-DCN interface) and the function in the
specification (Quassia-DCN specification). These notes give what the chip
team needs to place, clock, reset, program, test and power the block.

The block is not signed off yet. Every figure below names the run that made
it (``runs/runs.csv`` and the run records in ``runs/``), and a figure that
misses its target says so.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/dcn_top/``
and ``build/handoff/dcn_sampler/``. The chip needs only the top's. The
partition's views are those that the top was built and timed with, and they
serve flat timing across the hierarchy.

==================  ==============================  ========================================================
view                file in build/handoff/dcn_top   made by
==================  ==============================  ========================================================
layout              dcn_top.gds                     the final stage, streamed from the final DEF by KLayout
abstract            dcn_top.lef                     ``write_abstract_lef`` on the final database
timing models       dcn_top_SS.lib, _TT, _FF        ``write_timing_model``, one session a corner
netlist             dcn_top.v                       the final stage, without taps and fill
parasitics          dcn_top_SS.spef, _TT, _FF       extraction of the final layout
constraints         dcn_top.func.sdc, .shift.sdc    the committed SDC of each mode
clock insertion     dcn_top_SS.insertion, _TT, _FF  mean clock arrival at the registers, each clock
checksums           manifest.txt                    written last, with the databases the views came from
==================  ==============================  ========================================================

The partition's folder holds the same set under the name ``dcn_sampler``.

``HANDOFF_FROM`` chooses the databases. With ``eco``, the default, the views
come from the kit-update ECO (``build/dcn_top_eco/final`` and
``build/dcn_sampler_eco/final``) on the updated kit. With ``frozen`` they come
from the flow's own final databases on the installed kit. The views should be
taken from whichever set signed off last, and the updated set is the one to
integrate once it signs off.

Each timing model is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast model takes the slow
corner's clock-to-output. The constraints are read without their
``set_driving_cell`` lines, because ``write_timing_model`` would count a
port's driving cell into every arc from that port (about 25 ps on the clock
port), while the chip drives the ports with its own cells. The top's model of
each corner is written with the partition's model of the same corner in all
four placements. The macros' Liberty is typical only, so every model's
figures for paths through a memory are estimates.

ASAP7 has one set of extraction rules, so the three SPEF files of a level are
the same extraction under each corner's name. The SDC files call
``at_mean_arrival`` from the sign-off command's helper
(``/opt/signoff/sdc.tcl``), which sets each port budget against the mean
clock arrival at the registers. A tool without that helper must take the
reference pins from the sign-off run's ``timing/MODE/CORNER/effective.sdc``.

Clocks
------

==========  ========  ======================================================
port        period    source
==========  ========  ======================================================
clk         909 ps    core clock, 1.1 GHz
cfg_clk     1818 ps   clk divided by two outside the block, rising with every other clk rising edge
both        10 ns     scan shift clock, on both ports in shift mode
==========  ========  ======================================================

The two functional clocks are synchronous, and the block's constraints treat
them as related clocks whose rising edges are aligned at its ports. The
chip's clock network must deliver them aligned, because any offset there is
taken from the margin of the crossing between them. Both clocks must run
whenever a reset is asserted or released. The setup uncertainty is 25 ps and
the hold uncertainty 8 ps.

The ``clk`` tree starts at the pin at the south edge's midpoint and takes the
four partition clock pins as sinks with the partition's own insertion. The
``cfg_clk`` tree is built to the insertion of the top's ``clk`` registers.
The port budgets count from the mean clock arrival at the registers, so the
chip sees the block's insertion as the offset between its clock pin and the
ports' timing. Figures of the current databases, from the views that
``make handoff`` writes (mean clock arrival at the registers, each corner in
a session of its own):

=========================================  ========  ========  ========  =========================================
figure                                     SS        TT        FF        run
=========================================  ========  ========  ========  =========================================
top, mean ``clk`` insertion (frozen)       686.5 ps  523.0 ps  430.7 ps  hand-off views of top-route-5
top, mean ``cfg_clk`` insertion (frozen)   758.6 ps  573.1 ps  468.5 ps  hand-off views of top-route-5
top, mean ``clk`` insertion (ECO)          699.3 ps  532.8 ps  438.8 ps  hand-off views of top-kit-eco-12
top, mean ``cfg_clk`` insertion (ECO)      778.1 ps  590.6 ps  485.2 ps  hand-off views of top-kit-eco-12
partition, mean insertion (frozen)         273.2 ps  207.2 ps  168.9 ps  views of sampler-route-7
partition, mean insertion (ECO)            277.8 ps  210.6 ps  171.7 ps  views of sampler-kit-eco-10
top, port register skew (limit 45.5 ps)    54.2 ps   55.6 ps   54.6 ps   signoff-top-3, open
top, port register skew (ECO)              40.3 ps   48.1 ps   51.5 ps   signoff-top-eco-5, open
partition, port register skew (frozen)     97.0 ps   84.0 ps   75.7 ps   signoff-sampler-6, open
=========================================  ========  ========  ========  =========================================

The top's port registers miss the skew limit (5% of the period) on two
registers of the output buffer, ``out_valid`` and ``tail_valid`` on one
leaf (on the ECO database after round 5 at TT and FF only: faster flavours
of their leaf buffer and of the delay buffer ahead of it took them from
58.2 to 40.3 ps at SS), and the frozen
partition's on ``part_valid``, which the tree stage had hung behind a buffer
one level below the other leaves. The kit-update ECO moves such buffers up a
level and halfway along their wire. Both misses are listed in
``signoff/pending``.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the AXI4-Lite slave. Both
are active low, may assert at any time and are synchronized inside the block,
so they may also be released at any time. Once released, ``rst_n`` stays high
for at least 16 ``clk`` cycles before it falls again.

=========  ================  =================================================
reset      low for at least  clears
=========  ================  =================================================
rst_n      16 clk cycles     engine, streams, configuration registers, staging
cfg_rst_n  8 cfg_clk cycles  AXI4-Lite slave alone, the engine runs on
=========  ================  =================================================

The specification derives both lengths (section Resets). At power-up both
resets are held low while the clocks start, and for at least their minimum
lengths once both clocks run. They may be released in either order. The
memories keep their contents through every reset, and their contents after
power-up are unknown, so the host loads them before the first picture. After
``rst_n`` the upstream engine and the host restart their streams at a picture
start. An AXI4-Lite access that meets a core reset is answered with SLVERR.
One that meets ``cfg_rst_n`` gets no response, so the AXI4-Lite master must be
reset together with the slave.

Streams and programming
-----------------------

The feature and guide streams come from the upstream engine on the west
edge, and the output stream leaves on the east edge. For each picture of W x H
(the registers ``PICTURE_WIDTH`` and ``PICTURE_HEIGHT``) the feature stream
carries ceil(H/8) x W columns of 64 beats, strip by strip, the guide stream
W x H beats and the output stream W x H beats, the last two in position
order. The feature source may send continuously, because the block holds
``feat_ready`` low whenever it has no room.

1. After reset ``STATUS.idle`` is 1 and ``CONTROL.run`` is 0.
2. Write ``PICTURE_WIDTH``, ``PICTURE_HEIGHT``, ``OFFSET_SHIFT`` and the 16
   pairs of ``REQUANT_BIAS`` and ``REQUANT_SCALE``.
3. Load the offset head's rows 0 to 91 into ``OFFSET_WEIGHT`` and words 0 to
   107 of each ``CONV_WEIGHT[p]``. Each word is written as lanes 0, 1 and 2
   and then lane 3, which stores the word, all with WSTRB 4'hF. A full load is
   (92 + 4 x 108) x 4 = 2,096 writes.
4. Write ``CONTROL.run`` = 1. The next guide beat starts a picture.
5. To change weights or registers between pictures, write ``CONTROL.run`` =
   0, read ``STATUS`` until ``idle`` is 1, make the changes, and write
   ``CONTROL.run`` = 1 again.

Register and memory writes while the engine runs are refused with SLVERR and
change nothing, except a write of ``CONTROL``.

Port budgets and loads
----------------------

The budgets are against the clock named, counted from the mean clock arrival
at the registers. The constraints are in ps and fF, as the kit's Liberty is.

===========================  =======  ============  ============  ==================  ======
ports                        clock    input delay   output delay  driver              load
===========================  =======  ============  ============  ==================  ======
feat_*, guide_* inputs       clk      360 ps                      BUFx4_ASAP7_75t_R   3 fF
feat_ready, guide_ready      clk                    450 ps        BUFx4_ASAP7_75t_R   3 fF
out_* (both directions)      clk      450 ps        450 ps        BUFx4_ASAP7_75t_R   10 fF
s_axi_* (both directions)    cfg_clk  800 ps        800 ps        BUFx4_ASAP7_75t_R   5 fF
scan_in, scan_out (func)     clk      364 ps        364 ps        BUFx4_ASAP7_75t_R   5 fF
every port in shift mode     scan     4 ns (40%)    4 ns (40%)    BUFx4_ASAP7_75t_R   5 fF
===========================  =======  ============  ============  ==================  ======

The minimum delays are 0. The partition's own budgets, which the top keeps,
are in the interface specification (section Partition port timing).

Pins
----

======  =================================================================
edge    ports
======  =================================================================
west    ``feat_*``, ``guide_*``, ``rst_n``
east    ``out_*``
north   ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``, at the middle of the edge
south   ``clk`` at the midpoint, ``scan_enable``, ``scan_mode``, ``scan_in``, ``scan_out``
======  =================================================================

The block uses every metal layer up to M9 (signals to M7, power on M8 and
M9), so no chip wiring crosses it.

Power
-----

The supplies are ``VDD`` and ``VSS``, one net each, at 0.63 V at the SS
corner. The top carries a mesh of M8 and M9 straps over its whole area,
joined through M7 to its own M5 and M6 straps and to each partition's M6
supply pins. The block is fed by flip-chip bumps on the M9 straps. The
sign-off analysis takes this bump map (``signoff/dcn_top.toml``, section
power), and the chip's bump plan must match it:

=====  ==============================================  ============================================  =====
rail   x of the pad centres                            y of the pad centres                          pads
=====  ==============================================  ============================================  =====
VDD    8.69 um, then every 40 um to 448.69 um (12)     14.345 um, then every 40 um to 214.345 (6)    72
VSS    28.69 um, then every 40 um to 428.69 um (11)    34.345 um, then every 40 um to 194.345 (5)    55
=====  ==============================================  ============================================  =====

The pads stand on a 20 um checkerboard centred on the die, so that VDD and
VSS alternate along every diagonal and each rail has a pad every 40 um along
both axes. ``make bump-map`` writes this map from the top's grid into the
sign-off configuration, and ``make bump-map-check`` fails if the committed
map differs from the grid's.

Each pad is 16 um square, fed in the analysis at three points 6 um apart
on every M9 strap of its rail below it. The static drop limit of 3% a rail is shared,
because the drops of the two levels add: 2.0% for the top and 1.0% inside a
partition. The analysis takes 1.5 mW for each 256x32 macro, 4 mW for each
256x128 macro and 2 mW for each other macro, and the power of the bench's
sustained workload.

==============================  ==========  ========  =====================================
figure                          limit       measured  run
==============================  ==========  ========  =====================================
partition drop                  1.0%        0.23%     signoff-sampler-6
top drop, worst rail            2.0%        1.67%     signoff-top-3 (11.7 mV)
both levels added               3%          1.91%     check-ir-sum in run own-checks-1
partition power, workload, TT               58.1 mW   signoff-sampler-6
top power, workload, TT                     296.8 mW  signoff-top-3
==============================  ==========  ========  =====================================

The top's drop fell from 3.01% to 1.67% when its M8 and M9 straps were
widened to 1.8 um every 6 um a rail and fed from the bump map above.

Scan
----

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
``i`` runs through the top's own segment ``i`` and then through chain ``i``
of partitions 0, 1, 2 and 3. Lockup latches (DLLx1) stand wherever a chain
crosses a level or a clock, 36 in all. Each ``scan_out`` port is gated
with ``scan_mode``, so it stays low in functional use. The lengths below are
those of the final netlists of run top-route-5, whose every chain shifted a
pattern with no wrong bit (check-scan-shift in run own-checks-1):

=====  ==========  ====================  =====  ============
chain  top flops   partition flops (4x)  flops  returns
=====  ==========  ====================  =====  ============
0      678         4 x 367               2,146  as shifted in
1      678         4 x 367               2,146  as shifted in
2      678         4 x 367               2,146  as shifted in
3      679         4 x 368               2,151  inverted
4      678         4 x 367               2,146  as shifted in
5      678         4 x 367               2,146  as shifted in
6      678         4 x 367               2,146  as shifted in
7      679         4 x 368               2,151  inverted
=====  ==========  ====================  =====  ============

To shift, hold ``scan_mode`` and ``scan_enable`` at 1 and clock both clock
ports with the 10 ns scan clock. ``scan_mode`` = 1 passes both port resets
around their synchronizers, so the tester controls them through the two
scan flops of each reset carry, and the clock
gates are open through their test enable. A chain is loaded and unloaded in
2,151 clocks. The scan flops have only an inverted output, so each flop
inverts the data, and a chain with an odd number of flops returns its
pattern inverted. The latches do not invert. In functional use
``scan_mode`` and ``scan_enable`` are tied to 0.

Kit update
----------

The late kit release makes two changes, which ``make kit-platform`` applies
by script to a copy of the installed kit under ``build/kit_update/flow``:

* Every smallest-drive SLVT cell (the lowest drive of each SLVT cell family)
  and every SLVT XOR and XNOR cell is banned: 101 cells, each marked
  ``dont_use`` in the SLVT Liberty of all three corners. The list is derived
  from the Liberty (``build/kit_update/banned_cells.tsv``).
* Wire capacitance rises by 12% on M1 to M3 and by 8% on M4 to M7, in the
  flow's layer estimates (``setRC.tcl``) and in the extraction rules that
  both the flow and the sign-off command use.

``make kit-check`` proves that the copy carries both changes and that the
installed kit carries neither. The banned cells have been kept out of
synthesis and repair from the first run, so the frozen databases hold none.

The ECO (``make eco``) works on the frozen routed databases. It changes the
partition once, and the top reads the ECO'd partition's views, so the change
lands in all four placements. It swaps any banned cell for a legal one of the
same function, repairs slew, capacitance, setup and hold on the wire as the
updated rules extract it, and routes again only the nets that it touched. It
moves no macro, pin or partition boundary, and it stops if one has moved. Its
sign-off configurations (``signoff/dcn_sampler_eco.toml`` and
``signoff/dcn_top_eco.toml``) hold it to the same locked limits on the
updated kit.

The partition takes seven rounds (runs sampler-kit-eco-8 and
sampler-kit-eco-10). Round 1 moves the far-sink clock buffers of its
ungated register tree up a level and repairs, round 2 repairs on round 1's
extracted wire, round 3 moves those buffers to the middle of their wire and
gives six interpolator registers a later clock through delay buffers, and
round 4 repairs again. Round 5 moves the two ``sample_s6`` registers of the
last misses halfway toward the XNOR that drives their 37 um input wire, with
their strongest SLVT drive, round 6 repairs (it found nothing to change),
and round 7 gives ``g_accumulate[1].tap_sum_signed[17]`` a later clock
through the slower flavour of its own clock buffer. On the updated kit (run
signoff-sampler-eco-6, SIGNOFF PASS):

=====================================  =====================  =====================
partition, updated kit                 frozen database        after the ECO
=====================================  =====================  =====================
setup WNS, SS                          -18.7 ps               +0.8 ps
hold WNS, FF                           -8.6 ps                +5.0 ps
clock slew at TT, port skew            not run                56.0 ps, 29.0 ps
banned cells                           0                      0
cells changed                                                 311 added, 25 resized,
                                                              179 flavour swaps, 2
                                                              registers moved and resized
=====================================  =====================  =====================

Its views differ from the frozen ones in timing only (mean insertion 277.8
ps at SS against 273.2 ps), and its abstract is the frozen one, byte for
byte.

The top takes four rounds. Round 1 (run top-kit-eco-5) moves its far-sink
clock buffers beside the tree, repairs slew, capacitance, setup and hold,
then takes every wire off and routes the whole top again on the global
route's guides, since a route of the changed nets alone stopped on pins
without access points (run top-kit-eco-3). Round 2 (run top-kit-eco-7), on
round 1's extracted wire, moves inputs of failing paths past hold buffers
that another branch of their net needed (the core reset's branch into the
partitions), moves the far-sink buffers to the middle of their wire, delays
64 capture clocks by one buffer, puts 217 repeaters halfway along long
wires of failing paths, repairs, and routes everything again. Round 3 (run
top-kit-eco-9), on round 2's extracted wire, gives 342 registers at the ends
of failing paths a stronger drive or a faster flavour, gives 198 capture
registers with slack after them a later clock through up to four delay
buffers each (526 in all, port registers left alone), puts buffers on the
loads of nets over 280 ps of slew, repairs and routes everything again.
Round 4 (run top-kit-eco-10), on round 3's extracted wire, moves the hold
buffers of paths with less than 20 ps of setup slack, and the ones that its
own hold repair adds, to the loads that they drive, so that the cell ahead
of each drives the long wire; it repairs and routes everything again.
Round 5 (run top-kit-eco-12), on round 4's extracted wire, gives the clock
buffers ahead of the last misses' launch registers, of the two late port
registers and of slow clock nets a faster flavour of the same layout (22
buffers), upgrades 14 registers, puts repeaters and slew buffers on long
and slow nets, repairs hold with the AXI inputs' minimum input delay 45 ps
lower (the difference between the shift mode's budget reference and the
func mode's), and routes everything again. On the updated kit (sign-off
runs signoff-top-eco-1 to signoff-top-eco-5 for rounds 1 to 5, and the
negative slack of rounds 1 and 2 from each round's final database):

=====================================  =====================  =====================  =====================  =====================  =====================  =====================
top, updated kit                       frozen database        after round 1          after round 2          after round 3          after round 4          after round 5
=====================================  =====================  =====================  =====================  =====================  =====================  =====================
setup WNS, SS                          -257.9 ps              -198.6 ps, 412 endp.   -148.5 ps, 343 endp.   -140.4 ps, 147 endp.   -121.0 ps, 45 endp.    -111.8 ps, 24 endp.
setup negative slack, SS               not read               -16.8 ns               -17.3 ns               -3.4 ns                -1.4 ns                -0.7 ns
hold WNS, SS / FF                      -44.8 / -34.5 ps       -12.9 / -7.9 ps        -16.7 / -36.8 ps       -12.0 / -13.7 ps       met / -1.1 ps          met / met
hold WNS in shift, FF                  not run                -18.4 ps               -53.7 ps               -27.3 ps               -20.9 ps               met
data slew misses at SS                 741                    362                    225                    105                    43                     37
clock slew at TT                       not run                268.9 ps, 62 pins      84.8 ps, 38 pins       88.8 ps, 46 pins       88.3 ps, 51 pins       86.7 ps, 59 pins
port skew at SS                        not run                60.4 ps, 2 registers   58.9 ps, 2 registers   56.8 ps, 2 registers   58.2 ps, 2 registers   met (TT 48.1 ps)
router violations                      0                      0                      0                      0                      1 (M3 spacing)         0
banned cells                           0                      0                      0                      0                      0                      0
=====================================  =====================  =====================  =====================  =====================  =====================  =====================

After round 3 the worst setup paths were the register file's write data
into the weight macros, through hold buffers that round 3's own hold
repair put on long data wires (a BUFx2 driving 63.5 fF). After round 5
they are the partial adder's XOR chains (five XNOR2 in LVT, whose SLVT
flavour the update bans, between launch and capture clocks that share only
the clock port, so that the timing derates take about 77 ps), the write
data into weight macros 3 and 2 and one partial-adder select behind slew
buffers of round 5 that legalisation put beside their loads, and the
``guide_valid`` input into the offset head's position registers. Hold is
met in both modes at every corner. The top does not sign off, so the
hand-off views of ``make handoff`` (from the ECO's databases by default,
the top's from round 5) hold a partition that signs off and a top with the
setup, slew and clock misses above.
