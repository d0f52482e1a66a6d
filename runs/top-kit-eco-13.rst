Kit-update ECO of the top of the current RTL: extraction and round 1
====================================================================

``make build/dcn_top_eco/round_1/dcn_top.odb`` at commit 9ba9df8, 8 threads,
on the final database of run top-rebuild-4 (the RTL with the reset carries)
and the partition views of run sampler-kit-eco-11. The extraction took
about 5 minutes and round 1 about 2 h 30 min (its detailed route of every
net most of it), at about 26 GB. Round 1 repairs on the frozen wire under
the updated extraction rules and moves far-sink clock buffers beside the
tree; every wire is laid again.

.. image:: top-kit-eco-13.png
   :width: 400

::

    eco: before: -95.4 ps setup, 0.2 ps hold, 0 banned cells, 246 slew and 0 capacitance violations
    eco: 2 far clock buffers moved beside the tree
    [INFO RSZ-0094] Found 226 endpoints with setup violations.
    [INFO RSZ-0051] Resized 300 instances: 110 up, 0 up match, 0 down, 190 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 78 hold buffers.
    eco: 109 cells added, 0 removed, 34 resized, 138 threshold-voltage swaps, 111 with pins swapped, 39 moved; 369 nets to route again
    eco: every wire taken off, 52147 nets to route again

Router violations after each pass: 19,199, 4,166, 2,950, 186, 11, 1, 1, 0.

==================================  ======================  ======================
figure, updated kit (extracted)     frozen wire             after round 1
==================================  ======================  ======================
setup WNS / TNS, SS                 -95.4 ps                -95.1 / -999 ps
setup WNS, FF                                               +136.4 ps
hold WNS, SS / FF                   +0.2 ps                 +6.5 / +4.7 ps
slew violations                     246                     180
banned cells                        0                       0
cells                               51,677                  51,786
router violations                                           0
==================================  ======================  ======================

Worst paths after round 1 (``setup_paths.rpt`` of the round)::

    -95.11 u_partial_adder.capture_data[48] -> u_partial_adder.low_sum[35]
    -89.83 u_partial_adder.capture_data[48] -> u_partial_adder.low_sum[34]
    -85.23 u_partial_adder.capture_data[3]  -> u_partial_adder.low_carry[0]
    -84.16 u_partial_adder.capture_data[3]  -> u_partial_adder.low_sum[11]
    -51.15 u_weight_store.access_target[1]  -> u_weight_store.memory_read_data[74]

The partial adder's paths did not move: their capture registers take their
clock 119 ps before the launch registers (run signoff-top-4), and repair
sizes only the logic between them. Round 2 therefore gives capture
registers later clocks (``skew_capture_registers``) besides its clock tune,
and the AXI inputs the shift mode's hold margin (commit 36249e6). Round 2
began at once; it had not ended at this record. No sign-off has run on
round 1.
