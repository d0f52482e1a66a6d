Partition ECO with the neighbours' nets rerouted
================================================

``make sampler-eco`` on the routed database of sampler-route-5, flow of
commit bc79052: as sampler-eco-2, and each round also takes the wires off
the nets of every cell beside a new or moved cell (its row and the rows
above and below, within 2 um).

Round one made the same clock changes as sampler-eco-2 (23 far clock pins,
5 moved to a nearer leaf, 11 new clock buffers) and rerouted 354 nets, 337
of them for the neighbour rule. Its detailed route began with 1,013
violations, 316 after its second pass, and stopped in the third pass with
DRT-1231 on the same pin as before, the D pin of
``u_window_banks.g_bank[4].entry_data[25]``. Rerouting the neighbours' nets
did not mend it; where that register stands against the new cells, and
whether its net was among the 354, was not looked at. The stage wrote no
database.

The ECO stage stays open. The partition's final stage, GDS and views were
made from the routed database of sampler-route-5 instead
(``BACKEND_SAMPLER_FINISH_FROM``), so the clock slew misses that round one
was written for are not mended, and the two setup endpoints of -5.6 ps are
not repaired. Next to try: placement padding around the new clock buffers,
or a place for each chosen from free sites away from register pins.

No picture: the run wrote no database.
