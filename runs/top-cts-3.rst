Top tree with buffer chains ahead of the partitions' clock pins
===============================================================

``make top-cts`` on the placement of top-place-5 (partitions 1.2 um west,
RTL bb5be09), flow of commit 7e63cce, with the routed partition's views of
sampler-route-4 copied aside. The tree stage's script then differed from the
committed one only in its header comment, which was corrected before the
commit.

The new top tree stage (flow/dcn_top/cts.tcl) runs the common tree and then
measures each macro's clock pin. The tree builder had placed the four
partitions' pins 17 to 100 ps earlier than the registers' mean arrival
(637 ps at SS) less the partition's own insertion (262 ps); the SRAMs came
within 15 ps. Chains of 1 to 3 BUFx12 went in ahead of the partition pins
(7 buffers), which now stand 357.8 to 400.5 ps against a target of 375 ps.

=====================================  =============  =============
                                       tree           tree repair
=====================================  =============  =============
setup WNS, slow                        -579.0 ps      -123.2 ps
setup TNS, slow                        -10,381 ps     -3,201 ps
hold WNS, slow                         -177.0 ps      -104.1 ps
hold WNS, fast                                        -98.6 ps
setup WNS, fast                                       +80.2 ps
mean insertion delay, slow             636.5 ps       622.4 ps
cells                                  40,310         47,413
=====================================  =============  =============

Setup after repair is 28 ps better than top-place-5 (-151.4 ps). The worst
paths are still the lockup latches ahead of the partitions' scan inputs,
which func mode times at half a clock (-117 ps after setup repair), and
``out_ready`` into a clock gate's enable. Hold repair stopped with RSZ-0064
after 432 buffers, against 8,734 buffers and a met slow corner in
top-place-5 (the same stage stopped after 1,256 buffers in top-cts-2). The
worst hold endpoints are scan-chain links between branches of the tree:
``u_offset_head.pair_sum[6]`` (gated ``pair_clk`` branch, clock at 484 ps)
into ``u_weight_store.conv_data[134]/SI`` (register tree, 709 ps), -104.1 ps.

Read from a probe script of the tree, outside the flow and not committed:

* The register tree's flip-flops spread from 547 to 791 ps at SS (clock
  wire on M5). Gated branches come out early or late against the ungated
  mean, since the builder balances each clock gate's clock pin as a sink
  and builds the gated tree below it.
* A trial that moved each late gate's clock pin to an earlier tree net and
  put buffers ahead of early gates brought every gated branch within -14 to
  +25 ps of the ungated mean at the tree stage, with hold WNS -126.3 ps
  (from -177.0) and hold TNS -70,239 ps (from -79,207) before repair. It
  was not adopted in this pass, since a new tree would have cost the time
  of the global route.
* ``clock_tree_synthesis -no_insertion_delay`` (trial) gave 502.9 ps of
  insertion, but the gated branches fell 430 ps apart (setup -669.5 ps and
  hold -341.3 ps before repair); not adopted.

The picture shows the placed top after tree repair.
