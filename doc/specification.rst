Quassia-DCN specification
=========================

Quassia-DCN is one deformable 3x3x3 convolution engine of the video
super-resolution NPU. For each output position it takes one 128-bit guide
beat (16 INT8 guide channels), samples the 16-channel INT8 feature window at
27 offset locations with trilinear interpolation, and returns one 128-bit beat
of 16 INT8 output channels. The block is closed in ASAP7 at 909 ps
(1.1 GHz, SS, 0.63 V, 100 C) as the top level ``dcn_top`` with four hardened
copies of the sampler partition ``dcn_sampler``, and it is re-signed by an ECO
after a late kit update.

This document fixes the names, numbers and rules that the RTL, the reference
model and the testbench share, and derives the main sizes and margins. Ports,
registers and the outcome of each access are given in the interface
specification (Quassia-DCN interface). Figures marked as first estimates are
replaced by those of the first synthesis and placement.

Parameters
----------

=============================  =============  =================================
name                           value          meaning
=============================  =============  =================================
``OUT_CHANNELS_PER_PASS`` (N)  4              output channels computed in one pass
channels                       16             input, guide and output channels
passes                         4              16 / N
taps                           27             3 x 3 x 3 kernel
window                         4 x 16 x 32    frames x rows x column slots
partitions                     4              partition p holds input channels 4p to 4p+3
=============================  =============  =================================

A position takes 4 passes x 27 taps = 108 tap cycles. The engine adds at most
one window-write stall (a flush cycle) in any 16 cycles while taps are
pending, so the sustained rate is 108 + 2 = 110 cycles a position (16 flushes
for each 864 cycles of taps).

N is fixed at 4. A larger N would need weight words of 32 x N bits for each
partition, which the 256x128 weight macros cannot give. A cell count above
the estimate is therefore absorbed by the floorplan and not by changing N.

Data flow
---------

The upstream engine sends feature columns and guide beats on two 128-bit
streams at the west edge. The top's window writer splits each feature beat
four ways and broadcasts it to the partitions, which hold it until the tap
sequencer inserts a flush cycle and then write it into their window banks.
The offset head turns each position's guide beat into 27 tap coordinates and
writes them into one half of the offset buffer. The tap sequencer reads the
other half four times, once for each pass, and sends one tap a cycle to all
four partitions together with the matching word of each weight macro.

Each partition reads the eight neighbours of its tap from its eight banks in
one cycle, interpolates its four input channels, multiplies them by the four
output channels' weights and accumulates over the 27 taps of a pass. After the
last tap of a pass it sends four 24-bit partials north. The top adds the four
partitions' partials, requantizes the four output channels of the pass and,
after pass 3, writes the 16-channel beat into the two-place output buffer at
the east edge.

There is no handshake inside the pipeline. The sequencer starts a position
only when its result has a reserved place in the output buffer, and each
stage after the issue is then a plain shift register with a valid bit.

Picture, strips and positions
-----------------------------

The picture is ``W`` columns by ``H`` rows (registers ``PICTURE_WIDTH`` and
``PICTURE_HEIGHT``, each 8 to 1023; other values are reserved). Output
positions are computed in strips of 8 picture rows. Strip ``s`` starts at
picture row ``y0(s)`` and has ``h(s)`` rows. A strip has 8 rows while more
than 10 rows are left, and the last strip takes the 1 to 8 rows that remain.
When exactly 9 or 10 rows are left, they are split into a strip of 5 rows and
a last strip of 4 or 5 rows, because a strip of one or two rows would run
slower than the throughput bound (section Throughput). There are always
``S = ceil(H/8)`` strips::

    y0(0) = 0,  y0(s+1) = y0(s) + h(s)
    h(s) = 5                  if H - y0(s) is 9 or 10
           min(8, H - y0(s))  otherwise

Position order, which is also the order of guide beats and output beats::

    for s in 0 .. S-1:
        for X in 0 .. W-1:                       # position column
            for r in 0 .. h(s) - 1:              # row inside the strip
                position (s, X, r), picture row y = y0(s) + r

Pictures follow each other with no gap in any stream. A 960 x 540 picture
has 68 strips (the last one of 4 rows) and 518,400 positions. A picture of
17 rows has strips of 8, 5 and 4 rows, and one of 18 rows strips of 8, 5
and 5 rows.

Feature stream and the window
-----------------------------

