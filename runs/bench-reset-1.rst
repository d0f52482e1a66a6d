Bench on the reset carries
==========================

The top bench on the RTL with the reset carries (specification, section
Resets), through ``signoff run signoff/dcn_top.toml --only bench -j 4``,
and the new run ``reset_phase`` built by hand against the RTL before them.

Cause
-----

The core synchronizer's output asserts asynchronously, and the reset
request (that output AND the acknowledgement) went straight to the D inputs
of the applied reset register and of the stream port registers. While the
acknowledgement was already 1, with the slave in its own reset or for about
8 cycles after a core reset was released, an ``rst_n`` fall in mid-cycle was
loaded at the next ``clk`` edge with no register in between, so registers
480 um apart could take it on different edges or go metastable. The slave's
own reset did the same to its READY and VALID port registers.

Fix
---

Each synchronizer output now reaches the logic only through a carry of two
flip-flops of its clock without reset: ``request_first`` and
``request_held`` in ``dcn_reset_control`` (the request is ``request_held``
AND the acknowledgement), ``cfg_reset_first`` and ``cfg_reset`` in
``dcn_axi_slave``. The slave's registers clear at the third ``cfg_clk`` edge
after ``cfg_rst_n`` falls, the stream ports close at the third ``clk`` edge
when the acknowledgement is already 1 (at edge 10 of the chain otherwise,
unchanged), and both domains leave reset two edges later than before.

The bench's reset monitors follow the new chain, and the new run
``reset_phase`` drops ``cfg_rst_n`` at 74 points across a ``cfg_clk`` cycle
and ``rst_n`` (with ``cfg_rst_n`` low) at 38 points across a ``clk`` cycle,
and checks that no port register moves at the first edge after the fall and
that each closes and opens at exactly the edge that the specification gives.
The sign-off command allows 12 bench runs, so ``ring`` is now played inside
the ``edges`` run.

Results
-------

On the RTL before the carries (the two files of commit f44277d swapped in,
the bench built with the sign-off command's Verilator line)::

    BENCH FAIL cfg_rst_n fell 1 ps after a cfg_clk edge: after cfg_clk edge 1 expected awready 1 wready 1 arready 1 bvalid 0 rvalid 1, seen awready 0 wready 0 arready 0 bvalid 0 rvalid 0 (test reset_phase, cycle 79)
    BENCH FAIL rst_n fell 400 ps after a clk edge with cfg_rst_n low: after clk edge 1 expected feat_ready 1 guide_ready 1 out_valid 1, seen feat_ready 0 guide_ready 0 out_valid 0 (test reset_phase, cycle 24783)

The first line is from the old slave, the second from the old reset control
alone. Every other run also fails on the old RTL, at the monitor that holds
the ports closed through the fifth edge after a release.

On the RTL with the carries: bench PASS, 16 of 16 items, 23.3 s of
simulation over the 12 runs (19.9 s before), the longest ``edges`` at 7.4 s;
the throughput figure is unchanged at 109.65 cycles a position.
``reset_both`` passed with seeds 1 to 12, ``reset_core`` and ``reset_cfg``
with seeds 2 to 5.

The project's four-state check (``scripts/checks/four_state.py``) on the
RTL and on the synthesized netlists of both levels of this RTL::

    four_state: rtl: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS
    four_state: netlist build/dcn_top/synth/dcn_top.v build/dcn_sampler/synth/dcn_sampler.v: 0 unknown of 1562 samples of 11 control outputs after both resets at their minimum lengths, 2 reset phases: PASS

``make mutants`` on this RTL: 28 of 30 caught (bar 26) and 19 of 20 in
control (bar 14), survivors 11, 22 and 94 (``signoff/pending``).

Not checked
-----------

A metastable synchronizing stage adds an edge in silicon. RTL simulation
cannot show it; the monitors allow the edge and ``reset_phase`` checks the
edges without it. No gate-level simulation with the layout's delays was run,
since the layouts of this RTL are not built yet.
