Partition detailed route: no path to the east bank pins
=======================================================

The global route was repeated from the repaired tree database with the
routing stages split into global route, detailed route and ECO, and with the
floor for starting the detailed route lowered to -60 ps. The global result
was identical to sampler-route-1 (no overflow, -53.0 ps at the slow corner,
hold +5.6 ps at the fast corner). The detailed route on eight threads then
stopped in its first pass, 12 minutes in::

    Completing 70% with 5002 violations.
    Failed to find a path between pin u_bank_1.u_macro/rd_out[21] and source aps:
    ( 309 406 3 ) (Idx) / ( 75810 16284 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_bank_1.read_data\[21\] in worker of routeBox ( 75810 15960 ) ( 79800 19950 ).

Diagnosis
---------

All 22 failures lie in the column of workers from x = 75.81 to 79.80 um, that
is, at the pins of the east bank stack (banks 1, 3, 5 and 7, orientation R0,
pins on the west edge of the macro at x = 77.814 um). The west stack
(mirrored, pins on its east edge) routed. Each memory pin is a 24 nm square
on M4 whose centre lies 12 nm above a multiple of 48 nm in the master, and
the stacks start at y = 5.130 um, so every pin centre is 6 nm off the M4
track grid (offset 0.012, pitch 0.048); global routing warned of this for
every pin of all eight banks (DRT-0419, 600 warnings).

Two probes on the same global database, run on eight threads outside the
flow, each with the east banks moved and the same detailed route:

====================================  ======================================
east banks moved                      first pass of the detailed route
====================================  ======================================
8 nm west (pin edge 1 nm inside an    same DRT-0255 failures at 70%
M4 line-end position, as the west
stack has)
6 nm north (pin centres on M4         completed the first pass with no
tracks)                               DRT-0255 (9,420 violations left for the later passes)
====================================  ======================================

Fix
---

Memory macros are placed with their origin on a multiple of 48 nm in y at
both levels, so that their pin centres stand on M4 tracks, and partitions at
the top on a multiple of 48 nm in x, so that their M5 pins stand on the top's
M5 tracks (flow/common/macro_grid.tcl). The partition has to be placed again
from its macro stage, and the tree and global route repeated, before the
detailed route can run. The move in the probes also shifted the macros
against their power grid, so neither probe result can be kept.
