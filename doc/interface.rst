Quassia-DCN interface
=====================

Quassia-DCN is seen from outside as two input streams and one output stream
of 128 bits on ``clk``, and an AXI4-Lite slave on ``cfg_clk`` that holds the
configuration registers and the two weight memories. This document gives what
is seen at those ports and at the ports of the sampler partition, fully
enough to verify from. The arithmetic, the stream order and the reset lengths
are in the specification (Quassia-DCN specification), and they are not
repeated here.

Ports of dcn_top
----------------

=============  ===  ====  =======  ===============================================
port           dir  bits  clock    use
=============  ===  ====  =======  ===============================================
clk            in   1              core clock, 909 ps
rst_n          in   1              core reset, active low, asynchronous assert
feat_data      in   128   clk      feature beat, channel c at [8c+7:8c]
feat_valid     in   1     clk
feat_ready     out  1     clk
guide_data     in   128   clk      guide beat of one position, guide channel c at [8c+7:8c]
guide_valid    in   1     clk
guide_ready    out  1     clk
out_data       out  128   clk      output beat of one position, output channel o at [8o+7:8o]
out_valid      out  1     clk
out_ready      in   1     clk
cfg_clk        in   1              AXI4-Lite clock, 1818 ps, from clk
cfg_rst_n      in   1              AXI4-Lite reset, active low, asynchronous assert
s_axi_awaddr   in   16    cfg_clk
s_axi_awvalid  in   1     cfg_clk
s_axi_awready  out  1     cfg_clk
s_axi_wdata    in   32    cfg_clk
s_axi_wstrb    in   4     cfg_clk
s_axi_wvalid   in   1     cfg_clk
s_axi_wready   out  1     cfg_clk
s_axi_bresp    out  2     cfg_clk
s_axi_bvalid   out  1     cfg_clk
s_axi_bready   in   1     cfg_clk
s_axi_araddr   in   16    cfg_clk
s_axi_arvalid  in   1     cfg_clk
s_axi_arready  out  1     cfg_clk
s_axi_rdata    out  32    cfg_clk
s_axi_rresp    out  2     cfg_clk
s_axi_rvalid   out  1     cfg_clk
s_axi_rready   in   1     cfg_clk
scan_enable    in   1     clk      shift enable, also clock gate test enable, 0 in functional use
scan_mode      in   1              reset synchronizer bypass, static, 0 in functional use
scan_in        in   8     clk      chain inputs, shift mode only
scan_out       out  8     clk      tied low in the RTL, driven once stitched
=============  ===  ====  =======  ===============================================

