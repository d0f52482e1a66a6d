Reset sweep on the routed top
=============================

The core reset request is ``request_held`` AND the acknowledgement, where
``request_first`` and ``request_held`` carry the synchronizer's output two
``clk`` edges. With the acknowledgement already 1, the specification
(section Resets) has the applied reset ``core_reset`` and the three port
registers load the request on one edge, and none of them at the first edge
after ``rst_n`` falls. This run is the first complete one of the gate-level
sweep that checks this with the layout's delays (``make check-reset-sweep``,
``scripts/checks/reset_sweep.py``).

What was run
------------

::

    make check-reset-sweep RESET_SWEEP_DB=build/dcn_top/route/dcn_top.odb \
      RESET_SWEEP_SPEF=build/dcn_top/route/routed.spef

The scripts are those of commit 3893384. The database is the routed top of
run top-rebuild-2 before its ECO, with the partition netlist
``build/dcn_sampler/final/dcn_sampler.v``. OpenROAD writes the top's netlist
and one SDF for each corner in one session. The SS run takes the SDF's
maximum delays and the FF run its minimum delays, folded into the cell
models as instance parameters. The partitions run without delays, with the
wire and the partition's clock insertion delay in front of each partition
clock pin. With ``cfg_rst_n`` held low, ``rst_n`` falls at 46 points 20 ps
apart across one 909 ps cycle, low for 16 cycles and high for at least 16.
The output buffer is idle, so before each fall ``head_valid`` is forced to 1
over one clock edge and released, which it then holds with ``out_ready`` at
0. Every register is therefore seen to load the request at every point.
The final and ECO databases were not run.

Results
-------

=====================  ======  ======  =======  ==============================  =======
Run                    Points  Faults  Unknown  Request loaded at edge         Verdict
=====================  ======  ======  =======  ==============================  =======
SS                     46      0       0        3 (31 points), 4 (15 points)    PASS
FF                     46      0       0        3 (37 points), 4 (9 points)     PASS
SS, carry bypassed     46      121     0        1 (17 points), 2 (29 points)    FAIL
=====================  ======  ======  =======  ==============================  =======

::

    reset_sweep: SS: 46 of 46 fall points, 0 faults, 0 unknown values, clock edges at the registers ok; the request loaded at edge 3 after the fall at 31 points, edge 4 after the fall at 15 points; registers seen to load: core_reset at 46, feat_ready_q at 46, guide_ready_q at 46, head_valid at 46
    reset_sweep: FF: 46 of 46 fall points, 0 faults, 0 unknown values, clock edges at the registers ok; the request loaded at edge 3 after the fall at 37 points, edge 4 after the fall at 9 points; registers seen to load: core_reset at 46, feat_ready_q at 46, guide_ready_q at 46, head_valid at 46
    reset_sweep: rst_n fall swept in 20 ps steps over one clk cycle at SS and FF: PASS

The mutant takes the request straight from the synchronizer's output (the
two loads of ``request_held`` moved onto an inverter of its second stage)
and reuses the same netlist and SDF. It fails at 35 of the 46 points, from
0 to 460 ps and from 700 to 900 ps, where at least one register loads at
its first edge after the fall (92 faults). From 80 to 460 ps the four
registers also load on two different edges (29 faults). From 480 to 680 ps
the request reaches them just too late for that edge, and those points
pass::

    reset_sweep: mutant: 2 loads of u_reset_control.request_held$_DFF_P_ moved onto the synchronizer's output: _66258_/A, _66558_/A1
    reset_sweep: SS: fault point 0 ps: core_reset loaded the request at the first clk edge after the fall
    reset_sweep: SS: 29 faults: loaded the request at clk edge N, another register at edge N
    reset_sweep: SS: 92 faults: loaded the request at the first clk edge after the fall
    reset_sweep: SS: 46 of 46 fall points, 121 faults, 0 unknown values, clock edges at the registers ok; ...
    reset_sweep: the copy with the carry bypassed fails, as it must

In the run log, one point of each kind::

    RESET_SWEEP point 140 ps: core_reset +2 feat_ready_q +1 guide_ready_q +1 head_valid +2; loaded at edge 2 after the fall: fault
    RESET_SWEEP fault point 140 ps: feat_ready_q loaded the request at clk edge 340, another register at edge 341

Edges are counted at each register's own clock pin, and the clock reaches
these registers several hundred picoseconds after the port edge. A fall
that comes after the port edge, too late for the carry's first flip-flop
but before the clock reaches the judged registers, is therefore loaded at
their fourth edge. At SS this is the window from 400 to 680 ps, at FF from
220 to 380 ps. The specification's count of three edges leaves the clock
tree out. At every point the four registers load on the same clock edge,
and none at its first edge after the fall.

The whole target took 560 s (make exit 0), about 395 s for both corners
and 160 s for the mutant. An earlier run of the same target took 492 s. A
missing SPEF fails it at once (make exit 2)::

    reset_sweep: the extraction is missing (build/dcn_top/route/no_such.spef): FAIL
    reset_sweep: the copy with the carry bypassed gave no result, see build/reset_sweep/bypass.log: FAIL
    make: *** [scripts/checks/own_checks.mk:150: check-reset-sweep] Error 1

SPEF names
----------

The top's hold padding after global routing (``insert_buffer`` with
``-buffer_name hold_capture -net_name hold_capture``) names buffers and nets
from one counter, so 2,529 nets of the routed top carry the name of another
hold buffer (``hold_capture22070`` is both). OpenSTA reads a node of such a net
(``hold_capture22070:10``) as a pin of the instance, warns, and drops it, so
those nets lost their resistance. The first SDF had 2,469 wires of 0 ps and
more than 1,000 STA-1652 warnings. The sweep now renames these nets in the
database and in a copy of the SPEF, and fails on any warning about the
SPEF. After the fix no wire is 0 ps and no warning is left. The route stage
reads the same SPEF back and shows the same warnings in its log, so its
timing after extraction leaves out the wire of these nets. That is not fixed here.

Build time
----------

Icarus first took more than 12 minutes to elaborate the timed top without
finishing, in ``PGenerate::elaborate_sig``, because each cell model held one
generate block for each input pin. The wire delay is now a plain delayed
assign, and the partitions take the untimed cell models of the four-state
check under their own names. Icarus now compiles a corner in about 50 s
(80 to 100 s with the annotation), and each corner simulates in 70 to 90 s,
both corners at once.

What it cannot show
-------------------

Icarus turns no setup, hold, recovery or removal violation into X and has
no metastability. A register whose input changes inside its window takes
the old or new value in the order of the annotated delays. The case of a
metastable first carry flip-flop, which loads one edge later, is not
simulated. Static timing and the synchronizer cells' recovery and removal
checks cover that window. The partitions run without delays. A delay path
counts from the input that changed last, so a glitch that depends on two
inputs' wire delays can be missed. A window narrower than the 20 ps step
can fall between two points. Only the case with the acknowledgement
already 1 is swept. The mutant covers one defect, the carry bypassed.
