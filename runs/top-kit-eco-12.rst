Kit-update ECO of the top: round 5 (faster clock buffers, repeaters, slew buffers, shift-mode hold margin, repair)
=====================================================================================================================

``make build/dcn_top_eco/round_5/eco.spef`` at commit d53a50f, from a
checkout of its own, 8 threads, with ``-o`` on round 4's database and
extraction (run top-kit-eco-10) and on the partition's views of run
sampler-kit-eco-10, so that rounds 1 to 4 were not built again: round 5 on
round 4's extracted wire. 13:00 to 15:17 for the round (the detailed route
took about 1 h 50 min); the final stage and the GDS followed by 15:26. Its
sign-off is run signoff-top-eco-5. This round replaces the failed round 5 of
run top-kit-eco-11, whose round folder it overwrote.

.. image:: top-kit-eco-12.png
   :width: 400

::

    eco: before: -121.0 ps setup, -1.1 ps hold, 0 banned cells, 43 slew and 0 capacitance violations
    eco: clock buffer clkbuf_4_9__f_u_partial_adder.capture_clk_split1 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL ahead of u_partial_adder.capture_data[170]$_DFF_P_ (launch): -121.0 to -116.3, 13 sinks below
    eco: clock buffer clkbuf_3_4_0_u_partial_adder.capture_clk_split1 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL ahead of u_partial_adder.capture_data[170]$_DFF_P_ (launch): -116.3 to -111.6, 23 sinks below
    eco: clock buffer clkbuf_leaf_100_clk_regs from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL ahead of u_output_buffer.out_valid$_SDFF_PP0_ (port): -793.9 to -780.8, 20 sinks below
    eco: 22 clock buffers to a faster flavour
    eco: 14 registers to a stronger drive or a faster flavour
    eco: repeater eco_repeat_0 halfway from rebuffer17140/Y to eco_repeat_1225582/A (115.8 ps of wire)
    eco: 4 repeaters on long wires
    eco: 138 buffers for loads with a slow edge
    [INFO RSZ-0038] Inserted 1 buffers in 16 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    eco: minimum input delay of 73 ports on cfg_clk set to -45 ps for hold repair
    [INFO RSZ-0032] Inserted 287 hold buffers.
    eco: 9 hold buffers gathered at their loads
    eco: 382 cells added, 0 removed, 8 resized, 24 threshold-voltage swaps, 438 with pins swapped, 5 moved; 817 nets to route again
    [INFO DRT-0199]   Number of violations = 24319.
    [INFO DRT-0199]   Number of violations = 0.

=================================  ======================  ======================
figure, updated kit (extracted)    after round 4           after round 5 (this)
=================================  ======================  ======================
setup WNS / TNS, SS                -121.0 / -1,263 ps      -111.8 / -654 ps
setup WNS, FF                      +96.6 ps                +125.4 ps
hold WNS / TNS, SS                 +7.3 / 0 ps             +5.1 / 0 ps
hold WNS / TNS, FF                 -1.1 / -1.7 ps          +0.1 / 0 ps
slew / capacitance violations      43 / 0                  38 / 0
cells (top level), SLVT share      52,285, 4.6%            52,667, 4.8%
router violations                  1, after 18 passes      0
=================================  ======================  ======================

Figures of the final databases (after fill and extraction, the final
stage's report), in the func mode's constraints at SS and FF; TT, the shift
mode and the clock checks are read only by a sign-off run.

What the round did:

* New step ``hasten_clock_buffers``: 22 clock buffers took a faster
  flavour of the same layout (BUFx12 from LVT to SLVT, one BUFx2 from RVT
  to LVT), so that no net changed and the session kept its extracted wire.
  Each was kept only where every register and clock gate below it kept its
  setup slack (or zero) at its inputs and its hold slack (or 6 ps) at its
  outputs. Eleven sat ahead of launch registers of failing paths, two ahead of
  ``out_valid`` and ``tail_valid`` (16.6 ps earlier in the session), the
  rest on clock nets whose sinks saw more than 70 ps at SS (2 to 17 ps
  faster edges).
* 14 registers on failing paths took a stronger drive or a faster flavour;
  4 repeaters went halfway on wires of 42 to 116 ps, among them the
  ``guide_valid`` wire into the offset head (115.8 ps); 138 buffers went on
  nets with loads over 280 ps.
* Hold repair ran with the AXI inputs' minimum input delay at -45 ps, the
  difference between the shift mode's reference and the func mode's, so
  that the shift mode's hold is met as well; 287 hold buffers, put back to
  0 ps after it.
* Every net routed again: 0 router violations, so the M3 spacing of
  round 4 is gone.

Result and cause:

* Setup's worst path rose by 9.2 ps and the negative slack halved. The
  partial adder's XOR chain from ``capture_data[170]`` still leads
  (-111.8 ps): its launch and capture clocks share only the clock port and
  each runs about 750 ps through its own buffers, so the timing derates (5%
  late on the launch, 5% early on the capture) take about 77 ps of it; the
  faster buffers gained 9.4 ps on its launch.
* Two paths got worse through the round's own slew buffers. The write data
  into weight macro 3 went from +63.3 to -81.6 ps (sessions on both final
  databases): ``eco_slew_72`` was meant to sit halfway between
  ``place14899`` (x = 145 um) and its load at x = 230 um, but that point lies
  in a partition's column, and legalisation put it at x = 232 um, beside
  the load, so that the BUFx2 ``place14899`` now drives 52 fF of wire at
  259 ps of slew, and the same happened one stage further on. The
  ``pass[0]`` select into ``pass_multiplier[40]`` (-44.4 ps) ends on a
  BUFx2 that slew repair added, driving 43 fF at 290 ps. The session read
  both without wire, so neither showed before routing. The halfway point
  of ``split_slow_nets`` must be a legal place outside macros and
  partitions; not changed here, since round 3 also ran that step.
* Hold is met at SS and FF in the func mode. ``scan_in[3]`` into
  ``core_reset_first`` still misses setup (-32.3 ps, from -40.8 ps)
  behind the hold buffers that its hold needs.

Stamps: the round ran at commit d53a50f, which added steps that only the
top's round 5 sets and two metric lines to every round. The stamps of the
partition's rounds 1 to 7 and of the top's round 4 were rewritten for that
commit, not rerun.
