Top tree with the clock gates' branches balanced
================================================

The top tree stage with the gate balance added (the stage script of the
commit that adopts it, whose comments were written after the run), run by
hand on the stitched placement of top-place-5 with the routed partition's
views of sampler-route-4, then the common tree-repair stage on its result.
Both ran outside make, in a scratch folder; no later stage was run on it.

After the common tree, each clock gate whose registers came more than 15 ps
early or late against the ungated registers' mean (683.1 ps at SS) was
moved: seven late gates went to an earlier clock net, nine early ones got one
to four buffers ahead of their clock pin. Every gated branch then stood
within -14 to +25 ps of that mean. The partition pins then took chains as
in top-cts-3 (8 buffers in all).

=====================================  =============  =============  =============
                                       tree           tree repair    top-cts-3
=====================================  =============  =============  =============
setup WNS, slow                        -602.1 ps      -107.2 ps      -123.2 ps
setup TNS, slow                        -10,069 ps     -1,753 ps      -3,201 ps
hold WNS, slow                         -126.3 ps      +9.3 ps        -104.1 ps
hold WNS, fast                                        -24.9 ps       -98.6 ps
mean insertion delay, slow             643.5 ps       618.6 ps       622.4 ps
cells                                  40,327         49,756         47,413
=====================================  =============  =============  =============

Hold repair ran through this time (5,560 buffers; top-cts-3 stopped with
RSZ-0064 after 432). The worst setup endpoint after repair is the clone of
the output buffer's tail clock gate, whose enable comes from ``out_ready``
(-96.6 ps before hold repair). The stage was adopted for the next top run.

``make top-cts`` at commit 252942e (the same placement and views) then
rebuilt both stages in build/ and gave the same figures to the tenth of a
ps (setup -107.2 ps, hold +9.3 ps at SS and -24.9 ps at FF, 49,756 cells).

The picture is the placed top after tree repair, from the make rebuild.
