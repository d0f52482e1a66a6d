// Self-checking testbench of dcn_sampler at its own ports
`timescale 1ns / 1ps

module dcn_sampler_tb;

  import dcn_pkg::*;

  // Port timing from the interface specification
  localparam int WEIGHT_DELAY  = 6;
  localparam int PARTIAL_DELAY = 11;
  localparam int PASS_TAPS     = 27;

  // Run length and bench limits
  localparam int PASS_COUNT      = 160;
  localparam int RESET_COUNT     = 6;
  localparam int ROUNDING_PASSES = 4;
  localparam longint MAX_CYCLES = 100000;

  // Ports
  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      tap_valid = 1'b0;
  logic                      tap_first = 1'b0;
  logic                      tap_last = 1'b0;
  logic [TAP_X_BITS-1:0]     tap_x = '0;
  logic [TAP_Y_BITS-1:0]     tap_y = '0;
  logic [TAP_T_BITS-1:0]     tap_t = '0;
  logic [WEIGHT_BITS-1:0]    wgt_data = '0;
  logic                      win_valid = 1'b0;
  logic [2:0]                win_bank = '0;
  logic [7:0]                win_addr = '0;
  logic [31:0]               win_data = '0;
  logic                      win_flush = 1'b0;
  logic                      part_valid;
  logic [PART_DATA_BITS-1:0] part_data;
  logic                      scan_enable = 1'b0;
  logic                      scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  dcn_sampler dut (
    .clk         (clk),
    .rst         (rst),
    .tap_valid   (tap_valid),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .tap_x       (tap_x),
    .tap_y       (tap_y),
    .tap_t       (tap_t),
    .wgt_data    (wgt_data),
    .win_valid   (win_valid),
    .win_bank    (win_bank),
    .win_addr    (win_addr),
    .win_data    (win_data),
    .win_flush   (win_flush),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clock
  real    period_ns = 0.909;
  int     period_ps = 909;
  real    drive_delay = 0.227;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    drive_delay = (period_ps / 4) / 1000.0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      cycle = cycle + 1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Random numbers
  logic [31:0] random_state = 32'h1;
  int          seed = 1;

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
      $display("BENCH FAIL %0d errors", fail_count);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    fail_count = fail_count + 1;
    if (fail_count >= 8) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  // Window as written, and the partition's write buffer as the bench sees it
  logic [31:0] bank_model [BANKS][256];
  bit          entry_held [BANKS];
  logic [7:0]  entry_address [BANKS];
  logic [31:0] entry_data [BANKS];

  // Words of the last flushes, and of beats that a reset discarded
  logic [2:0]  recent_bank [$];
  logic [7:0]  recent_address [$];

  function automatic int held_count();
    int count;
    count = 0;
    foreach (entry_held[b]) begin
      count += int'(entry_held[b]);
    end
    return count;
  endfunction

  function automatic void remember_word(input logic [2:0] bank, input logic [7:0] address);
    recent_bank.push_back(bank);
    recent_address.push_back(address);
    if (recent_bank.size() > 16) begin
      void'(recent_bank.pop_front());
      void'(recent_address.pop_front());
    end
  endfunction

  // Trilinear sample of one channel, as the specification gives it
  function automatic int sample_of(input logic [8:0] x, input logic [7:0] y, input logic [5:0] t, input int channel);
    int total;
    int weight;
    logic [4:0] slot;
    logic [3:0] row;
    logic [1:0] frame;
    logic [2:0] bank;
    logic [7:0] address;
    total = 0;
    for (int n = 0; n < BANKS; n++) begin
      slot = x[8:4] + 5'(n & 1);
      row = y[7:4] + 4'((n >> 1) & 1);
      frame = t[5:4] + 2'((n >> 2) & 1);
      weight = (((n >> 2) & 1) != 0 ? int'(t[3:0]) : 16 - int'(t[3:0]))
             * (((n >> 1) & 1) != 0 ? int'(y[3:0]) : 16 - int'(y[3:0]))
             * ((n & 1) != 0 ? int'(x[3:0]) : 16 - int'(x[3:0]));
      bank = {frame[0], row[0], slot[0]};
      address = {frame[1], row[3:1], slot[4:1]};
      total += weight * int'($signed(bank_model[bank][address][8 * channel +: 8]));
    end
    return (total + 2048) >>> 12;
  endfunction

  // Sum over the input channels for each output channel of the pass
  function automatic logic [PART_DATA_BITS-1:0] tap_sums(input logic [8:0] x, input logic [7:0] y, input logic [5:0] t,
                                                          input logic [WEIGHT_BITS-1:0] weights);
    int sample [PARTITION_CHANNELS];
    int sum;
    logic [PART_DATA_BITS-1:0] sums;
    for (int i = 0; i < PARTITION_CHANNELS; i++) begin
      sample[i] = sample_of(x, y, t, i);
    end
    for (int j = 0; j < OUT_CHANNELS_PER_PASS; j++) begin
      sum = 0;
      for (int i = 0; i < PARTITION_CHANNELS; i++) begin
        sum += sample[i] * int'($signed(weights[8 * (PARTITION_CHANNELS * j + i) +: 8]));
      end
      sums[PARTIAL_BITS * j +: PARTIAL_BITS] = PARTIAL_BITS'(sum);
    end
    return sums;
  endfunction

  // Weights due at the ports, and partials due from them
  bit                        weight_due [8];
  logic [WEIGHT_BITS-1:0]    weight_word [8];
  longint                    partial_cycle [$];
  logic [PART_DATA_BITS-1:0] partial_data [$];
  logic [PART_DATA_BITS-1:0] accumulator;
  int                        partials_seen = 0;

  // First cycle of the last reset. Until the end of the next cycle part_valid
  // may still show a pass from before it.
  longint reset_first = -100;

  // Pass state
  bit  pass_open = 1'b0;
  int  pass_tap = 0;
  int  passes_started = 0;

  // Inputs of one cycle
  bit                     next_tap;
  bit                     next_flush;
  bit                     next_beat;
  logic [2:0]             beat_bank;
  logic [7:0]             beat_address;
  logic [31:0]            beat_data;
  logic [8:0]             coordinate_x;
  logic [7:0]             coordinate_y;
  logic [5:0]             coordinate_t;
  logic [WEIGHT_BITS-1:0] tap_weights;

  // Drive one cycle's inputs, update the models, check the outputs in the
  // low phase and move on to the next cycle. Idle window fields and weights
  // carry random values, which the partition must ignore.
  task automatic drive_cycle();
    int slot;
    logic [PART_DATA_BITS-1:0] sums;
    tap_valid = next_tap;
    tap_first = next_tap && pass_tap == 0;
    tap_last = next_tap && pass_tap == PASS_TAPS - 1;
    tap_x = next_tap ? coordinate_x : 9'(random_word());
    tap_y = next_tap ? coordinate_y : 8'(random_word());
    tap_t = next_tap ? coordinate_t : 6'(random_word());
    win_valid = next_beat;
    win_bank = next_beat ? beat_bank : 3'(random_word());
    win_addr = next_beat ? beat_address : 8'(random_word());
    win_data = next_beat ? beat_data : random_word();
    win_flush = next_flush;

    slot = int'(cycle % 8);
    wgt_data = weight_due[slot] ? weight_word[slot] : {random_word(), random_word(), random_word(), random_word()};
    weight_due[slot] = 1'b0;

    // Buffer and window models
    if (next_beat) begin
      entry_held[beat_bank] = 1'b1;
      entry_address[beat_bank] = beat_address;
      entry_data[beat_bank] = beat_data;
    end
    if (next_flush) begin
      for (int b = 0; b < BANKS; b++) begin
        if (entry_held[b]) begin
          bank_model[b][entry_address[b]] = entry_data[b];
          remember_word(3'(b), entry_address[b]);
          entry_held[b] = 1'b0;
        end
      end
    end

    // Tap: the sum is taken from the window as it stands before this cycle's
    // flush, which never meets a tap
    if (next_tap) begin
      slot = int'((cycle + WEIGHT_DELAY) % 8);
      weight_due[slot] = 1'b1;
      weight_word[slot] = tap_weights;
      if (pass_tap == 0) begin
        accumulator = '0;
      end
      sums = tap_sums(coordinate_x, coordinate_y, coordinate_t, tap_weights);
      for (int j = 0; j < OUT_CHANNELS_PER_PASS; j++) begin
        accumulator[PARTIAL_BITS * j +: PARTIAL_BITS] += sums[PARTIAL_BITS * j +: PARTIAL_BITS];
      end
      if (pass_tap == PASS_TAPS - 1) begin
        partial_cycle.push_back(cycle + PARTIAL_DELAY);
        partial_data.push_back(accumulator);
        pass_open = 1'b0;
        pass_tap = 0;
      end else begin
        pass_tap++;
      end
    end

    @(negedge clk);
    check_outputs();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic check_outputs();
    bit expected;
    expected = partial_cycle.size() != 0 && partial_cycle[0] == cycle;
    if (cycle <= reset_first + 1) begin
      if (expected) begin
        void'(partial_cycle.pop_front());
        void'(partial_data.pop_front());
      end
    end else if (expected) begin
      if (part_valid !== 1'b1) begin
        fail($sformatf("part_valid %b, expected the partial of a pass %0d cycles after its tap_last", part_valid, PARTIAL_DELAY));
      end else if (part_data !== partial_data[0]) begin
        fail($sformatf("part_data %024h, expected %024h", part_data, partial_data[0]));
      end
      partials_seen++;
      void'(partial_cycle.pop_front());
      void'(partial_data.pop_front());
    end else if (part_valid !== 1'b0) begin
      fail($sformatf("part_valid %b with no pass ending %0d cycles before", part_valid, PARTIAL_DELAY));
    end
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("run longer than %0d cycles", MAX_CYCLES));
      finish_run();
    end
  endtask

  // Cycle choices
  function automatic void choose_quiet();
    next_tap = 1'b0;
    next_flush = 1'b0;
    next_beat = 1'b0;
  endfunction

  function automatic void choose_beat(input int percent);
    int bank;
    next_beat = 1'b0;
    if (held_count() == BANKS || !random_percent(percent)) begin
      return;
    end
    bank = random_range(0, BANKS - 1);
    while (entry_held[bank]) begin
      bank = (bank + 1) % BANKS;
    end
    next_beat = 1'b1;
    beat_bank = 3'(bank);
    beat_address = 8'(random_word());
    beat_data = random_word();
  endfunction

  // A tap anywhere, or one whose first neighbour is a word just written or
  // just discarded, so that the read shows which data the bank holds
  function automatic void choose_tap();
    int pick;
    logic [2:0] bank;
    logic [7:0] address;
    next_tap = 1'b1;
    coordinate_x = 9'(random_word());
    coordinate_y = 8'(random_word());
    coordinate_t = 6'(random_word());
    if (recent_bank.size() != 0 && random_percent(40)) begin
      pick = random_range(0, recent_bank.size() - 1);
      bank = recent_bank[pick];
      address = recent_address[pick];
      coordinate_x[8:4] = {address[3:0], bank[0]};
      coordinate_y[7:4] = {address[6:4], bank[1]};
      coordinate_t[5:4] = {address[7], bank[2]};
      coordinate_x[3:0] = 4'(random_range(0, 7));
      coordinate_y[3:0] = 4'(random_range(0, 7));
      coordinate_t[3:0] = 4'(random_range(0, 7));
    end
    tap_weights = {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Runs

  task automatic apply_reset(input int length);
    rst = 1'b1;
    reset_first = cycle;
    for (int b = 0; b < BANKS; b++) begin
      if (entry_held[b]) begin
        remember_word(3'(b), entry_address[b]);
      end
      entry_held[b] = 1'b0;
    end
    pass_open = 1'b0;
    pass_tap = 0;
    while (partial_cycle.size() != 0 && partial_cycle[partial_cycle.size() - 1] > reset_first + 1) begin
      void'(partial_cycle.pop_back());
      void'(partial_data.pop_back());
    end
    foreach (weight_due[i]) begin
      weight_due[i] = 1'b0;
    end
    choose_quiet();
    repeat (length) begin
      drive_cycle();
    end
    rst = 1'b0;
    drive_cycle();
  endtask

  // Every word of every bank, four beats and a flush at a time
  task automatic fill_window();
    for (int address = 0; address < 256; address++) begin
      for (int b = 0; b < BANKS; b++) begin
        choose_quiet();
        next_beat = 1'b1;
        beat_bank = 3'(b);
        beat_address = 8'(address);
        beat_data = random_word();
        next_flush = b == 3 || b == 7;
        drive_cycle();
      end
    end
  endtask

  // Beats in every bank that is free, then a pause so that no flush or beat
  // is in flight when the reset comes. The held beats are to be discarded.
  task automatic reset_with_held_beats();
    for (int b = 0; b < BANKS; b++) begin
      choose_quiet();
      if (!entry_held[b]) begin
        next_beat = 1'b1;
        beat_bank = 3'(b);
        beat_address = 8'(random_word());
        beat_data = random_word();
        drive_cycle();
      end
    end
    choose_quiet();
    repeat (3) begin
      drive_cycle();
    end
    apply_reset(random_range(2, 5));

    // A flush with nothing held must write nothing
    choose_quiet();
    next_flush = 1'b1;
    drive_cycle();
  endtask

  task automatic run_passes();
    int resets_done;
    int reset_at;
    resets_done = 0;
    reset_at = random_range(5, 20);
    while (passes_started < PASS_COUNT || pass_open) begin
      choose_quiet();

      // Reset in mid-pass, with taps in the pipeline and beats held
      if (pass_open && pass_tap == 13 && passes_started == reset_at && resets_done < RESET_COUNT) begin
        reset_with_held_beats();
        resets_done++;
        reset_at = passes_started + random_range(5, 30);
        continue;
      end

      if (!pass_open && passes_started < PASS_COUNT && random_percent(80)) begin
        pass_open = 1'b1;
        pass_tap = 0;
        passes_started++;
      end

      // Flush at random, or a tap, with an idle cycle now and then
      if (held_count() != 0 && random_percent(pass_open ? 10 : 50)) begin
        next_flush = 1'b1;
      end else if (pass_open && random_percent(85)) begin
        choose_tap();
      end
      choose_beat(35);
      drive_cycle();
    end
  endtask

  // Rounding steps. Each tap has odd fractions, so every trilinear weight is
  // odd, and its eight neighbour words are written just before it so that each
  // channel's sum of products is 2046 to 2049 modulo 4096. An error of one or
  // two in that sum then moves the sample. Over the taps every channel meets
  // each of the four residues with each parity of neighbours 0, 1 and 2.
  task automatic rounding_passes();
    int weight [BANKS];
    int pixel [BANKS];
    int partial;
    int target;
    int plan;
    int taps_done;
    bit found;
    logic [2:0]  bank [BANKS];
    logic [7:0]  address [BANKS];
    logic [31:0] word [BANKS];
    logic [4:0]  slot;
    logic [3:0]  row;
    logic [1:0]  frame;
    logic [3:0]  fraction_x;
    logic [3:0]  fraction_y;
    logic [3:0]  fraction_t;
    logic [4:0]  neighbour_slot;
    logic [3:0]  neighbour_row;
    logic [1:0]  neighbour_frame;

    // Every bank free for a beat
    if (held_count() != 0) begin
      choose_quiet();
      next_flush = 1'b1;
      drive_cycle();
    end

    taps_done = 0;
    for (int pass = 0; pass < ROUNDING_PASSES; pass++) begin
      for (int k = 0; k < PASS_TAPS; k++) begin
        slot = 5'(random_word());
        row = 4'(random_word());
        frame = 2'(random_word());
        fraction_x = 4'(2 * random_range(0, 7) + 1);
        fraction_y = 4'(2 * random_range(0, 7) + 1);
        fraction_t = 4'(2 * random_range(0, 7) + 1);
        for (int n = 0; n < BANKS; n++) begin
          neighbour_slot = slot + 5'(n & 1);
          neighbour_row = row + 4'((n >> 1) & 1);
          neighbour_frame = frame + 2'((n >> 2) & 1);
          bank[n] = {neighbour_frame[0], neighbour_row[0], neighbour_slot[0]};
          address[n] = {neighbour_frame[1], neighbour_row[3:1], neighbour_slot[4:1]};
          weight[n] = (((n >> 2) & 1) != 0 ? int'(fraction_t) : 16 - int'(fraction_t))
                    * (((n >> 1) & 1) != 0 ? int'(fraction_y) : 16 - int'(fraction_y))
                    * ((n & 1) != 0 ? int'(fraction_x) : 16 - int'(fraction_x));
        end

        // Pixels 0 to 6 at random, pixel 7 solved for the residue
        for (int c = 0; c < PARTITION_CHANNELS; c++) begin
          plan = (taps_done + 5 * c) % 32;
          target = 2046 + plan % 4;
          found = 1'b0;
          while (!found) begin
            partial = 0;
            for (int n = 0; n < BANKS - 1; n++) begin
              pixel[n] = random_range(-128, 127);
              if (n < 3) begin
                pixel[n] = (pixel[n] & ~1) | ((plan >> (2 + n)) & 1);
              end
              partial += weight[n] * pixel[n];
            end
            for (int last = -128; last < 128 && !found; last++) begin
              if ((((partial + weight[BANKS - 1] * last) % 4096) + 4096) % 4096 == target) begin
                pixel[BANKS - 1] = last;
                found = 1'b1;
              end
            end
          end
          for (int n = 0; n < BANKS; n++) begin
            word[n][8 * c +: 8] = 8'(pixel[n]);
          end
        end

        // Eight beats, a flush, then the tap
        for (int n = 0; n < BANKS; n++) begin
          choose_quiet();
          next_beat = 1'b1;
          beat_bank = bank[n];
          beat_address = address[n];
          beat_data = word[n];
          drive_cycle();
        end
        choose_quiet();
        next_flush = 1'b1;
        drive_cycle();

        choose_quiet();
        if (k == 0) begin
          pass_open = 1'b1;
          pass_tap = 0;
          passes_started++;
        end
        next_tap = 1'b1;
        coordinate_x = {slot, fraction_x};
        coordinate_y = {row, fraction_y};
        coordinate_t = {frame, fraction_t};
        tap_weights = {random_word(), random_word(), random_word(), random_word()};
        drive_cycle();
        taps_done++;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    $display("partition bench, seed %0d, clk period %0d ps", seed, period_ps);
    foreach (entry_held[b]) begin
      entry_held[b] = 1'b0;
    end
    foreach (weight_due[i]) begin
      weight_due[i] = 1'b0;
    end

    @(posedge clk);
    #(drive_delay);
    apply_reset(4);
    fill_window();
    run_passes();
    rounding_passes();

    choose_quiet();
    repeat (PARTIAL_DELAY + 4) begin
      drive_cycle();
    end
    $display("partials checked %0d of %0d passes, %0d cycles", partials_seen, passes_started, cycle);
    finish_run();
  end

endmodule
