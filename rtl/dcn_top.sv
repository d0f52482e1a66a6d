// Quassia-DCN engine: control plane, west column datapath, four sampler
// partitions and the east column. Partition p holds input channels 4p to 4p+3
// and gets the weights of macro p. Every path to and from a partition is
// registered at both ends, and the scan ports are stitched by the flow.
module dcn_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] feat_data,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [127:0] guide_data,
  input  logic         guide_valid,
  output logic         guide_ready,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_enable,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  import dcn_pkg::*;

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic cfg_reset_ack;
  logic reset_request;
  logic core_reset;

  // Register requests
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  // Configuration
  logic                idle;
  logic                run;
  logic [9:0]          picture_width;
  logic [9:0]          picture_height;
  logic [3:0]          offset_shift;
  logic [16*24-1:0]    requant_bias;
  logic [16*16-1:0]    requant_multiplier;
  logic [16*6-1:0]     requant_shift;

  // Memory access from the registers
  logic         memory_request;
  logic         memory_write;
  logic [2:0]   memory_target;
  logic [7:0]   memory_word;
  logic [127:0] memory_write_data;
  logic         memory_done;
  logic [127:0] memory_read_data;

  // Weight reads
  logic                        conv_read;
  logic [7:0]                  conv_address;
  logic [PARTITIONS*128-1:0]   conv_data;
  logic                        offset_read;
  logic [6:0]                  offset_row;
  logic [127:0]                offset_data;

  // Streams into the west column
  logic [127:0] feat_beat;
  logic         feat_beat_valid;
  logic         feat_beat_ready;
  logic [127:0] guide_beat;
  logic         guide_beat_valid;
  logic         guide_beat_ready;
  logic         guide_enable;

  // Offset buffer
  logic         buffer_write;
  logic [5:0]   buffer_write_address;
  logic [63:0]  buffer_write_data;
  logic         buffer_read;
  logic [5:0]   buffer_read_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  buffer_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Head, sequencer and writer
  logic [1:0] half_ready;
  logic [1:0] half_release;
  logic       picture_begin;
  logic       flush_any;
  logic       flush_group;
  logic [6:0] written_columns;
  logic [6:0] issue_column;
  logic       flush_next;
  logic       beat_stored;
  logic       beat_taken;

  // Partition ports
  logic                              tap_valid;
  logic                              tap_first;
  logic                              tap_last;
  logic [TAP_X_BITS-1:0]             tap_x;
  logic [TAP_Y_BITS-1:0]             tap_y;
  logic [TAP_T_BITS-1:0]             tap_t;
  logic                              win_valid;
  logic [2:0]                        win_bank;
  logic [7:0]                        win_addr;
  logic [127:0]                      win_data;
  logic                              win_flush;
  logic [PARTITIONS-1:0]             part_valid;
  logic [PARTITIONS*PART_DATA_BITS-1:0] part_data;

  // East column
  logic                sum_valid;
  logic [1:0]          sum_pass;
  logic [4*25-1:0]     sum_data;
  logic [4*16-1:0]     pass_multiplier;
  logic [4*6-1:0]      pass_shift;
  logic                result_valid;
  logic [1:0]          result_pass;
  logic [31:0]         result_data;

  assign scan_out = '0;

  // Reset synchronizers and the applied core reset
  dcn_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  dcn_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_n)
  );

  dcn_reset_control u_reset_control (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .cfg_reset_ack (cfg_reset_ack),
    .reset_request (reset_request),
    .core_reset    (core_reset)
  );

  // Control plane
  dcn_axi_slave u_axi_slave (
    .cfg_clk         (cfg_clk),
    .cfg_reset_n     (cfg_reset_n),
    .core_reset_n    (core_reset_n),
    .cfg_reset_ack   (cfg_reset_ack),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  dcn_registers u_registers (
    .clk                (clk),
    .core_reset         (core_reset),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_data      (response_data),
    .idle               (idle),
    .run                (run),
    .picture_width      (picture_width),
    .picture_height     (picture_height),
    .offset_shift       (offset_shift),
    .requant_bias       (requant_bias),
    .requant_multiplier (requant_multiplier),
    .requant_shift      (requant_shift),
    .memory_request     (memory_request),
    .memory_write       (memory_write),
    .memory_target      (memory_target),
    .memory_word        (memory_word),
    .memory_write_data  (memory_write_data),
    .memory_done        (memory_done),
    .memory_read_data   (memory_read_data)
  );

  dcn_weight_store u_weight_store (
    .clk               (clk),
    .core_reset        (core_reset),
    .memory_request    (memory_request),
    .memory_write      (memory_write),
    .memory_target     (memory_target),
    .memory_word       (memory_word),
    .memory_write_data (memory_write_data),
    .memory_done       (memory_done),
    .memory_read_data  (memory_read_data),
    .conv_read         (conv_read),
    .conv_address      (conv_address),
    .conv_data         (conv_data),
    .offset_read       (offset_read),
    .offset_row        (offset_row),
    .offset_data       (offset_data)
  );

  // West column: stream intake
  dcn_stream_intake u_feat_intake (
    .clk           (clk),
    .core_reset    (core_reset),
    .reset_request (reset_request),
    .scan_enable   (scan_enable),
    .in_enable     (1'b1),
    .in_data       (feat_data),
    .in_valid      (feat_valid),
    .in_ready      (feat_ready),
    .out_data      (feat_beat),
    .out_valid     (feat_beat_valid),
    .out_ready     (feat_beat_ready)
  );

  dcn_stream_intake u_guide_intake (
    .clk           (clk),
    .core_reset    (core_reset),
    .reset_request (reset_request),
    .scan_enable   (scan_enable),
    .in_enable     (guide_enable),
    .in_data       (guide_data),
    .in_valid      (guide_valid),
    .in_ready      (guide_ready),
    .out_data      (guide_beat),
    .out_valid     (guide_beat_valid),
    .out_ready     (guide_beat_ready)
  );

  // West column: window writer, offset head, offset buffer, tap sequencer
  dcn_window_writer u_window_writer (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_enable     (scan_enable),
    .beat_data       (feat_beat),
    .beat_valid      (feat_beat_valid),
    .beat_ready      (feat_beat_ready),
    .issue_column    (issue_column),
    .flush_next      (flush_next),
    .flush_any       (flush_any),
    .flush_group     (flush_group),
    .written_columns (written_columns),
    .win_valid       (win_valid),
    .win_bank        (win_bank),
    .win_addr        (win_addr),
    .win_data        (win_data)
  );

  dcn_offset_head u_offset_head (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_enable    (scan_enable),
    .run            (run),
    .picture_width  (picture_width),
    .picture_height (picture_height),
    .offset_shift   (offset_shift),
    .guide_accepted (guide_valid & guide_ready),
    .guide_enable   (guide_enable),
    .guide_data     (guide_beat),
    .guide_valid    (guide_beat_valid),
    .guide_ready    (guide_beat_ready),
    .offset_read    (offset_read),
    .offset_row     (offset_row),
    .offset_data    (offset_data),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_write_address),
    .buffer_data    (buffer_write_data),
    .half_ready     (half_ready),
    .half_release   (half_release),
    .picture_begin  (picture_begin)
  );

  dcn_regfile_64x64 u_offset_buffer (
    .clk           (clk),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  dcn_tap_sequencer u_tap_sequencer (
    .clk             (clk),
    .core_reset      (core_reset),
    .run             (run),
    .picture_width   (picture_width),
    .picture_height  (picture_height),
    .half_ready      (half_ready),
    .half_release    (half_release),
    .picture_begin   (picture_begin),
    .flush_any       (flush_any),
    .flush_group     (flush_group),
    .written_columns (written_columns),
    .issue_column    (issue_column),
    .flush_next      (flush_next),
    .buffer_read     (buffer_read),
    .buffer_address  (buffer_read_address),
    .buffer_data     (buffer_read_data[22:0]),
    .conv_read       (conv_read),
    .conv_address    (conv_address),
    .beat_stored     (beat_stored),
    .beat_taken      (beat_taken),
    .idle            (idle),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_x           (tap_x),
    .tap_y           (tap_y),
    .tap_t           (tap_t),
    .win_flush       (win_flush)
  );

  // Sampler partitions, west to east
  dcn_sampler u_sampler_0 (
    .clk         (clk),
    .rst         (core_reset),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_x       (tap_x),
    .tap_y       (tap_y),
    .tap_t       (tap_t),
    .wgt_data    (conv_data[127:0]),
    .win_valid   (win_valid),
    .win_bank    (win_bank),
    .win_addr    (win_addr),
    .win_data    (win_data[31:0]),
    .win_flush   (win_flush),
    .part_valid  (part_valid[0]),
    .part_data   (part_data[95:0]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  dcn_sampler u_sampler_1 (
    .clk         (clk),
    .rst         (core_reset),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_x       (tap_x),
    .tap_y       (tap_y),
    .tap_t       (tap_t),
    .wgt_data    (conv_data[255:128]),
    .win_valid   (win_valid),
    .win_bank    (win_bank),
    .win_addr    (win_addr),
    .win_data    (win_data[63:32]),
    .win_flush   (win_flush),
    .part_valid  (part_valid[1]),
    .part_data   (part_data[191:96]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  dcn_sampler u_sampler_2 (
    .clk         (clk),
    .rst         (core_reset),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_x       (tap_x),
    .tap_y       (tap_y),
    .tap_t       (tap_t),
    .wgt_data    (conv_data[383:256]),
    .win_valid   (win_valid),
    .win_bank    (win_bank),
    .win_addr    (win_addr),
    .win_data    (win_data[95:64]),
    .win_flush   (win_flush),
    .part_valid  (part_valid[2]),
    .part_data   (part_data[287:192]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  dcn_sampler u_sampler_3 (
    .clk         (clk),
    .rst         (core_reset),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_x       (tap_x),
    .tap_y       (tap_y),
    .tap_t       (tap_t),
    .wgt_data    (conv_data[511:384]),
    .win_valid   (win_valid),
    .win_bank    (win_bank),
    .win_addr    (win_addr),
    .win_data    (win_data[127:96]),
    .win_flush   (win_flush),
    .part_valid  (part_valid[3]),
    .part_data   (part_data[383:288]),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  // East column
  dcn_partial_adder u_partial_adder (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_enable        (scan_enable),
    .part_valid         (part_valid),
    .part_data          (part_data),
    .requant_bias       (requant_bias),
    .requant_multiplier (requant_multiplier),
    .requant_shift      (requant_shift),
    .sum_valid          (sum_valid),
    .sum_pass           (sum_pass),
    .sum_data           (sum_data),
    .pass_multiplier    (pass_multiplier),
    .pass_shift         (pass_shift)
  );

  dcn_requantizer u_requantizer (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_enable        (scan_enable),
    .sum_valid          (sum_valid),
    .sum_pass           (sum_pass),
    .sum_data           (sum_data),
    .pass_multiplier    (pass_multiplier),
    .pass_shift         (pass_shift),
    .result_valid       (result_valid),
    .result_pass        (result_pass),
    .result_data        (result_data)
  );

  dcn_output_buffer u_output_buffer (
    .clk           (clk),
    .core_reset    (core_reset),
    .reset_request (reset_request),
    .scan_enable   (scan_enable),
    .result_valid  (result_valid),
    .result_pass   (result_pass),
    .result_data   (result_data),
    .beat_stored   (beat_stored),
    .beat_taken    (beat_taken),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready)
  );

endmodule
