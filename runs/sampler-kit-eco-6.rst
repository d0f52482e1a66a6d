Kit-update ECO of the partition on its frozen database, two rounds
==================================================================

``make sampler-eco-kit`` at commit 3a4be1f on the frozen partition database
(that of run signoff-sampler-6: sampler-route-7 and its threshold-voltage
ECO), 8 threads: extraction of the frozen wire under the updated rules, round
1 (far-sink clock buffers of ungated trees moved, repair, incremental route),
round 2 (repair on round 1's extracted wire), fill and final files, GDS and
the views for the top. About 50 minutes in all.

.. image:: sampler-kit-eco-6.png
   :width: 300

::

    eco: before: -18.7 ps setup, -8.6 ps hold, 0 banned cells, 1 slew and 0 capacitance violations
    eco: 11 far clock buffers moved beside the tree
    eco: 275 cells added, 0 removed, 15 resized, 130 threshold-voltage swaps, 237 with pins swapped, 32 moved; 570 nets to route again
    eco: DRT-1231 on u_window_banks.win_data_s0\[22\]$_DFF_P_/SE: the wire of net22356 taken off, route again
    [INFO DRT-0199]   Number of violations = 0.
    (round 2)
    eco: before: -11.6 ps setup, -3.1 ps hold, 0 banned cells, 0 slew and 0 capacitance violations
    eco: 13 cells added, 0 removed, 10 resized, 47 threshold-voltage swaps, 13 with pins swapped, 11 moved; 69 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

=============================  =================  =================  =================
extracted wire, updated kit    frozen             after round 1      after round 2
=============================  =================  =================  =================
setup WNS / TNS, SS            -18.7 / -241.3 ps  -11.6 / -75.4 ps   -11.4 / -31.9 ps
hold WNS, SS / FF              +24.3 / -8.6 ps    +11.2 / -3.1 ps    +22.0 / +5.3 ps
banned cells                   0                  0                  0
slew violations                1                  0                  0
router violations                                 0                  0
cells                          53,361             53,636             53,649
SLVT share                     6.4%               6.5%               6.5%
=============================  =================  =================  =================

The frozen database holds no banned cell: the kit update's list was kept out
of synthesis and every repair from the start. In all, 288 cells were added
(hold and slew buffers), 25 resized, 177 swapped to another threshold
voltage in place, and 11 clock buffers moved; 639 nets were routed again. The
views' mean clock insertion is 278.7 ps at SS, 211.2 ps at TT and 172.1 ps at
FF (frozen: 273.2, 207.2, 168.9 ps), and the abstract is the frozen one, byte
for byte (the make rule compares them), so no pin or boundary moved.

Open: setup at SS misses by 11.4 ps on 9 endpoints (-31.9 ps in all), eight
of them in the interpolator, worst its product from
``u_crossbar.trilinear_weight_s4[79]`` into
``u_interpolator.g_channel[1].level_1[137]``. In round 1's report that path
is a chain of 22 gates after the register's buffer, 18 of them LVT cells
whose SLVT flavour the update bans (OA211x2, OA21x2, MAJx2, AO31x2, OR2x2,
XNOR2x2 and others: each the smallest SLVT drive of its family, or an XOR
or XNOR), so threshold-voltage swaps and sizing have little left to give.
The sign-off
of this database is run signoff-sampler-eco-2.

Later commits changed the ECO scripts in ways that do not act on this run's
rounds: 1b48bfa (a leaf whose only load is the far buffer keeps it; none of
the 11 moved here had such a leaf, and the route has no DRT-0222), 894f9f5,
66dea1b and af765dd (the clock tuning, which runs only in round 3), and
48cd2c3 (one procedure picks the far buffers, and picks the same 11). The
stamps of this run's stages, and later those of rounds 3 and 4 for 48cd2c3,
were rewritten to those commits instead of running the stages again.
