Kit-update ECO of the top: round 3, first version (failed)
==========================================================

``make build/dcn_top_eco/round_3/dcn_top.odb`` at commit 76a99eb, from a
checkout of its own, 8 threads, with ``-o`` on round 2's database and
extraction (run top-kit-eco-7) and on the partition's views of run
sampler-kit-eco-10, so that rounds 1 and 2 were not built again; then
the final stage and the GDS. 23:05 to 01:08 for the round, 01:18 with the
final files. The sign-off run on it was stopped after two minutes, since
the round's own extraction had already failed it.

.. image:: top-kit-eco-8.png
   :width: 400

::

    eco: before: -148.5 ps setup, -36.8 ps hold, 0 banned cells, 231 slew and 0 capacitance violations
    eco: 342 registers to a stronger drive or a faster flavour
    eco: 28 clock buffers to a stronger drive
    eco: 807 port registers keep their clock
    eco: 208 registers take a later clock through 508 delay buffers, 10 hold-leg buffers
    eco: 34 repeaters on long wires
    eco: 506 buffers for loads with a slow edge
    [INFO RSZ-0051] Resized 57 instances: 32 up, 0 up match, 0 down, 25 VT
    [INFO RSZ-0032] Inserted 459 hold buffers.
    eco: 1493 cells added, 0 removed, 145 resized, 16 threshold-voltage swaps, 760 with pins swapped, 240 moved; 3372 nets to route again
    [INFO DRT-0199]   Number of violations = 23760.
    [INFO DRT-0199]   Number of violations = 0.

=================================  ======================  ======================
figure, updated kit (extracted)    after round 2           after round 3 (this)
=================================  ======================  ======================
setup WNS / TNS, SS                -148.5 / -17,344 ps     -710.3 / -36,830 ps
setup WNS, FF                      +100.7 ps               -299.8 ps
hold WNS, SS / FF                  -16.7 / -36.8 ps        -149.3 / -156.3 ps
slew / capacitance violations      231 / 0                 181 / 3
cells (top level), SLVT share      50,650, 3.0%            52,143, 4.6%
router violations                  0, after 8 passes       0, after 8 passes
=================================  ======================  ======================

Figures of the final database (after fill and extraction); in the round's
own session the repair ended at -91.5 ps setup and met hold.

What was tried, from sessions on round 2's final database (4 threads, no
routing):

* Launch and capture registers of failing paths to SDFHx2 to x4 in SLVT
  or LVT: ``u_partial_adder.pass_multiplier[8]`` (SDFHx2 RVT) to SDFHx3
  SLVT took the worst path from -147.5 to -102.3 ps; over 342 registers
  the worst went from -148.5 to -136.0 ps and the negative slack from
  17.3 to 11.5 ns, on extracted wire (the swaps keep each net's
  extracted wire in the session).
* Clock-net drivers with a sink over 70 ps at the slow corner to
  BUFx16f SLVT (28 nets, up to 254 ps at a cfg_clk far-sink buffer).
* Capture registers with slack after them: up to four BUFx2 delay
  buffers each between the clock pin and its net, kept while the data
  inputs keep 15 ps of hold, with a buffer on the hold path's own leg
  where the setup path does not pass it; port registers left alone.
* A buffer from halfway for the loads of each net over 280 ps of slew.

Cause of the failure, read in the round's reports and in its layout:

* The stronger clock drivers moved clock arrivals. The worst path,
  ``u_registers.memory_write_data[47]`` into weight macro 3, launches
  through ``clkbuf_leaf_61_clk_regs`` at 213.9 ps behind
  ``clkbuf_4_12__f_clk_regs`` (BUFx16f SLVT now): that tree net was
  routed again with 45.1 fF of wire against 20.1 fF after round 2 (the
  rounds' extractions). Its drivers' places did not change (0.5 um).
* Hold repair, reading the earlier clocks, put ``hold26222`` (BUFx2) on the
  register file's write data at 85 um from its driver, where it drives
  70.3 fF at 590 ps of slew (470 ps). The session reads a new net without
  wire, so the buffer looked free there.
* Hold at FF fails by 156.3 ps on a scan path into
  ``u_registers.requant_bias[173]/SI``, whose clock passes
  ``clkbuf_4_15__f_clk_regs`` (BUFx16f SLVT now) and then takes 230.5 ps
  at FF to the next tree buffer: that net's wire went from 29.4 to
  58.9 fF (round 2's extraction against the final one of this round).
  Both tree nets whose wire doubled are among the 28 whose driver changed.
  Their routed length (odb, wire length) went from 128.5 to 322.7 um and
  from 153.1 to 325.9 um, the first with global-route guides up to M7;
  a third such net, ``clknet_4_8__leaf_clk_regs``, kept its 105.7 um. Why
  the router took the longer routes was not found.

Fix, in the next run (top-kit-eco-9): round 3 again without the
clock-driver step. The clock slew misses stay open for a step that keeps
arrivals (a repeater, or a same-size stronger flavour, then a check of
the arrival change). The round's session still reads new nets without
wire; a trial that read placement estimates under the extraction for
them stopped with EST-0104 and was not pursued.
