// Two-entry input buffer for one 128-bit stream, ready from a register
module dcn_stream_intake (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reset_request,
  input  logic         scan_enable,
  input  logic         in_enable,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic         ready_q;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic         pop;
  logic         entry_0_clk;
  logic         entry_1_clk;
  logic [127:0] entry_0;
  logic [127:0] entry_1;

  // Handshakes
  assign in_ready = ready_q & in_enable;
  assign push = in_valid & in_ready;
  assign out_valid = (count != 2'd0);
  assign pop = out_valid & out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // The ready register sits at the port and is cleared by the reset request
  // itself, not by the applied reset, so that the path to in_ready stays
  // short. It is low in exactly the cycles in which the logic is in reset.
  always_ff @(posedge clk) begin
    if (reset_request) begin
      ready_q <= 1'b0;
    end else if (core_reset) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= (count_next != 2'd2);
    end
  end

  // Entries, loaded straight from the port
  dcn_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (push & ~write_pointer),
    .test_enable (scan_enable),
    .gated_clk   (entry_0_clk)
  );

  dcn_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (scan_enable),
    .gated_clk   (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= in_data;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= in_data;
  end

  assign out_data = read_pointer ? entry_1 : entry_0;

endmodule
