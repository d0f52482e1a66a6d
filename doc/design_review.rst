Quassia-DCN design review
=========================

Every row below is a fault in the plan or the specification, shown by a
concrete failing case. Rows R1 to R12 come from the review of the plan, S1 to
S4 from the second review of the specification drafts, and F1 onward from our
review of the completed specification. A fix marked open would change a
decided figure or rule and is not yet taken. The bench runs named in the last
column are those of the top-level testbench, and the checks are the sign-off
command's checks and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With a running column count and a clamp of 7 columns around the
       position column, strip s+1's column 0 reads slot 31, which holds strip
       s's column 959, eight rows away. If the count restarts at every strip
       instead, position column 953 waits for column 960, which never comes,
       and the engine hangs. A 540-row picture leaves a last strip of 4 rows.
     - high
     - Width and height registers. Columns are clamped to the picture as well
       as to the reach, the sequencer waits only for the last column inside
       the clamped reach, and the last strip computes only its real rows. The
       per-strip restart of the ring was later replaced by S4.
     - edges (columns 0, 6, W-7 and W-1 with the largest offsets of both
       signs), strips (partial last strip, strip boundary), the ring case
       in the edges run, each against the model
   * - R2
     - With the scan enable registered at the partition boundary, the top's
       flops shift from edge 1 and the partition's from edge 3, so every chain
       through a partition loads its pattern two bits off, and clock gates
       driven by the registered enable miss edges.
     - high
     - The partition's scan ports cross the boundary unregistered, and the
       stitcher joins the chains with lockup latches.
     - scan shift simulation through every top chain on the final netlist
   * - R3
     - rst_n falls between edges k and k+1 and a two-flop synchronous reset
       reaches the port flops at k+3, so handshakes at k+1 to k+3 complete
       with ready high. With rst_n low and cfg_rst_n high the slave accepts a
       weight write whose core side is in reset, and a read accepted one cycle
       before rst_n falls never gets RVALID.
     - high
     - Asynchronous-assert synchronizers with a scan_mode bypass, out of the
       chains, whose output reaches the logic only through a carry of two
       flip-flops of its clock. Every ready and valid is gated by the reset
       of the logic behind it, each domain sees the other's reset, AXI4-Lite
       READY is low while the core is in reset, and an accepted access
       meeting a core reset gets SLVERR.
     - reset_core, reset_cfg, reset_both, reset_axi, reset_phase (each reset
       falling across a cycle of its clock) and four-state reset simulation
   * - R4
     - The platform's SRAM models OR a write into the old word. Column 32
       written with 0xF0 into slot 0 over column 0's 0x0F reads back 0xFF, so
       runs shorter than one ring turn pass while ring reuse and weight
       reloads are wrong.
     - medium
     - Own overwrite models for all four macro types, named to sign-off.
     - the ring case in the edges run (more than two ring turns), axi
       (second weight load with other values), against the model
   * - R5
     - A 32-bit write into lane 3 of weight word 40 during pass 2 either
       corrupts a tap's weights or lands between two passes of one position.
       The macros have no bit mask, so a lane write needs staging.
     - medium
     - Run bit and idle status. Memory accesses while running get SLVERR and
       change nothing. Lanes are staged in the core domain and the word is
       written with its highest lane. The interface specification gives the
       outcome of every meeting on one address or macro.
     - axi (memory access while running, lanes out of order, read and write of
       one word, unmapped addresses)
   * - R6
     - With the IR limit split 1.5% and 1.5%, a 4 mW weight macro fed from
       stock M5 straps through a few V4 cuts of 11.8 ohm drops about 8 mV
       (1.1%) locally, and the top mesh adds about 1.3% with bumps at 50 um, so
       the top reads about 2.4%.
     - medium
     - Split 2.0% top and 1.0% partition. Macro grids of wide M5 straps with
       many cuts over every macro's M4 stripes. Bumps at about 40 um pitch,
       given to sign-off as sources under each pad.
     - signoff ir at both levels with the bump map and IR sum script
   * - R7
     - The kit update bans SLVT XOR and XNOR cells and each SLVT family's
       smallest drive. XOR2 goes from 26 to 32 ps at SS and FAx1 from 36 to
       44 ps, so an adder stage of 6 to 10 such levels loses 35 to 55 ps in the
       ECO on top of the capacitance rise.
     - medium
     - The banned cells are kept out of synthesis and repair from the first
       run, from a list that the kit-update script derives from the Liberty.
       The SLVT aim of 28% leaves room for the ECO's upsizing.
     - banned-cell check on every netlist and the ECO's sign-off run
   * - R8
     - The top's clk registers sit behind about 300 ps of insertion delay and
       a separate cfg_clk tree has 60 to 100 ps, so each crossing bit needs
       100 to 250 ps of hold padding. With configuration and 128-bit staging
       on cfg_clk that is thousands of buffers in the north band.
     - medium
     - Configuration and staging registers on clk. Only the handshake and one
       registered word each way cross. The cfg_clk tree is built to the
       insertion delay of the top's clk registers, and the two clocks are
       declared related.
     - signoff timing at SS and FF after the top's clock tree (hold buffers on
       the crossing counted in the run record) and signoff crossings
   * - R9
     - With one output buffer place, issue to out_valid is about 18 cycles plus
       the return of the place, so the next position waits about 20 cycles,
       which gives about 128 cycles a position against 115.2.
     - low
     - Two places, reserved at a position's start and freed by the output
       handshake.
     - workload (cycles_per_position), backpressure (out_ready low for long
       spells)
   * - R10
     - A writer allowed 24 columns ahead flushes at the limit of one in 16 for
       about 52 positions, so the measured mean is about 114.1. That hides the
       steady 110 and leaves 1.1 cycles of margin.
     - low
     - While taps are pending the writer runs at most two columns beyond the
       reach, and the figure is the mean over at least 64 positions.
     - workload
   * - R11
     - All four weight buses use the south band. About 434 wires meet about
       590 usable tracks in a 14 um band, with the repeaters and the clock root
       in the same rows.
     - low
     - South band about 20 um and the top about 400 x 210 um.
     - global route of the top with no overflow and congestion map in the run
       record
   * - R12
     - The feature and guide ready outputs were budgeted at 360 ps, while the
       requirements' output delay is 450 ps.
     - low
     - Ready outputs at 450 ps in the sign-off limits.
     - signoff sdc at the top
   * - S1
     - The core reset asserts asynchronously and was sampled by a single
       cfg_clk register. When that register goes metastable, the slave's READY
       logic and its response logic can read it differently, so a transfer is
       accepted by one and already refused by the other.
     - high
     - The core reset is carried into cfg_clk through two flip-flops for
       assertion and release, and it is applied to the core only after the
       AXI4-Lite side has acknowledged it.
     - reset_axi (core reset in each cycle of a transfer), reset_both and signoff
       crossings
   * - S2
     - A sample above picture row 0 or below row H-1 reads window rows whose
       beats carry no picture data, for example strip 0's rows 0 to 3 and
       rows 8 to 15 of the last strip of a 540-row picture.
     - medium
     - Rows are clamped to the picture's first and last rows through ylo and
       yhi. Beats outside the picture are accepted and never used.
     - edges (rows 0 and H-1 with the largest vertical offsets), strips (last
       strip of 4 rows), against the model
   * - S3
     - Stopping at once between pictures discards feature beats that the
       writer has already accepted for the next picture, which the upstream
       engine does not send again, so the next picture is wrong or hangs.
     - high
     - run is cleared at the end of a picture, the window, write buffer and
       column count are kept, and the next run continues from them.
     - strips (run cleared and set again between pictures, feature stream
       running ahead), against the model
   * - S4
     - With the ring and column count restarted at every strip and the lead
       counted in picture columns, only the next strip's columns 0 and 1 can
       be written ahead. Columns 2 to 7 (384 beats) load after the strip's
       last position, so every strip start stalls at least 384 cycles.
     - low
     - The slot ring runs on across strips and pictures, and the writer lead
       is measured from the unclamped reach in stream order.
     - workload (a narrow picture, so that strip starts fall inside the mean),
       the ring case in the edges run
   * - F1
     - The north band carries all four partial buses at its cut east of
       partition 3, 4 x 97 = 388 wires, plus the configuration traffic between
       the AXI4-Lite slave and the east column: at least the request and
       response words (about 90), and 128 more if the staged weight word is
       sent whole. About 480 to 610 wires meet about 600 usable tracks in
       14 um, more than the 74% that R11 judged a fault.
     - low
     - Open. We propose a north band of about 20 um (top about 400 x 216 um)
       and placing the REQUANT registers and a copy of the staging lanes in
       the east column, so that only the request and response words travel
       east.
     - global route of the top with no overflow and congestion map in the run
       record
   * - F2
     - A strip of one or two rows still needs 16 flushes a column, so its
       positions take at least 124 or 116 cycles, above the bound of 115.2. A
       picture of 8s+1 or 8s+2 rows runs its last strip that slowly.
     - low
     - First no design change, with the bound stated for strips of three or
       more rows. Changed after the freeze, once a testbench run failed the
       bound: 9 or 10 rows left are split into strips of 5 and 4 or 5 rows,
       so no strip has fewer than three rows.
     - remainders (24 x 9 and 48 x 10, the rate of every strip against the
       bound, results against the model) and workload measures full strips
   * - F3
     - With 16-bit absolute stream column numbers, at P = 65,530 the writer's
       bound P + 9 wraps to 3 and column 65,535 is refused, while the
       column-ready test compares the last written column with P + 7 wrapped
       to 1 and lets the sequencer read slots that were never written. The wrap comes just
       after the first 960 x 540 picture (65,280 columns).
     - medium
     - The specification allows only differences of stream column numbers,
       kept modulo a power of two of at least 32.
     - the ring case in the edges run, past a wrap of the count, against the
       model
   * - F4
     - The plan lets the core domain read the cfg_clk reset through one
       register. cfg_rst_n falls just before a clk edge, the register goes
       metastable, and part of the core's crossing logic drops a pending
       response while the rest keeps it, so the first transfer after the
       reset is answered with the old response.
     - medium
     - The slave's own reset comes from a carry of two cfg_clk flip-flops, so
       what the core reads of it, the acknowledgement through one clk
       register and the request valid bit directly, is a cfg_clk register
       output on a synchronous clock. A request passed to the core before the
       reset is finished and its response dropped, and the slave starts no
       new request until the core has dropped that response.
     - reset_cfg, reset_axi (cfg reset in each cycle of a transfer) and signoff
       crossings
   * - F5
     - cfg_clk samples only every other clk edge. A response flag that the
       core raises for one clk cycle after an edge with no cfg_clk edge is
       never seen, BVALID never rises and the host hangs.
     - medium
     - Every clk signal read by a cfg_clk register holds its value for at
       least two clk cycles.
     - axi, reset_axi (transfers at both phases of cfg_clk)
   * - F6
     - The output buffer's place flags sit behind a clock gate that opens when
       a beat is written. rst_n while a beat waits with out_ready low leaves a
       flag at 1 because the gate is closed, and out_valid rises again after
       the reset with a stale beat.
     - medium
     - A clock gate's enable includes the applied reset wherever its group
       holds a register with a reset.
     - reset_core (reset while a beat waits) and four-state reset simulation
   * - F7
     - The drafts gave no timing for the partition's rst. A partition that
       registers rst is still in reset in the first cycle after rst falls,
       so a window beat sent in that cycle is lost and the next positions read
       a stale bank word.
     - low
     - The specification fixes the contract: the partition registers rst at
       its entry, and the top keeps taps, beats and flushes at 0 while rst is
       1 and in the cycle after.
     - reset_core (stream restart right after the reset, against the model)
   * - F8
     - REQUANT_SHIFT = 50 with z = -5 must give 0. A 41-bit datapath that
       forms the rounding constant 1 << 49 in 41 bits loses it, and -5 >>> 50
       gives -1.
     - low
     - The specification gives the widths of every requantizer value and
       states that every shift of 41 or more gives 0.
     - edges (REQUANT_SHIFT 0, 40, 41 and 63, against the model)
   * - F9
     - The draft's head schedule, bias row 81+m then weight rows 8m to 8m+7,
       names rows 80 to 87 for m = 10, of which 81 to 87 are bias rows. That
       is 99 reads, not 92, and leaves the head 9 cycles of latency instead
       of 16 before it holds up the sequencer.
     - low
     - The last group reads row 80 only, 92 reads a position.
     - workload (cycles_per_position), with the offsets checked through the
       outputs against the model
   * - F10
     - Stitching by location can end a chain on the first stage of a reset
       carry or put another flop between its two stages. The first stage then
       feeds two flops or a port, and the carry is no longer a synchronizer.
     - low
     - Open in the stitch, which orders flops by location alone and keeps no
       carry together. With scan_enable at 0 no SI pin is read, so in
       functional use each first stage still feeds only its second stage.
     - signoff crossings and scan shift simulation
   * - F11
     - The sign-off size limit plans 52,000 cells for a partition, twice the
       requirements' 26,000. At 52% and the same mean cell size that needs a
       partition of about 109 x 176 um and a top of about 564 x 210 um, a ratio
       of 2.7 against about 2.
     - low
     - Open. The outline follows the first synthesis. Up to about 35,000
       cells a partition the top stays within 2.2:1, and above that the
       outline must be reviewed again.
     - signoff size on the first synthesis and the floorplan check in CI
   * - F12
     - The stream ports are closed by a gate on the applied reset, which
       starts at the core reset synchronizer beside rst_n on the west edge.
       out_valid sits on the east edge, about 480 um away, and the 450 ps
       output budget leaves no room for that wire: at placement the path
       from the synchronizer to out_valid misses by 154 ps (run top-place-2),
       and guide_ready and feat_ready by 134 and 95 ps through the reset
       tree.
     - medium
     - Fixed. The ready register of each stream intake and the valid
       register of the output buffer's head drive their ports directly and
       are cleared by the reset request itself, kept apart from the applied
       reset and its tree. The ports now close on the edge on which the applied
       reset rises, one edge later than before, and the interface
       specification moves that edge from the tenth to the eleventh.
     - reset_core and reset_both bench runs; no path to a stream port
       fails at placement in runs top-place-3 and top-place-4.
