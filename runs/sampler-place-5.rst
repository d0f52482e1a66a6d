Partition with a gap between stacked banks
==========================================

``make sampler-route`` with the banks of each stack 0.48 um apart and a hard
blockage in each gap (commit 4114778, against the spacing violations of run
sampler-route-4). Floorplan utilization 52.01%; the floorplan check and
``signoff --early`` pass.

==========================  ============  ============  ============  ============
                            placed        tree          tree repair   global route
==========================  ============  ============  ============  ============
setup WNS, slow             -17.8 ps      -80.7 ps      -9.6 ps       -19.4 ps
setup TNS, slow             -250.9 ps     -8,370 ps     -11.3 ps      -442.6 ps
hold WNS, slow                            -81.1 ps      +14.7 ps      +19.1 ps
hold WNS, fast                                          +7.9 ps       +7.3 ps
insertion delay, slow                     320.0 ps      318.3 ps
cells                       48,863        49,436        52,821        53,098
overflow                                                              0
==========================  ============  ============  ============  ============

Each stage is a few ps better than in sampler-place-4 and sampler-route-4.
The detailed route was started from this global route and had not finished
when this record was written.