The AXI4-Lite slave has no PROT signals. Its responses are OKAY (2'b00) and
SLVERR (2'b10).

From the eleventh ``clk`` rising edge after ``rst_n`` falls until that reset
ends, ``feat_ready``, ``guide_ready``, ``out_valid``, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are 0. From the fifth ``cfg_clk``
rising edge after ``cfg_rst_n`` falls (the fourth unless the slave's reset
carry goes metastable) until that reset ends, every AXI4-Lite READY and VALID
output is 0. Neither reset reaches a port register before the second rising
edge of its clock after the fall. None of these outputs is unknown once the resets
have acted. When they rise again is given under Resets at the ports.

Streams
-------

A beat moves in a cycle in which valid and ready are both 1. The engine does
not rely on an upstream valid being held, and an upstream source may drop
valid without a transfer. Once the engine raises ``out_valid`` it holds it,
with ``out_data`` unchanged, until the handshake, except that a core reset
drops it. Beat counts and order must match the picture size in force when the
picture starts (``PICTURE_WIDTH`` W and ``PICTURE_HEIGHT`` H). Pictures follow
each other on every stream with no gap and no marker.

Feature stream. For each strip in turn the stream carries columns 0 to W-1
of the picture, and each column carries 64 beats in the beat order of the
specification (Quassia-DCN specification, section Feature stream and the
window). A picture is ceil(H/8) x W x 64 beats, 4,177,920 for 960 x 540.
Rows outside the picture are sent with any content.

``feat_ready`` is 0 while the core is in reset or the port's two-beat buffer
is full. The window writer takes a beat from the buffer only while its stream
column is at most 9 columns beyond the position column that the sequencer is
issuing or will issue next (the writer lead) and its bank's write buffer
entry is free, so up to two beats beyond the lead are accepted. The writer
keeps taking beats when ``CONTROL.run`` is 0, up to the lead, so the feature
source can send the next picture without waiting for the host.

Guide stream. One beat for each position, in position order, W x H beats a
picture. The guide port holds up to two beats. It takes a picture's first
beat only while ``CONTROL.run`` is 1, and later beats whenever it has room.
The offset head takes a beat from the port when it has a free half of the
offset buffer and either a picture is in progress or ``CONTROL.run`` is 1.
``guide_ready`` is 0 after a core reset until ``CONTROL.run`` is set.

Output stream. One beat for each position, in position order. The beat of a
position leaves only after the beats of all earlier positions. ``out_ready``
may be low for any time. The engine then stops issuing positions once both
places of the output buffer are reserved, and later ``guide_ready`` and
``feat_ready`` fall as the pipeline fills.

AXI4-Lite slave
---------------

The slave carries out one transfer at a time. AW and W are accepted
independently, each into a holding register, and a write starts when both
have arrived. A transfer starts at the earliest at the ``cfg_clk`` edge after
its last handshake and after the previous response's handshake. A complete
write and a read that can start at the same edge go write first. A read
address waiting beside an incomplete write (AW without W, or W without AW)
goes first. Transfers take effect in the order in which they start, and each
is answered after it has taken effect, within 16 ``cfg_clk`` cycles of its
last address or data handshake, or of the previous response's handshake where
that is later, when no reset intervenes. The READY outputs may otherwise be
0 or 1 in any cycle, and a master must not rely on their timing.

Addresses are byte addresses. Bits 1:0 of an address are ignored.

Register map
~~~~~~~~~~~~

======  =================  ===  ==========  =============================================
offset  name               acc  reset       fields
======  =================  ===  ==========  =============================================
0x0000  CONTROL            RW   0           [0] run
0x0004  STATUS             RO   1           [0] idle
0x0008  PICTURE_WIDTH      RW   960         [9:0] W
0x000C  PICTURE_HEIGHT     RW   540         [9:0] H
0x0010  OFFSET_SHIFT       RW   4           [3:0]
0x0040  REQUANT_BIAS[o]    RW   0           [23:0] signed, o = 0..15 at 0x0040 + 4o
0x0080  REQUANT_SCALE[o]   RW   0x00000001  [15:0] multiplier, [21:16] shift; 0x0080 + 4o
0x1000  OFFSET_WEIGHT      RW               row j, lane l at 0x1000 + 16j + 4l (j 0..127)
0x4000  CONV_WEIGHT[p]     RW               word w, lane l at 0x4000 + 0x1000p + 16w + 4l
======  =================  ===  ==========  =============================================

Unused bits read 0 and ignore writes. Every other address is unmapped:
0x0014 to 0x003F, 0x00C0 to 0x0FFF, 0x1800 to 0x3FFF and 0x8000 to 0xFFFF.

Fields:

* ``CONTROL.run`` and ``STATUS.idle`` work as the specification's section
  Tap sequencer gives them. Clearing ``run`` takes effect at the end of the
  picture in progress. ``idle`` can fall only by a write of ``run`` = 1, and it
  rises on its own once the last picture has finished.
* ``PICTURE_WIDTH`` and ``PICTURE_HEIGHT`` store any 10-bit value. Values 8
  to 1023 are legal. A picture run with another value has no defined outcome,
  and the bench does not use one.
* ``OFFSET_SHIFT`` is the offset head's rounding shift, 0 to 15.
* ``REQUANT_BIAS[o]``, ``REQUANT_SCALE[o]`` hold the bias (signed 24 bits),
  the unsigned 16-bit multiplier and the 6-bit shift of output channel ``o``.
* ``OFFSET_WEIGHT`` lane ``l`` of row ``j`` is bits ``[32l+31:32l]`` of the
  128-bit row. Lanes 0 and 1 are in offset weight macro 0, lanes 2 and 3 in
  macro 1.
* ``CONV_WEIGHT[p]`` lane ``l`` of word ``w`` is bits ``[32l+31:32l]`` of word
  ``w`` of conv weight macro ``p``.

The memories keep their contents through both resets, and their contents
after power-up are unknown. The reset values of the registers are restored
by ``rst_n`` only.

Lane staging. The macros have no bit mask, so a memory word is written whole.
A write of lane 0, 1 or 2 goes into the matching lane of the 96-bit staging
register. A write of lane 3 writes the word
``{data, staging lane 2, staging lane 1, staging lane 0}`` at the addressed row
or word. The staging register is common to both memory windows and every
word, keeps its lanes after a lane 3 write, and is cleared by ``rst_n``.
Memory reads return the stored word, never the staging register.

Outcome of each access
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ===========================================
access                                         outcome
=============================================  ===========================================
read, any mapped register                      OKAY, current value
write CONTROL                                  OKAY at any time, byte strobes honoured
write STATUS                                   SLVERR, nothing changes
write other register while STATUS.idle = 1     OKAY, byte strobes honoured
write other register while STATUS.idle = 0     SLVERR, nothing changes
memory write, lane 0 to 2, idle                OKAY, stored in the staging register lane
memory write, lane 3, idle                     OKAY, word = {data, staging lanes 2..0}
memory write with WSTRB not 4'hF               SLVERR, nothing changes
memory read, idle                              OKAY, lane of the stored word
memory read or write while not idle            SLVERR, nothing changes, read data 0
unmapped address                               SLVERR, nothing changes, read data 0
any access while the core is in reset          not accepted (READY low)
access accepted, core reset asserts            SLVERR once the slave has seen the reset
=============================================  ===========================================

"Nothing changes" includes the staging register. A byte strobe bit ``b``
writes bits ``[8b+7:8b]`` of a register, and a permitted register write with
WSTRB 0 is OKAY and changes nothing.

Meetings on one address or resource
-----------------------------------

============================================================================  =============================================================================================
case                                                                          outcome
============================================================================  =============================================================================================
complete write and read address waiting together                              The write goes first, and the read returns its result.
read address waiting beside an incomplete write                               The read goes first and returns the old value.
register write, then read of the same register                                The read returns the written value.
lane 0 to 2 write, then read of the same word                                 The read returns the stored word, unchanged.
lane 3 write, then read of any lane of that word                              The read returns the new word.
lanes written out of order or to different words                              They are combined as they stand when lane 3 is written.
two writes of one staging lane                                                The later one counts.
memory access while the last picture finishes                                 Order free. Either OKAY and carried out, or SLVERR and nothing changed, as the response says.
CONTROL.run cleared during a picture                                          The picture finishes and every output leaves. The guide port takes no first beat of the next picture after run is cleared, and beats it took before wait for run.
CONTROL.run cleared as a first guide beat arrives or waits in the guide port  Order free. The picture starts and finishes, or it waits for run with its beats kept.
CONTROL.run set again before the picture ends                                 Pictures continue with no visible break.
picture size changed while idle                                               The next picture uses the new size. Feature beats already accepted are its first columns.
============================================================================  =============================================================================================

STATUS.idle falls only through a write of CONTROL, and the slave carries out
one transfer at a time, so a memory access never meets the start of a
picture. Inside the engine a window beat and a flush can meet in one cycle at
a partition's write buffer. The flush then writes the beat (section Partition
port timing).

Resets at the ports
-------------------

The minimum reset lengths are in the specification (Quassia-DCN
specification, section Resets). Both clocks run during every reset.

=====================================================  ===============================================================
case                                                   outcome
=====================================================  ===============================================================
``rst_n`` falls during stream traffic                  Beats accepted before the ready outputs fall are discarded. The sources restart at a picture start.
``rst_n`` falls while ``out_valid`` is 1               ``out_valid`` falls without a handshake and the beat is lost.
``rst_n`` falls, access accepted and not answered      SLVERR. A memory write may or may not have taken effect (order free). Registers return to their reset values. An access answered before the slave has seen the reset (by ``clk`` edge 6 of the reset chain) gets its normal response instead.
``rst_n`` falls, response already presented            The response stays on B or R until its handshake.
``rst_n`` falls, access not yet accepted               It is accepted after the reset ends and carried out normally, if the host still presents it.
``rst_n`` falls, write with one half accepted          The write counts as accepted once its address or its data has been accepted. It is answered with SLVERR when its other half arrives, and the channel that holds its accepted half keeps READY low until then.
``cfg_rst_n`` falls, access accepted and not answered  No response. The access was carried out or not (order free). The engine keeps running.
``cfg_rst_n`` falls during stream traffic              No effect on the streams.
both resets together                                   As for each alone. Memories keep their contents, and the word of an interrupted write holds either its old or its new value.
``rst_n`` rises                                        ``feat_ready`` rises within 8 ``clk`` cycles and ``guide_ready`` stays 0 until run is set. With ``cfg_rst_n`` high, AXI READY rises within 8 ``cfg_clk`` cycles, except on a channel that holds half of a write accepted before the reset.
``cfg_rst_n`` rises                                    AXI READY rises within 8 ``cfg_clk`` cycles. The first transfer is carried out and answered normally.
=====================================================  ===============================================================

After ``cfg_rst_n`` the slave starts no new request until the core domain
has dropped the response of any request passed to it before the reset, so a
late response can never be taken for a new transfer.

Ports of dcn_sampler
--------------------

==============  =====  ====  =============================================
port            dir    bits  use
==============  =====  ====  =============================================
clk             in     1
rst             in     1     synchronous, active high, from the top
tap_valid       in     1
tap_first       in     1     first tap of a pass
tap_last        in     1     last tap of a pass
tap_x           in     9     slot, 5.4
tap_y           in     8     window row, 4.4
tap_t           in     6     frame, 2.4
wgt_data        in     128   32 x N, six cycles after the tap
win_valid       in     1
win_bank        in     3
win_addr        in     8
win_data        in     32
win_flush       in     1
part_valid      out    1
part_data       out    96    24 x N, channel j at [24j+23:24j]
scan_enable     in     1
scan_mode       in     1
scan_in         in     8
scan_out        out    8
==============  =====  ====  =============================================

``win_data`` of partition ``p`` is ``feat_data[32p+31:32p]``, channels 4p to
4p+3. For beat ``k`` of a column in slot ``x`` the top sends
``win_bank = {k[1], k[0], x[0]}`` and ``win_addr = {k[2], k[5:3], x[4:1]}``.
``wgt_data`` carries the conv weight word of the tap, with the weight from
input channel ``4p+i`` to output channel ``4q+j`` at ``[8(4j+i)+7:8(4j+i)]``.

Partition port timing
---------------------

Every functional port is registered on both sides of the boundary, except
``rst``, which the partition registers at its entry only. The scan ports are
not registered, and they reach the chains directly. Cycle 0 is the cycle in
which a tap is on the ports.

=========================================  ==================  ====================================================================
signal                                     cycle on the ports  meaning
=========================================  ==================  ====================================================================
tap_valid, tap_first, tap_last, tap_x/y/t  0                   one tap
wgt_data                                   6                   that tap's weights, with no valid of their own
part_valid, part_data                      11 after tap_last   the four partials of the pass, for one cycle
win_valid, win_bank, win_addr, win_data    c                   one beat, held in the entry of bank win_bank
win_flush                                  f                   every held entry, a beat of cycle f included, is written in cycle f+2
rst                                        c                   the partition is cleared by the end of cycle c+1
=========================================  ==================  ====================================================================

The top keeps these rules, and the partition may rely on them:

* ``tap_valid`` and ``win_flush`` are never 1 in the same cycle.
* ``win_valid`` is never 1 for a bank whose entry is held, that is, a bank
  that received a beat after the last flush.
* A pass is 27 taps, with ``tap_first`` on the first and ``tap_last`` on the
  last. Cycles with ``tap_valid`` 0 may fall between them, and the
  accumulators hold through them.
* ``tap_valid``, ``win_valid`` and ``win_flush`` are 0 while ``rst`` is 1 and
  in the first cycle after it falls. ``rst`` is 1 for at least two cycles.

The partition guarantees these:

* ``part_valid`` is 1 exactly once for each pass, 11 cycles after the
  ``tap_last`` cycle, with ``part_data[24j+23:24j]`` the pass's accumulator
  ``j``.
* A tap in cycle ``f+1`` or later reads the data of a flush in cycle ``f``,
  and a tap before cycle ``f`` reads the banks as they were.
* ``rst`` empties the write buffer and the pipeline, and ``part_valid`` is 0
  from the second cycle after ``rst`` is first 1 until a pass that starts after
  the reset ends. The banks keep their contents.
* ``scan_out`` is tied low in the RTL.

Port budgets of the partition, against its ``clk`` pin and counted from the
mean clock arrival at its registers:

==================================  =====  =========================  ===========================
ports                               mode   budget                     driver, load
==================================  =====  =========================  ===========================
tap, wgt_data, win, rst             func   input delay 0 to 540 ps    BUFx4_ASAP7_75t_R, 10 fF
part_valid, part_data               func   output delay 0 to 540 ps   BUFx4_ASAP7_75t_R, 10 fF
scan_in, scan_mode, scan_out        func   0 to 364 ps each way       BUFx4_ASAP7_75t_R, 10 fF
every port but clk                  shift  0 to 4 ns each way         BUFx4_ASAP7_75t_R, 10 fF
==================================  =====  =========================  ===========================

The 540 ps (about 60% of the period) belong to the top, for its register and
the wire to or from the pin, and the partition keeps 909 - 540 - 25 = 344 ps
between the pin and its first or last register. The longest top wires, about
330 um from the west column to partition 3 and from partition 0 to the east
column, must close within the top's share in one cycle. The scan ports get
40% of the period in both modes (364 ps and 4 ns). The partition's clock
insertion delay is taken from its own timing view, and the top's tree
balances to it.
