// Output beat assembly over the four passes and a two-beat output buffer
module dcn_output_buffer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset_request,
  input  logic         scan_enable,
  input  logic         result_valid,
  input  logic [1:0]   result_pass,
  input  logic [31:0]  result_data,
  output logic         beat_stored,
  output logic         beat_taken,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic         lane_0_clk;
  logic         lane_1_clk;
  logic         lane_2_clk;
  logic [31:0]  lane_0;
  logic [31:0]  lane_1;
  logic [31:0]  lane_2;
  logic [127:0] beat;
  logic         head_valid;
  logic         tail_valid;
  logic         head_load;
  logic         head_shift;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;
  logic [127:0] tail_data;

  // Passes 0 to 2 wait for the last one
  dcn_clock_gate u_lane_0_gate (
    .clk         (clk),
    .enable      (result_valid & (result_pass == 2'd0)),
    .test_enable (scan_enable),
    .gated_clk   (lane_0_clk)
  );

  dcn_clock_gate u_lane_1_gate (
    .clk         (clk),
    .enable      (result_valid & (result_pass == 2'd1)),
    .test_enable (scan_enable),
    .gated_clk   (lane_1_clk)
  );

  dcn_clock_gate u_lane_2_gate (
    .clk         (clk),
    .enable      (result_valid & (result_pass == 2'd2)),
    .test_enable (scan_enable),
    .gated_clk   (lane_2_clk)
  );

  always_ff @(posedge lane_0_clk) begin
    lane_0 <= result_data;
  end

  always_ff @(posedge lane_1_clk) begin
    lane_1 <= result_data;
  end

  always_ff @(posedge lane_2_clk) begin
    lane_2 <= result_data;
  end

  assign beat = {result_data, lane_2, lane_1, lane_0};
  assign beat_stored = result_valid & (result_pass == 2'd3);

  // Head and tail; the head drives the port
  assign out_valid = head_valid;
  assign beat_taken = head_valid & out_ready;
  assign head_load = beat_stored & (~head_valid | (beat_taken & ~tail_valid));
  assign head_shift = beat_taken & tail_valid;
  assign tail_load = beat_stored & head_valid & ~(beat_taken & ~tail_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= tail_load | (tail_valid & ~beat_taken);
    end
  end

  // head_valid drives out_valid at the east edge. The reset request clears it
  // on the edge that raises the applied reset, so the port closes with the
  // logic behind it and no reset wire reaches the port within a cycle. The
  // applied reset still clears it after a request of a single cycle.
  always_ff @(posedge clk) begin
    if (reset_request | core_reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | head_shift | (head_valid & ~beat_taken);
    end
  end

  dcn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | head_shift),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  // The head is refilled from the tail whenever the tail holds a beat, so
  // out_ready reaches only the gate enable and not the 128-bit data select
  always_ff @(posedge head_clk) begin
    out_data <= tail_valid ? tail_data : beat;
  end

  // The tail's clock runs on every stored beat while the head is full, which
  // is tail_load and the case where the beat goes to the head instead; the
  // copy left in the tail then has tail_valid low and is never read. So
  // out_ready, an input port, reaches no gate enable but the head's.
  dcn_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (beat_stored & head_valid),
    .test_enable (scan_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= beat;
  end

endmodule