The window holds 4 frames, 16 rows and 32 column slots of all 16 channels.
The feature stream delivers window columns one after another. For strip
``s`` the stream carries the picture's columns 0 to ``W-1`` in order, and each
column carries 64 beats (4 frames x 16 window rows). Window row ``v`` of strip
``s`` is picture row ``y0(s) - 4 + v``. Rows outside the picture (above row 0 or
below row ``H-1``) are sent like the others, and their content is never used.
Frames 0 to 3 are the four frames of the frame window, oldest first, and the
output belongs to frame 1 (the kernel's centre frame at zero offset).

Beat order inside a column. Beat ``k`` (0 to 63) carries::

    frame t = 2*k[2] + k[1]
    row   v = 2*k[5:3] + k[0]

so every group of four beats covers one 2 x 2 block of frames and rows. Beat
data ``feat_data[8c+7:8c]`` is channel ``c`` (INT8, two's complement).

Column numbering. The engine numbers stream columns continuously from reset.
Stream column ``g`` is the ``g``-th column that the feature stream delivers,
counted across strips and pictures, and it is stored in column slot
``g mod 32``. The slot ring is never restarted except by ``rst_n``.
``sbase(s)`` is the stream column number of column 0 of strip ``s``. It grows
by ``W`` for each strip and carries over from one picture to the next.

Banks. Each partition stores its four channels of the window in eight
256 x 32 banks. A pixel (frame t, row v, slot x) is in bank
``b = 4*t[0] + 2*v[0] + x[0]`` at address ``a = {t[1], v[3:1], x[4:1]}``
(8 bits). Bank word bits ``[8i+7:8i]`` hold channel ``4p+i``. A trilinear
sample's eight neighbours differ in at least one of the three parities and so
always fall into eight different banks, and each tap reads all eight banks
(256 bits) in one cycle.

For beat ``k`` of a column in slot ``x`` the bank is ``{k[1], k[0], x[0]}``,
so the four beats of a group go to four different banks and the next group
reuses the same four. The write buffer therefore needs one flush for each
group, 16 flushes a column.

Sample coordinates
------------------

Coordinates are fixed point with 4 fraction bits (units of 1/16 pixel).

Tap ``k`` (0 to 26) has kernel displacements::

    kt = k / 9 - 1,  ky = (k / 3) % 3 - 1,  kx = k % 3 - 1

Offset head. For each position the head computes 81 offsets, one for each
tap ``k`` and axis ``a`` (0 = x, 1 = y, 2 = t), at row index ``j = 3k + a``::

    acc[j] = sum over c of guide[c] * wo[j][c]  +  bo[j]     (signed, 20 bits)
    off[j] = sat(-128, 127, round_shift(acc[j], OFFSET_SHIFT))

``guide[c]`` and ``wo[j][c]`` are INT8, ``bo[j]`` is a signed 16-bit bias,
``round_shift(v, n) = (v + (1 << (n-1))) >>> n`` for ``n > 0`` and ``v`` for
``n = 0`` (arithmetic shift, so ties round towards plus infinity; for example
``round_shift(-24, 4) = -1``). ``OFFSET_SHIFT`` is 0 to 15.

Why 20 bits. A product of two INT8 values lies in -16,256 to 16,384, so the
16 products sum to -260,096 to 262,144, and the bias widens that to
-292,864 to 294,911. This needs 20 bits signed (19 bits end at 262,143), and
the rounding constant (at most 16,384) still fits. An offset is 8 bits, -8 to
+7.94 pixels.

Head schedule. The two offset weight macros read side by side give one
128-bit row a cycle. For each group ``m`` (0 to 10) the head reads bias row
``81+m`` and then weight rows ``8m`` to ``min(8m+7, 80)``, which gives
10 x 9 + 2 = 92 reads a position. A position occupies the sequencer for at
least 108 cycles, so 16 cycles are left for the head's latency from its first
read to the last offset buffer write. The head never holds up the sequencer as
long as that latency stays within 16 cycles. Its last offset buffer write
comes 9 cycles after its last read (read data register, three dot product
stages, rounding, kernel base, clamp and tap word), so 7 cycles are spare.

Clamping. Position (s, X, r) with offsets (ox, oy, ot) = (off[3k], off[3k+1],
off[3k+2]) gives, in 1/16 units::

    cx = clamp(16*(X + kx) + ox,  16*max(0, X-7),  16*min(W-1, X+7))
    cy = clamp(16*(r + 4 + ky) + oy,  16*ylo(s),  16*yhi(s))
    ct = clamp(16*(1 + kt) + ot,  0,  48)

    ylo(s) = 4 if s == 0 else 0
    yhi(s) = min(15, H + 3 - y0(s))

so a sample never leaves the position's reach of 7 columns either side, the
picture's columns, the picture's rows, or the four frames. The column
coordinate is then moved into the slot ring::

    tap_x = { (sbase(s) + cx[..:4]) mod 32, cx[3:0] }     5.4 bits
    tap_y = cy[7:0]                                       4.4 bits
    tap_t = ct[5:0]                                       2.4 bits

Only bits 4:0 of ``sbase(s)`` and of the integer column are needed for
``tap_x``. The coordinates have these widths:

=====  ===============================  =====================
value  before the clamp                 after the clamp
=====  ===============================  =====================
cx     -144 to 16,495 (16 bits signed)  0 to 16,352 (14 bits)
cy     -80 to 319 (10 bits signed)      0 to 240 (8 bits)
ct     -128 to 159 (9 bits signed)      0 to 48 (6 bits)
=====  ===============================  =====================

Edge rule. A coordinate clamped to the top of its range has fraction 0, so
its ``+1`` neighbour gets weight 0. That neighbour is still read (row 16 wraps
to row 0 of the bank address, frame 4 to frame 0, slot 32 to slot 0). Its word
is multiplied by zero and never changes the result. This keeps a zero-offset
kernel exact at the picture's last row and column.

Worked examples
~~~~~~~~~~~~~~~

The examples use a 960 x 540 picture that starts right after reset, so
``sbase(s) = 960s``. Since 960 is a multiple of 32, the slot of picture column
``X`` is ``X mod 32`` in each strip of such a picture. With ``W = 100`` the
slots move instead: column 0 of strip 1 is stream column 100, in slot 4.

Tap near column 0. Strip 1, position X = 2, r = 5 (picture row 13), tap 0
(kt = ky = kx = -1) with offsets (-40, +8, +20)::

    cx = clamp(16*1 - 40, 0, 16*9)  = 0       slot 0, fx = 0
    cy = clamp(16*8 + 8, 0, 16*15)  = 136     v = 8, fy = 8 (picture row 12.5)
    ct = clamp(0 + 20, 0, 48)       = 20      t = 1, ft = 4

The sample asked for column -1.5 and gets column 0, the picture's edge. With
``{t[0], v[0], x[0]} = {1, 0, 0}`` neighbour ``n`` is read from bank
``n XOR 4``.

Tap near column W-1. Strip 1, position X = 957, kx = +1, ox = +100::

    cx = clamp(16*958 + 100, 16*950, 16*959) = 15,344    column 959, fx = 0
    tap_x slot = (960 + 959) mod 32 = 31

The ``+1`` neighbour is slot 0, which holds stream column 1920 (strip 2's
column 0) or an older column, and it gets weight 0. The sequencer starts
position column 957 once stream column 960 + min(959, 964) = 1919 is written.
It does not wait for stream column 1924, which belongs to the next strip.

Strip boundary. When the sequencer reaches strip 1's last position column
(P = 1919) the writer may accept columns up to 1928, which are strip 2's
columns 0 to 8. Strip 2's first position column needs stream column 1927, so
it starts without a stall. Column 1928 goes into slot 8 and overwrites stream
column 1896 (strip 1's column 936), while strip 1's last positions reach back
only to column 952.

Last strip of a 540-row picture. Strip 67 covers picture rows 536 to 539.
Its window rows 0 to 15 are picture rows 532 to 547, so
``yhi(67) = min(15, 540 + 3 - 536) = 7`` (row 539) and ``ylo(67) = 0``. For
position r = 3 (row 539) with ky = +1 and oy = +20,
``cy = clamp(148, 0, 112) = 112``, which is row 539 with fraction 0. Its ``+1``
neighbour (window row 8, picture row 540) was sent in the stream, is read and
gets weight 0. Strip 67 computes 4 positions a column.

Trilinear sampling and the channel products
-------------------------------------------

A tap (tap_x, tap_y, tap_t) splits into integer parts (x, v, t) and fractions
(fx, fy, ft), each 0 to 15. Neighbour ``n = {dt, dy, dx}`` (3 bits) is the
pixel (t+dt mod 4, v+dy mod 16, x+dx mod 32) and has weight::

    w[n] = (dt ? ft : 16-ft) * (dy ? fy : 16-fy) * (dx ? fx : 16-fx)

Each factor is 0 to 16 (5 bits), each weight 0 to 4096 (13 bits), and the
eight weights sum to 4096. The neighbour ``n`` lies in bank
``n XOR {t[0], v[0], x[0]}``. For each of the partition's four channels ``i``::

    sample[i] = (sum over n of w[n] * pix[n][i] + 2048) >>> 12

Because the weights are not negative and sum to 4096, the sum lies between
4096 x (-128) and 4096 x 127, which is 20 bits signed, as is each partial
sum of an adder tree. The result is always within -128 to 127, and no
saturation is needed.

Example: x = 5, fx = 4, v = 6, fy = 8, t = 1, ft = 0 gives weights 1536, 512,
1536 and 512 for n = 0 to 3 and 0 for the four neighbours in frame 2. With
pixels 10, 20, 30 and 40 the sum is 92,160, and (92,160 + 2048) >>> 12 = 23
(the exact value 22.5 rounds up).

Weights. Conv weight macro ``p`` holds partition ``p``'s weights. Word
``27*q + k`` (pass ``q``, tap ``k``) holds, at bits ``[8*(4j+i)+7 : 8*(4j+i)]``,
the INT8 weight from input channel ``4p+i`` to output channel ``4q+j``
(``i, j`` 0 to 3). Words 108 to 255 are unused.

Channel products and partials. For each tap of pass ``q`` the partition
forms, for each ``j``::

    tapsum[j] = sum over i of sample[i] * wgt[j][i]     (signed, 18 bits)
    acc[j]    = (first tap of pass ? 0 : acc[j]) + tapsum[j]

After tap 26 the partition sends ``acc[j]`` as a signed 24-bit partial.

=======================  ===========  ===========================  ============
value                    products     range                        bits signed
=======================  ===========  ===========================  ============
one channel product      1            -16,256 to 16,384            16
tapsum                   4            -65,024 to 65,536            18
partial (27 taps)        108          -1,755,648 to 1,769,472      22
sum of four partials     432          -7,022,592 to 7,077,888      24
=======================  ===========  ===========================  ============

A partial needs 22 bits and the sum of four partials 24 bits, so no stage
before the requantizer saturates or wraps. The accumulator is 24 bits wide
and its loop is one cycle (a 24-bit add and a hold multiplexer), with no
multicycle path.

Requantization
--------------

For output channel ``o = 4q + j``::

    total = P0[j] + P1[j] + P2[j] + P3[j]            (signed, 24 bits)
    y     = total + REQUANT_BIAS[o]                  (signed, 25 bits)
    z     = y * REQUANT_MULT[o]                      (multiplier unsigned 16 bits)
    out   = sat(-128, 127, round_shift(z, REQUANT_SHIFT[o]))

``round_shift`` is as for the offsets and ``REQUANT_SHIFT`` is 0 to 63. The
bias is 24 bits signed, so ``y`` needs 25 bits, and ``z`` stays below
2^40 in magnitude, which is 41 bits signed. For any shift of 41 or more the
rounded value is 0, and the arithmetic must give that result (a rounding
constant of ``1 << 62`` does not fit a 41-bit adder). Output channel ``o``
goes to ``out_data[8o+7:8o]``, and the beat leaves after pass 3.

Example: total = 74,000, bias = -2,000, multiplier 93 and shift 16 give
z = 6,696,000 and ``(6,696,000 + 32,768) >>> 16 = 102``.

Memories
--------

=============================  =================  =====  =========  ========================
instances                      macro              count  level      use
=============================  =================  =====  =========  ========================
``u_sampler_*/u_bank_0..7``    fakeram7_256x32    32     partition  window banks
``u_weight_0..3``              fakeram_256x128    4      top        conv weights, one for each partition
``u_offset_weight_0..1``       fakeram7_128x64    2      top        offset head weights and biases
``u_offset_buffer``            fakeregfile_64x64  1      top        tap coordinates, two halves
=============================  =================  =====  =========  ========================

Each macro sits behind a wrapper (``dcn_sram_*``). The project keeps its own
simulation models of all four macro types, in which a write replaces the
word. The platform's models OR new data into the old word, and two of the
types ship no usable model. The four weight macros together give 512 bits a
cycle, which is what N = 4 needs.

Offset weight memory. The two 128 x 64 macros read side by side give a
128-bit row, with macro 0 holding bits 63:0 and macro 1 bits 127:64. Row ``j``
(0 to 80) holds ``wo[j][c]`` at bits ``[8c+7:8c]``. Row ``81 + m``
(``m`` 0 to 10) holds ``bo[8m + e]`` at bits ``[16e+15:16e]`` (``e`` 0 to 7,
indices above 80 unused). Rows 92 to 127 are unused.

Weight and offset weight words are written and read over AXI4-Lite only
while the engine is idle. The macros have no bit mask, so the 32-bit lanes of
a word are staged in the core domain and the word is written when its highest
lane arrives. The Liberty views of the fakeram macros are typical only, so
their paths take a 10% derate and their timing figures are estimates.

Window writes and the flush rule
--------------------------------

The top's window writer broadcasts each feature beat to the four partitions as
a window write (``win_valid``, ``win_bank``, ``win_addr``, and the partition's
32 bits ``win_data``). A partition holds one write buffer entry per bank.
A flush (``win_flush``) writes every held entry into its bank in one cycle and
empties the buffer. A beat presented in cycle ``c`` is written by the first
flush presented in a cycle ``f >= c``. The writer never presents a beat for a
bank whose entry is still held. A tap issued in a cycle after a flush reads
that flush's data. The banks are single-port, and a flush takes the place of a
tap.

Flush issue (tap sequencer). In a flush cycle no tap is issued. While a
position is being issued the sequencer flushes only when the buffer holds a
complete group of four beats and at least 16 cycles have passed since the
previous flush. When no tap can be issued it flushes whenever the buffer holds
any beat.

Writer lead. Let ``P`` be the stream column of the position column that the
sequencer is issuing or will issue next (``sbase(s) + X``). The writer accepts
a beat of stream column ``g`` only if ``g <= P + 9``, which is two columns
beyond the unclamped reach ``P + 7``, counted in stream order. At the end of a
strip this lets the next strip's columns 0 to 8 load during the current
strip's last columns, so no strip start stalls. A slot is overwritten 32
stream columns later, and no position in flight reaches back more than 7
columns, so the lead needs no other check. The margin is 32 - 9 - 7 = 16
columns.

Column ready. A stream column is written once the flush that includes its
beat 63 has been issued. The sequencer starts position column (s, X) only when
stream column ``sbase(s) + min(W-1, X+7)`` is written.

Stream column arithmetic. The column of the writer's next beat lies between
``P`` and ``P + 10``, and the column-ready test looks at most 7 columns ahead
of ``P``. Only these differences are needed. The RTL keeps stream column
numbers modulo a power of two of at least 32 and compares differences. A
comparison of wrapped absolute numbers fails at the wrap, and the count grows
by 65,280 columns for each 960 x 540 picture. Even a 32-bit count wraps
after about 66,000 pictures (18 minutes of video). The reference model keeps
exact numbers.

Tap sequencer
-------------

The sequencer starts a position when all of these hold: the engine is running
(below), the offset head has filled the position's half of the offset buffer,
its reach is written, and the output buffer has a free place, which it then
reserves. It issues the 27 taps of pass 0, then passes 1, 2 and 3, one tap a
cycle, with flush cycles inserted by the flush rule. For each tap it reads the
offset buffer word and the conv weight word ``27q + k`` of all four weight
macros. There is no other stall inside a position.

Offset buffer. The 64 x 64 two-port macro holds two halves of 27 words
(addresses 0 to 26 and 32 to 58). Word bits: ``[8:0]`` tap_x, ``[16:9]``
tap_y, ``[22:17]`` tap_t, the rest 0. The head fills one half while the
sequencer reads the other four times. The halves alternate position by
position, starting with half 0 after reset.

Output buffer. The output buffer has two places. A place is reserved when a
position starts and freed one cycle after the output handshake, because the
sequencer registers the handshake, which comes from the east edge behind
``out_ready``'s input delay. From a position's start to
its beat at the port takes about 129 cycles (108 taps, about 2 flushes and 19
cycles of pipeline). With one place the next position would wait about 22
cycles, counting the return of the place, and the rate would drop to about
130 cycles a position. With two places and ``out_ready`` high the sequencer
never waits for the buffer.

Run and idle. ``CONTROL.run`` lets the engine start pictures. A picture
starts when the offset head takes its first guide beat from the guide port,
which it does only while ``run`` is 1. If ``run`` is cleared while the port
holds the first beats of a picture that has not started, the picture waits
for ``run`` with ``STATUS.idle`` at 1, and it runs with the configuration in
force when ``run`` is set again. Once started, a picture always finishes, and the
sequencer follows the head without looking at ``run``. Clearing ``run``
therefore takes effect at the end of the current picture: the picture
finishes and every output leaves as usual. The window, the write buffer, the
column count and the offset buffer's alternation are kept, and the writer
goes on accepting beats as the lead rule allows. Setting ``run`` again
continues with the next picture from the beats already accepted.
``STATUS.idle`` is 1 when ``run`` is 0, no picture is in progress (from the
head's first guide beat to the sequencer's last tap of the picture), and no
position is in flight between the sequencer and the output buffer.

Pipeline and cycle budget
-------------------------

Cycle 0 is the cycle in which a tap is on the partition's ports. Stage ``n``
is the register that captures at the end of cycle ``n``.

======  =============================================================  =====================
stage   content                                                        where
======  =============================================================  =====================
0       tap entry register                                             partition, south edge
1       fraction split, bank addresses, row x column weights           partition
2       address at the bank pins, weights times frame factor           partition
3       bank read data register beside each macro                      partition
4       crossbar: eight words in neighbour order                       partition
5       interpolation products                                         partition
6       sum of eight products and rounding: sample[i]                  partition
7       channel products (weights registered from the ports in 6)      partition
8       sum over the four input channels                               partition
9       accumulate (one-cycle loop: 24-bit add and hold mux)           partition
10      partial output register                                        partition, north edge
11      partial capture                                                top, east column
12      four partials and bias to two words, bits 11:0 added           top
13      bits 24:12 added with the registered carry                     top
14      requantizer partial products reduced to two words              top
15      product added in three 14-bit pieces                           top
16      carry select of the pieces and shift                           top
17      round and saturate                                             top
18      output register at the port                                    top, east edge
======  =============================================================  =====================

From the last tap's entry register to the output register is 18 cycles
against the bound of 22, and ``out_valid`` is on the port in cycle 19. The
bound counts both partition crossings (tap entry at stage 0 and partial
capture at stage 11), and each crossing is one register-to-register wire.
The timing of the partition's ports that follows from this table is part of
the interface specification (Quassia-DCN interface, section Partition port
timing).

Synthesis maps an adder as a ripple chain of about 38 ps a bit at SS, so an
add of more than about 14 bits does not fit a stage beside other logic. Two
of the six spare cycles therefore went to the east column. Stage 12 reduces
the five terms in carry-save form and adds only bits 11:0, and stage 13 adds
the upper bits with the registered carry. Stage 15 adds the requantizer's
sum and carry words in three pieces of 14 bits, the upper two for a carry in
of both 0 and 1, and stage 16 selects them by the carries before it shifts.

The four spare cycles left are kept for stages that timing proves necessary,
such as a split of the interpolation sum. They are not for the long wires.
Each crossing must close in one cycle, so that the spare cycles stay with the
logic. A stage added inside the partition moves
its port timing and is therefore a change of this specification.

Throughput
----------

One column of 64 beats needs 16 flushes, one for each group of four beats.
In a full strip a column serves 8 positions, which take 8 x 108 = 864 tap
cycles, so the 16 flush cycles add 2 cycles a position and the steady rate is
880 / 8 = 110 cycles. The sequencer alone allows at most one flush in 16
cycles while taps are pending, which bounds a position at
108 x 16/15 = 115.2 cycles.

A strip of ``r`` rows still needs 16 flushes a column, so while the feature
stream goes on into the next strip its positions take at least ``108 + 16/r``
cycles:

====  ==================  ==============================
rows  cycles a position   within 115.2
====  ==================  ==============================
8     110                 yes
5     111.2               yes (9 or 10 rows left)
4     112                 yes (last strip of 540 rows)
3     113.3               yes (smallest strip)
2     116                 no
1     124                 no
====  ==================  ==============================

The bound of 115.2 holds for strips of three or more rows. Strips of one or
two rows never occur, because the last 9 or 10 rows of a picture are split
into strips of 5 and 4 or 5 rows (section Picture, strips and positions).
Every height from the smallest picture (8 rows) up is therefore within the
bound, and no height needs a rate of its own. The last strip before the
feature stream pauses has no next strip's columns to write, and it runs
faster (112.0 cycles a position for the 3-row last strip of a 24 x 11
picture with nothing after it).

The bound also holds for each interval on its own. With every input at full
rate and ``out_ready`` high, output beats leave at most 116 cycles apart (108
taps and at most 8 flushes) after the first nine columns of the first
picture, at strip and picture boundaries too.

The testbench measures each strip's steady rate in its run ``remainders``,
over columns 9 to W-8. Columns 0 to 8 were loaded ahead during the strip
before, and the last 7 need no new column. Before the split, the one-row strip of a
24 x 9 picture ran at 150.00 cycles a position and the two-row strip of a
48 x 10 picture at 115.62. With the split:

=========  ==========  ==================  ===================
picture    strip rows  cycles a position   whole picture
=========  ==========  ==================  ===================
24 x 9     0 to 4      111.20              111.61
24 x 9     5 to 8      112.00
48 x 10    0 to 4      111.20              110.87
48 x 10    5 to 9      111.00
=========  ==========  ==================  ===================

Throughput figure. The sustained run of the testbench prints
``FIGURE cycles_per_position X``, the mean number of cycles between output
beats over at least 64 positions after the first, with all inputs offered at
full rate and ``out_ready`` held high. The limit is 115.2 and the expected
value is 110. The writer's lead of two columns keeps the catch-up after the
start short, and the mean shows the steady rate.

A 960 x 540 picture takes 960 x (67 x 880 + 448) = 57,031,680 cycles, or
51.8 ms at 909 ps. The NPU's four engines then need 13.0 ms of each 16.7 ms
frame at 60 fps, if the picture is split evenly between them.

Floorplan
---------

Each outline figure in this section is a first estimate. The designers derive
the final sizes from the first synthesis at the partition's starting
utilization of 52% (cells and macros over the core), keeping the bank stacks
and the ratios below.

Partition
~~~~~~~~~

``dcn_sampler`` is about 70 x 176 um. The eight banks (8.36 x 42 um each)
stand in two stacks of four, 168 um tall, flush with the west edge (MY, pins
east) and the east edge (R0, pins west), so that all 256 read bits face the
datapath between them. That datapath has 70 - 2 x 8.36 = 53.3 um of width.
Four micrometres above and below the stacks give 176 um.

The core is 12,320 um2 and the banks take 2,809 um2. At 52% the cells may
take 0.52 x 12,320 - 2,809 = 3,597 um2, which is a mean of 0.138 um2 for
26,000 cells. The width follows the first synthesis: the core is (cell area +
2,809) / 0.52 at a height of 176 um. Each further 1,000 cells of the same
mean size add about 1.5 um of width.

Pins. Tap, window, weight, reset and scan pins are on the south edge and the
partial pins on the north edge, with the clock pin at the south edge
midpoint. The south edge has 219 pins (26 tap, 128 weight, 45 window, clock,
reset and 18 scan) and the north edge 97. On M5 at one pin every fourth
track (0.192 um) the south pins take 42 um, inside the 53 um between the
stacks.

Top
~~~

``dcn_top`` is about 400 x 210 um, long axis west to east:

====================  =====  ======================================================
part                  width  content
====================  =====  ======================================================
west column           40     intake, offset head, sequencer, writer, weight macros 0 and 1, offset head macros
channel               12     plain
partition 0           70
channel               12     plain
partition 1           70
channel               12     plain
partition 2           70
channel               12     plain
partition 3           70
east column           40     weight macros 2 and 3, partial adder, requantizer, output buffer
====================  =====  ======================================================

The widths add to 408 um. The height is 176 um of partitions, a north band of
about 14 um and a south band of about 20 um, 210 um in all. The four
partitions stand in index order from west to east, all in R0.

::

     north edge: AXI4-Lite at the middle
     +-----+-------------------------- north band (partials) --------------------+-----+
     | Wm0 |    +------+    +------+    +------+    +------+                     | Wm2 |
     | Wm1 | 12 |  P0  | 12 |  P1  | 12 |  P2  | 12 |  P3  |   partial adder,    | Wm3 |
     | OW0 |    |      |    |      |    |      |    |      |   requantizer,      |     |
     | OW1 |    +------+    +------+    +------+    +------+   output buffer     |     |
     | OB  |                                                                     |     |
     +-----+-------------------------- south band (taps, window, weights) -------+-----+
     west edge: feature, guide                south edge: clk, scan       east edge: output

Wm0 to Wm3 are the weight macros, OW0 and OW1 the offset weight macros and OB
the offset buffer.

Columns. A weight macro is 16.72 x 84 um, an offset weight macro 16.72 x
21.6 um and the offset buffer 8.36 x 28 um. In the west column the two
weight macros form one stack of 168 um and the three offset head macros a
second stack of 71.2 um. The two stacks of 16.72 um and their halos take
about 36 um of the column's width. A 40 x 210 um column is 8,400 um2, and the
macros take 3,765 um2 of the west one and 2,809 um2 of the east one, which
leaves about 4,600 and 5,600 um2 for logic. The AXI4-Lite slave sits at the
middle of the north edge.

Bands. Over the partitions the top may use only M7, which runs north to south,
so all west-east wiring runs in the bands on M2, M4 and M6 (36, 48 and 64 nm
pitch). A band of height ``h`` um has about ``h x 64`` horizontal tracks, of
which we count about two thirds as usable once rails, straps, repeater pins
and the clock root are allowed for.

The south band's worst cut is just west of partition 0:

============================================  =====
wires                                         count
============================================  =====
tap (valid, first, last, x, y, t)             26
window control (valid, bank, address, flush)  13
window data, four partitions                  128
weights of partitions 0 and 1                 256
reset, scan enable, scan mode                 3
scan chain links into partition 0             8
total                                         434
============================================  =====

A 20 um band has 1,283 tracks and about 850 usable, and the cut takes about
half of them. Partition 0 takes its weights and 32 window bits, and from partition 1
on the west-side count falls. The weights of partitions 2 and 3 enter from the
east column and cross at most one partition.

The north band carries the partials to the east column. At its worst cut,
just east of partition 3, that is 4 x 97 = 388 wires, plus the configuration
traffic between the AXI4-Lite slave and the east column. A 14 um band has
about 600 usable tracks (Quassia-DCN design review, finding F1).

Top pins. The west edge has the feature and guide streams and ``rst_n``
(261 pins), the east edge the output stream (130), the north edge AXI4-Lite
with ``cfg_clk`` and ``cfg_rst_n`` (116, at the middle), and the south edge
``clk`` at its midpoint and the 18 scan ports.

Outlines
~~~~~~~~

The outlines are fixed from the synthesized netlist, and the ECO after the
kit update moves no macro, pin or boundary. The top must be about 2:1, and we
hold it to 1.9 to 2.1. The partition's synthesized cells take 5,088.7 um2 and
its banks 2,809.0 um2, so at 52% the partition's core is 15,188 um2. The top
adds fixed widths of 136 um (west column 54.8 um, east column 45.2 um and
three 12 um channels) and fixed heights of 34 um (south band 20 um, north band
14 um), plus a pin margin of four rows (1.08 um) on every side of both levels.
With a partition core of width ``w`` the top is ``138.2 + 4w`` wide and
``15,188 / w + 38.3`` tall, and 2:1 gives ``w`` = 79.8 um.

=============  ===================  ===========  ======  ===============
level          die (um)             area (um2)   aspect  limit (um2)
=============  ===================  ===========  ======  ===============
dcn_sampler    79.802 x 192.510     15,363       0.41    15,500
dcn_top        457.38 x 228.69      104,598      2.00    105,500
=============  ===================  ===========  ======  ===============

The partition's core is a bank width plus whole sites (79.802 um) by 705 rows
(190.35 um), 52.0% full at the floorplan stage. Its bank stacks (169.4 um)
stand centred, with 38 rows above and below them for the entry and partial
registers. In the top's offset head stack, the offset buffer and the two offset
weight macros stand 2 um apart with a blockage between them. The project's
floorplan check derives the top's outline from the partition's and fails it
outside these bounds.

Clocking
--------

``clk`` is the core clock (909 ps). ``cfg_clk`` is the AXI4-Lite clock
(1818 ps), divided outside from ``clk`` with rising edges on every other
``clk`` rising edge. The two are synchronous and timed as related clocks.
A path from ``clk`` to ``cfg_clk`` or back gets one ``clk`` period for setup
and is held against the same edge. In the shift mode both clock ports carry
the 100 MHz scan clock (10 ns). The setup uncertainty is 25 ps and the hold
uncertainty 8 ps.

All configuration and staging registers are on ``clk``. Only the AXI4-Lite
handshake, one registered request word and one registered response word cross
between the clocks, each through one register, besides the reset carries
described below. A ``clk`` signal read by a ``cfg_clk`` register holds
its value for at least two ``clk`` cycles, because ``cfg_clk`` samples only
every other ``clk`` edge and would miss a one-cycle pulse.

The ``clk`` tree starts at the south edge midpoint. Its sinks are the top's
registers and macros and the four partition clock pins, each taken with the
partition's own insertion delay from its timing view. The ``cfg_clk`` tree is
built to the insertion delay of the top's ``clk`` registers, and what matters
is the match at the crossing registers beside the AXI4-Lite slave. The
crossing then needs little hold padding at either corner.

Clock gates are ICG cells behind the ``dcn_clock_gate`` wrapper, one for each
register group enabled by a valid bit, with the test enable on
``scan_enable``. A gate's enable includes the applied reset wherever its group
holds a register with a reset, because a closed gate would hide the
synchronous reset.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (AXI4-Lite) are active low and
asynchronous at the port. Each passes through a reset synchronizer that
asserts at once and releases after two edges of its clock (DFFASRHQNx1 cells,
kept out of the scan chains). The port reset passes around the synchronizer
while ``scan_mode`` is 1.

A synchronizer's output asserts asynchronously, so a register that loaded it
through its D input could take the assertion on either of two edges, or go
metastable, and registers far apart could disagree. The output therefore
reaches no D input but that of the first flip-flop of a carry: two flip-flops
of one clock, without reset, that carry assertion and release alike. All
logic uses a carry's output as a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. There are three carries:

* the core reset into ``clk``: the two flip-flops of the reset request;
* the core reset into ``cfg_clk``: the slave's two carry stages;
* ``cfg_rst_n`` into ``cfg_clk``: the slave's own reset.

A single ``cfg_clk`` register sampling the core reset could go metastable and
let the slave's READY outputs and its response logic disagree, which the
slave's carry prevents. The core logic itself is reset only once the
AXI4-Lite side has registered the core reset and lowered its READY outputs.
The reset request is the ``clk`` carry's output AND that acknowledgement,
returned through one ``clk`` register. So no AXI4-Lite handshake completes
while any core logic is in reset, and the slave never sees a half-reset core.
The core domain reads the slave's own reset only as that acknowledgement,
which is also 1 while the slave is in reset, and through the request valid
bit, which the slave's reset clears and the core reads directly. Both are
``cfg_clk`` register outputs and the clocks are synchronous, so each crosses
through the one ``clk`` register that loads it, as other signals between the
clocks do.

The reset request (the ``clk`` carry's output AND the acknowledgement) is a
function of register outputs alone, and it acts on several registers at the
same edge. One gives the applied core reset,
which drives the reset tree of some 5,000 flip-flops and so has a whole
cycle to spread. The others sit at the port edges and drive the ports
directly. They are the ready register of each stream intake at the west
edge and the valid register of the output buffer's head at the east edge,
and the request clears them itself. The stream ports therefore close on the
edge on which the applied reset rises, and they open again once it has fallen, so every
port's ready and valid are low in exactly the cycles in which the logic
behind it is in reset. No reset wire reaches a port output within its own
cycle. A gate on the ports from the request or from the applied reset missed
the 450 ps output budget at placement by 87 ps (run top-place-1) and by
154 ps at ``out_valid`` (run top-place-2). The partitions' ``rst`` is the
applied core reset, and each partition registers it at its entry like its
other inputs, so a partition leaves reset one cycle after the top.

Outside its resets the slave holds each READY output at 1 while that
channel's holding register is empty. The slave's READY outputs and the
acknowledgement are registered on the same ``cfg_clk`` edge, one edge after
the second carry stage holds the reset. The
slave's own reset likewise clears its registers, the READY and VALID outputs
among them, and raises the acknowledgement, one edge after the second
flip-flop of its carry holds it.

What each reset clears:

* ``rst_n`` alone: all core-domain state. Configuration registers return to
  their reset values, and the staging register, window writer (stream column
  0, beat 0), write buffers, offset head, sequencer (picture start, offset
  buffer half 0), partition pipelines and output buffer are emptied. Memory
  contents are kept. An AXI4-Lite access answered before the slave has seen
  the reset (by ``clk`` edge 6 of the chain below) gets its normal response;
  one accepted before the reset and answered later gets SLVERR. The upstream
  engines and the host must restart their streams at a picture start.
* ``cfg_rst_n`` alone: the AXI4-Lite slave. A transfer in progress is
  dropped without a response. A request already passed to the core domain is
  still carried out there, and its response is discarded. The slave starts
  no new request until the core has dropped that response. The engine keeps
  running.

Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles, ``cfg_rst_n`` low for
8 ``cfg_clk`` cycles, with both clocks running. Once released, ``rst_n`` stays
high for at least 16 ``clk`` cycles before it falls again.

The ``rst_n`` length follows from the chain below, counted in ``clk`` edges
after ``rst_n`` falls, with the worst phase of ``cfg_clk`` and one edge lost to
metastability in each synchronizing stage:

==========  =====================================================================
clk edge    event
==========  =====================================================================
before 1    synchronizer output asserts
3           second flip-flop of the reset request's ``clk`` carry holds the reset
6           second ``cfg_clk`` carry stage holds the reset
8           READY outputs registered low, acknowledgement registered in ``cfg_clk``
9           acknowledgement registered in ``clk``, reset request high
10          applied reset and port registers loaded, stream ports closed
11          top registers cleared, partitions register ``rst``
12          partition registers cleared
==========  =====================================================================

The request that loads the applied reset at edge 10 is the synchronizer's
output of edge 8, carried two edges. With one edge of margin the synchronizer
output must still be asserted at edge 9, and it releases at the earliest two
edges after ``rst_n`` rises, so ``rst_n`` must be low for at least 8 cycles.
The 16 cycles leave 8 cycles of margin. A shorter pulse could release the
synchronizer before the request meets the acknowledgement, and then the slave
would answer SLVERR for a core that was never reset.

Release runs the same way. The synchronizer releases at the second ``clk``
edge after ``rst_n`` rises (the third if its first stage goes metastable), the
request's carry two edges later, and the applied reset falls and the stream
ports open on the next edge, the fifth (sixth). The release reaches the slave
through its carry, which lowers the acknowledgement at the latest at ``clk``
edge 11 after ``rst_n`` rises, in the ``clk`` register at edge 12. An assertion
of ``rst_n`` before then would meet an acknowledgement that is still 1: the
request would rise two edges after the fall, fall again with the old
acknowledgement and rise for good once the new one arrives, so that the ports
close, open for a few cycles with the logic out of reset, and close again.
The 16 cycles of high time keep every assertion's request away from the
previous acknowledgement, with 6 cycles of margin, so that the ports close
once, as the chain above says.

With the acknowledgement already 1 when ``rst_n`` falls (the slave in its own
reset, with ``cfg_rst_n`` low), the request rises
as soon as its carry holds the reset, and the applied reset and the port
registers load it at the third ``clk`` edge after the fall (the fourth if the
carry's first flip-flop goes metastable). No register takes the assertion at
the first edge after the fall.

For ``cfg_rst_n`` the slave's carry holds the reset at the second ``cfg_clk``
edge after it falls (the third with metastability in the carry's first
flip-flop), and the slave's registers clear at the next edge, the third
(fourth), which also raises the acknowledgement that the core reads at the
next ``clk`` edge. The synchronizer alone holds its output for at least two
``cfg_clk`` cycles and the carry copies it whole, so the chain needs about
four cycles, and the 8 cycles leave a margin of four. On release the carry
follows the synchronizer two edges later, and the READY outputs rise at the
fifth ``cfg_clk`` edge after ``cfg_rst_n`` rises (the sixth).

While ``scan_mode`` is 1 the port resets reach the carries at once, so both
domains load a release at the third edge of their clock after the port
rises.

In the shift mode the resets are static. The tester drives ``rst_n`` and
``cfg_rst_n`` low before the first shift edge and keeps them low until after
the last one, as the scan shift simulation does. Nothing that is shifted
depends on them: with ``scan_enable`` at 1 every scan flop takes its scan
input and no synchronous reset is read, and with ``scan_mode`` at 1 the port
resets pass around the synchronizers, whose cells are on no chain. The
carries' flip-flops are scan flops and shift like any other. The
shift-mode constraints therefore hold both ports at 0, and the synchronizer
cells get no recovery or removal check against the scan clock there. The
tester must not release a reset during the shift, since that edge would need
those checks.

Scan
----

Full scan: flip-flops are swapped to SDFH and stitched by location into 8
chains in each partition and 8 top-level chains. Top chain ``i`` runs through
the top's segment ``i`` and then chain ``i`` of partitions 0, 1, 2 and 3 to
``scan_out[i]``. Lockup latches (DLLx1) are placed where a chain crosses a
level or a clock. The scan ports stand in the RTL and are tied off there
(``scan_out`` low). Each chain ends on a partition flop without reset, so the
stitch puts an AND with ``scan_mode`` ahead of each top ``scan_out`` buffer,
and the ports stay low outside the shift mode as in the RTL. In ``dcn_sampler`` they cross the boundary unregistered,
because a registered scan enable would start the partition's shift two edges
after the top's.

The reset synchronizer cells stay out of the chains. The flip-flops of the
reset carries are scan flops, and the stitch orders them by location like
any other, so a chain may pass other flops between the two stages of a carry
or end on a first stage. With ``scan_enable`` at 0 no SI pin is read, so in
functional use each first stage feeds only its second stage. SDFH has only an inverted output. Each flop therefore inverts
the shifted data, and a chain with an odd number of flops returns its pattern
inverted. In the shift mode ``scan_mode`` and ``scan_enable`` are 1 and both
clock ports carry the 10 ns clock.

Power grid and IR drop
----------------------

Partition. M1 and M2 rails follow the rows, M5 and M6 straps form the
partition's grid, and its supply pins (VDD, VSS) are on M6.

Macro grids. The M4 supply stripes of each macro, at both levels, get a macro
grid of wide M5 straps with many V4 cuts. A stock strap would reach a stripe
through only a few cuts of about 12 ohm, and a 4 mW weight macro (6.3 mA at
0.63 V) would lose about 8 mV there alone, more than the partition's whole
share. Through 40 cuts in parallel the same current drops about 1.9 mV.

Top. The top's own rows use the same rails and M5 and M6 straps. M7 straps join the top's M6 straps and the
partitions' M6 pins to a mesh of M8 and M9 over the whole top. M8 and M9 are
thin (0.4 ohm a square) and allow at most 2 um of width, so each rail has a
1.8 um strap every 6 um on both. The mesh is fed from a flip-chip bump map in
which each rail has a 16 um pad every 40 um along both axes, with the VSS pads
in the middle of the VDD pads' squares, centred on the die: 72 VDD and 55 VSS
pads over 457 x 229 um. The bumps are given to sign-off as sources on every
M9 strap of the pad's rail under each pad.

IR split. The static drop limit of 3% a rail is divided between the levels,
because their drops add: 2.0% (12.6 mV) for the top and 1.0% (6.3 mV) inside a
partition. The project's script adds the two levels' worst drops. The macro
powers for the analysis are the requirements':

==================  =====  ==========  ===============
macro               count  mW each     mW in all
==================  =====  ==========  ===============
fakeram7_256x32     32     1.5         48
fakeram_256x128     4      4           16
fakeram7_128x64     2      2           4
fakeregfile_64x64   1      2           2
==================  =====  ==========  ===============

Cells and threshold voltages
----------------------------

Flops and clock buffers are LVT, and the logic uses LVT, RVT and SLVT cells.
SLVT stays at most 32% of the standard cells in the final netlist of every
level, and we aim at 28% before the kit update, which leaves about 1,000 cells of a partition
for the ECO's upsizing.

The cells that the kit update bans are kept out of synthesis and repair from
the first run. The project's kit-update script derives the list from the
Liberty and the flow reads it. Without that, an adder stage with 6 to 10 XOR
or full-adder levels would lose 35 to 55 ps in the swap (an SLVT XOR2 takes
26 ps at SS and its LVT counterpart 32 ps), and no resizing gives that back.

Kit update and ECO
------------------

After sign-off a late kit release makes two changes. The project's kit-update
script applies both to the installed kit and writes the updated kit for the
ECO:

* It bans all smallest-drive SLVT cells and all SLVT XOR and XNOR cells.
* It raises wire capacitance by 12% on M1 to M3 and by 8% on M4 to M7.

The ECO works on the frozen routed databases of both levels. It absorbs the
capacitance change by resizing and buffering, leaves no banned cell and meets
every target with the new capacitance. It may not move any macro, pin or
partition boundary. A partition change is made once in the partition's
database and so lands in all four placements. The frozen design's RTL and
scripts stay as they are, so that make still rebuilds its database. The ECO
is a script on that database, any RTL or test change is a patch that make
applies to a copy, and the ECO has its own sign-off configuration with the
same limits, a frozen table and its own targets. The work is done when the
updated database signs off.

RTL freeze
----------

The RTL of both levels is frozen at commit bb5be09, whose RTL files are those
that the first full pass to GDS is built from. After the freeze, an RTL change
needs a reason from a sign-off or flow report, a design review finding or a
failing test, and its commit message gives that reason.

Changes after the freeze:

* Output buffer: the tail's clock gate is enabled by a stored beat while the
  head is full, a superset of the tail's load condition, so that
  ``out_ready`` no longer reaches that gate's enable. The extra loads happen
  only when the beat goes to the head and the tail stays empty, so the copy
  is never read. Reason: ``out_ready`` into that enable was the worst setup
  path of the top after the clock tree, -107.2 ps at SS (run top-cts-4).
* Position counter: when 9 or 10 rows of a picture are left, they form a
  strip of 5 rows and a last strip of 4 or 5 rows, instead of a full strip
  and one of 1 or 2 rows (section Picture, strips and positions). The
  feature stream then carries the window rows of these two strips, and the
  guide and output streams their positions. The strip count, and with it the
  number of feature beats, is unchanged. Reason: the testbench run
  ``remainders`` failed the throughput bound of 115.2 cycles a position, at
  150.00 in the one-row last strip of a 24 x 9 picture and 115.62 in the
  two-row last strip of a 48 x 10 picture.
* Offset head and requantizer: the carry-save row registers (``rows``) and
  the requantizer's stage registers (``reduced_sum``, ``reduced_carry``,
  ``chunk_low``, ``chunk_middle``, ``chunk_high``) are declared as packed
  arrays instead of unpacked ones. Their logic is unchanged. Synthesis took
  each unpacked register array for a memory, merged its words into wider
  ones and dropped constant bits, and named every flop by the new word and
  bit. The netlist's ``rows[1][0]`` then held row 4, bit 0, which the RTL
  calls ``rows[1][0]`` for row 1, and ``reduced_carry[0][6]`` held bit 7.
  The values agree cycle by cycle (bench workload on the RTL and on the
  synthesized netlist), but the rtl check pairs flops by name. Reason: the
  rtl check of sign-off found 464 registers whose next states differ from
  the RTL (runs signoff-top-1 and signoff-top-2). On the synthesized
  netlist of the packed RTL it finds none, with one point (a row bit that is
  always 0) resting on 20,000 random cycles.

Routing layers
--------------

==========  ======================  ==============
level       signals                 power
==========  ======================  ==============
partition   M1 to M5                straps on M6, as pins
top         M1 to M7                M8 and M9 mesh
==========  ======================  ==============

The partition's abstract blocks M1 to M5 and leaves M6 open between its
power straps. The top routes over a partition west to east on M6 and north to
south on M7, and also uses the bands north and south of the partitions.
With M6 blocked as well, the top's global route overflowed at the mouths of
the channels between partitions (run top-groute-4).
