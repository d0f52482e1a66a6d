Top tree and repair with the partition's views from its tree stage
==================================================================

``make top-groute`` on the placement of top-place-4 (RTL bb5be09), with the
partition's views written from its repaired tree (run sampler-cts-5) in place
of the routed views, which did not exist yet. Those views were written by the
views stage's script with the tree taken as built and wire estimated from
placement; the script variant was not committed. The run tests the top's
stitch, tree and repair stages and is not a hand-off result.

=====================================  =============  =============
                                       tree           tree repair
=====================================  =============  =============
setup WNS, slow                        -587.8 ps      -173.5 ps
setup TNS, slow                        -19,551 ps     -6,823 ps
hold WNS, slow                         -181.9 ps      -128.5 ps
hold WNS, fast                                        -99.3 ps
setup WNS, fast                                       +36.1 ps
mean insertion delay, slow             719.8 ps       700.2 ps
cells                                  40,244         47,582
utilization                            72.7%          73.2%
=====================================  =============  =============

The partition's view gives its clock pin an insertion of 299 ps at SS (195 ps
at FF). The tree builder balanced the top's registers to the partitions' pins
plus that latency with 116 delay buffers, 13 of them ahead of the register
tree. The ``cfg_clk`` chain took 26 buffers to reach the ``clk`` registers
(730.8 ps against 733.6 ps).

Clock arrival at SS after repair, read at every register clock pin:

=======================================  =======  =======  =======  =======
clock pins                               count    min      mean     max
=======================================  =======  =======  =======  =======
ungated (registers, gates, latches)      2,527    555 ps   843 ps   958 ps
gated, capture register of the adder     568      758 ps   866 ps   984 ps
gated, other 22 clock gates              2,394    721 ps   808 ps   901 ps
partition clock pins (plus 299 inside)   4        418 ps   435 ps   448 ps
top memories                             6        783 ps   807 ps   836 ps
=======================================  =======  =======  =======  =======

The clock gates themselves stand at 555 to 766 ps. The ungated registers
spread over about 250 ps (most between 700 and 950 ps), and the partitions' registers sit about 110 ps before the top's
mean. Hold repair stopped with RSZ-0064 after 1,251 buffers, 3,049 endpoints
having failed. The worst hold paths are scan shift paths between
neighbouring flops of different tree branches (the adder's pass bias into the
register file's requantizer words, -128 ps).

The worst setup paths are of two kinds:

* ``out_ready`` to the enable of the output buffer's tail clock gate
  (-173.5 ps). The gate was cloned by the tree builder and clocked 160 ps
  before the mean, against which the port delays count.
* The lockup latches ahead of each partition's ``scan_in`` (-157 to -138 ps).
  In func mode these scan paths are timed at the full clock, and a latch
  that opens on the falling edge leaves half a cycle, less the partition's
  scan_in setup in its view (about 113 ps before the clock pin).

A probe with the builder's own sink clustering in place of 20 sinks within
40 um gave the same insertion (718 ps) and 300 ps of skew, so the clustering
settings are not the cause.
