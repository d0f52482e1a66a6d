Bench: a core reset in each cycle of a position
================================================

The top bench's run ``reset_core`` gains a sweep of core resets across one
position period, and the monitor a check that no output beat is offered
after a core reset before ``CONTROL.run`` is set again (specification,
section Resets: ``rst_n`` empties the partition pipelines and the output
buffer). The RTL did not change.

Fault
-----

In ``dcn_partial_adder`` the reset branch of the east column's valid bits
was changed to leave ``split_valid`` as it was::

    old: split_valid <= 1'b0;
    new: ;

With that change a core reset that the applied reset reaches while the last
pass of a position (pass 3) stands in stage 12 keeps ``split_valid`` at 1
through the reset. The stage's pass register, which has no reset, keeps
loading pass 3. The first edge after the release raises ``sum_valid``, and
five edges later the output buffer stores a beat with stale data and offers
it on ``out_valid`` before any picture has started. A stale pass 0, 1 or 2
only loads a lane that the next real pass of that number overwrites, so it
does not reach the ports. The applied reset has to land in one cycle of
the 108 of a position. The one core reset of ``reset_core`` falls at a
random point after output beat 20 and missed that cycle, and the other
runs reset the core only while the east column is empty or at random
points. So every run passed.

Test
----

After the existing part of ``reset_core`` the run restarts the ``small``
case 108 times, with the streams and the output never stalled. In each
restart it waits for output beats 0 and 1, takes their distance as the
position period (108 cycles), and drops ``rst_n`` from 0 to 107 cycles
before beat 3 is due, one lead per restart. ``cfg_rst_n`` falls 25 cycles
before ``rst_n``, so that the acknowledgement is already 1 and the applied
reset loads at the third ``clk`` edge after the fall whatever the phase of
``cfg_clk``. With ``cfg_rst_n`` high the chain's length depends on that
phase, and a first version of the sweep with ``rst_n`` alone landed the
applied reset twice on some cycles of the position and never on others:
it caught the fault above but not the same change on ``reduced_valid``.
Both resets stay low for at least their minimum lengths and rise together,
and the bench's AXI4-Lite master is reset with the slave. Before each fall
the run checks that beats 0 to 2 came one period apart. The monitor fails
any ``out_valid`` from the eighth ``clk`` edge after ``rst_n`` rises until
``CONTROL.run`` is written, in every run. Beats taken after each restart
are checked against the model as before, and the run ends with a whole
picture after the last reset.

Results
-------

At commit d38918e. The bench was built with the sign-off command's Verilator line in a scratch
folder, once on the RTL and once on each changed copy, and ``reset_core``
was run by hand (``+verilator+seed+1 +test=reset_core +period_ns=0.909``).

=============================================  ====================  =================================================
RTL                                            bench before          bench after
=============================================  ====================  =================================================
as committed                                   PASS, all 12 runs     PASS, all 12 runs
``split_valid`` reset removed (the fault)      PASS, all 12 runs     ``reset_core`` FAIL, the 11 other runs PASS
``capture_valid`` reset removed                not run               ``reset_core`` FAIL
``sum_valid`` reset removed                    not run               ``reset_core`` FAIL
``reduced_valid`` reset removed                not run               ``reset_core`` FAIL
``result_valid`` reset removed                 not run               ``reset_core`` FAIL
``tail_valid`` reset removed                   not run               PASS, all 12 runs (open, below)
=============================================  ====================  =================================================

The fault's first lines with the new bench::

    output beats 108 cycles apart after a picture start
    BENCH FAIL out_valid high after a core reset before CONTROL.run was set (test reset_core, cycle 40864)
    BENCH FAIL output mismatch at position 0: picture 0 strip 0 column 0 row 0: ...

Through the sign-off command (``make bench``, ``signoff run
signoff/dcn_top.toml --only lock,design,bench -j 4``) on the committed RTL:
bench PASS, 16 of 16 items; throughput unchanged at 109.65 cycles a
position. ``reset_core`` now simulates 127 us (28 us before) in 3.5 s, and
the 12 runs take 19.6 s together, beside other jobs. Coverage
(``--only coverage``): 100% of 881 lines and of 321 branches. ``make
mutants`` (``--only mutants -j 8``, 248 s): 28 of 30 caught (bar 26) and 19
of 20 in control (bar 14), the same survivors 11, 22 and 94 as before
(``signoff/pending``); the fault above is not in the command's draw.

Open
----

* With ``tail_valid``'s reset removed every run still passes. The output
  buffer's tail holds a beat only while ``out_ready`` has been low with the
  head full, and no run resets the core in that state. The change is
  visible at the ports: after such a reset the first new beat would be
  replaced by the stale tail. No test for it was added here.
* The final netlists were not simulated with the new run: they are not
  built in this checkout.

Gate level
----------

In a clean clone at commit 1527694, after its CI run (which built the
top's synthesized netlist and the partition's early views), ``signoff run
signoff/dcn_top.toml --only gatesim -D views=build/dcn_sampler/abstract -j
8`` passed all 12 runs on the top's synthesized netlist from three random
starts and from all ones, with the partitions compiled from their RTL
(``reset_core`` 127 us in 5.2 to 7.4 s a start; 112 s for the check). Its
final-netlist half stopped with an error, since the final database does
not exist there, so the check's verdict is ERROR.
