// Self-checking top-level testbench of dcn_top
`timescale 1ns / 1ps

module dcn_tb;

  // Case storage
  localparam int MAX_PICTURES  = 8;
  localparam int MAX_CONFIG    = 16384;
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_POSITIONS = 4096;

  // Limits from the specification
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  CORE_HIGH_CYCLES  = 16;
  localparam int  CFG_RESET_CYCLES  = 8;
  localparam real POSITION_BOUND    = 115.2;
  localparam int  STRIP_GAP_BOUND   = 230;
  localparam int  RESPONSE_CYCLES   = 16;

  // Reset edges, counted in edges of the domain's own clock after its reset
  // port changes, as the RTL takes them. The port registers load a cfg_rst_n
  // fall at the third cfg_clk edge, and an rst_n fall at the third clk edge
  // when the acknowledgement is already 1. They load the release at the fifth
  // edge after the rise, or the third with scan_mode passing the
  // synchronizers. In silicon a metastable synchronizing stage can add one
  // edge, which the monitors allow and test_reset_phase does not.
  localparam int CORE_ACK_LOAD_EDGE = 3;
  localparam int CFG_LOAD_EDGE      = 3;
  localparam int CORE_OPEN_EDGE     = 5;
  localparam int CFG_OPEN_EDGE      = 5;
  localparam int SCAN_OPEN_EDGE     = 3;
  localparam int METASTABLE_EDGES   = 1;

  // Monitor windows. The monitors sample in the low phase what the next
  // rising edge takes, and the resets change a quarter period after a rising
  // edge, so sample n of a low or high run is the one that edge n takes. No
  // transfer is taken from sample CLOSE of a low run through sample OPEN of
  // the high run that follows. The core's chain loads its ports at clk edge
  // 10 unless the acknowledgement is already 1, which it is from clk edge 9
  // after cfg_rst_n falls.
  localparam int CORE_CLOSE_EDGES     = 11;
  localparam int CORE_ACK_CLOSE_EDGES = CORE_ACK_LOAD_EDGE + METASTABLE_EDGES + 1;
  localparam int CFG_CLOSE_EDGES      = CFG_LOAD_EDGE + METASTABLE_EDGES + 1;
  localparam int CFG_ACK_EDGES        = 9;

  // Ports open again by this sample of the high run. After rst_n rises the
  // slave raises its READY outputs by clk edge 11, at the latest cfg_clk edge
  // 6, so the cfg_clk bound serves both releases.
  localparam int CORE_RELEASE_SAMPLES = CORE_OPEN_EDGE + METASTABLE_EDGES + 1;
  localparam int CFG_RELEASE_SAMPLES  = CFG_OPEN_EDGE + METASTABLE_EDGES + 1;

  // Bench limits
  localparam int WATCHDOG_CYCLES     = 6000;
  localparam int AXI_TIMEOUT_STEPS   = 400;
  localparam int IDLE_TIMEOUT_CYCLES = 20000;

  // Register map
  localparam logic [15:0] CONTROL        = 16'h0000;
  localparam logic [15:0] STATUS         = 16'h0004;
  localparam logic [15:0] PICTURE_WIDTH  = 16'h0008;
  localparam logic [15:0] PICTURE_HEIGHT = 16'h000C;
  localparam logic [15:0] OFFSET_SHIFT   = 16'h0010;
  localparam logic [15:0] REQUANT_BIAS   = 16'h0040;
  localparam logic [15:0] REQUANT_SCALE  = 16'h0080;
  localparam logic [15:0] OFFSET_WEIGHT  = 16'h1000;
  localparam logic [15:0] CONV_WEIGHT    = 16'h4000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] feat_data = '0;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [127:0] guide_data = '0;
  logic         guide_valid = 1'b0;
  logic         guide_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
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

  // Run options
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  longint max_cycles = 2000000;

  // Clocks
  real period_ns = 0.909;
  int  period_ps = 909;
  real high_time = 0.454;
  real low_time = 0.455;
  real stream_delay = 0.113;
  real host_delay = 0.227;
  real server_delay = 0.340;
  longint cycle = 0;

  // cfg_clk toggles on every clk rising edge, so its rising edges fall on
  // every other clk rising edge, in the same time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    stream_delay = (period_ps / 8) / 1000.0;
    host_delay = (period_ps / 4) / 1000.0;
    server_delay = (3 * period_ps / 8) / 1000.0;

    forever begin
      #(low_time);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle = cycle + 1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // Random numbers
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Failures
  int fail_count = 0;

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", fail_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    fail_count = fail_count + 1;
    if (fail_count >= 8) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  // Case data
  logic [31:0]  meta_mem [64];
  logic [47:0]  config_mem [MAX_CONFIG];
  logic [127:0] feature_mem [MAX_BEATS];
  logic [127:0] guide_mem [MAX_POSITIONS];
  logic [127:0] expected_mem [MAX_POSITIONS];

  string case_name = "";
  int pictures = 0;
  int config_first [MAX_PICTURES];
  int config_count [MAX_PICTURES];
  int feat_first [MAX_PICTURES];
  int guide_first [MAX_PICTURES];
  int out_first [MAX_PICTURES];
  int picture_width [MAX_PICTURES];
  int picture_height [MAX_PICTURES];
  int config_total = 0;
  int feat_total = 0;
  int guide_total = 0;
  int out_total = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [5];
    int width;
    int height;
    int strips;
    folder = {case_root, "/", name};
    files = '{"meta.hex", "config.hex", "feature.hex", "guide.hex", "expected.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i]})) begin
        fail($sformatf("case file %s/%s is missing", folder, files[i]));
        finish_run();
      end
    end
    case_name = name;
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/config.hex"}, config_mem);
    $readmemh({folder, "/feature.hex"}, feature_mem);
    $readmemh({folder, "/guide.hex"}, guide_mem);
    $readmemh({folder, "/expected.hex"}, expected_mem);

    pictures = int'(meta_mem[0]);
    if (pictures < 1 || pictures > MAX_PICTURES) begin
      fail($sformatf("case %s has %0d pictures", name, pictures));
      finish_run();
    end
    config_total = 0;
    feat_total = 0;
    guide_total = 0;
    out_total = 0;
    width = 960;
    height = 540;
    for (int i = 0; i < pictures; i++) begin
      config_first[i] = config_total;
      config_count[i] = int'(meta_mem[1 + 4 * i]);
      feat_first[i] = feat_total;
      guide_first[i] = guide_total;
      out_first[i] = out_total;
      config_total += config_count[i];
      feat_total += int'(meta_mem[2 + 4 * i]);
      guide_total += int'(meta_mem[3 + 4 * i]);
      out_total += int'(meta_mem[4 + 4 * i]);
      if (config_total > MAX_CONFIG || feat_total > MAX_BEATS || guide_total > MAX_POSITIONS || out_total > MAX_POSITIONS) begin
        fail($sformatf("case %s is larger than the bench holds", name));
        finish_run();
      end

      // Picture size as configured
      for (int k = config_first[i]; k < config_total; k++) begin
        if (config_mem[k][47:34] == PICTURE_WIDTH[15:2]) begin
          width = int'(config_mem[k][9:0]);
        end
        if (config_mem[k][47:34] == PICTURE_HEIGHT[15:2]) begin
          height = int'(config_mem[k][9:0]);
        end
      end
      picture_width[i] = width;
      picture_height[i] = height;
      strips = (height + 7) / 8;
      if (int'(meta_mem[2 + 4 * i]) != strips * width * 64 || int'(meta_mem[3 + 4 * i]) != width * height || int'(meta_mem[4 + 4 * i]) != width * height) begin
        fail($sformatf("case %s picture %0d: beat counts do not fit a %0d x %0d picture", name, i, width, height));
        finish_run();
      end
    end
    $display("case %s: %0d pictures, %0d config writes, %0d feature beats, %0d positions",
             name, pictures, config_total, feat_total, out_total);
  endtask

  // Last value that the case writes to an address, up to a picture
  function automatic bit case_value(input logic [15:0] address, input int picture, output logic [31:0] value);
    bit found;
    found = 1'b0;
    value = '0;
    for (int k = 0; k < config_first[picture] + config_count[picture]; k++) begin
      if (config_mem[k][47:34] == address[15:2]) begin
        value = config_mem[k][31:0];
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Rows of the strip that starts at picture row first_row: 9 rows left are
  // split 5 + 4 and 10 rows 5 + 5
  function automatic int strip_height(input int height, input int first_row);
    int rows_left;
    rows_left = height - first_row;
    if (rows_left == 9 || rows_left == 10) begin
      return 5;
    end
    return (rows_left < 8) ? rows_left : 8;
  endfunction

  function automatic string position_text(input int index);
    int picture;
    int rest;
    int strip;
    int first_row;
    int rows;
    picture = 0;
    while (picture + 1 < pictures && index >= out_first[picture + 1]) begin
      picture++;
    end
    rest = index - out_first[picture];
    strip = 0;
    first_row = 0;
    rows = 8;
    while (strip < 256) begin
      rows = strip_height(picture_height[picture], first_row);
      if (rows < 1) begin
        rows = 1;
      end
      if (rest < picture_width[picture] * rows) begin
        break;
      end
      rest -= picture_width[picture] * rows;
      first_row += rows;
      strip++;
    end
    return $sformatf("position %0d: picture %0d strip %0d column %0d row %0d",
                     index, picture, strip, rest / rows, first_row + rest % rows);
  endfunction

  // Register fields as read back
  function automatic logic [31:0] register_mask(input logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == CONTROL || word == STATUS) return 32'h0000_0001;
    if (word == PICTURE_WIDTH || word == PICTURE_HEIGHT) return 32'h0000_03FF;
    if (word == OFFSET_SHIFT) return 32'h0000_000F;
    if (word >= REQUANT_BIAS && word < REQUANT_SCALE) return 32'h00FF_FFFF;
    if (word >= REQUANT_SCALE && word < REQUANT_SCALE + 16'h0040) return 32'h003F_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] register_reset(input logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == STATUS) return 32'd1;
    if (word == PICTURE_WIDTH) return 32'd960;
    if (word == PICTURE_HEIGHT) return 32'd540;
    if (word == OFFSET_SHIFT) return 32'd4;
    if (word >= REQUANT_SCALE && word < REQUANT_SCALE + 16'h0040) return 32'd1;
    return 32'd0;
  endfunction

  function automatic logic [15:0] conv_address(input int partition, input int word, input int lane);
    return CONV_WEIGHT + 16'(partition * 16'h1000 + word * 16 + lane * 4);
  endfunction

  function automatic logic [15:0] offset_address(input int row, input int lane);
    return OFFSET_WEIGHT + 16'(row * 16 + lane * 4);
  endfunction

  // Stream control
  bit streams_on = 1'b0;
  bit restart_streams = 1'b0;
  int feat_sent = 0;
  int guide_sent = 0;
  int feat_stall = 0;
  int guide_stall = 0;
  int out_mode = 0;
  int out_stall = 0;
  int spell_left = 0;
  bit spell_ready = 1'b1;

  // Handshakes at the coming edge, sampled in the low phase of clk
  bit feat_fire = 1'b0;
  bit guide_fire = 1'b0;
  bit out_fire = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit b_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit r_fire = 1'b0;
  bit b_valid_seen = 1'b0;
  bit r_valid_seen = 1'b0;
  logic [1:0]  b_resp_seen = '0;
  logic [1:0]  r_resp_seen = '0;
  logic [31:0] r_data_seen = '0;

  // Stream drivers
  always begin
    @(posedge clk);
    #(stream_delay);
    if (feat_fire) begin
      feat_sent++;
    end
    if (guide_fire) begin
      guide_sent++;
    end
    if (restart_streams) begin
      feat_sent = 0;
      guide_sent = 0;
      restart_streams = 1'b0;
    end

    feat_valid = streams_on && feat_sent < feat_total && !random_percent(feat_stall);
    if (feat_valid) begin
      feat_data = feature_mem[feat_sent];
    end else begin
      feat_data = {random_word(), random_word(), random_word(), random_word()};
    end

    guide_valid = streams_on && guide_sent < guide_total && !random_percent(guide_stall);
    if (guide_valid) begin
      guide_data = guide_mem[guide_sent];
    end else begin
      guide_data = {random_word(), random_word(), random_word(), random_word()};
    end

    // Output ready: always, random, or long spells
    case (out_mode)
      0: out_ready = 1'b1;
      1: out_ready = !random_percent(out_stall);
      2: begin
        if (spell_left == 0) begin
          spell_ready = !spell_ready;
          spell_left = spell_ready ? random_range(20, 300) : random_range(200, 700);
        end
        spell_left--;
        out_ready = spell_ready;
      end
      default: out_ready = 1'b0;
    endcase
  end

  // Output record
  int out_next = 0;
  longint out_cycle [MAX_POSITIONS];
  longint last_progress = 0;

  // Reset tracking, counted in samples of each clock
  bit checks_on = 1'b0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low = 0;
  int core_close_edges = CORE_CLOSE_EDGES;
  int core_open_edges = CORE_OPEN_EDGE;
  int cfg_low_cycles = 0;
  bit core_in_reset = 1'b0;
  bit core_reset_recent = 1'b1;
  int cfg_low_run = 0;
  int cfg_high_run = 0;
  int cfg_last_low = 0;
  int cfg_open_edges = CFG_OPEN_EDGE;
  bit cfg_in_reset = 1'b0;
  bit cfg_reset_recent = 1'b1;
  int cfg_reset_events = 0;
  int core_reset_events = 0;
  bit feat_ready_seen = 1'b0;
  bit core_release_pending = 1'b0;
  int axi_release_samples = -1;
  bit run_requested = 1'b0;

  // Held outputs and open AXI4-Lite transfers
  bit out_held = 1'b0;
  logic [127:0] out_held_data = '0;
  bit b_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  bit r_held = 1'b0;
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  task automatic check_output();
    logic [127:0] expected;
    string text;
    if (out_next >= out_total || out_next >= MAX_POSITIONS) begin
      fail($sformatf("unexpected output beat %0d (case %s has %0d), data %032h", out_next, case_name, out_total, out_data));
      return;
    end
    expected = expected_mem[out_next];
    if (out_data !== expected) begin
      text = "";
      for (int c = 0; c < 16; c++) begin
        if (out_data[8 * c +: 8] !== expected[8 * c +: 8]) begin
          text = {text, $sformatf(" ch%0d exp %0d got %0d;", c, $signed(expected[8 * c +: 8]), $signed(out_data[8 * c +: 8]))};
        end
      end
      fail($sformatf("output mismatch at %s:%s expected %032h got %032h", position_text(out_next), text, expected, out_data));
    end
    out_cycle[out_next] = cycle;
    out_next++;
  endtask

  task automatic sample_cfg();
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    b_fire = s_axi_bvalid && s_axi_bready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    r_fire = s_axi_rvalid && s_axi_rready;
    b_valid_seen = s_axi_bvalid;
    r_valid_seen = s_axi_rvalid;
    b_resp_seen = s_axi_bresp;
    r_resp_seen = s_axi_rresp;
    r_data_seen = s_axi_rdata;

    if (!cfg_rst_n) begin
      if (cfg_low_run == 0) begin
        cfg_reset_events++;
      end
      cfg_low_run++;
      cfg_high_run = 0;
    end else begin
      if (cfg_low_run != 0) begin
        cfg_last_low = cfg_low_run;
      end
      cfg_low_run = 0;
      if (cfg_high_run < 1000000) begin
        cfg_high_run++;
      end
    end
    if (cfg_high_run == 1) begin
      cfg_open_edges = scan_mode ? SCAN_OPEN_EDGE : CFG_OPEN_EDGE;
    end
    cfg_in_reset = cfg_low_run >= CFG_CLOSE_EDGES ||
                   (cfg_high_run >= 1 && cfg_high_run <= cfg_open_edges && cfg_last_low >= CFG_CLOSE_EDGES);
    cfg_reset_recent = cfg_low_run > 0 || cfg_high_run <= cfg_open_edges + 1;

    // After a reset ends, a waiting access is taken once READY rises
    if ((cfg_high_run == 1 && cfg_last_low > 0) || core_release_pending) begin
      axi_release_samples = 0;
      core_release_pending = 1'b0;
    end
    if (!rst_n || !cfg_rst_n || aw_fire || w_fire || ar_fire) begin
      axi_release_samples = -1;
    end
    if (axi_release_samples >= 0) begin
      axi_release_samples++;
      if (axi_release_samples >= CFG_RELEASE_SAMPLES) begin
        if (checks_on && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
          fail($sformatf("AXI4-Lite access offered and READY still 0 at cfg_clk edge %0d after a reset ended, expected READY 1 by then (awready %b wready %b arready %b)",
                         CFG_RELEASE_SAMPLES, s_axi_awready, s_axi_wready, s_axi_arready));
        end
        axi_release_samples = -1;
      end
    end

    if (checks_on) begin
      // Nothing handshakes while the logic behind it is in reset
      if (cfg_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("AXI4-Lite READY or VALID high while cfg_clk logic is in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (core_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("AXI4-Lite READY high while the core is in reset (awready %b wready %b arready %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      end

      // Responses stay until taken
      if (b_held && !cfg_reset_recent && (!s_axi_bvalid || s_axi_bresp != b_held_resp)) begin
        fail($sformatf("BVALID %b BRESP %b changed before BREADY (was 1, %b)", s_axi_bvalid, s_axi_bresp, b_held_resp));
      end
      if (r_held && !cfg_reset_recent && (!s_axi_rvalid || s_axi_rresp != r_held_resp || s_axi_rdata != r_held_data)) begin
        fail($sformatf("RVALID %b RRESP %b RDATA %08h changed before RREADY (was 1, %b, %08h)",
                       s_axi_rvalid, s_axi_rresp, s_axi_rdata, r_held_resp, r_held_data));
      end

      // No response without a request
      if (s_axi_bvalid && !cfg_in_reset && (aw_count <= b_count || w_count <= b_count)) begin
        fail("BVALID with no write outstanding");
      end
      if (s_axi_rvalid && !cfg_in_reset && ar_count <= r_count) begin
        fail("RVALID with no read outstanding");
      end
    end

    if (cfg_in_reset) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else begin
      aw_count += int'(aw_fire);
      w_count += int'(w_fire);
      b_count += int'(b_fire);
      ar_count += int'(ar_fire);
      r_count += int'(r_fire);
    end
    b_held = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held = s_axi_rvalid && !s_axi_rready;
    r_held_resp = s_axi_rresp;
    r_held_data = s_axi_rdata;
    if (b_fire || r_fire) begin
      last_progress = cycle;
    end
  endtask

  // Monitor, in the low phase of clk: inputs were driven after the rising
  // edge, so what is seen here is what the next rising edge takes.
  always @(negedge clk) begin
    feat_fire = feat_valid && feat_ready;
    guide_fire = guide_valid && guide_ready;
    out_fire = out_valid && out_ready;

    if (!cfg_rst_n) begin
      cfg_low_cycles++;
    end else begin
      cfg_low_cycles = 0;
    end

    if (!rst_n) begin
      if (core_low_run == 0) begin
        core_reset_events++;
        core_close_edges = cfg_low_cycles > CFG_ACK_EDGES ? CORE_ACK_CLOSE_EDGES : CORE_CLOSE_EDGES;
      end
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_low_run != 0) begin
        core_last_low = core_low_run;
      end
      core_low_run = 0;
      if (core_high_run < 1000000) begin
        core_high_run++;
      end
    end
    if (core_high_run == 1) begin
      core_open_edges = scan_mode ? SCAN_OPEN_EDGE : CORE_OPEN_EDGE;
    end
    core_in_reset = core_low_run >= core_close_edges ||
                    (core_high_run >= 1 && core_high_run <= core_open_edges && core_last_low >= core_close_edges);
    core_reset_recent = core_low_run > 0 || core_high_run <= core_open_edges + 2;
    if (core_in_reset) begin
      run_requested = 1'b0;
    end
    if (core_high_run == 1 && core_last_low > 0) begin
      feat_ready_seen = 1'b0;
      core_release_pending = 1'b1;
    end
    if (feat_ready) begin
      feat_ready_seen = 1'b1;
    end

    if (cfg_clk == 1'b0) begin
      sample_cfg();
    end

    if (checks_on) begin
      if ($isunknown({feat_ready, guide_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("a READY or VALID output is unknown");
      end
      if (core_high_run == CORE_RELEASE_SAMPLES && core_last_low > 0 && !feat_ready_seen) begin
        fail($sformatf("feat_ready still 0 at clk edge %0d after rst_n rose, expected 1 by then", CORE_RELEASE_SAMPLES));
      end
      if (guide_ready && !run_requested && !core_reset_recent) begin
        fail("guide_ready high after a core reset before CONTROL.run was set");
      end
      if (out_valid && !run_requested && !core_reset_recent) begin
        fail("out_valid high after a core reset before CONTROL.run was set");
      end
      if (core_in_reset && (feat_ready || guide_ready || out_valid)) begin
        fail($sformatf("stream READY or VALID high while the core is in reset (feat_ready %b guide_ready %b out_valid %b)",
                       feat_ready, guide_ready, out_valid));
      end
      if (out_held && !core_reset_recent) begin
        if (!out_valid) begin
          fail($sformatf("out_valid fell before the handshake, at output beat %0d", out_next));
        end else if (out_data != out_held_data) begin
          fail($sformatf("out_data changed while out_valid waited, at output beat %0d", out_next));
        end
      end
      if (out_fire) begin
        check_output();
      end
    end
    out_held = out_valid && !out_ready;
    out_held_data = out_data;

    // Watchdog
    if (feat_fire || guide_fire || out_fire) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("no handshake on any port for %0d cycles: feature %0d of %0d, guide %0d of %0d, output %0d of %0d",
                     WATCHDOG_CYCLES, feat_sent, feat_total, guide_sent, guide_total, out_next, out_total));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run longer than %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Bench steps: the scenario acts a quarter period after a clk rising edge,
  // after the stream drivers and before the AXI4-Lite master.
  task automatic clk_step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(host_delay);
    end
  endtask

  task automatic cfg_align();
    if (cfg_clk == 1'b0) begin
      @(posedge cfg_clk);
      #(host_delay);
    end
  endtask

  task automatic cfg_steps(input int count);
    repeat (count) begin
      @(posedge cfg_clk);
      #(host_delay);
    end
  endtask

  // AXI4-Lite master. The scenario posts accesses and the master carries
  // them out in order, back to back; a write and a read posted as one pair
  // are presented in the same cycle.
  typedef struct packed {
    logic              write;
    logic              read;
    logic [15:0]       write_address;
    logic [31:0]       write_data;
    logic [3:0]        write_strobe;
    logic [15:0]       read_address;
    logic signed [7:0] aw_wait;
    logic signed [7:0] w_wait;
    logic signed [7:0] ar_wait;
    logic              check;
    logic [1:0]        write_expected;
    logic [1:0]        read_expected;
    logic [31:0]       data_expected;
    logic              write_completed;
    logic              read_completed;
    logic [1:0]        write_response;
    logic [1:0]        read_response;
    logic [31:0]       read_data;
  } host_op_t;

  host_op_t host_queue [$];
  string host_labels [$];
  host_op_t host_log [$];
  int host_posted = 0;
  int host_finished = 0;
  bit host_stalls = 1'b0;

  // First cfg_clk edge at which the last access was offered, as a clk cycle
  longint host_offer_cycle = 0;

  // The access builders stay out of line: inlined at every call site they
  // multiply the generated code and the build time several times over.
  function automatic host_op_t blank_op();
    /*verilator no_inline_task*/
    host_op_t op;
    op.write = 1'b0;
    op.read = 1'b0;
    op.write_address = '0;
    op.write_data = '0;
    op.write_strobe = 4'hF;
    op.read_address = '0;
    op.aw_wait = -1;
    op.w_wait = -1;
    op.ar_wait = -1;
    op.check = 1'b1;
    op.write_expected = OKAY;
    op.read_expected = OKAY;
    op.data_expected = '0;
    op.write_completed = 1'b0;
    op.read_completed = 1'b0;
    op.write_response = 2'b11;
    op.read_response = 2'b11;
    op.read_data = '0;
    return op;
  endfunction

  function automatic int post(input host_op_t op, input string label);
    host_queue.push_back(op);
    host_labels.push_back(label);
    host_posted++;
    return host_posted - 1;
  endfunction

  function automatic host_op_t write_op(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                        input logic [1:0] expected);
    /*verilator no_inline_task*/
    host_op_t op;
    op = blank_op();
    op.write = 1'b1;
    op.write_address = address;
    op.write_data = data;
    op.write_strobe = strobe;
    op.write_expected = expected;
    return op;
  endfunction

  function automatic host_op_t read_op(input logic [15:0] address, input logic [31:0] data,
                                       input logic [1:0] expected);
    /*verilator no_inline_task*/
    host_op_t op;
    op = blank_op();
    op.read = 1'b1;
    op.read_address = address;
    op.data_expected = data;
    op.read_expected = expected;
    return op;
  endfunction

  function automatic void expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                       input logic [1:0] expected, input string label);
    void'(post(write_op(address, data, strobe, expected), label));
  endfunction

  function automatic void expect_read(input logic [15:0] address, input logic [31:0] data,
                                      input logic [1:0] expected, input string label);
    void'(post(read_op(address, data, expected), label));
  endfunction

  function automatic int post_unchecked_read(input logic [15:0] address, input string label);
    host_op_t op;
    op = read_op(address, '0, OKAY);
    op.check = 1'b0;
    return post(op, label);
  endfunction

  task automatic host_wait(input int ticket);
    wait (host_finished > ticket);
  endtask

  task automatic host_sync();
    wait (host_finished == host_posted);
  endtask

  task automatic expect_completed(input int ticket, input string label);
    host_wait(ticket);
    if ((host_log[ticket].write && !host_log[ticket].write_completed) ||
        (host_log[ticket].read && !host_log[ticket].read_completed)) begin
      fail($sformatf("%s: no response", label));
    end
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      2'b01: return "EXOKAY";
      default: return "DECERR";
    endcase
  endfunction

  // Drop what is queued, as a master in reset would
  function automatic void host_flush();
    host_op_t op;
    while (host_queue.size() != 0) begin
      op = host_queue.pop_front();
      void'(host_labels.pop_front());
      host_log.push_back(op);
      host_finished++;
    end
  endfunction

  task automatic server_step();
    @(posedge cfg_clk);
    #(server_delay);
  endtask

  always begin : host_master
    host_op_t op;
    string label;
    int steps;
    int events;
    int core_events;
    int request_step;
    int answer_step;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit offered;
    server_step();
    while (host_queue.size() != 0 && cfg_rst_n) begin
      op = host_queue.pop_front();
      label = host_labels.pop_front();
      events = cfg_reset_events;
      if (host_stalls && op.aw_wait < 0) begin
        repeat (random_range(0, 2)) begin
          server_step();
        end
      end
      if (op.ar_wait < 0) begin
        op.ar_wait = host_stalls ? random_range(0, 3) : 0;
      end
      if (op.aw_wait < 0) begin
        op.aw_wait = host_stalls ? random_range(0, 3) : 0;
      end
      if (op.w_wait < 0) begin
        op.w_wait = host_stalls ? random_range(0, 3) : 0;
      end
      aw_done = !op.write;
      w_done = !op.write;
      b_done = !op.write;
      ar_done = !op.read;
      r_done = !op.read;
      steps = 0;
      core_events = core_reset_events;
      request_step = 0;
      answer_step = -1;
      offered = 1'b0;
      if (op.write && op.write_address[15:2] == CONTROL[15:2] && op.write_data[0] && op.write_strobe[0]) begin
        run_requested = 1'b1;
      end
      while ((!b_done || !r_done) && events == cfg_reset_events && cfg_rst_n) begin
        if (!aw_done && steps >= op.aw_wait) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = op.write_address;
        end
        if (!w_done && steps >= op.w_wait) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = op.write_data;
          s_axi_wstrb = op.write_strobe;
        end
        if (!ar_done && steps >= op.ar_wait) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = op.read_address;
        end
        s_axi_bready = !b_done && (host_stalls ? random_percent(50) : 1'b1);
        s_axi_rready = !r_done && (host_stalls ? random_percent(50) : 1'b1);
        server_step();
        steps++;
        if (!offered && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
          offered = 1'b1;
          host_offer_cycle = cycle;
        end

        // A reset of the slave drops the transfer
        if (cfg_reset_events != events) begin
          break;
        end
        if (aw_fire || w_fire || ar_fire) begin
          request_step = steps;
        end
        if (answer_step < 0 && ((!b_done && b_valid_seen) || (!r_done && r_valid_seen))) begin
          answer_step = steps;
        end
        if (aw_fire) begin
          aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = random_word();
        end
        if (w_fire) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
          s_axi_wdata = random_word();
          s_axi_wstrb = random_word();
        end
        if (ar_fire) begin
          ar_done = 1'b1;
          s_axi_arvalid = 1'b0;
          s_axi_araddr = random_word();
        end
        if (b_fire && !b_done) begin
          if (!aw_done || !w_done) begin
            fail($sformatf("%s: write response before address and data were taken", label));
          end
          b_done = 1'b1;
          op.write_completed = 1'b1;
          op.write_response = b_resp_seen;
        end
        if (r_fire && !r_done) begin
          if (!ar_done) begin
            fail($sformatf("%s: read response before the address was taken", label));
          end
          r_done = 1'b1;
          op.read_completed = 1'b1;
          op.read_response = r_resp_seen;
          op.read_data = r_data_seen;
        end
        if (steps > AXI_TIMEOUT_STEPS) begin
          fail($sformatf("%s: no response in %0d cfg_clk cycles (write %04h address taken %b data taken %b, read %04h address taken %b)",
                         label, AXI_TIMEOUT_STEPS, op.write_address, aw_done, w_done, op.read_address, ar_done));
          finish_run();
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;

      // Answered within 16 cycles of the last request handshake
      if (!(op.write && op.read) && events == cfg_reset_events && core_events == core_reset_events &&
          answer_step - request_step > RESPONSE_CYCLES) begin
        fail($sformatf("%s: answered %0d cfg_clk cycles after the last address or data handshake", label, answer_step - request_step));
      end

      // Only a reset of the slave drops a transfer, and the bench then expects it
      if (op.check && op.write && op.write_completed) begin
        if (op.write_response != op.write_expected) begin
          fail($sformatf("%s: write %08h strobe %b to %04h answered %s, expected %s", label, op.write_data,
                         op.write_strobe, op.write_address, response_name(op.write_response), response_name(op.write_expected)));
        end
      end
      if (op.check && op.read && op.read_completed) begin
        if (op.read_response != op.read_expected || op.read_data !== op.data_expected) begin
          fail($sformatf("%s: read from %04h gave %s %08h, expected %s %08h", label, op.read_address,
                         response_name(op.read_response), op.read_data, response_name(op.read_expected), op.data_expected));
        end
      end
      host_log.push_back(op);
      host_finished++;
    end
  end

  // Reads expected to return what the case wrote
  function automatic void expect_case_register(input logic [15:0] address, input int picture, input string label);
    logic [31:0] value;
    if (!case_value(address, picture, value)) begin
      value = register_reset(address);
    end
    expect_read(address, value & register_mask(address), OKAY, label);
  endfunction

  function automatic void expect_case_memory(input logic [15:0] address, input string label);
    logic [31:0] value;
    if (!case_value(address, pictures - 1, value)) begin
      $display("note: case %s does not write %04h, %s not checked", case_name, address, label);
      return;
    end
    expect_read(address, value, OKAY, label);
  endfunction

  function automatic void expect_reset_values(input string label);
    for (int a = 0; a < 16'h00C0; a += 4) begin
      if (a > OFFSET_SHIFT && a < REQUANT_BIAS) begin
        continue;
      end
      expect_read(16'(a), register_reset(16'(a)), OKAY, label);
    end
  endfunction

  // Engine control
  task automatic set_run(input bit run);
    expect_write(CONTROL, {31'b0, run}, 4'hF, OKAY, "CONTROL.run");
    host_sync();
  endtask

  task automatic wait_idle();
    int ticket;
    int outputs;
    longint since;
    outputs = out_next;
    since = cycle;
    forever begin
      ticket = post_unchecked_read(STATUS, "STATUS");
      host_wait(ticket);
      if (host_log[ticket].read_completed && host_log[ticket].read_response != OKAY) begin
        fail($sformatf("STATUS read answered %s", response_name(host_log[ticket].read_response)));
      end
      if (host_log[ticket].read_completed && host_log[ticket].read_data[0]) begin
        return;
      end
      if (out_next != outputs) begin
        outputs = out_next;
        since = cycle;
      end else if (cycle - since > IDLE_TIMEOUT_CYCLES) begin
        fail($sformatf("STATUS.idle not set %0d cycles after the last output beat (output %0d of %0d)",
                       IDLE_TIMEOUT_CYCLES, out_next, out_total));
        finish_run();
      end
      clk_step(16);
    end
  endtask

  task automatic wait_outputs(input int target);
    int last;
    longint since;
    last = out_next;
    since = cycle;
    while (out_next < target) begin
      clk_step();
      if (out_next != last) begin
        last = out_next;
        since = cycle;
      end else if (cycle - since > WATCHDOG_CYCLES) begin
        fail($sformatf("no output beat for %0d cycles, waiting for beat %0d: feature %0d of %0d taken, guide %0d of %0d",
                       WATCHDOG_CYCLES, out_next, feat_sent, feat_total, guide_sent, guide_total));
        finish_run();
      end
    end
  endtask

  task automatic apply_config(input int picture, input bit registers_only);
    logic [15:0] address;
    for (int k = config_first[picture]; k < config_first[picture] + config_count[picture]; k++) begin
      address = config_mem[k][47:32];
      if (registers_only && address >= OFFSET_WEIGHT) begin
        continue;
      end
      expect_write(address, config_mem[k][31:0], 4'hF, OKAY,
                   $sformatf("configuration write %0d of picture %0d", k - config_first[picture], picture));
    end
    host_sync();
  endtask

  task automatic restart_bench_streams();
    restart_streams = 1'b1;
    out_next = 0;
  endtask

  task automatic power_up_reset();
    checks_on = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clk_step(32);
    cfg_align();
    cfg_rst_n = 1'b1;
    clk_step(24);
    cfg_align();
    rst_n = 1'b1;
    clk_step(4);
    checks_on = 1'b1;
    last_progress = cycle;
  endtask

  // Pictures in order: run is cleared once a picture has begun, the next
  // picture's settings are written once the engine is idle, and run is set
  // again, while both streams keep offering beats.
  task automatic run_pictures(input bit registers_only);
    apply_config(0, registers_only);
    if (guide_sent != 0) begin
      fail($sformatf("%0d guide beats taken before CONTROL.run was set", guide_sent));
    end
    set_run(1'b1);
    streams_on = 1'b1;
    for (int i = 0; i + 1 < pictures; i++) begin
      wait_outputs(out_first[i] + 1);
      set_run(1'b0);
      wait_idle();
      if (feat_sent <= feat_first[i + 1]) begin
        fail($sformatf("no beat of picture %0d taken before run was set again (%0d feature beats taken, picture starts at %0d)",
                       i + 1, feat_sent, feat_first[i + 1]));
      end else begin
        $display("picture %0d: %0d of its feature beats taken while idle", i + 1, feat_sent - feat_first[i + 1]);
      end
      apply_config(i + 1, 1'b0);
      if (guide_sent != guide_first[i + 1]) begin
        fail($sformatf("guide beat %0d taken while run was cleared, picture %0d starts at %0d",
                       guide_sent - 1, i + 1, guide_first[i + 1]));
      end
      set_run(1'b1);
    end
    wait_outputs(out_total);
    set_run(1'b0);
    wait_idle();
    clk_step(200);
    if (feat_sent != feat_total || guide_sent != guide_total) begin
      fail($sformatf("streams not drained at the end: feature %0d of %0d, guide %0d of %0d",
                     feat_sent, feat_total, guide_sent, guide_total));
    end
  endtask

  function automatic longint largest_gap(input int first, input int last);
    longint gap;
    gap = 0;
    for (int i = first + 1; i <= last; i++) begin
      if (out_cycle[i] - out_cycle[i - 1] > gap) begin
        gap = out_cycle[i] - out_cycle[i - 1];
      end
    end
    return gap;
  endfunction

  // Runs

  task automatic test_workload();
    real mean;
    load_case("workload");
    power_up_reset();
    run_pictures(1'b0);
    if (out_total < 65) begin
      fail($sformatf("case %s has %0d positions, too few for the figure", case_name, out_total));
      return;
    end
    mean = real'(out_cycle[out_total - 1] - out_cycle[0]) / real'(out_total - 1);
    $display("FIGURE cycles_per_position %0.2f", mean);
    $display("output beats %0d, largest gap %0d cycles", out_total, largest_gap(0, out_total - 1));
    if (mean > POSITION_BOUND) begin
      fail($sformatf("%0.2f cycles a position, bound %0.1f", mean, POSITION_BOUND));
    end
  endtask

  task automatic test_stalls();
    load_case("small");
    power_up_reset();
    feat_stall = 30;
    guide_stall = 30;
    out_mode = 1;
    out_stall = 30;
    host_stalls = 1'b1;
    run_pictures(1'b0);
  endtask

  task automatic test_backpressure();
    load_case("small");
    power_up_reset();
    out_mode = 2;
    spell_ready = 1'b1;
    spell_left = 0;
    run_pictures(1'b0);
    $display("output beats %0d, largest gap %0d cycles", out_total, largest_gap(0, out_total - 1));
  endtask

  task automatic test_strips();
    longint gap;
    load_case("strips");
    power_up_reset();
    run_pictures(1'b0);
    gap = largest_gap(0, out_total - 1);
    $display("output beats %0d over %0d cycles, largest gap %0d cycles",
             out_total, out_cycle[out_total - 1] - out_cycle[0], gap);
    if (gap > STRIP_GAP_BOUND) begin
      for (int i = 1; i < out_total; i++) begin
        if (out_cycle[i] - out_cycle[i - 1] > STRIP_GAP_BOUND) begin
          fail($sformatf("gap of %0d cycles before %s", out_cycle[i] - out_cycle[i - 1], position_text(i)));
        end
      end
    end
  endtask

  // Rate of each strip of pictures whose heights leave a short last strip.
  // A strip starts with the columns that the writer loaded ahead during the
  // strip before, and its last columns need no new column, so we take the
  // steady rate over the columns in between (9 to W-8).
  task automatic test_remainders();
    int first;
    int count;
    int first_row;
    int rows;
    int last_column;
    real mean;
    load_case("remainders");
    power_up_reset();
    run_pictures(1'b0);
    for (int i = 0; i < pictures; i++) begin
      first = out_first[i];
      count = picture_width[i] * picture_height[i];
      mean = real'(out_cycle[first + count - 1] - out_cycle[first]) / real'(count - 1);
      $display("picture %0d, %0d x %0d: %0.2f cycles a position", i, picture_width[i], picture_height[i], mean);
      if (mean > POSITION_BOUND) begin
        fail($sformatf("picture %0d: %0.2f cycles a position, bound %0.1f", i, mean, POSITION_BOUND));
      end

      first_row = 0;
      last_column = picture_width[i] - 8;
      while (first_row < picture_height[i]) begin
        rows = strip_height(picture_height[i], first_row);
        mean = real'(out_cycle[first + rows * last_column + rows - 1] - out_cycle[first + rows * 9 - 1])
               / real'(rows * (last_column - 8));
        $display("picture %0d, rows %0d to %0d, columns 9 to %0d: %0.2f cycles a position",
                 i, first_row, first_row + rows - 1, last_column, mean);
        if (mean > POSITION_BOUND) begin
          fail($sformatf("picture %0d, strip of rows %0d to %0d: %0.2f cycles a position, bound %0.1f",
                         i, first_row, first_row + rows - 1, mean, POSITION_BOUND));
        end
        first += picture_width[i] * rows;
        first_row += rows;
      end
    end
  endtask

  task automatic test_case(input string name);
    streams_on = 1'b0;
    restart_bench_streams();
    load_case(name);
    power_up_reset();
    run_pictures(1'b0);
  endtask

  // Meetings on one resource
  task automatic test_axi();
    logic [15:0] unmapped [10];
    logic [15:0] address;
    logic [31:0] value;
    host_op_t op;

    load_case("small");
    power_up_reset();

    // Reset values, unmapped addresses and STATUS
    expect_reset_values("reset value");
    expect_read(16'h000A, 32'd960, OKAY, "address bits 1:0 ignored");
    expect_read(16'h0013, 32'd4, OKAY, "address bits 1:0 ignored");
    unmapped = '{16'h0014, 16'h003C, 16'h00C0, 16'h0FFC, 16'h1800, 16'h3FFC, 16'h8000, 16'hA004, 16'hFFFC, 16'h0102};
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
      expect_read(unmapped[i], 32'h0, SLVERR, "unmapped read");
    end
    expect_write(STATUS, 32'h0, 4'hF, SLVERR, "STATUS write");
    expect_reset_values("register after refused writes");

    // Register strobes and unused bits
    address = REQUANT_BIAS + 16'd20;
    expect_write(address, 32'h1122_3344, 4'b0101, OKAY, "bias strobe 0101");
    expect_read(address, 32'h0022_0044, OKAY, "bias strobe 0101");
    expect_write(address, 32'hFFFF_FFFF, 4'hF, OKAY, "bias unused bits");
    expect_read(address, 32'h00FF_FFFF, OKAY, "bias unused bits");
    expect_write(address, 32'h0, 4'h0, OKAY, "bias no strobe");
    expect_read(address, 32'h00FF_FFFF, OKAY, "bias no strobe");
    address = REQUANT_SCALE + 16'd8;
    expect_write(address, 32'hFFFF_FFFF, 4'hF, OKAY, "scale unused bits");
    expect_read(address, 32'h003F_FFFF, OKAY, "scale unused bits");
    expect_write(address, 32'h00AB_0000, 4'b0100, OKAY, "scale strobe 0100");
    expect_read(address, 32'h002B_FFFF, OKAY, "scale strobe 0100");
    expect_write(OFFSET_SHIFT, 32'hFFFF_FFFF, 4'hF, OKAY, "shift unused bits");
    expect_read(OFFSET_SHIFT, 32'hF, OKAY, "shift unused bits");
    expect_write(PICTURE_WIDTH, 32'h0000_0312, 4'b0001, OKAY, "width strobe 0001");
    expect_read(PICTURE_WIDTH, 32'h0000_0312, OKAY, "width strobe 0001");
    expect_write(CONTROL, 32'h0000_0001, 4'b1110, OKAY, "CONTROL strobe 1110");
    expect_read(CONTROL, 32'h0, OKAY, "CONTROL strobe 1110");
    expect_read(STATUS, 32'h1, OKAY, "STATUS after CONTROL strobe 1110");

    // Lanes of one word out of order
    expect_write(conv_address(2, 200, 2), 32'hC2C2_0202, 4'hF, OKAY, "lane 2 first");
    expect_write(conv_address(2, 200, 0), 32'hC0C0_0000, 4'hF, OKAY, "lane 0 second");
    expect_write(conv_address(2, 200, 1), 32'hC1C1_0101, 4'hF, OKAY, "lane 1 third");
    expect_write(conv_address(2, 200, 3), 32'hC3C3_0303, 4'hF, OKAY, "lane 3 last");
    for (int l = 0; l < 4; l++) begin
      expect_read(conv_address(2, 200, l), {{2{8'hC0 + 8'(l)}}, {2{8'(l)}}}, OKAY, "lanes out of order");
    end

    // Lanes of different words meet in the one staging register
    expect_write(conv_address(0, 201, 0), 32'hA0A0_A0A0, 4'hF, OKAY, "staging lane 0");
    expect_write(offset_address(100, 1), 32'hA1A1_A1A1, 4'hF, OKAY, "staging lane 1");
    expect_write(conv_address(3, 202, 2), 32'hA2A2_A2A2, 4'hF, OKAY, "staging lane 2");
    expect_write(conv_address(1, 203, 3), 32'hA3A3_A3A3, 4'hF, OKAY, "staging lane 3");
    for (int l = 0; l < 4; l++) begin
      expect_read(conv_address(1, 203, l), {4{8'hA0 + 8'(l)}}, OKAY, "shared staging register");
    end
    for (int l = 0; l < 4; l++) begin
      expect_write(offset_address(101, l), 32'h5050_5050 + 32'(l), 4'hF, OKAY, "offset row 101");
    end
    for (int l = 0; l < 4; l++) begin
      expect_read(offset_address(101, l), 32'h5050_5050 + 32'(l), OKAY, "offset row 101");
    end

    // Partial strobes on memory are refused and change nothing
    for (int l = 0; l < 4; l++) begin
      expect_write(conv_address(2, 210, l), 32'h1000_0000 + 32'(l), 4'hF, OKAY, "word 210 first fill");
    end
    for (int l = 0; l < 3; l++) begin
      expect_write(conv_address(2, 210, l), 32'h2000_0000 + 32'(l), 4'hF, OKAY, "word 210 staging");
    end
    expect_write(conv_address(2, 210, 1), 32'hDEAD_BEEF, 4'b0111, SLVERR, "memory lane 1 strobe 0111");
    expect_write(conv_address(2, 210, 3), 32'hDEAD_BEEF, 4'b1000, SLVERR, "memory lane 3 strobe 1000");
    expect_write(conv_address(2, 210, 3), 32'hDEAD_BEEF, 4'b0000, SLVERR, "memory lane 3 strobe 0000");
    for (int l = 0; l < 4; l++) begin
      expect_read(conv_address(2, 210, l), 32'h1000_0000 + 32'(l), OKAY, "word after refused lane 3");
    end
    expect_write(conv_address(2, 210, 3), 32'h2000_0003, 4'hF, OKAY, "word 210 lane 3");
    for (int l = 0; l < 4; l++) begin
      expect_read(conv_address(2, 210, l), 32'h2000_0000 + 32'(l), OKAY, "staging kept through refused lanes");
    end

    // Read right after the write of the same word
    expect_write(offset_address(120, 3), 32'h7777_0003, 4'hF, OKAY, "row 120 lane 3");
    expect_read(offset_address(120, 3), 32'h7777_0003, OKAY, "read right after write");
    expect_read(offset_address(120, 0), 32'h2000_0000, OKAY, "read right after write");
    expect_write(OFFSET_SHIFT, 32'h9, 4'hF, OKAY, "shift write");
    expect_read(OFFSET_SHIFT, 32'h9, OKAY, "read right after register write");

    // A read beside an incomplete write goes first and sees the old value
    address = REQUANT_BIAS + 16'd32;
    expect_write(address, 32'h0000_0111, 4'hF, OKAY, "bias 8");
    op = write_op(address, 32'h0000_0222, 4'hF, OKAY);
    op.read = 1'b1;
    op.read_address = address;
    op.data_expected = 32'h0000_0111;
    op.aw_wait = 0;
    op.w_wait = 8;
    op.ar_wait = 1;
    void'(post(op, "read beside an address without data"));
    expect_read(address, 32'h0000_0222, OKAY, "read after the late data");
    op = write_op(address, 32'h0000_0333, 4'hF, OKAY);
    op.read = 1'b1;
    op.read_address = address;
    op.data_expected = 32'h0000_0222;
    op.aw_wait = 8;
    op.w_wait = 0;
    op.ar_wait = 1;
    void'(post(op, "read beside data without an address"));
    expect_read(address, 32'h0000_0333, OKAY, "read after the late address");

    // A staged lane is not visible, and the later of two writes to a lane counts
    expect_write(conv_address(2, 200, 1), 32'hEEEE_0001, 4'hF, OKAY, "word 200 lane 1 staged");
    expect_read(conv_address(2, 200, 1), 32'hC1C1_0101, OKAY, "staged lane read back");
    expect_write(conv_address(2, 200, 0), 32'h1111_0000, 4'hF, OKAY, "word 200 lane 0 staged");
    expect_write(conv_address(2, 200, 0), 32'h2222_0000, 4'hF, OKAY, "word 200 lane 0 staged again");
    expect_write(conv_address(2, 200, 2), 32'h3333_0002, 4'hF, OKAY, "word 200 lane 2 staged");
    expect_write(conv_address(2, 200, 3), 32'h4444_0003, 4'hF, OKAY, "word 200 lane 3");
    expect_read(conv_address(2, 200, 0), 32'h2222_0000, OKAY, "later staging write counts");
    expect_read(conv_address(2, 200, 1), 32'hEEEE_0001, OKAY, "later staging write counts");
    expect_read(conv_address(2, 200, 2), 32'h3333_0002, OKAY, "later staging write counts");
    expect_read(conv_address(2, 200, 3), 32'h4444_0003, OKAY, "later staging write counts");

    // Write and read presented in the same cycle: the write goes first
    op = write_op(REQUANT_BIAS + 16'd28, 32'h0055_AA11, 4'hF, OKAY);
    op.read = 1'b1;
    op.read_address = REQUANT_BIAS + 16'd28;
    op.data_expected = 32'h0055_AA11;
    void'(post(op, "write and read of one register in one cycle"));
    expect_write(conv_address(0, 220, 0), 32'h3300_0000, 4'hF, OKAY, "word 220 staging");
    op = write_op(conv_address(0, 220, 3), 32'h3300_0003, 4'hF, OKAY);
    op.read = 1'b1;
    op.read_address = conv_address(0, 220, 3);
    op.data_expected = 32'h3300_0003;
    void'(post(op, "write and read of one memory lane in one cycle"));
    expect_read(conv_address(0, 220, 0), 32'h3300_0000, OKAY, "word 220 lane 0");

    // Address and data channels taken apart
    op = write_op(REQUANT_BIAS, 32'h0000_1234, 4'hF, OKAY);
    op.aw_wait = 0;
    op.w_wait = 5;
    void'(post(op, "data five cycles after the address"));
    op = write_op(REQUANT_BIAS + 16'd4, 32'h0000_5678, 4'hF, OKAY);
    op.aw_wait = 5;
    op.w_wait = 0;
    void'(post(op, "address five cycles after the data"));
    expect_read(REQUANT_BIAS, 32'h0000_1234, OKAY, "data after address");
    expect_read(REQUANT_BIAS + 16'd4, 32'h0000_5678, OKAY, "address after data");
    host_sync();

    // The case, with refused accesses while it runs
    apply_config(0, 1'b0);
    for (int l = 0; l < 3; l++) begin
      expect_write(conv_address(3, 250, l), 32'h6000_0000 + 32'(l), 4'hF, OKAY, "word 250 staging");
    end
    set_run(1'b1);
    streams_on = 1'b1;
    wait_outputs(8);
    expect_read(STATUS, 32'h0, OKAY, "STATUS while running");
    expect_read(CONTROL, 32'h1, OKAY, "CONTROL while running");
    expect_write(conv_address(1, 5, 0), 32'hBAD0_0000, 4'hF, SLVERR, "memory lane 0 write while running");
    expect_write(conv_address(1, 5, 3), 32'hBAD0_0003, 4'hF, SLVERR, "memory lane 3 write while running");
    expect_write(offset_address(10, 3), 32'hBAD1_0003, 4'hF, SLVERR, "offset lane 3 write while running");
    expect_read(conv_address(1, 5, 3), 32'h0, SLVERR, "memory read while running");
    expect_read(offset_address(10, 0), 32'h0, SLVERR, "memory read while running");
    for (int l = 0; l < 3; l++) begin
      expect_write(conv_address(2, 5, l), 32'hBAD2_0000 + 32'(l), 4'hF, SLVERR, "staging write while running");
    end
    void'(case_value(OFFSET_SHIFT, 0, value));
    expect_write(OFFSET_SHIFT, value ^ 32'h1, 4'hF, SLVERR, "register write while running");
    void'(case_value(REQUANT_BIAS, 0, value));
    expect_write(REQUANT_BIAS, ~value, 4'hF, SLVERR, "register write while running");
    expect_write(PICTURE_WIDTH, 32'd16, 4'hF, SLVERR, "register write while running");
    expect_write(STATUS, 32'h1, 4'hF, SLVERR, "STATUS write while running");
    expect_write(16'h2000, 32'h1, 4'hF, SLVERR, "unmapped write while running");
    expect_read(16'h2000, 32'h0, SLVERR, "unmapped read while running");
    expect_case_register(OFFSET_SHIFT, 0, "register read while running");
    expect_case_register(REQUANT_SCALE + 16'd60, 0, "register read while running");
    expect_write(CONTROL, 32'h0, 4'b1110, OKAY, "CONTROL strobe 1110 while running");
    expect_read(CONTROL, 32'h1, OKAY, "CONTROL strobe 1110 while running");
    host_sync();
    if (out_next >= out_total) begin
      fail("the case ended before the accesses while running were done");
    end
    wait_outputs(out_total);
    set_run(1'b0);
    wait_idle();

    // Nothing that was refused changed anything
    expect_case_memory(conv_address(1, 5, 0), "memory after refused write");
    expect_case_memory(conv_address(1, 5, 3), "memory after refused write");
    expect_case_memory(offset_address(10, 3), "memory after refused write");
    expect_case_memory(conv_address(2, 5, 1), "memory after refused write");
    expect_case_register(OFFSET_SHIFT, 0, "register after refused write");
    expect_case_register(REQUANT_BIAS, 0, "register after refused write");
    expect_case_register(PICTURE_WIDTH, 0, "register after refused write");
    expect_write(conv_address(3, 250, 3), 32'h6000_0003, 4'hF, OKAY, "word 250 lane 3");
    for (int l = 0; l < 4; l++) begin
      expect_read(conv_address(3, 250, l), 32'h6000_0000 + 32'(l), OKAY, "staging kept while running");
    end
    host_sync();
    if (feat_sent != feat_total || guide_sent != guide_total) begin
      fail("streams not drained at the end");
    end
  endtask

  // Accesses in the background until told to stop
  bit traffic_stop = 1'b0;

  task automatic background_traffic(input bit writes);
    logic [15:0] addresses [3];
    int ticket;
    int choice;
    host_op_t op;
    addresses = '{STATUS, OFFSET_SHIFT, conv_address(1, 7, 2)};
    while (!traffic_stop) begin
      choice = random_range(0, writes ? 3 : 2);
      if (choice == 3) begin
        op = write_op(CONTROL, 32'h1, 4'hF, OKAY);
        op.check = 1'b0;
        ticket = post(op, "background write");
      end else begin
        ticket = post_unchecked_read(addresses[choice], "background read");
      end
      host_wait(ticket);
      op = host_log[ticket];
      if ((op.write_completed && op.write_response != OKAY && op.write_response != SLVERR) ||
          (op.read_completed && op.read_response != OKAY && op.read_response != SLVERR)) begin
        fail("background access answered neither OKAY nor SLVERR");
      end
    end
  endtask

  task automatic test_reset_core();
    int waiting;
    int position_cycles;
    longint due;
    load_case("small");
    power_up_reset();
    feat_stall = 10;
    guide_stall = 10;
    apply_config(0, 1'b0);
    set_run(1'b1);
    streams_on = 1'b1;
    traffic_stop = 1'b0;
    fork
      background_traffic(1'b0);
      begin
        wait_outputs(20);
        clk_step(random_range(0, 60));
        traffic_stop = 1'b1;
        $display("core reset at cycle %0d: output %0d, feature %0d, guide %0d", cycle, out_next, feat_sent, guide_sent);
        rst_n = 1'b0;

        // Once the ports are closed, every port offers a transfer that waits
        // through the rest of the reset: the streams start again, and a read
        // is taken only after the reset
        clk_step(CORE_CLOSE_EDGES + 2);
        restart_bench_streams();
        waiting = post(read_op(PICTURE_WIDTH, 32'd960, OKAY), "read waiting through the core reset");
        clk_step(CORE_RESET_CYCLES - CORE_CLOSE_EDGES + 2);
        cfg_align();
        rst_n = 1'b1;
        expect_write(CONTROL, 32'h0, 4'hF, OKAY, "write right after the core reset");
      end
    join
    expect_completed(waiting, "read waiting through the core reset");
    expect_reset_values("register after the core reset");

    // The staging register is cleared, the memories are kept
    expect_write(conv_address(0, 240, 3), 32'h5A5A_0003, 4'hF, OKAY, "lane 3 after the core reset");
    for (int l = 0; l < 3; l++) begin
      expect_read(conv_address(0, 240, l), 32'h0, OKAY, "staging lane after the core reset");
    end
    expect_read(conv_address(0, 240, 3), 32'h5A5A_0003, OKAY, "lane 3 after the core reset");
    host_sync();

    // Memory is kept, so only the registers are written again
    feat_stall = 0;
    guide_stall = 0;
    run_pictures(1'b1);

    // One core reset in each cycle of a position. With the streams and the
    // output never stalled, output beats leave one position period apart, so
    // the fourth beat after a picture start is due two periods after the
    // second. rst_n falls from 0 to one period less a cycle before that beat
    // is due. cfg_rst_n falls first, so that the acknowledgement is already 1
    // and the applied reset loads at the third clk edge after the rst_n fall
    // whatever the phase of cfg_clk (specification, section Resets): the
    // falls then reach the engine at every cycle of a position. Both resets
    // stay low for at least their minimum lengths and rise together, and the
    // master is reset with the slave. Whatever the engine held is dropped:
    // the monitor fails an output beat before CONTROL.run is set again, and
    // the picture restarted behind each reset is checked against the model
    // up to its fourth beat.
    position_cycles = 0;
    restart_bench_streams();
    for (int lead = 0; position_cycles == 0 || lead < position_cycles; lead++) begin
      apply_config(0, 1'b1);
      set_run(1'b1);
      wait_outputs(2);
      if (position_cycles == 0) begin
        position_cycles = int'(out_cycle[1] - out_cycle[0]);
        $display("output beats %0d cycles apart after a picture start", position_cycles);
      end
      due = out_cycle[1] + 2 * longint'(position_cycles);
      if (cycle > due - longint'(lead + CORE_RESET_CYCLES + CFG_ACK_EDGES)) begin
        fail($sformatf("output beat 1 seen too late to reset %0d cycles ahead of beat 3", lead));
      end
      while (cycle < due - longint'(lead + CORE_RESET_CYCLES + CFG_ACK_EDGES)) begin
        clk_step();
      end
      cfg_rst_n = 1'b0;
      host_flush();
      while (cycle < due - longint'(lead)) begin
        clk_step();
      end
      if (out_next != 3 || out_cycle[1] - out_cycle[0] != longint'(position_cycles) ||
          out_cycle[2] - out_cycle[1] != longint'(position_cycles)) begin
        fail($sformatf("core reset %0d cycles ahead of output beat 3: %0d beats taken, beats 0 to 2 at cycles %0d, %0d and %0d, expected %0d apart",
                       lead, out_next, out_cycle[0], out_cycle[1], out_cycle[2], position_cycles));
      end
      rst_n = 1'b0;
      clk_step(CORE_CLOSE_EDGES + 1);
      restart_bench_streams();
      clk_step(CORE_RESET_CYCLES - CORE_CLOSE_EDGES - 1);
      cfg_align();
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    $display("core reset from 0 to %0d cycles ahead of an output beat, with cfg_rst_n low", position_cycles - 1);
    run_pictures(1'b1);
  endtask

  task automatic test_reset_cfg();
    int outputs_before;
    int waiting;
    logic [31:0] value;
    load_case("small");
    power_up_reset();
    apply_config(0, 1'b0);
    set_run(1'b1);
    streams_on = 1'b1;
    traffic_stop = 1'b0;
    fork
      background_traffic(1'b1);
      begin
        wait_outputs(12);
        clk_step(random_range(0, 30));
        cfg_align();
        outputs_before = out_next;
        $display("cfg reset at cycle %0d: output %0d", cycle, out_next);
        traffic_stop = 1'b1;
        cfg_rst_n = 1'b0;
        cfg_steps(4);
        void'(case_value(OFFSET_SHIFT, 0, value));
        waiting = post(read_op(OFFSET_SHIFT, value & register_mask(OFFSET_SHIFT), OKAY), "first read after the cfg reset");
        cfg_steps(146);
        cfg_rst_n = 1'b1;
        if (out_next - outputs_before < 2) begin
          fail($sformatf("engine stalled during the AXI4-Lite reset: %0d output beats in 300 cycles", out_next - outputs_before));
        end
      end
    join
    expect_completed(waiting, "first read after the cfg reset");
    expect_write(conv_address(0, 3, 3), 32'hBAD0_0003, 4'hF, SLVERR, "memory write while running after the cfg reset");
    expect_read(STATUS, 32'h0, OKAY, "STATUS while running after the cfg reset");
    host_sync();
    wait_outputs(out_total);
    set_run(1'b0);
    wait_idle();
    expect_case_register(PICTURE_WIDTH, 0, "register kept through the cfg reset");
    expect_case_register(PICTURE_HEIGHT, 0, "register kept through the cfg reset");
    expect_case_register(OFFSET_SHIFT, 0, "register kept through the cfg reset");
    expect_case_register(REQUANT_BIAS + 16'd12, 0, "register kept through the cfg reset");
    expect_case_register(REQUANT_SCALE + 16'd36, 0, "register kept through the cfg reset");
    expect_case_memory(conv_address(0, 3, 3), "memory after refused write");
    host_sync();
  endtask

  task automatic test_reset_both();
    int start;
    int target;
    host_op_t op;

    load_case("small");
    power_up_reset();

    // Random traffic up to a random point, loading or computing
    feat_stall = 20;
    guide_stall = 20;
    out_mode = 1;
    out_stall = 20;
    host_stalls = 1'b1;
    start = random_range(0, 2);
    fork
      run_pictures(1'b0);
      begin
        if (start == 0) begin
          clk_step(random_range(10, 6000));
        end else begin
          target = random_range(0, out_total / 2);
          while (out_next < target || !streams_on) begin
            clk_step();
          end
          clk_step(random_range(0, 120));
        end
      end
    join_any
    disable fork;
    cfg_align();
    $display("both resets at cycle %0d: output %0d, feature %0d, guide %0d, access %0d of %0d",
             cycle, out_next, feat_sent, guide_sent, host_finished, host_posted);

    // Both resets at their minimum lengths; the master is reset too
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    host_flush();
    cfg_steps(CFG_RESET_CYCLES - 2);
    restart_bench_streams();
    cfg_steps(2);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    host_stalls = 1'b0;
    op = write_op(REQUANT_BIAS + 16'd60, 32'h0000_0BAD, 4'hF, OKAY);
    op.read = 1'b1;
    op.read_address = PICTURE_WIDTH;
    op.data_expected = 32'd960;
    expect_completed(post(op, "first accesses after both resets"), "first accesses after both resets");
    feat_stall = 0;
    guide_stall = 0;
    out_mode = 0;
    run_pictures(1'b0);
  endtask

  task automatic test_reset_axi();
    logic [15:0] address;
    string kinds [4];
    string outcome;
    int index;
    int ticket;
    longint reset_cycle;
    longint offer_edge;
    logic [1:0] response;
    host_op_t op;
    kinds = '{"register write", "memory write", "register read", "memory read"};
    load_case("small");
    power_up_reset();

    // A negative offset lets rst_n fall first and posts the access that many
    // cycles later, so that some access is taken in the last cycles before
    // the READY outputs fall and is then refused before it reaches the core.
    for (int kind = 0; kind < 4; kind++) begin
      outcome = "";
      for (int offset = -13; offset < 24; offset++) begin
        index = offset + 16;
        address = kind == 0 ? REQUANT_BIAS + 16'(4 * (index % 16)) :
                  kind == 1 ? conv_address(index % 4, 230, 3) :
                  kind == 2 ? OFFSET_SHIFT : offset_address(110, index % 4);
        if (kind < 2) begin
          op = write_op(address, 32'h0001_0000 * 32'(index) + 32'(kind), 4'hF, OKAY);
          op.aw_wait = 0;
          op.w_wait = 0;
        end else begin
          op = read_op(address, '0, OKAY);
          op.aw_wait = 0;
        end
        op.check = 1'b0;
        cfg_align();
        if (offset < 0) begin
          rst_n = 1'b0;
          reset_cycle = cycle;
          clk_step(-offset);
          ticket = post(op, kinds[kind]);
        end else begin
          ticket = post(op, kinds[kind]);
          clk_step(offset);
          rst_n = 1'b0;
          reset_cycle = cycle;
        end
        clk_step(CORE_RESET_CYCLES);
        rst_n = 1'b1;
        host_wait(ticket);
        op = host_log[ticket];
        offer_edge = host_offer_cycle - reset_cycle;
        response = kind < 2 ? op.write_response : op.read_response;
        if ((kind < 2 && !op.write_completed) || (kind >= 2 && !op.read_completed)) begin
          fail($sformatf("%s with a core reset %0d cycles in: no response", kinds[kind], offset));
          outcome = {outcome, "-"};
        end else if (response == OKAY) begin
          outcome = {outcome, "O"};
        end else if (response == SLVERR) begin
          outcome = {outcome, "S"};
        end else begin
          fail($sformatf("%s with a core reset %0d cycles in: answered %s", kinds[kind], offset, response_name(response)));
          outcome = {outcome, "?"};
        end

        // First offered to an edge that takes no transfer, so taken after the reset
        if (offer_edge >= CORE_CLOSE_EDGES && response != OKAY) begin
          fail($sformatf("%s first offered at clk edge %0d of a core reset: answered %s, expected OKAY after the reset",
                         kinds[kind], offer_edge, response_name(response)));
        end

        // The shift register is never written in this loop
        if (kind == 2 && op.read_completed && response == OKAY && op.read_data != 32'd4) begin
          fail($sformatf("register read with a core reset %0d cycles in: OKAY with %08h, expected 00000004", offset, op.read_data));
        end
        clk_step(12);
      end
      $display("%s, core reset from 13 cycles before to 23 cycles after it starts: %s (O okay, S slverr)", kinds[kind], outcome);
    end

    // Both resets with the synchronizers bypassed, as a tester applies them.
    // The carries still follow, so the ports open at the third edge after the
    // rise, two edges before the synchronizers would let them.
    // scan_mode changes only while both synchronizer outputs are high, so
    // that the bypass switches without a glitch.
    scan_mode = 1'b1;
    cfg_align();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clk_step(CORE_RESET_CYCLES);
    cfg_align();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fork
      for (int k = 1; k <= SCAN_OPEN_EDGE; k++) begin
        clk_step();
        if (feat_ready !== (k == SCAN_OPEN_EDGE)) begin
          fail($sformatf("scan_mode 1, after clk edge %0d after rst_n rose: expected feat_ready %b, seen %b",
                         k, k == SCAN_OPEN_EDGE, feat_ready));
        end
      end
      for (int k = 1; k <= SCAN_OPEN_EDGE; k++) begin
        cfg_steps(1);
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== {3{k == SCAN_OPEN_EDGE}}) begin
          fail($sformatf("scan_mode 1, after cfg_clk edge %0d after cfg_rst_n rose: expected awready, wready and arready %b, seen %b %b %b",
                         k, k == SCAN_OPEN_EDGE, s_axi_awready, s_axi_wready, s_axi_arready));
        end
      end
    join
    clk_step(8);
    scan_mode = 1'b0;

    // The slave and the core work afterwards
    expect_write(OFFSET_SHIFT, 32'h7, 4'hF, OKAY, "write after the reset loop");
    expect_read(OFFSET_SHIFT, 32'h7, OKAY, "read after the reset loop");
    expect_write(CONTROL, 32'h1, 4'hF, OKAY, "run after the reset loop");
    expect_read(CONTROL, 32'h1, OKAY, "run after the reset loop");
    host_sync();
  endtask

  // Resets falling across a clock cycle
  function automatic string stream_ports(input logic [2:0] ports);
    return $sformatf("feat_ready %b guide_ready %b out_valid %b", ports[2], ports[1], ports[0]);
  endfunction

  function automatic string axi_ports(input logic [4:0] ports);
    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b", ports[4], ports[3], ports[2], ports[1], ports[0]);
  endfunction

  // With the acknowledgement already 1, rst_n falls offset ps after a clk
  // edge. The stream ports keep their values up to the load edge and are 0
  // from it until the open edge after the rise.
  task automatic core_reset_at(input int offset);
    logic [2:0] held_ports;
    logic [2:0] seen;
    logic [2:0] expected;
    bit reported;
    held_ports = {feat_ready, guide_ready, out_valid};
    @(posedge clk);
    #(offset / 1000.0);
    rst_n = 1'b0;

    reported = 1'b0;
    for (int k = 1; k <= CORE_RESET_CYCLES + 1; k++) begin
      clk_step();
      seen = {feat_ready, guide_ready, out_valid};
      expected = k < CORE_ACK_LOAD_EDGE ? held_ports : 3'b000;
      if (seen !== expected && !reported) begin
        fail($sformatf("rst_n fell %0d ps after a clk edge with cfg_rst_n low: after clk edge %0d expected %s, seen %s",
                       offset, k, stream_ports(expected), stream_ports(seen)));
        reported = 1'b1;
      end
    end
    rst_n = 1'b1;

    reported = 1'b0;
    for (int k = 1; k <= CORE_OPEN_EDGE; k++) begin
      clk_step();
      seen = {feat_ready, guide_ready, out_valid};
      expected = k < CORE_OPEN_EDGE ? 3'b000 : 3'b100;
      if (seen !== expected && !reported) begin
        fail($sformatf("rst_n rose after a fall %0d ps after a clk edge: after clk edge %0d expected %s, seen %s",
                       offset, k, stream_ports(expected), stream_ports(seen)));
        reported = 1'b1;
      end
    end
  endtask

  // With a read response waiting, cfg_rst_n falls offset ps after a cfg_clk
  // edge. An access is offered as soon as the reset ends.
  task automatic cfg_reset_at(input int offset);
    logic [4:0] held_ports;
    logic [4:0] seen;
    logic [4:0] expected;
    bit reported;
    int ticket;

    // Read held on R
    cfg_align();
    s_axi_araddr = STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    cfg_steps(1);
    while (!ar_fire) begin
      cfg_steps(1);
    end
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      cfg_steps(1);
    end
    cfg_steps(2);
    held_ports = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    if (held_ports !== 5'b11101) begin
      fail($sformatf("idle slave with a read response waiting: expected %s, seen %s", axi_ports(5'b11101), axi_ports(held_ports)));
    end

    @(posedge cfg_clk);
    #(offset / 1000.0);
    cfg_rst_n = 1'b0;

    reported = 1'b0;
    for (int k = 1; k <= CFG_RESET_CYCLES + 1; k++) begin
      cfg_steps(1);
      seen = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      expected = k < CFG_LOAD_EDGE ? held_ports : 5'b00000;
      if (seen !== expected && !reported) begin
        fail($sformatf("cfg_rst_n fell %0d ps after a cfg_clk edge: after cfg_clk edge %0d expected %s, seen %s",
                       offset, k, axi_ports(expected), axi_ports(seen)));
        reported = 1'b1;
      end
    end
    cfg_rst_n = 1'b1;
    ticket = post(read_op(STATUS, 32'h1, OKAY), "STATUS read offered as the cfg reset ends");

    reported = 1'b0;
    for (int k = 1; k <= CFG_OPEN_EDGE; k++) begin
      cfg_steps(1);
      seen = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      expected = k < CFG_OPEN_EDGE ? 5'b00000 : 5'b11100;
      if (seen !== expected && !reported) begin
        fail($sformatf("cfg_rst_n rose after a fall %0d ps after a cfg_clk edge: after cfg_clk edge %0d expected %s, seen %s",
                       offset, k, axi_ports(expected), axi_ports(seen)));
        reported = 1'b1;
      end
    end
    expect_completed(ticket, "STATUS read offered as the cfg reset ends");
  endtask

  task automatic test_reset_phase();
    int core_offsets [$];
    int cfg_offsets [$];
    load_case("small");
    power_up_reset();

    // Fall points: next to both edges of the cycle and every 25 ps between
    core_offsets.push_back(1);
    for (int offset = 25; offset < period_ps; offset += 25) begin
      core_offsets.push_back(offset);
    end
    core_offsets.push_back(period_ps - 1);
    cfg_offsets.push_back(1);
    for (int offset = 25; offset < 2 * period_ps; offset += 25) begin
      cfg_offsets.push_back(offset);
    end
    cfg_offsets.push_back(2 * period_ps - 1);

    // AXI4-Lite resets
    foreach (cfg_offsets[i]) begin
      cfg_reset_at(cfg_offsets[i]);
    end
    $display("cfg_rst_n fell at %0d points from %0d to %0d ps after a cfg_clk edge", cfg_offsets.size(), cfg_offsets[0], cfg_offsets[$]);

    // First core reset with an output beat waiting. The engine stalls with
    // the streams off and out_ready low, so no port moves on its own.
    out_mode = 3;
    apply_config(0, 1'b0);
    set_run(1'b1);
    streams_on = 1'b1;
    while (!out_valid) begin
      clk_step();
    end
    streams_on = 1'b0;
    clk_step(300);
    if (!out_valid) begin
      fail("out_valid fell with out_ready low before the core reset");
    end
    cfg_align();
    cfg_rst_n = 1'b0;
    cfg_steps(CFG_RESET_CYCLES);
    core_reset_at(400);
    restart_bench_streams();
    out_mode = 0;
    clk_step(CORE_HIGH_CYCLES);
    cfg_align();
    cfg_rst_n = 1'b1;

    // Core resets with both stream ready ports at 1
    foreach (core_offsets[i]) begin
      set_run(1'b1);
      clk_step(4);
      if ({feat_ready, guide_ready, out_valid} !== 3'b110) begin
        fail($sformatf("idle engine with run set: expected %s, seen %s",
                       stream_ports(3'b110), stream_ports({feat_ready, guide_ready, out_valid})));
      end
      cfg_align();
      cfg_rst_n = 1'b0;
      cfg_steps(CFG_RESET_CYCLES);
      core_reset_at(core_offsets[i]);
      clk_step(CORE_HIGH_CYCLES);
      cfg_align();
      cfg_rst_n = 1'b1;
    end
    $display("rst_n fell at %0d points from %0d to %0d ps after a clk edge", core_offsets.size(), core_offsets[0], core_offsets[$]);

    // The slave and the core work afterwards
    expect_write(OFFSET_SHIFT, 32'h9, 4'hF, OKAY, "write after the reset sweeps");
    expect_read(OFFSET_SHIFT, 32'h9, OKAY, "read after the reset sweeps");
    host_sync();
  endtask

  // Scenario
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "backpressure": test_backpressure();
      "edges": begin
        test_case("edges");
        test_case("rounding");
        test_case("ring");
      end
      "ring": test_case("ring");
      "strips": test_strips();
      "remainders": test_remainders();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "reset_axi": test_reset_axi();
      "reset_phase": test_reset_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
