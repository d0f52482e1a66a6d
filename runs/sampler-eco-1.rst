Partition ECO on the routed database
====================================

The ECO stage (``make sampler-eco``) was run on the routed database of
sampler-route-4 (-16.9 ps at SS on extracted wire, 15 failing endpoints). It
stopped in setup repair every time, on a net whose global route reached fewer
pins than the net has::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_66135_/Y'
      and net '_24220_' at grid (58425, 118845): found route to 2 pins, expected 3

=====================================================  ==========================
variant of the stage                                   result
=====================================================  ==========================
incremental global route, then the repair              RSZ-0074 on ``_24220_``
repair without rebuffering                             RSZ-0074 on ``net20159``
                                                       (1 of 4 pins)
full global route, then incremental, then the repair   RSZ-0074 on ``_24220_``
repair without rebuffering, cloning or last gasp       RSZ-0074 on ``net20159``
no global route, wire estimated from placement         crash (signal 11) in the
                                                       first setup pass
pin access and a full global route first               RSZ-0074 on ``_24220_``
=====================================================  ==========================

None of the variants was kept. The stage stands as it was, with its detailed
route capped at 12 passes, and fails. For this first pass the final stage
took the routed database instead (``BACKEND_SAMPLER_FINISH_FROM``), so the
partition's GDS and views carry the routed figures with the -16.9 ps miss.
