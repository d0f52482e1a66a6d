Top placement on the fixed RTL
==============================

.. image:: top-place-3.png

``make top-place`` on commit 29e027f: top synthesis of the RTL of commit
f106a31, the early partition views from sampler-place-4 (SS, TT and FF, one
corner a session), and the top's stages through placed repair, with the
memories' pins on the M4 tracks and the partitions' pins on the top's M5
tracks::

    outline: partition 86.174 x 178.470 um, die 482.868 x 214.650 um
    scan: 5297 flops swapped to SDFH, 4 reset synchronizer flops kept
    [INFO RSZ-0094] Found 40 endpoints with setup violations.

Repair left four failing endpoints, all on the memory access read lane::

    u_weight_store.access_target[0] -> u_registers.memory_lane[27]   -67.0 ps
    u_weight_store.access_target[0] -> u_registers.memory_lane[28]   -34.1 ps
    u_weight_store.offset_data[21]  -> u_registers.memory_lane[21]    -5.2 ps
    u_weight_store.offset_data[58]  -> u_registers.memory_lane[26]    -4.8 ps

The paths of top-place-2 (reset gating at the stream ports, the partial
adder, the requantizer and the offset head) no longer fail. The remaining
path selects the access word among the four weight macros, which stand at
the west and east ends, and the offset macros, and then carries it to the
register file at the middle of the north edge: two gates of 180 and 140 ps
are long wires. Commit bb5be09 registers the selected word in the weight
store before it crosses, so that each half of the distance has its own
cycle.

==========================  ===============  ===============
                            top-place-2      top-place-3
==========================  ===============  ===============
RTL                         16f0cd5          f106a31
setup WNS, slow             -154.4 ps        -67.0 ps
setup TNS, slow             -3,947 ps        -111.1 ps
failing endpoints           91               4
hold WNS (before the tree)  -13.0 ps         -11.7 ps
cells                       42,980           39,678
cell area                   5,769 um2        5,595 um2
utilization                 72.6%            72.4%
SLVT share                                   1.0%
==========================  ===============  ===============
