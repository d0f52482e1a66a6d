Top placement with the access word registered
=============================================

.. image:: top-place-4.png

``make top-place`` on the RTL of commit bb5be09, which registers the memory
access word in the weight store before it crosses to the register file. All
other inputs are those of top-place-3::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.

The top is now inside the placed target of about -45 ps. Eight endpoints
fail by up to 34.3 ps, seven of them in the offset head's position counter
(from ``picture_first`` to ``rows_left_q``) and one on the new access word
register (-14.4 ps). These are left to the repair after the clock tree.

==========================  ===============  ===============
                            top-place-3      top-place-4
==========================  ===============  ===============
RTL                         f106a31          bb5be09
setup WNS, slow             -67.0 ps         -34.3 ps
setup TNS, slow             -111.1 ps        -164.8 ps
failing endpoints           4                8
hold WNS (before the tree)  -11.7 ps         -11.8 ps
cells                       39,678           39,198
cell area                   5,595 um2        5,598 um2
utilization                 72.4%            72.5%
SLVT share                  1.0%             1.9%
==========================  ===============  ===============
