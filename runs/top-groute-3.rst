Top global route with the passes against overflow capped at ten
===============================================================

Global route stage on the database of top-cts-3 (partition views of
sampler-route-4), with the tree's non-default rules taken off the clock
nets and, in this run only, ``global_route -congestion_iterations 10``.
Flow of commit d1a7881 less the cap, which was taken out after this run.

The first attempt (with the rules on) went through ten passes, then dropped
the rule of one clock net (GRT-0273) and began another ten, and again for a
second net: each round took about four minutes, so it was stopped. With the
rules off, the ten passes ended with 20,256 overflowed edges:

======  ==========  ==========  ==========
layer   resource    demand      overflow
======  ==========  ==========  ==========
M2      976,329     314,019     11,639
M3      1,145,993   345,623     1,197
M4      915,661     248,605     6,752
M5      856,711     201,944     115
M6      679,595     173,797     545
M7      676,245     40,466      8
total   5,250,534   1,324,454   20,256
======  ==========  ==========  ==========

The overflow lies mostly on M2 and M4, along the north band above
partitions 1 and 2 (x 200 to 280 um, y 180 to 214 um), over the middle of
partitions 2 and 3 (x 240 to 340 um, y 80 to 140 um) and along the south
band under partitions 2 and 3. Run top-groute-1, on the earlier floorplan,
had come down to 19 overflowed edges only after its 50 passes (2 h), so ten
passes say nothing about the floorplan; the stage was stopped before its
repair and the cap taken out. The run has no timing figure.

No picture: the run wrote no database.
