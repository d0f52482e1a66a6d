Partition routed with a gap between stacked banks
=================================================

``make sampler-route`` from the global route of sampler-place-5 (banks of
each stack 0.48 um apart, commit 4114778; the route stage script of that
commit), 8 threads.

==========================  ============  ============
                            global route  routed
==========================  ============  ============
setup WNS, slow             -19.4 ps      -5.6 ps
setup TNS, slow             -442.6 ps     -10.3 ps
hold WNS, slow              +19.1 ps      +11.6 ps
hold WNS, fast              +7.3 ps       +5.0 ps
router violations                         0
cells                       53,098        53,098
==========================  ============  ============

The detailed route took 60 min (7 h 15 min of CPU, 16.7 GB peak) and ended
with no violation, against 1 h 48 min and 6 M4 spacing violations between
abutted banks in sampler-route-4: the gap cleared them. Timing is on wire
extracted in the same session (OpenRCX, the platform's rules), two
endpoints failing at SS.

The session ended with an error after the stage had written its database,
parasitics and figures: the stage script was edited on disk while the run
was reading it (OpenROAD reads a script as it goes), and the edit added
lines, so its last lines were read twice. The edit (the per-design overflow
limit of the entry guard, commit 7e63cce) does not touch what the partition
runs; the stage was not run again.
