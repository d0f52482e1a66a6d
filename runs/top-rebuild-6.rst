The frozen top from a clean make on the partition of sampler-rebuild-2
=====================================================================

``make -k -j3 build/dcn_top_eco/final/dcn_top.gds
build/dcn_sampler_eco/final/dcn_sampler.gds`` at commit dcce604 on an
empty build folder, stages at 4 threads, with the partition views of run
sampler-rebuild-2; from the stage ``groute_final`` on, ``make -k
build/dcn_top/final/dcn_top.gds`` with the change described below.

.. image:: top-rebuild-6.png
   :width: 500

The placed top (stage place, ``build/dcn_top/place/placed.png``): the top's
own logic lies in the band above the partitions, in the channels between
them and beside the weight macros.

================================  ==================  ==================
stage, slow corner                top-rebuild-5       this run
================================  ==================  ==================
placed, setup WNS / hold WNS      +3.1 / -12.3 ps     -7.1 / -10.7 ps
placed cells                      39,920              39,770
tree repair, setup WNS            -20.8 ps            -36.4 ps
tree repair, hold WNS SS / FF     +14.4 / +7.0 ps     +9.0 / +7.2 ps
tree insertion delay              763.4 ps            783.5 ps
================================  ==================  ==================

Placement ended at 06:51, the tree repair at 08:53, once the partition's
views existed.

Global-route repair
-------------------

The stage ``groute_repair`` (resistance-aware route of the worst tenth of
the nets, as since commit 3a0dc26) routed with 4 edges still overflowed
after 30 passes, in 21 minutes, and read much worse than run
top-rebuild-5::

    groute repair: global route, 533 slew misses  1279 s  setup  -393.8 ps  hold   -68.8 ps  cells 60288
    groute repair: long-wire hold buffers out    1307 s  setup  -397.6 ps  hold   -68.8 ps  cells 60097
    groute repair: repair_design                 2495 s  setup  -309.5 ps  hold   -68.8 ps  cells 60468
    groute repair: setup repair                  3434 s  setup  -110.1 ps  hold   -38.9 ps  cells 60491
    groute repair: hold repair                   3631 s  setup  -110.1 ps  hold    10.0 ps  cells 61285
    groute repair: legalised and rerouted, 101 slew misses  3885 s  setup  -104.0 ps  hold  -110.3 ps  cells 61285

A session on the tree-repaired database (``build/lead/ana/gr3``) routed it
as the stage does and read the same -393.8 ps, 813 failing endpoints and
-33.5 ns in all: 408 in the register file, 130 in the weight store, 124 in
the requantizer and 101 in the offset head. The worst path,
``u_requantizer.reduced_carry[141]`` into ``chunk_middle[119]``, ran
through two placement buffers each driving about 36 fF at a slew of over
400 ps (138 ps and 132 ps of wire), with the capture clock 89 ps before
the launch clock.

Global route of the repaired netlist
------------------------------------

The stage ``groute_final`` routed the repaired netlist from scratch,
resistance-aware for the worst tenth of the nets, and read -191.9 ps
(-8.9 ns in all) with 2 overflowed edges. The route stage then stopped, as
it should, at its floor::

    Error: detail_route.tcl, 31 detailed route: global route setup slack -191.9 ps below -150 ps

The worst path, from the partial adder's ``pass_multiplier[61]`` into the
requantizer's ``reduced_sum[163]``, spent 400 ps behind
``place10971`` (BUFx3), which drives ``net10970``: 10 loads, 98 um of
half perimeter, 47.7 fF, and in the route's guides 251 um on M2 and M3
only. M5 to M7 were at most 22% used. The critical nets that the router
assigns by resistance are picked by their slack on the placement estimate,
before the route, and this net was not among the worst tenth.

At commit 9ff4d25 the stage picks the worst three tenths. On the same
repaired netlist it routed in 18 minutes with 0 overflow:

================================  ==================  ==================
global route of groute_final      worst tenth         worst three tenths
================================  ==================  ==================
setup WNS / TNS, SS               -191.9 / -8,923 ps  -29.6 / -503 ps
hold WNS, SS / FF                 -23.9 / -18.1 ps    -26.6 / -12.5 ps
overflow                          2                   0
wire length                                           790,914 um
================================  ==================  ==================

The worst paths are now the requantizer's ``reduced_sum[14]`` into
``chunk_middle[29]`` (-29.6 ps) and the partial adder's capture data into
its low sums (-28.5 ps). The detailed route started at 10:46 on 8
threads.

Pass 0 of the detailed route ended at 11:43 with 18,828 violations and
pass 1 with 3,876 (the machine was also running the partition's ECO rounds
and sign-off); the route had not ended when the session stopped, which ended it, so this
clean make has no routed top and no sign-off.
