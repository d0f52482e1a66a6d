Top global route with the partition's M6 left open (trial)
==========================================================

A trial of the diagnosis in top-groute-4, run by hand outside the flow: the
global route of the database of top-cts-3 with the partitions' abstract
swapped, in the session, for a copy without its M6 obstruction (the
partition's M6 power straps stay as pins). Same router settings as the
stage (layer adjustment 0.25, the clock nets' non-default rules off, 50
passes allowed); no repair, no database written. The abstract was edited
only for this trial: the partition as built still routes on M6.

Pin access took 9 min and the global route 17 min. The router stopped
after 28 of its 50 passes with no overflow at all:

======  ==========  ==========  ==========
layer   resource    demand      overflow
======  ==========  ==========  ==========
M2      976,329     279,739     0
M3      1,145,993   297,331     0
M4      915,661     210,093     0
M5      856,711     174,473     0
M6      1,108,987   238,617     0
M7      1,694,121   56,587      0
total   6,697,802   1,256,840   0
======  ==========  ==========  ==========

Against top-groute-4, the demand fell from 1.67 to 1.26 million (the
detours are gone), and setup on the global route's wire is -527.2 ps at SS
(partial adder into requantizer, both in the east column), against
-4,422 ps. So the partition kept to M2-M5 is the change to make first; the
partition is then to be routed again, and its abstract written anew.

No picture: the run wrote no database.
