Kit-update ECO of the top: round 3 (stronger path registers, later capture clocks, slew buffers)
================================================================================================

``make build/dcn_top_eco/round_3/dcn_top.odb`` at commit c0c41e7, from a
checkout of its own, 8 threads, with ``-o`` on round 2's database and
extraction (run top-kit-eco-7) and on the partition's views of run
sampler-kit-eco-10, so that rounds 1 and 2 were not built again: round 3 on
round 2's extracted wire. 01:21 to 03:22 for the round; the final stage and
the GDS followed. It is run top-kit-eco-8 without the clock-driver step.
Its sign-off is run signoff-top-eco-3 (SIGNOFF OPEN, 27 checks pass).

.. image:: top-kit-eco-9.png
   :width: 400

::

    eco: before: -148.5 ps setup, -36.8 ps hold, 0 banned cells, 231 slew and 0 capacitance violations
    eco: 342 registers to a stronger drive or a faster flavour
    eco: 807 port registers keep their clock
    eco: 198 registers take a later clock through 526 delay buffers, 17 hold-leg buffers
    eco: 33 repeaters on long wires
    eco: 505 buffers for loads with a slow edge
    [INFO RSZ-0051] Resized 48 instances: 29 up, 0 up match, 0 down, 19 VT
    [INFO RSZ-0032] Inserted 414 hold buffers.
    eco: 1471 cells added, 0 removed, 137 resized, 9 threshold-voltage swaps, 684 with pins swapped, 218 moved; 3253 nets to route again
    [INFO DRT-0199]   Number of violations = 23881.
    [INFO DRT-0199]   Number of violations = 0.

=================================  ======================  ======================
figure, updated kit (extracted)    after round 2           after round 3 (this)
=================================  ======================  ======================
setup WNS / TNS, SS                -148.5 / -17,344 ps     -140.4 / -3,214 ps
setup WNS, FF                      +100.7 ps               +98.2 ps
hold WNS / TNS, SS                 -16.7 / -24.1 ps        -19.5 / -32.6 ps
hold WNS / TNS, FF                 -36.8 / -694.1 ps       -17.1 / -57.2 ps
slew / capacitance violations      231 / 0                 105 / 0
cells (top level), SLVT share      50,650, 3.0%            52,121, 4.5%
router violations                  0, after 8 passes       0, after 7 passes
=================================  ======================  ======================

Figures of the final databases (after fill and extraction, the final
stage's report), in the func mode's constraints at SS and FF; TT, the shift
mode and the clock checks are read only by a sign-off run. The round's own
extraction read the same setup WNS, 4.9 ns of negative slack, and hold
+3.7 ps at SS and -4.6 ps at FF; the final database's worst hold miss,
-19.5 ps at SS, is ``scan_in[3]`` into the AXI slave's
``core_reset_first`` scan input (cfg_clk), which the round's figures did
not show. Why the two readings differ was not looked into.

What the round did:

* 342 launch and capture registers of failing paths to SDFHx2 to x4 in
  SLVT or LVT, each keeping 10 ps of hold or its own figure where lower.
* 198 capture registers with slack after them (117 of the weight store's
  read registers, 34 of the requantizer's, 29 of the register file's) took
  their clock through up to four BUFx2 delay buffers each (526 in all),
  and 17 buffers went on hold legs that their setup path does not pass
  (the read registers' hold-the-word loop). Their scan inputs' hold was
  left to hold repair: 414 hold buffers.
* 33 repeaters on wires of failing paths that took 40 ps or more, and 505
  buffers from halfway for loads over 280 ps of slew.
* Every net routed again: 0 router violations after 7 passes.

Result and cause:

* Setup's negative slack fell from 17.3 to 3.2 ns (final databases) and
  the worst by 8 ps. The worst paths are now the register
  file's write data into the weight macros, through hold buffers that this
  round's hold repair put on long data wires: ``hold26133`` (BUFx2) drives
  63.5 fF at 523 ps of slew and the slew buffer behind it takes 240 ps. The
  round's session reads new nets without wire, so the hold buffers there
  looked free. The faster registers had less hold at the macros.
* Hold at FF misses by 17.1 ps (57 ps in all), from -36.8 ps (694 ps in
  all): the cfg_clk registers behind round 2's moved clock buffers were
  repaired on their extracted clock wire. At SS it misses by 19.5 ps on a
  scan input (above).
* Slew misses fell from 231 to 105; the worst are now the inputs of this
  round's own slew buffers (757 ps) and the core reset's gates.

Next: move the hold buffers that drive long wires next to their loads, so
that the original driver drives the wire, and repair again on this
round's extracted wire; then sign off.

Stamps: the partition's rounds 1 to 7 had their stamps rewritten, not
rerun, for commit 76a99eb, whose changes to the round scripts act only
under settings that the partition's rounds do not set. The top's rounds 1
and 2 are stale at this commit, as before (partition views and scripts).
