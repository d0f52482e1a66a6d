// Conv and offset weight memories with the datapath and access ports. A read
// addresses the macros directly in its request cycle, and the read data
// register beside each macro holds the word in the second cycle after it. The
// access port comes only while the engine is idle and takes priority.
module dcn_weight_store (
  input  logic             clk,
  input  logic             core_reset,

  input  logic             memory_request,
  input  logic             memory_write,
  input  logic [2:0]       memory_target,
  input  logic [7:0]       memory_word,
  input  logic [127:0]     memory_write_data,
  output logic             memory_done,
  output logic [127:0]     memory_read_data,

  input  logic             conv_read,
  input  logic [7:0]       conv_address,
  output logic [4*128-1:0] conv_data,
  input  logic             offset_read,
  input  logic [6:0]       offset_row,
  output logic [127:0]     offset_data
);

  // Access port selection
  logic [3:0] conv_access;
  logic       offset_access;

  always_comb begin
    offset_access = memory_request & (memory_target == 3'd0);
    for (int p = 0; p < 4; p++) begin
      conv_access[p] = memory_request & (memory_target == 3'(p + 1));
    end
  end

  // Conv weight macro pins
  logic [3:0]   conv_enable;
  logic [3:0]   conv_write;
  logic [7:0]   conv_pin_address [4];
  logic [127:0] conv_read_data [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      conv_enable[p] = conv_read | conv_access[p];
      conv_write[p] = conv_access[p] & memory_write;
      conv_pin_address[p] = conv_access[p] ? memory_word : conv_address;
    end
  end

  dcn_sram_256x128 u_weight_0 (
    .clk        (clk),
    .enable     (conv_enable[0]),
    .write      (conv_write[0]),
    .address    (conv_pin_address[0]),
    .write_data (memory_write_data),
    .read_data  (conv_read_data[0])
  );

  dcn_sram_256x128 u_weight_1 (
    .clk        (clk),
    .enable     (conv_enable[1]),
    .write      (conv_write[1]),
    .address    (conv_pin_address[1]),
    .write_data (memory_write_data),
    .read_data  (conv_read_data[1])
  );

  dcn_sram_256x128 u_weight_2 (
    .clk        (clk),
    .enable     (conv_enable[2]),
    .write      (conv_write[2]),
    .address    (conv_pin_address[2]),
    .write_data (memory_write_data),
    .read_data  (conv_read_data[2])
  );

  dcn_sram_256x128 u_weight_3 (
    .clk        (clk),
    .enable     (conv_enable[3]),
    .write      (conv_write[3]),
    .address    (conv_pin_address[3]),
    .write_data (memory_write_data),
    .read_data  (conv_read_data[3])
  );

  // Offset weight macro pins, bits 63:0 in macro 0
  logic        offset_enable;
  logic        offset_write;
  logic [6:0]  offset_pin_address;
  logic [63:0] offset_read_low;
  logic [63:0] offset_read_high;

  assign offset_enable = offset_read | offset_access;
  assign offset_write = offset_access & memory_write;
  assign offset_pin_address = offset_access ? memory_word[6:0] : offset_row;

  dcn_sram_128x64 u_offset_weight_0 (
    .clk        (clk),
    .enable     (offset_enable),
    .write      (offset_write),
    .address    (offset_pin_address),
    .write_data (memory_write_data[63:0]),
    .read_data  (offset_read_low)
  );

  dcn_sram_128x64 u_offset_weight_1 (
    .clk        (clk),
    .enable     (offset_enable),
    .write      (offset_write),
    .address    (offset_pin_address),
    .write_data (memory_write_data[127:64]),
    .read_data  (offset_read_high)
  );

  // Read data registers. A word is wanted only in the second cycle after its
  // read, so these load on every edge and need no enable.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      conv_data[128*p +: 128] <= conv_read_data[p];
    end
    offset_data <= {offset_read_high, offset_read_low};
  end

  // Access completion, three cycles after the request. The word is read like
  // a datapath word and then held for a cycle in a register of its own,
  // because the weight macros stand at both ends of the block and the
  // register file at the middle of its north edge.
  logic         access_issued;
  logic         access_read;
  logic [2:0]   access_target;
  logic [127:0] selected_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_issued <= 1'b0;
      access_read <= 1'b0;
      memory_done <= 1'b0;
    end else begin
      access_issued <= memory_request;
      access_read <= access_issued;
      memory_done <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_request) begin
      access_target <= memory_target;
    end
  end

  always_comb begin
    selected_data = offset_data;
    for (int p = 0; p < 4; p++) begin
      if (access_target == 3'(p + 1)) begin
        selected_data = conv_data[128*p +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_read) begin
      memory_read_data <= selected_data;
    end
  end

endmodule
