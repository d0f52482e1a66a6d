Top tree and repair with the routed partition's views
=====================================================

``make top-cts`` on the placement of top-place-4 (RTL bb5be09), flow of
commit 278e63c, with the partition's hand-off views from run sampler-route-4
(copied aside, so that the partition's next build could run beside it).

=====================================  =============  =============
                                       tree           tree repair
=====================================  =============  =============
setup WNS, slow                        -588.6 ps      -140.4 ps
setup TNS, slow                        -18,847 ps     -5,815 ps
hold WNS, slow                         -179.3 ps      -125.0 ps
hold WNS, fast                                        -98.0 ps
setup WNS, fast                                       +51.8 ps
mean insertion delay, slow             672.3 ps       655.1 ps
clk skew, slow                         260.2 ps
cells                                  40,230         47,470
=====================================  =============  =============

The views give the partition's clock pin 262 ps of insertion at SS, against
299 ps in the tree-stage views of top-cts-1. The picture is that of
top-cts-1: the top's registers sit 536 to 796 ps after the clock port, 24
buffers bring ``cfg_clk`` to the ``clk`` registers (686.1 ps), and hold
repair stops with RSZ-0064 after 1,256 buffers, 2,959 endpoints having
failed. The worst setup paths are again ``out_ready`` into a clock gate's
enable (-140.4 ps) and the lockup latches ahead of the partitions' scan
inputs (-134 to -124 ps).

The top's tree is the next thing to mend: the spread inside the register
tree, the gated branches, and latches that give a func-mode scan path half a
cycle.
