Top global route with the partition's tree-stage views
======================================================

The global route stage after the tree of run top-cts-1 (same database, same
partition views), flow of commit 21002fa.

The global router took 2 h 3 min on 4 threads, almost all of it in 50 extra
passes against overflow, and ended with 19 overflowed edges:

======  ==========  ==========  ==========
layer   resource    demand      overflow
======  ==========  ==========  ==========
M2      969,417     383,301     0
M3      1,143,572   462,640     3
M4      907,739     298,491     4
M5      857,138     306,802     11
M6      673,797     189,278     1
M7      678,515     82,830      0
total   5,230,178   1,723,342   19
======  ==========  ==========  ==========

Every overflowed edge lies in one spot, the channel between partitions 1 and
2 just above the south band (x 241 to 251 um, y 21 to 25 um). One buffered
net runs through a column of gcells with no capacity at all (x 241.1 to
241.7 um), and the AXI4-Lite memory write data (``memory_write_data``) and
its neighbours overflow the edges beside partition 2's corner by one track
each. The rest of the die is at a third of its capacity, so the overflow is
a local floorplan matter (the channel's width and what crosses it there)
and not the top's density.

The repair after the global route was stopped after 1 h 20 min, unfinished,
to free the cores, so this run has no timing figure. Detailed routing would
not have started, since the global route has overflow.

Where it is: partition 1 ends at x = 241.694 um and partition 2 starts at
253.584 um, so the channel between them is 11.9 um wide, and the partitions'
south edges stand at y = 21.33 um. The gcell column with no capacity (x 241.11
to 241.68 um) lies inside partition 1's east edge, just above the south band.
The top's clock and scan pins stand at the die's south-edge midpoint
(``clk`` at x = 241.44 um, the scan pins from 239.6 to 243.0 um), which is the
corner of partition 1 and not the middle of the channel (247.6 um). The plan
puts ``clk`` at the south edge's midpoint, so the changes to try first are a
row of partitions moved about 6 um east, which puts the midpoint in the
channel, and a channel mouth kept free of cells.
