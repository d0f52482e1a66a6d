Partition detailed route
========================

``make sampler-eco`` on the placement of sampler-place-4, with the flow of
commit 21002fa. The stitch, tree, repair and global route were run again from
that placement, since the database of sampler-route-3 had come from an
earlier copy of it.

==========================  ============  ============  ============  ============
                            tree          tree repair   global route  detailed
                                                                      route
==========================  ============  ============  ============  ============
setup WNS, slow             -81.1 ps      -15.7 ps      -26.5 ps      -16.9 ps
setup TNS, slow             -9,142 ps     -27.1 ps      -728.5 ps     -53.9 ps
hold WNS, slow              -76.7 ps      +21.2 ps      +23.1 ps      +24.1 ps
hold WNS, fast                            +7.9 ps       +5.9 ps       +0.9 ps
setup WNS, fast                           +187.7 ps     +190.9 ps     +196.9 ps
insertion delay, slow       316.0 ps      314.1 ps
cells                       49,409        52,988        53,128        53,128
overflow                                                0
router violations                                                     6
==========================  ============  ============  ============  ============

The detailed-route figures are on wire extracted from the routed database.
The scan stitch gave 8 chains of 367 or 368 flops (2,938 in all) and no
lockup latch, since the partition has one clock root.

The detailed route took 1 h 48 min on 8 threads (64 passes, 231 mm of wire,
492,509 vias). From the fourth pass on it kept the same 6 violations, all M4
spacing between a bank's lowest read data pin (``read_data[0]``) and the
bank below it in the same stack::

    violation type: Metal Spacing
        srcs: inst:u_bank_2.u_macro net:u_bank_4.read_data\[0\]
        bbox = (8.3360, 89.1360) - (8.3600, 89.1840) on Layer M4

The banks of a stack abut, and the pin's access wire ends 24 nm from the
neighbour's obstruction. A gap of a few M4 tracks between the banks of each
stack is expected to clear it (not tried yet).
The gap changes the floorplan, so it is left for the next placement of the
partition. This pass goes on to the ECO and GDS with the 6 violations.
