Partition ECO with a second try on DRT-1231 (not finished when recorded)
========================================================================

``make sampler-eco`` on the routed database of sampler-route-5 (banks 0.48 um
apart, signal layers M2-M6), flow of commit a969b9e: as sampler-eco-3, and
when the detailed route stops with DRT-1231 the stage takes the wire off
the named pin's net and routes again.

Round one (clock wiring, 354 nets rerouted) stopped with DRT-1231 on the D
pin of ``u_window_banks.g_bank[4].entry_data[25]`` in its third pass, as
before. That register stands 25 um from the nearest new clock buffer
(``eco_clkbuf_9``) and is on no changed net. With the wire of its net
(net21669) taken off, the route ran again and went through its 12 passes,
but 323 violations stayed from the fourth pass on: 299 metal spacing (most
of them against VDD and VSS on M1 and M2), 12 end-of-line keep-out, 5 to
recheck, 3 cut spacing, 2 shorts and 2 end-of-line spacing.

Round two then found 2 setup endpoints (2 cells resized, 16 pin swaps) and
a worst hold of -10.8 ps, which 25 hold buffers repaired, and was
rerouting 726 nets when this record was written. Since round one already
leaves 323 violations, against 0 in the routed database, this run will not
give the database to sign. The partition's layers changed in commit f2bb147,
so the next ECO runs on another routing.

No picture: the run had written no database when this was recorded.
