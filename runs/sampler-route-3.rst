Partition tree, repair and global route with the memory pins on track
=====================================================================

``make sampler-eco`` from the placement of sampler-place-4 (bank stacks on
the M4 track grid), with the flow of commit 29e027f. The stitch, tree, repair
and global route stages are those of sampler-cts-3 and sampler-route-1.

==========================  =============  =============  =============
                            tree           tree repair    global route
==========================  =============  =============  =============
setup WNS, slow             -79.2 ps       -21.9 ps       -26.8 ps
setup TNS, slow             -9,775 ps      -42.5 ps       -946.3 ps
hold WNS, slow              -58.7 ps       +23.1 ps       +20.5 ps
hold WNS, fast                             +4.0 ps        +5.1 ps
setup WNS, fast                            +205.1 ps      +208.1 ps
insertion delay, slow       322.1 ps       320.2 ps
cells                       49,426         52,924         53,107
utilization                 58.5%          60.4%          60.6%
SLVT share                  4.0%           5.4%           7.1%
overflow                                                  0
==========================  =============  =============  =============

The repaired tree is 33 ps better than sampler-cts-3 (-55.2 ps) on the same
tree settings: the new placement left less logic between the interpolator's
gated stages. Global routing has no overflow (24.7% of the capacity used)
and stays above the -60 ps floor, so the detailed route started. Its first
pass completed with 9,141 violations and no DRT-0255 at the bank pins. The
later passes were still running when this record was written, so no routed
figure exists yet.
