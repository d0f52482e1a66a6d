The top's frozen flow from make, routed, on the RTL with the reset carries
==========================================================================

``make top-final`` at commit 16e5428, on the stages of run top-rebuild-1
(placement, tree and the global-route repair, whose inputs did not change)
with the partition views of the clean make's frozen partition. The new stage
``groute_final`` routed the repaired netlist again with resistance-aware
layers (run top-groute-19), and the route stage started from it.

.. image:: top-route-6.png
   :width: 500

The routed top (stage route): the four partitions in their columns.

===============================  ==================  ==================
figure                           global route        routed, extracted
===============================  ==================  ==================
setup WNS / TNS, SS              -71.4 / -1,181 ps   -86.8 / -4,741 ps
hold WNS, SS / FF                -61.3 / -24.2 ps    -52.6 / -26.3 ps
overflow / router violations     0                   0
pins over the slew limit                             240
cells                            51,222              51,222
runtime                          24 min              2 h 33 min
===============================  ==================  ==================

Detailed route on 8 threads beside the partition's ECO rounds: 19,562
violations after pass 0, then 7 and 0 (peak memory 23.9 GB). The worst setup
paths on extracted wire are inside the partial adder (``capture_data[3]``
into ``low_carry[0]``, -86.8 ps; ``pass[1]`` into ``pass_bias[81]``,
-82.9 ps) and the weight store's ``access_target`` into its read data
(-64.4 ps). The register file's write data into the west weight SRAMs, the
worst paths of every earlier top route, are no longer among them. The
worst hold is the register file's response data into the AXI slave's
``s_axi_rdata`` (-20.4 ps at SS).

The top's own ECO (``flow/dcn_top/eco.tcl``) on this extraction, in its
session::

    eco: extracted wire read, 240 slew misses    45 s  setup   -86.8 ps  hold   -52.6 ps  cells 62392
    eco: setup repair                     158 s  setup   -26.5 ps  hold   -52.6 ps  cells 62417
    eco: 299 endpoints padded at the capture pin
    eco: hold repair                      176 s  setup   -26.5 ps  hold     5.0 ps  cells 62847
    eco: 93 threshold-voltage swaps kept on their wires
    eco: round timing, 7831 nets rerouted, 6938 of them beside a changed cell

The detailed route of those nets stopped 52 minutes into its first pass
with DRT-1231 on ``u_registers.requant_bias[19]``'s scan enable, a pin
whose access points a new neighbour had taken. The stage took that net's
wire off and routed again, but the stopped route had already written its
wires, 13,803 violations with them, and the second route kept them::

    [ERROR DRT-1231] Pin u_registers.requant_bias\[19\]$_SDFFE_PP0P_/SE does not have access point
    eco: round timing, DRT-1231 on ...: the wire of net13852 taken off, route again
    [INFO DRT-0199]   Number of violations = 30665.     (pass 0 of the second route)
    [INFO DRT-0199]   Number of violations = 13803.     (passes 6 to 12)
    eco: rerouted 7831 nets, 13803 router violations 10427 s  setup   -26.5 ps  hold     5.0 ps

The stage wrote that database and the final stage took it on to a GDS:
setup -89.5 ps (TNS -1,376 ps) and hold +0.9 ps at SS and +2.0 ps at FF on
the extraction after it, with 150 pins over the slew limit. The router
stores its DRC markers in the database and reads them back when it starts
again, and it reports a marker again wherever it does no work. The second
route began with the 13,803 markers of the stopped one and ended with
them, so how many of them still stood in the wire was not known. The same
fault left 6 markers in round 10 of the partition's kit ECO (run
sampler-kit-eco-11). Both routes now take the wires of every net of the
round off again and drop the stored markers before they route once more,
and the top's ECO stage stops when violations remain. Run top-rebuild-3 is
the stage again with that mend.

Not done on this database: sign-off, and the reason why the extraction
after the reroute reads 63 ps worse than the session's -26.5 ps.
