Kit-update ECO of the top: round 4 (hold buffers gathered at their loads, repair)
=================================================================================

``make build/dcn_top_eco/round_4/dcn_top.odb`` at commit 8cbdfad, from a
checkout of its own, 8 threads, with ``-o`` on round 3's database and
extraction (run top-kit-eco-9) and on the partition's views of run
sampler-kit-eco-10, so that rounds 1 to 3 were not built again: round 4 on
round 3's extracted wire. 06:18 to 08:35 for the round (the detailed route
took 2 h 4 min, with probe sessions beside it); the final stage and the GDS
followed by 08:46. Its sign-off is run signoff-top-eco-4.

.. image:: top-kit-eco-10.png
   :width: 400

::

    eco: before: -140.4 ps setup, -19.5 ps hold, 0 banned cells, 105 slew and 0 capacitance violations
    eco: 9 hold buffers gathered at their loads
    [INFO RSZ-0038] Inserted 37 buffers in 76 nets.
    [INFO RSZ-0051] Resized 114 instances: 41 up, 0 up match, 0 down, 73 VT
    [INFO RSZ-0032] Inserted 127 hold buffers.
    eco: 6 hold buffers gathered at their loads
    eco: 164 cells added, 0 removed, 9 resized, 48 threshold-voltage swaps, 166 with pins swapped, 39 moved; 413 nets to route again
    [INFO DRT-0199]   Number of violations = 23747.
    [INFO DRT-0199]   Number of violations = 1.

=================================  ======================  ======================
figure, updated kit (extracted)    after round 3           after round 4 (this)
=================================  ======================  ======================
setup WNS / TNS, SS                -140.4 / -3,214 ps      -121.0 / -1,263 ps
setup WNS, FF                      +98.2 ps                +96.6 ps
hold WNS / TNS, SS                 -19.5 / -32.6 ps        +7.3 / 0 ps
hold WNS / TNS, FF                 -17.1 / -57.2 ps        -1.1 / -1.7 ps
slew / capacitance violations      105 / 0                 43 / 0
cells (top level), SLVT share      52,121, 4.5%            52,285, 4.6%
router violations                  0, after 7 passes       1, after 18 passes
=================================  ======================  ======================

Figures of the final databases (after fill and extraction, the final
stage's report), in the func mode's constraints at SS and FF; TT, the shift
mode and the clock checks are read only by a sign-off run. This time the
round's own extraction read the same figures as the final stage.

What the round did:

* 9 hold buffers of earlier rounds, on paths with less than 20 ps of setup
  slack, moved nine tenths of the way from the driver of their input to
  their loads (new step ``gather_hold_buffers``). Which buffers moved was
  not listed; the write data into weight macro 3, whose worst path ran
  through such buffers, read +325 ps after the round (run
  signoff-top-eco-4).
* Slew repair resized 8 cells and put 37 buffers on 76 nets; setup repair
  resized 114 cells (41 up, 73 threshold-voltage swaps); hold repair added
  127 buffers, of which 6 lay more than 10 um short of their loads and
  moved there too.
* Every net routed again: 1 router violation left after 18 passes, a
  metal spacing on M3 between ``feat_beat[106]`` and weight macro 0 at
  (32.11, 21.34) um, which the last 11 passes did not clear. The
  sign-off's DRC reads the layout itself.

Result and cause:

* Setup's worst path rose by 19.4 ps and its negative slack fell from
  3.2 to 1.3 ns. The write data into the weight macros no longer leads.
  The worst is now the partial adder's XOR chain from
  ``capture_data[170]`` into ``low_carry[3]`` (-121.0 ps): five XNOR2 in
  LVT, whose SLVT flavour the update bans, launched by a register whose
  clock comes 56 ps after the mean through the capture clock gate. In the
  sign-off's reports (run signoff-top-eco-4) the next are the
  ``guide_valid`` input into the offset head's position registers and the
  guide intake (22 endpoints, -69.3 ps) and ``scan_in[3]`` into
  ``core_reset_first`` (-40.8 ps); the write data into weight macro 3 have
  +325 ps, the core reset into ``u_sampler_0`` -21.2 ps (from -114.7 ps)
  and the weight store's read data -0.6 ps.
* Hold at SS is met, and at FF it misses by 1.1 ps. In this session the
  scan input ``scan_in[3]`` into the AXI slave's ``core_reset_first``
  (cfg_clk) read -45.8 ps of hold during repair. The hold buffers that it
  took now make that path's setup -36.8 ps: the same path misses setup and
  holds at the edge of hold.
* Slew misses fell from 105 to 43.

Why the final stage and the round read different hold after round 3: the
port budgets count from the clock pin of the register nearest the mean
arrival, and that pin is picked when the constraints are read, before the
parasitics. The round-3 session, on round 2's database, picked
``u_partial_adder.capture_data[15]``. A session on round 3's database
picks ``u_requantizer.chunk_high[103]`` (sessions on both databases,
``::clock_arrival::chosen``). Every port path moves by the difference of
the two arrivals, which was not measured. Round 4 changed no clock, and its
two readings agree.

Stamps: the round ran at commit 8cbdfad. Commit 8e71c04 added a step that
only the top's round 5 sets. The round's stamp was rewritten for that
commit, not rerun.
