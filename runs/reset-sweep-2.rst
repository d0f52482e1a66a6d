Reset sweep on the final top
============================

``make check-reset-sweep`` with its defaults, at commit 9ba9df8: the final
database of run top-rebuild-4 (``build/dcn_top/final/dcn_top.odb``) and its
SPEF, the partition netlist ``build/dcn_sampler/final/dcn_sampler.v``. The
method is that of run reset-sweep-1, which ran on the route stage's database.
Run beside the sign-off run signoff-top-4, about 10 minutes.

=====================  ======  ======  =======  ==============================  =======
Run                    Points  Faults  Unknown  Request loaded at edge         Verdict
=====================  ======  ======  =======  ==============================  =======
SS                     46      0       0        3 (31 points), 4 (15 points)    PASS
FF                     46      0       0        3 (38 points), 4 (8 points)     PASS
SS, carry bypassed     46      119     0        1 (17 points), 2 (29 points)    FAIL
=====================  ======  ======  =======  ==============================  =======

::

    reset_sweep: 0 nets named after an instance renamed in a copy of the SPEF
    reset_sweep: SS: 79547 cell arcs and 47473 wires of 46807 cells annotated (maximum delays), built in 78 s
    reset_sweep: FF: 79547 cell arcs and 41607 wires of 46609 cells annotated (minimum delays), built in 87 s
    reset_sweep: SS: 46 of 46 fall points, 0 faults, 0 unknown values, clock edges at the registers ok; the request loaded at edge 3 after the fall at 31 points, edge 4 after the fall at 15 points; registers seen to load: core_reset at 46, feat_ready_q at 46, guide_ready_q at 46, head_valid at 46
    reset_sweep: FF: 46 of 46 fall points, 0 faults, 0 unknown values, clock edges at the registers ok; the request loaded at edge 3 after the fall at 38 points, edge 4 after the fall at 8 points; registers seen to load: core_reset at 46, feat_ready_q at 46, guide_ready_q at 46, head_valid at 46
    reset_sweep: rst_n fall swept in 20 ps steps over one clk cycle at SS and FF: PASS
    reset_sweep: SS: 46 of 46 fall points, 119 faults, 0 unknown values, clock edges at the registers ok; the request loaded at edge 1 after the fall at 17 points, edge 2 after the fall at 29 points; registers seen to load: core_reset at 46, feat_ready_q at 46, guide_ready_q at 46, head_valid at 46
    reset_sweep: the copy with the carry bypassed fails, as it must

The ECO stage renamed the hold nets that shared their buffer's name, so no
SPEF net needed renaming here (2,529 in run reset-sweep-1). The limits of run
reset-sweep-1 stand: Icarus has no metastability and turns no timing
violation into X, the partitions run without delays, and only the case with
the acknowledgement already 1 is swept. The kit-update ECO's database was
not run.
