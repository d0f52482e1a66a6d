Top placed on the M2-M5 partition's abstract
============================================

``make top-place`` from synthesis at commit d468a3b: the output buffer's
tail gate no longer takes ``out_ready``, the func-mode setup false path
through the scan lockup latches is in the SDC, and the partition's early
abstract (from sampler-place-6, signals and clock on M2-M5) leaves M6 open.

==========================  ============
                            placed
==========================  ============
setup WNS, slow             -0.6 ps
setup TNS, slow             -0.6 ps
failing endpoints           1
hold WNS, slow              -11.8 ps
cells                       39,796
utilization                 72.5%
SLVT share of cells         0.9%
==========================  ============

The one failing endpoint is ``guide_valid`` into the offset head's position
register (column[9]), an input port path. Placement came out 33.7 ps better
than top-place-4 (-34.3 ps). The picture shows logic in the north band, the
channels between partitions and the west strip by the weight stores.

.. image:: top-place-6.png
   :width: 600
