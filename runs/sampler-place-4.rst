Partition placed again with the memory pins on track
====================================================

.. image:: sampler-place-4.png

After run sampler-route-2 the bank stacks start on a multiple of 48 nm, so
that every memory pin centre stands on an M4 track. The floorplan is
unchanged (die 86.174 x 178.470 um, core 86.174 x 176.310 um, 52.0% starting
utilization); the stacks moved 6 nm north, and the cells were placed and
repaired again from the macro stage.

==========================  ================  ================
                            sampler-place-3   sampler-place-4
==========================  ================  ================
setup WNS, slow             -13.6 ps          -24.6 ps
setup TNS, slow             -189.6 ps         -262.7 ps
failing endpoints                             69
hold WNS (before the tree)  -12.3 ps          -12.2 ps
cells                       48,830            48,858
cell area                   5,915 um2         5,915 um2
utilization                 57.8%             57.8%
SLVT share                                    3.9%
==========================  ================  ================

Setup stays inside the placed target of about -45 ps. The 11 ps difference
comes from the placer's new start, not from the banks: the worst paths are
inside the interpolator, away from the stacks. This placement feeds the early
partition views from which the top is placed again.
