// Sweep of the rst_n fall across one clk cycle on the gate-level top with layout delays
`timescale 1ns / 1ps

module reset_sweep_tb;

  // Reset lengths (specification)
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_HIGH_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;

  // Bench timing
  localparam int POWER_UP_CYCLES = 24;
  localparam int IDLE_CYCLES = 24;
  localparam int ACKNOWLEDGE_CYCLES = 2 * CFG_RESET_CYCLES + 4;
  localparam int REPORTED = 256;

  // clk is 909 ps with the high phase 1 ps longer, since the time step is
  // 1 ps. cfg_clk rises on every other clk rising edge, in the same step.
  localparam real HIGH_PHASE = 0.455;
  localparam real LOW_PHASE = 0.454;
  localparam real QUARTER_PERIOD = 0.227;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [127:0] feat_data = '0;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [127:0] guide_data = '0;
  logic         guide_valid = 1'b0;
  logic         guide_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dcn_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .feat_data     (feat_data),
    .feat_valid    (feat_valid),
    .feat_ready    (feat_ready),
    .guide_data    (guide_data),
    .guide_valid   (guide_valid),
    .guide_ready   (guide_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  bit clocks_running = 1'b1;
  int port_edges = 0;

  initial begin
    while (clocks_running) begin
      #(HIGH_PHASE);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      port_edges = port_edges + 1;
      #(LOW_PHASE);
      clk = 1'b0;
    end
  end

  // Registers under test, the acknowledgement last. Each counts the rising
  // edges at its own clock pin, so that edge n is port edge n wherever the
  // tree delays it.
  localparam int MAX_PROBES = 8;
  wire [MAX_PROBES-1:0] probe_clock;
  wire [MAX_PROBES-1:0] probe_value;
  string probe_label [MAX_PROBES];
  logic  probe_reset_level [MAX_PROBES];

  `include "reset_sweep_probes.svh"

  localparam int JUDGED = PROBES - 1;
  localparam int ACKNOWLEDGE = PROBES - 1;

  bit monitoring = 1'b0;
  bit armed = 1'b0;
  int unknown = 0;
  int edges [MAX_PROBES];
  int changes [MAX_PROBES];
  int load_edge [MAX_PROBES];

  task automatic note_unknown(input string name, input logic value);
    if (monitoring && value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      if (unknown <= REPORTED) begin
        $display("RESET_SWEEP unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  for (genvar i = 0; i < PROBES; i++) begin : watch
    initial begin
      edges[i] = 0;
      changes[i] = 0;
      load_edge[i] = -1;
    end

    always @(posedge probe_clock[i]) begin
      edges[i] = edges[i] + 1;
    end

    always @(probe_value[i]) begin
      note_unknown(probe_label[i], probe_value[i]);
      if (armed) begin
        changes[i] = changes[i] + 1;
        if (load_edge[i] < 0) begin
          load_edge[i] = edges[i];
        end
      end
    end
  end

  always @(feat_ready) note_unknown("feat_ready", feat_ready);
  always @(guide_ready) note_unknown("guide_ready", guide_ready);
  always @(out_valid) note_unknown("out_valid", out_valid);

  // Registers idle at their reset value (head_valid with no output beat) are
  // set to the other value before each fall, so that the edge on which they
  // load the request can be seen. The output net is forced over one clk edge
  // at the register, which then holds the value through its own next-state
  // logic (out_ready stays 0), and is released.
  task automatic set_away_from_reset();
    bit forced [MAX_PROBES];
    @(posedge clk);
    #(QUARTER_PERIOD);
    for (int i = 0; i < JUDGED; i++) begin
      forced[i] = probe_value[i] === probe_reset_level[i];
      if (forced[i]) begin
        force_away(i);
      end
    end
    repeat (2) @(posedge clk);
    #(QUARTER_PERIOD);
    for (int i = 0; i < JUDGED; i++) begin
      if (forced[i]) begin
        release_away(i);
      end
    end
    repeat (2) @(posedge clk);
  endtask

  // Sweep
  int step_ps = 20;
  int period_ps = 909;
  int points = 0;
  bit edges_lost = 1'b0;
  string edges_verdict;
  int faults = 0;
  int observed [MAX_PROBES];
  int fall_edges [MAX_PROBES];
  logic fall_value [MAX_PROBES];

  task automatic fault(input int offset, input string message);
    faults = faults + 1;
    if (faults <= REPORTED) begin
      $display("RESET_SWEEP fault point %0d ps: %s", offset, message);
    end
  endtask

  task automatic judge_point(input int offset);
    string line;
    string verdict;
    int common;
    int relative;
    bit good;
    common = -1;
    relative = -1;
    good = 1'b1;
    line = "";
    for (int i = 0; i < JUDGED; i++) begin
      if (fall_value[i] === probe_reset_level[i]) begin
        line = {line, $sformatf(" %s -", probe_label[i])};
        fault(offset, $sformatf("%s was at its reset value when rst_n fell", probe_label[i]));
        good = 1'b0;
        continue;
      end
      if (changes[i] == 0) begin
        fault(offset, $sformatf("%s did not load the request while rst_n was low", probe_label[i]));
        good = 1'b0;
        continue;
      end
      line = {line, $sformatf(" %s +%0d", probe_label[i], load_edge[i] - fall_edges[i])};
      observed[i] = observed[i] + 1;
      if (changes[i] > 1) begin
        fault(offset, $sformatf("%s changed %0d times while rst_n was low", probe_label[i], changes[i]));
        good = 1'b0;
      end
      if (load_edge[i] - fall_edges[i] <= 1) begin
        fault(offset, $sformatf("%s loaded the request at the first clk edge after the fall", probe_label[i]));
        good = 1'b0;
      end
      if (common < 0) begin
        common = load_edge[i];
        relative = load_edge[i] - fall_edges[i];
      end else if (load_edge[i] != common) begin
        fault(offset, $sformatf("%s loaded the request at clk edge %0d, another register at edge %0d",
                                probe_label[i], load_edge[i], common));
        good = 1'b0;
      end
    end
    if (fall_value[ACKNOWLEDGE] !== probe_reset_level[ACKNOWLEDGE]) begin
      fault(offset, "the acknowledgement was not 1 in clk when rst_n fell");
      good = 1'b0;
    end
    verdict = good ? "ok" : "fault";
    if (relative < 0) begin
      $display("RESET_SWEEP point %0d ps:%s; loaded at edge - after the fall: %s", offset, line, verdict);
    end else begin
      $display("RESET_SWEEP point %0d ps:%s; loaded at edge %0d after the fall: %s", offset, line, relative,
               verdict);
    end
  endtask

  initial begin
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("period_ps=%d", period_ps));
    foreach (observed[i]) begin
      observed[i] = 0;
    end

    // Power-up with both resets
    repeat (POWER_UP_CYCLES) @(posedge clk);
    #(QUARTER_PERIOD);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    monitoring = 1'b1;
    for (int i = 0; i < PROBES; i++) begin
      note_unknown(probe_label[i], probe_value[i]);
    end
    note_unknown("feat_ready", feat_ready);
    note_unknown("guide_ready", guide_ready);
    note_unknown("out_valid", out_valid);

    // AXI4-Lite side held in reset, so that the acknowledgement stays 1
    #(QUARTER_PERIOD);
    cfg_rst_n = 1'b0;
    repeat (ACKNOWLEDGE_CYCLES) @(posedge clk);

    // Each fall point once, low and high for the specified minimum lengths
    for (int offset = 0; offset < period_ps; offset += step_ps) begin
      set_away_from_reset();
      @(posedge clk);
      #(offset / 1000.0);
      for (int i = 0; i < PROBES; i++) begin
        fall_edges[i] = edges[i];
        fall_value[i] = probe_value[i];
        changes[i] = 0;
        load_edge[i] = -1;
      end
      armed = 1'b1;
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(offset / 1000.0);
      armed = 1'b0;
      rst_n = 1'b1;
      repeat (CORE_HIGH_CYCLES) @(posedge clk);
      #(offset / 1000.0);
      judge_point(offset);
      points = points + 1;
    end

    // Every register saw every clock edge
    clocks_running = 1'b0;
    #(10.0);
    for (int i = 0; i < PROBES; i++) begin
      if (edges[i] != port_edges) begin
        $display("RESET_SWEEP fault: %s saw %0d clk edges at its clock pin, the port %0d", probe_label[i],
                 edges[i], port_edges);
        edges_lost = 1'b1;
      end
    end
    for (int i = 0; i < JUDGED; i++) begin
      $display("RESET_SWEEP observed %s %0d", probe_label[i], observed[i]);
    end
    edges_verdict = edges_lost ? "lost" : "ok";
    $display("RESET_SWEEP points %0d faults %0d unknown %0d clock_edges %s", points, faults, unknown,
             edges_verdict);
    $finish;
  end

endmodule
