Partition on M2-M5 (unfinished when recorded)
=============================================

``make sampler-route`` from the floorplan with the partition's signals and
clock on M2-M5 (commit f2bb147), started after the trial of top-groute-5.

==========================  ============  ============
                            placed        tree repair
==========================  ============  ============
setup WNS, slow             -24.6 ps      -0.8 ps
setup TNS, slow             -207.6 ps     -0.8 ps
hold WNS, slow              -12.1 ps      +20.3 ps
hold WNS, fast                            +8.4 ps
insertion delay, slow                     317.5 ps
cells                       49,029        52,917
==========================  ============  ============

After the tree and its repair, one endpoint misses by 0.8 ps at SS
(sampler-place-5 on M2-M6: -9.6 ps). The global route was running when
this record was written; no routed figure exists yet, and no picture.
