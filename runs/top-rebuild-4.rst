The top's ECO stage laying every wire again
===========================================

``make top-final`` at commit f51d6a2, on the route of run top-rebuild-2.
After its edits the stage takes every wire of the top off and routes the
whole level again on its guides, as the top's kit-update rounds do, since
a route of the changed nets alone stopped with DRT-1231 in both earlier
runs (top-rebuild-2 and top-rebuild-3).

The session repaired as in those runs::

    eco: extracted wire read, 240 slew misses    40 s  setup   -86.8 ps  hold   -52.6 ps  cells 62392
    eco: 2529 nets renamed apart from the instance of the same name
    eco: setup repair                     148 s  setup   -26.5 ps  hold   -52.6 ps  cells 62417
    eco: hold repair                      164 s  setup   -26.5 ps  hold     5.0 ps  cells 62847
    eco: round timing, every wire taken off, 44726 more nets to route

The detailed route did not stop this time. It converged more slowly than
the route stage's in its first passes, then reached 0 violations:

=====  ===================  =====================
pass   route stage          this stage
=====  ===================  =====================
0      19,562               19,788
1      7                    4,307 (49 min)
2      0                    3,148 (15 min)
3                           179
4                           4
5                           0
=====  ===================  =====================

After pass 1 most markers sat on M2 to M4 (845 M3 spacings, 774 M2 and 643
M4 end-of-line keep-outs, 284 M4 shorts). Why the first passes do worse
than the route stage's was not read. The clock nets carry no non-default
rule in either (the stage groute_final takes them off).

On its own extraction after the route the stage reads::

    eco: rerouted 7831 nets, 0 router violations  8424 s  setup   -26.5 ps  hold     5.0 ps  cells 62847
    eco: extracted after, 168 slew misses  8497 s  setup   -80.8 ps  hold    -3.6 ps  cells 62847

==========================  ====================  ====================
figure                      route stage           ECO stage, extracted
==========================  ====================  ====================
setup WNS / TNS, SS         -86.8 / -4,741 ps     -80.8 / -1,380 ps
hold WNS, SS / FF           -52.6 / -26.3 ps      -3.6 / -2.1 ps
pins over the slew limit    240                   168
router violations           0                     0
==========================  ====================  ====================

The worst setup paths are still the partial adder's, from
``capture_data[48]`` and ``capture_data[3]`` into ``low_sum[35]``,
``low_sum[34]`` and ``low_carry[0]`` (-80.8 to -75.9 ps). The session's
-26.5 ps came from the route stage's wire with estimates on the new nets,
so the repair read those paths 54 ps too well. The final stage and the GDS
were built from it with the same figures (setup -80.8 ps, hold -3.6 ps at
SS and -2.1 ps at FF). No sign-off of this database has run.

Layout picture of the final stage (``build/dcn_top/final/dcn_top.png``,
written by the stage and reduced to a palette by ``flow/png_palette.py``):

.. image:: top-rebuild-4.png
   :width: 400
