Partition on M2-M5, routed
==========================

``make sampler-route`` from the floorplan at commit f2bb147 (signals and
clock on M2-M5, M6 only for the power straps), the continuation of
sampler-place-6; then ``make sampler-final sampler-views`` with
``BACKEND_SAMPLER_FINISH_FROM`` set to the routed database, since the ECO
stage had not run on it yet.

==========================  ============  ============  ============
                            tree repair   global route  routed
==========================  ============  ============  ============
setup WNS, slow             -0.8 ps       -21.7 ps      -8.0 ps
setup TNS, slow             -0.8 ps       -514.8 ps     -31.7 ps
hold WNS, slow              +20.3 ps      +23.5 ps      +21.9 ps
hold WNS, fast              +8.4 ps       +1.5 ps       -0.4 ps
overflow / violations                     0             0
cells                       52,917        53,081        53,081
utilization                 60.4%         60.5%         60.5%
==========================  ============  ============  ============

The global route had no overflow (total demand 386,877 of 1,350,647, 297 mm
of wire). Detailed routing took 44 minutes on 8 threads and ended with no
violation (sampler-route-5 on M2-M6: 60 minutes). The routed setup misses
are the crossbar's registered weights and pixels into the interpolator's
first level (-8.0 and -7.2 ps) and one accumulate-loop input (-5.9 ps).
Fast-corner hold misses by 0.4 ps on one endpoint on the flow's own
extraction.

The views of this database give a mean clock insertion of 269.3 ps at SS,
204.1 ps at TT and 166.6 ps at FF (sampler-route-5: 269.0, 203.5, 165.8),
and the abstract has no obstruction on M6.

.. image:: sampler-route-6.png
   :width: 300
