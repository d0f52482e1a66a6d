Top global route with its 50 passes, repair stopped by GRT-0229
===============================================================

``make top-groute`` on the database of top-cts-3 (partition views of
sampler-route-4), flow of commit d1a7881: the tree's non-default rules off
the clock nets, the router's 50 passes against overflow, 4 threads.

The passes brought the overflow from about 20,000 edges (after ten, run
top-groute-3) down to 34, all on the north band at the mouth of the channel
between partitions 2 and 3 (x 323 to 327 um, y 202 to 212 um), one track
over on each edge, on nets of the partial adder:

======  ==========  ==========  ==========
layer   resource    demand      overflow
======  ==========  ==========  ==========
M2      976,329     370,560     6
M3      1,145,993   459,156     0
M4      915,661     290,739     13
M5      856,711     293,505     9
M6      679,595     185,149     4
M7      676,245     73,939      2
total   5,250,534   1,673,048   34
======  ==========  ==========  ==========

Pin access, the route and its passes took about 110 minutes. On the global
route's wire, setup at SS was -4,422 ps (endpoint
``u_partial_adder.capture_data[71]``, 1,162 endpoints failing), against
-123.2 ps after the tree: some nets took long detours. repair_design put in
1,795 buffers on 752 nets in 45 minutes; then setup repair stopped with
GRT-0229 ("vertical edge usage exceeds the maximum allowed", usage 65,535
against 3,400), an overflow of the router's usage count during incremental
routing. The stage wrote no database.

What this says about the floorplan: the partitions' abstracts block M1 to
M6, so over the four partitions the top has only M7, which runs north and
south. Every east-west top net must pass through the 14 um north band or
the 20 um south band, and the partial adder in the east column gathers the
partitions' partials along the north band. The partition itself uses M6
for 548 um of its 231 mm of wire (run signoff-sampler-3). A partition routed
on M2 to M5 with M6 left to its power straps would give the top an east-west
layer over all four partitions; that and the tree are the next changes to
try at the top.

No picture: the run wrote no database.
