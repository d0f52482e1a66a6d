Kit-update ECO of the top on top-route-5, stopped at the detailed route
=======================================================================

``make top-eco-kit`` at commit 3a4be1f on the top of run top-route-5 (GDS
made, tree databases from before commit 42aa646, route stage run by hand),
with the partition's ECO views of run sampler-kit-eco-6, 8 threads.

::

    eco: before: -257.9 ps setup, -44.8 ps hold, 0 banned cells, 739 slew and 2 capacitance violations
    eco: 7 far clock buffers moved beside the tree
    eco: 6 clock-network cells back to their own layout after slew repair
    eco: 1174 cells added, 0 removed, 112 resized, 825 threshold-voltage swaps, 1431 with pins swapped, 221 moved; 2826 nets to route again
    [ERROR DRT-0222] Pin clkbuf_4_15__f_cfg_clk/Y is not visited by any guide
    [ERROR DRT-0222] Pin clkbuf_4_11__f_cfg_clk/Y is not visited by any guide

The frozen wire under the updated rules reads -257.9 ps of setup at SS
(-68.7 ns in all; -196.4 ps on the installed kit), hold -44.8 ps at SS and
-34.5 ps at FF, 739 slew and 2 capacitance violations, and no banned cell.

Two of the seven far-sink clock buffers were the only load of their
``cfg_clk`` leaf. Moved up a level, they left each leaf net with its driver
alone, which the global router does not route and the detailed router
refuses. Since commit 1b48bfa such a buffer keeps its input on its leaf.
