Top with its partitions 1.2 um further west
===========================================

``make top-groute`` with the partitions moved 1.2 um west (commit cc34523),
so that the clock and scan pins at the south-edge midpoint face the channel
between partitions 1 and 2, with the routed partition's views of
sampler-route-4 for the back-end stages and the early abstract of
sampler-place-5 for placement.

==========================  ============  ============  ============
                            placed        tree          tree repair
==========================  ============  ============  ============
setup WNS, slow             -25.6 ps      -579.6 ps     -151.4 ps
setup TNS, slow             -82.3 ps      -11,053 ps    -3,568 ps
hold WNS, slow              -10.6 ps      -177.0 ps     +9.2 ps
hold WNS, fast                                          -11.8 ps
insertion delay, slow                     637.0 ps      622.9 ps
cells                       39,274        40,303        49,160
==========================  ============  ============  ============

Placement came out 8.7 ps better than top-place-4 with 5 failing endpoints.
Hold repair after the tree met the slow corner this time and left one
endpoint at -11.8 ps at FF. Setup after the tree is still held by the
lockup latches ahead of the partitions' scan inputs (-151.4 ps) and by
``out_ready`` into a clock gate's enable (-149.3 ps), as in top-cts-2.

The global route went into its extra passes against overflow again (pass 21
of 50 after 15 minutes), so the move has not cleared every overflowed edge.
Where they stand was not known when this record was written.
