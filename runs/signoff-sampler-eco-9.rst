Sign-off of the partition's kit-update ECO of run sampler-kit-eco-13 (partial)
=============================================================================

``make signoff-sampler-eco SIGNOFF_JOBS=4`` at commit 83fe9c2, on the final
database of run sampler-kit-eco-13, from 11:54 beside the top's detailed
route. The session ended before the run did; these checks had ended by
12:14::

    PASS lock, placement, size, structure, grid, design, equiv, crossings, macros, frozen, lvs,
         parasitics, electrical, corners, coverage, routing, bench
    FAIL slack
    fail pending/setup/func/SS: nothing fails under the pending row dcn_sampler_eco:slack:setup/func/SS: remove the row

The slack check fails only on that row: setup at SS is met with a worst
slack of 0.0000 ns (``timing/func/SS/setup.rpt``), and hold at FF with
+5.0 ps (``timing/func/FF/hold.rpt``). The row, which quoted the lost
database of run sampler-kit-eco-12, is removed. The frozen check passes:
the ECO moved no macro, pin or boundary.

Not ended, so without a verdict: clocks (whose pending rows quote 60.6 ps
of clock slew on 5 pins of the lost database), power, ir, drc, gatesim,
mutants, rtl, exceptions, constrained, sdc, goals and record. There is no
``report.json`` and no SIGNOFF line for this run.
