Top tree on the M2-M5 partition, with one-buffer rounds at the partition pins
=============================================================================

``make top-cts`` at commit aa57593 on the placement of top-place-6, with the
routed partition's views of sampler-route-5 (insertion 269.0 ps at SS, read
from the views; the views of sampler-route-6 give 269.3 ps).

==========================  ============  ============
                            tree          tree repair
==========================  ============  ============
setup WNS, slow             -352.6 ps     -80.7 ps
setup TNS, slow             -64,924.7 ps  -1,853.1 ps
hold WNS, slow              -168.1 ps     +8.0 ps
hold WNS, fast                            +7.1 ps
insertion delay, slow       685.0 ps      682.0 ps
cells                       40,872        51,880
utilization                 72.7%         73.5%
==========================  ============  ============

A first try of this stage at commit d468a3b sized each partition pin's chain
from one measured buffer step: at u_sampler_2 the first buffer moved the pin
by under 5 ps, and the chain of 12 buffers put the pin at 626.7 ps for a
target of 423.1 ps. With one buffer a round, the four pins came to 429.8,
426.8, 415.7 and 415.8 ps for a target of 416.1 ps (2, 2, 3 and 2 buffers).
The clock gates' branches came within -8 to +15 ps of the ungated registers'
mean. The weight stores' SRAM clock pins stay 15 to 80 ps late (a chain can
only delay).

After repair hold is met at both corners, and setup misses by 80.7 ps on 12
endpoints: the partial adder's pass select into its pass multiplier, whose
path carries hold buffers from the shared launch net (-80.7 ps), and
``guide_valid`` into the offset head's position registers (-73.7 ps). The
tail gate's ``out_ready`` path of top-cts-4 (-107.2 ps) is gone with the RTL
change of commit d468a3b, and the lockup latches' func-mode setup paths are
false since that commit.

.. image:: top-cts-5.png
   :width: 600
