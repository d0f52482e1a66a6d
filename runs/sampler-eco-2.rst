Partition ECO, first run of the two-round stage
===============================================

``make sampler-eco`` on the routed database of sampler-route-5, with the
ECO stage rewritten into two rounds: clock wiring first, then timing on the
wire extracted after it: the stage of commit bc79052 without its rule for
the neighbours of changed cells.

Round one found 23 register clock pins more than 50 um from their driver.
Five moved to a leaf buffer of the same tree nearer to them; the other 18
(the channel MAC's accumulators behind one gated leaf, the port register
``u_channel_mac.part_valid`` and a few window-bank registers) went behind 11
new BUFx12 clock buffers, one for each 20 um square of them. Legalisation
and the incremental global route of the 17 touched nets passed.

The detailed route of round one began with 419 violations, 302 after its
second pass, and stopped in its third pass with DRT-1231: the D pin of
``u_window_banks.g_bank[4].entry_data[25]``, a register on no touched net,
had no access point left. A new cell beside it had taken them. The stage
failed and wrote no database.

A trial of the round-two repair alone on the final database of
sampler-route-4 (outside the flow) gave setup -1.7 ps from -16.9 ps by
sizing, threshold voltage and pin swaps only (10 cells resized, 27 pin
swaps), with no RSZ-0074.

No picture: the run wrote no database.
