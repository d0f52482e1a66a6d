// Applied core reset, held back until the AXI4-Lite side acknowledges it
module dcn_reset_control (
  input  logic clk,
  input  logic core_reset_n,
  input  logic cfg_reset_ack,
  output logic reset_request,
  output logic core_reset
);

  logic reset_ack;
  logic request_first;
  logic request_held;

  // Acknowledge from cfg_clk
  always_ff @(posedge clk) begin
    reset_ack <= cfg_reset_ack;
  end

  // The synchronizer's output asserts asynchronously. Two flip-flops without
  // reset carry it, for assertion as well as release, so that the request is
  // made of register outputs alone and every register that loads it takes an
  // assertion on the same edge, whatever the acknowledge is.
  always_ff @(posedge clk) begin
    request_first <= ~core_reset_n;
    request_held <= request_first;
  end

  // Only the assertion waits for the acknowledge
  assign reset_request = request_held & reset_ack;

  // The logic takes the reset one cycle later from a register, so that the
  // wide reset tree has a whole cycle. The stream ports close in the same
  // cycle from their own registers, which load the request directly.
  always_ff @(posedge clk) begin
    core_reset <= reset_request;
  end

endmodule
