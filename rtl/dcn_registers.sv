// Configuration registers, lane staging and memory access on clk. We act once
// on each request from the AXI4-Lite slave, when it is up and no response is
// pending. Register accesses answer on the same edge, memory accesses go to
// the weight store and answer one cycle after it is done. The response is
// held until the request falls, and a core reset drops it.
module dcn_registers (
  input  logic             clk,
  input  logic             core_reset,

  input  logic             request_valid,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_data,
  input  logic [3:0]       request_strobe,
  output logic             response_valid,
  output logic             response_error,
  output logic [31:0]      response_data,

  input  logic             idle,
  output logic             run,
  output logic [9:0]       picture_width,
  output logic [9:0]       picture_height,
  output logic [3:0]       offset_shift,
  output logic [16*24-1:0] requant_bias,
  output logic [16*16-1:0] requant_multiplier,
  output logic [16*6-1:0]  requant_shift,

  output logic             memory_request,
  output logic             memory_write,
  output logic [2:0]       memory_target,
  output logic [7:0]       memory_word,
  output logic [127:0]     memory_write_data,
  input  logic             memory_done,
  input  logic [127:0]     memory_read_data
);

  localparam int REQUANT_CHANNELS = 16;

  // Register indices (address bits 7:2)
  localparam logic [5:0] INDEX_CONTROL = 6'd0;
  localparam logic [5:0] INDEX_STATUS = 6'd1;
  localparam logic [5:0] INDEX_PICTURE_WIDTH = 6'd2;
  localparam logic [5:0] INDEX_PICTURE_HEIGHT = 6'd3;
  localparam logic [5:0] INDEX_OFFSET_SHIFT = 6'd4;
  localparam logic [1:0] GROUP_REQUANT_BIAS = 2'd1;
  localparam logic [1:0] GROUP_REQUANT_SCALE = 2'd2;

  // Address decode
  logic [5:0] register_index;
  logic [1:0] register_group;
  logic [3:0] register_channel;
  logic [1:0] lane;
  logic       register_space;
  logic       offset_space;
  logic       conv_space;
  logic       memory_space;

  assign register_index = request_address[7:2];
  assign register_group = request_address[7:6];
  assign register_channel = request_address[5:2];
  assign lane = request_address[3:2];
  assign register_space = request_address[15:8] == 8'h00;
  assign offset_space = request_address[15:11] == 5'b00010;
  assign conv_space = request_address[15:14] == 2'b01;
  assign memory_space = offset_space | conv_space;

  // Register read
  logic        register_mapped;
  logic [31:0] register_read_data;

  always_comb begin
    register_mapped = 1'b0;
    register_read_data = '0;
    if (register_space) begin
      case (register_index)
        INDEX_CONTROL: begin
          register_mapped = 1'b1;
          register_read_data[0] = run;
        end
        INDEX_STATUS: begin
          register_mapped = 1'b1;
          register_read_data[0] = idle;
        end
        INDEX_PICTURE_WIDTH: begin
          register_mapped = 1'b1;
          register_read_data[9:0] = picture_width;
        end
        INDEX_PICTURE_HEIGHT: begin
          register_mapped = 1'b1;
          register_read_data[9:0] = picture_height;
        end
        INDEX_OFFSET_SHIFT: begin
          register_mapped = 1'b1;
          register_read_data[3:0] = offset_shift;
        end
        default: begin
          if (register_group == GROUP_REQUANT_BIAS) begin
            register_mapped = 1'b1;
            register_read_data[23:0] = requant_bias[24*register_channel +: 24];
          end
          if (register_group == GROUP_REQUANT_SCALE) begin
            register_mapped = 1'b1;
            register_read_data[15:0] = requant_multiplier[16*register_channel +: 16];
            register_read_data[21:16] = requant_shift[6*register_channel +: 6];
          end
        end
      endcase
    end
  end

  // Access outcome
  logic act;
  logic memory_busy;
  logic register_writable;
  logic memory_allowed;
  logic memory_go;
  logic staging_write;
  logic register_write;
  logic act_error;

  assign act = request_valid & ~response_valid & ~memory_busy & ~core_reset;
  assign register_writable = register_space & (register_index == INDEX_CONTROL | (register_mapped & register_index != INDEX_STATUS & idle));
  assign memory_allowed = memory_space & idle & (~request_write | request_strobe == 4'hF);
  assign memory_go = act & memory_allowed & (~request_write | lane == 2'd3);
  assign staging_write = act & memory_allowed & request_write & lane != 2'd3;
  assign register_write = act & request_write & register_writable;
  assign act_error = request_write ? ~(register_writable | memory_allowed) : ~(register_mapped | memory_allowed);

  // Byte strobes as a bit mask (no field reaches byte 3)
  logic [23:0] byte_mask;
  logic [23:0] written;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      byte_mask[8*b +: 8] = {8{request_strobe[b]}};
    end
  end

  assign written = request_data[23:0] & byte_mask;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      run <= 1'b0;
      picture_width <= 10'd960;
      picture_height <= 10'd540;
      offset_shift <= 4'd4;
      for (int o = 0; o < REQUANT_CHANNELS; o++) begin
        requant_bias[24*o +: 24] <= '0;
        requant_multiplier[16*o +: 16] <= 16'd1;
        requant_shift[6*o +: 6] <= '0;
      end
    end else if (register_write) begin
      case (register_index)
        INDEX_CONTROL: run <= (run & ~byte_mask[0]) | written[0];
        INDEX_PICTURE_WIDTH: picture_width <= (picture_width & ~byte_mask[9:0]) | written[9:0];
        INDEX_PICTURE_HEIGHT: picture_height <= (picture_height & ~byte_mask[9:0]) | written[9:0];
        INDEX_OFFSET_SHIFT: offset_shift <= (offset_shift & ~byte_mask[3:0]) | written[3:0];
        default: begin
          for (int o = 0; o < REQUANT_CHANNELS; o++) begin
            if (register_channel == 4'(o) && register_group == GROUP_REQUANT_BIAS) begin
              requant_bias[24*o +: 24] <= (requant_bias[24*o +: 24] & ~byte_mask[23:0]) | written[23:0];
            end
            if (register_channel == 4'(o) && register_group == GROUP_REQUANT_SCALE) begin
              requant_multiplier[16*o +: 16] <= (requant_multiplier[16*o +: 16] & ~byte_mask[15:0]) | written[15:0];
              requant_shift[6*o +: 6] <= (requant_shift[6*o +: 6] & ~byte_mask[21:16]) | written[21:16];
            end
          end
        end
      endcase
    end
  end

  // Lane staging, shared by every word of both memory windows
  logic [95:0] staging;

  // One enable a lane: a part-select write with a variable index becomes a
  // shift that Yosys writes back as an out-of-range select, which Verilator
  // reads as zero.
  for (genvar l = 0; l < 3; l++) begin : g_staging
    always_ff @(posedge clk) begin
      if (core_reset) begin
        staging[32*l +: 32] <= '0;
      end else if (staging_write && lane == 2'(l)) begin
        staging[32*l +: 32] <= request_data;
      end
    end
  end

  // Memory access
  logic [31:0] lane_three;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      memory_request <= 1'b0;
    end else begin
      memory_request <= memory_go;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_go) begin
      memory_write <= request_write;
      memory_target <= offset_space ? 3'd0 : {1'b0, request_address[13:12]} + 3'd1;
      memory_word <= request_address[11:4];
      lane_three <= request_data;
    end
  end

  assign memory_write_data = {lane_three, staging};

  // Memory read lane. The read data comes from the weight macros at both
  // ends of the block, so the lane is registered here before it joins the
  // response multiplexer.
  logic        memory_answer;
  logic [31:0] memory_lane;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      memory_answer <= 1'b0;
    end else begin
      memory_answer <= memory_done;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_done) begin
      memory_lane <= memory_write ? 32'd0 : memory_read_data[32*lane +: 32];
    end
  end

  // Response word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      memory_busy <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (memory_go) begin
        memory_busy <= 1'b1;
      end
      if (memory_answer) begin
        memory_busy <= 1'b0;
      end
      if ((act & ~memory_go) | memory_answer) begin
        response_valid <= 1'b1;
      end

      // A memory access that outlives its request (cfg_clk side reset)
      // finishes without raising a response.
      if (!request_valid) begin
        response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act & ~memory_go) begin
      response_error <= act_error;
      response_data <= (request_write | act_error) ? 32'd0 : register_read_data;
    end
    if (memory_answer) begin
      response_error <= 1'b0;
      response_data <= memory_lane;
    end
  end

endmodule
