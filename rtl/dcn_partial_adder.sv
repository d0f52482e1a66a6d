// Partial capture and sum of the four partitions' partials with the channel bias.
// The settings of the arriving pass are registered here as well and held for
// the requantizer stages behind it.
module dcn_partial_adder (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_enable,
  input  logic [3:0]         part_valid,
  input  logic [4*96-1:0]    part_data,
  input  logic [16*24-1:0]   requant_bias,
  input  logic [16*16-1:0]   requant_multiplier,
  input  logic [16*6-1:0]    requant_shift,
  output logic               sum_valid,
  output logic [1:0]         sum_pass,
  output logic [4*25-1:0]    sum_data,
  output logic [4*16-1:0]    pass_multiplier,
  output logic [4*6-1:0]     pass_shift
);

  logic              arrival;
  logic [1:0]        pass;
  logic              capture_valid;
  logic [1:0]        capture_pass;
  logic              capture_clk;
  logic [4*96-1:0]   capture_data;
  logic [4*24-1:0]   pass_bias;
  logic [4*24-1:0]   bias_select;
  logic [4*16-1:0]   multiplier_select;
  logic [4*6-1:0]    shift_select;
  logic              split_valid;
  logic [1:0]        split_pass;
  logic              split_clk;
  logic [4*12-1:0]   low_next;
  logic [3:0]        low_carry_next;
  logic [4*13-1:0]   high_sum_next;
  logic [4*13-1:0]   high_carry_next;
  logic [4*12-1:0]   low_sum;
  logic [3:0]        low_carry;
  logic [4*13-1:0]   high_sum;
  logic [4*13-1:0]   high_carry;
  logic              sum_clk;
  logic [4*25-1:0]   sum_next;

  // The partitions run in step, so their valid bits rise together
  assign arrival = |part_valid;

  // Stage 11: capture in the east column
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass <= '0;
      capture_valid <= 1'b0;
      split_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pass <= pass + {1'b0, arrival};
      capture_valid <= arrival;
      split_valid <= capture_valid;
      sum_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      capture_pass <= pass;
    end
    if (capture_valid) begin
      split_pass <= capture_pass;
    end
    if (split_valid) begin
      sum_pass <= split_pass;
    end
  end

  // Settings of output channels 4q to 4q+3
  always_comb begin
    case (pass)
      2'd0: begin
        bias_select = requant_bias[95:0];
        multiplier_select = requant_multiplier[63:0];
        shift_select = requant_shift[23:0];
      end
      2'd1: begin
        bias_select = requant_bias[191:96];
        multiplier_select = requant_multiplier[127:64];
        shift_select = requant_shift[47:24];
      end
      2'd2: begin
        bias_select = requant_bias[287:192];
        multiplier_select = requant_multiplier[191:128];
        shift_select = requant_shift[71:48];
      end
      default: begin
        bias_select = requant_bias[383:288];
        multiplier_select = requant_multiplier[255:192];
        shift_select = requant_shift[95:72];
      end
    endcase
  end

  dcn_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  // Passes arrive at least 27 cycles apart and stages 12 to 17 take six, so
  // one settings register serves the whole east column pipeline
  always_ff @(posedge capture_clk) begin
    capture_data <= part_data;
    pass_bias <= bias_select;
    pass_multiplier <= multiplier_select;
    pass_shift <= shift_select;
  end

  // Stage 12: four partials and the bias
  //
  // The five terms are reduced in carry-save form. Adders map as ripple
  // chains, so the final 25-bit add is split. Bits 11:0 are added here, and
  // their carry is registered with the upper halves of both words. Sums wrap
  // at 25 bits, which holds the full result.
  for (genvar j = 0; j < 4; j++) begin : g_channel
    logic [4:0][24:0] level_1;
    logic [3:0][24:0] level_2;
    logic [2:0][24:0] level_3;
    logic [1:0][24:0] level_4;
    logic [12:0]      low;

    for (genvar p = 0; p < 4; p++) begin : g_partial
      assign level_1[p] = 25'($signed(capture_data[96*p + 24*j +: 24]));
    end

    assign level_1[4] = 25'($signed(pass_bias[24*j +: 24]));

    // Five terms to four
    dcn_carry_save #(.WIDTH(25)) u_five (
      .a     (level_1[0]),
      .b     (level_1[1]),
      .c     (level_1[2]),
      .sum   (level_2[0]),
      .carry (level_2[1])
    );

    assign level_2[2] = level_1[3];
    assign level_2[3] = level_1[4];

    // Four to three
    dcn_carry_save #(.WIDTH(25)) u_four (
      .a     (level_2[0]),
      .b     (level_2[1]),
      .c     (level_2[2]),
      .sum   (level_3[0]),
      .carry (level_3[1])
    );

    assign level_3[2] = level_2[3];

    // Three to two
    dcn_carry_save #(.WIDTH(25)) u_three (
      .a     (level_3[0]),
      .b     (level_3[1]),
      .c     (level_3[2]),
      .sum   (level_4[0]),
      .carry (level_4[1])
    );

    // Lower half
    assign low = {1'b0, level_4[0][11:0]} + {1'b0, level_4[1][11:0]};
    assign low_next[12*j +: 12] = low[11:0];
    assign low_carry_next[j] = low[12];
    assign high_sum_next[13*j +: 13] = level_4[0][24:12];
    assign high_carry_next[13*j +: 13] = level_4[1][24:12];

    // Stage 13: upper half with the registered carry
    assign sum_next[25*j +: 25] = {high_sum[13*j +: 13] + high_carry[13*j +: 13] + 13'(low_carry[j]), low_sum[12*j +: 12]};
  end

  dcn_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_enable),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    low_sum <= low_next;
    low_carry <= low_carry_next;
    high_sum <= high_sum_next;
    high_carry <= high_carry_next;
  end

  dcn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (split_valid),
    .test_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_data <= sum_next;
  end

endmodule
