// Applied core reset, held back until the AXI4-Lite side acknowledges it
module dcn_reset_control (
  input  logic clk,
  input  logic core_reset_n,
  input  logic cfg_reset_ack,
  output logic reset_request,
  output logic core_reset
);

  logic reset_ack;

  // Acknowledge from cfg_clk
  always_ff @(posedge clk) begin
    reset_ack <= cfg_reset_ack;
  end

  // Only the assertion waits for the acknowledge. Release follows the
  // synchronizer output at once.
  assign reset_request = ~core_reset_n & reset_ack;

  // The logic takes the reset one cycle later from a register, so that the
  // wide reset tree has a whole cycle. The stream ports close in the same
  // cycle from their own registers, which load the request directly.
  always_ff @(posedge clk) begin
    core_reset <= reset_request;
  end

endmodule
