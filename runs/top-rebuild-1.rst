The top's frozen flow from a clean make, on the RTL with the reset carries
==========================================================================

``make build/dcn_top/final/dcn_top.gds`` on an empty build folder, commits
8fb4dc7 to 45ca3c4 (the stages' inputs did not change between them), with
the partition views of the clean make's frozen partition (run
signoff-sampler-7). Synthesis 00:03, placement done by 00:50, tree and tree
repair by 03:20, global route with repair 03:22 to 05:26. The route stage
then stopped itself.

.. image:: top-rebuild-1.png
   :width: 500

Placed top (stage place): setup +2.3 ps, hold -10.7 ps, 39,594 cells.

::

    cts_repair: setup -79.6 ps at SS (guide_valid into u_offset_head.u_port_position.column[9]), hold +10.0 / +5.6 ps SS / FF
    groute repair: global route, 549 slew misses  2401 s  setup  -394.9 ps  hold   -63.5 ps  cells 59308
    groute repair: repair_design                 4810 s  setup  -249.3 ps  hold   -68.1 ps  cells 59715
    groute repair: setup repair                  6932 s  setup   -98.5 ps  hold   -88.2 ps  cells 59766
    groute repair: hold repair                   7184 s  setup   -98.5 ps  hold   -10.2 ps  cells 62392
    groute repair: legalised and rerouted, 113 slew misses  7421 s  setup  -249.1 ps  hold   -55.5 ps  cells 62392
    Error: detail_route.tcl, 31 detailed route: global route setup slack -249.1 ps below -150 ps

The global route had 2 overflowed edges (GRT-0115). Repair on its wire took
setup to -98.5 ps and hold to -10.2 ps, but after legalisation and the
reroute of the changed nets setup read -249.1 ps again (-8.6 ns in all) and
hold -55.5 ps at FF, and the route stage's floor of -150 ps stopped the
flow. This is what the open item top-backend says of the frozen top: its
layout of run top-route-5 came from a global route without repair and a
route stage run by hand, and a clean ``make`` does not reach a routed top.
Which paths legalisation and the reroute made worse was not read; no
picture of the global route was made. The frozen top of the RTL with the
reset carries therefore does not exist yet, and nothing of the top was
signed off on it.
