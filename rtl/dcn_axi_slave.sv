// AXI4-Lite slave on cfg_clk. We hold one write address, one write data beat
// and one read address, and pass one transfer at a time to the core domain as
// a request word with a four-phase handshake against the core's response
// word. A complete write goes before a waiting read. While the core reset is
// seen here the READY outputs are low, and every transfer accepted before or
// during it is answered with SLVERR.
module dcn_axi_slave (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        core_reset_n,
  output logic        cfg_reset_ack,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,

  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RESPONSE
  } transfer_state_t;

  transfer_state_t state;

  // Own reset, carried by two flip-flops without reset. The synchronizer's
  // output asserts asynchronously, and the READY and VALID registers at the
  // ports load the reset through their D inputs, so they take it only from a
  // register output, on one edge.
  logic cfg_reset_first;
  logic cfg_reset;

  always_ff @(posedge cfg_clk) begin
    cfg_reset_first <= ~cfg_reset_n;
    cfg_reset <= cfg_reset_first;
  end

  // Core reset seen here
  logic core_reset_first;
  logic core_reset_seen;

  // Synchronizer flops carry no reset. The core reset asserts asynchronously,
  // and both flops settle within two edges of any start state.
  always_ff @(posedge cfg_clk) begin
    core_reset_first <= ~core_reset_n;
    core_reset_seen <= core_reset_first;
  end

  // Acknowledge rises on the edge that lowers the READY outputs. It is also 1
  // in our own reset, which lets a core reset apply while this side is held.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_reset_ack <= 1'b1;
    end else begin
      cfg_reset_ack <= core_reset_seen;
    end
  end

  // Held channels
  logic        write_address_held;
  logic        write_address_abort;
  logic [15:0] write_address;
  logic        write_data_held;
  logic        write_data_abort;
  logic        read_address_held;
  logic        read_address_abort;
  logic [15:0] read_address;

  // Handshakes
  logic write_address_handshake;
  logic write_data_handshake;
  logic read_address_handshake;
  logic write_response_handshake;
  logic read_response_handshake;

  assign write_address_handshake = s_axi_awvalid & s_axi_awready;
  assign write_data_handshake = s_axi_wvalid & s_axi_wready;
  assign read_address_handshake = s_axi_arvalid & s_axi_arready;
  assign write_response_handshake = s_axi_bvalid & s_axi_bready;
  assign read_response_handshake = s_axi_rvalid & s_axi_rready;

  // Transfer start, write first
  logic write_waiting;
  logic start_write;
  logic start_read;
  logic refuse_write;
  logic refuse_read;
  logic begin_write;
  logic begin_read;
  logic begin_request;

  assign write_waiting = write_address_held & write_data_held;
  assign start_write = (state == STATE_IDLE) & write_waiting;
  assign start_read = (state == STATE_IDLE) & ~write_waiting & read_address_held;
  assign refuse_write = core_reset_seen | write_address_abort | write_data_abort;
  assign refuse_read = core_reset_seen | read_address_abort;

  // A request waits until the previous response word has fallen
  assign begin_write = start_write & (refuse_write | ~response_valid);
  assign begin_read = start_read & (refuse_read | ~response_valid);
  assign begin_request = (begin_write & ~refuse_write) | (begin_read & ~refuse_read);

  // Answer to the host
  logic        answer;
  logic        answer_write;
  logic        answer_error;
  logic [31:0] answer_data;

  always_comb begin
    answer = 1'b0;
    answer_write = 1'b0;
    answer_error = 1'b1;
    answer_data = '0;
    if (state == STATE_REQUEST) begin
      answer = core_reset_seen | response_valid;
      answer_write = request_write;
      answer_error = core_reset_seen | response_error;
      if (!core_reset_seen) begin
        answer_data = response_data;
      end
    end else begin
      answer = (begin_write & refuse_write) | (begin_read & refuse_read);
      answer_write = start_write;
    end
  end

  // Next holding state
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;

  assign write_address_held_next = write_address_held ? ~begin_write : write_address_handshake;
  assign write_data_held_next = write_data_held ? ~write_response_handshake : write_data_handshake;
  assign read_address_held_next = read_address_held ? ~begin_read : read_address_handshake;

  // Channel and transfer control
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= STATE_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      request_valid <= 1'b0;
      write_address_held <= 1'b0;
      write_address_abort <= 1'b0;
      write_data_held <= 1'b0;
      write_data_abort <= 1'b0;
      read_address_held <= 1'b0;
      read_address_abort <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;

      // A part accepted before or during a core reset marks its transfer
      write_address_abort <= write_address_held_next & (write_address_abort | core_reset_seen);
      write_data_abort <= write_data_held_next & (write_data_abort | core_reset_seen);
      read_address_abort <= read_address_held_next & (read_address_abort | core_reset_seen);

      s_axi_awready <= ~write_address_held_next & ~core_reset_seen;
      s_axi_wready <= ~write_data_held_next & ~core_reset_seen;
      s_axi_arready <= ~read_address_held_next & ~core_reset_seen;

      if (begin_request) begin
        state <= STATE_REQUEST;
        request_valid <= 1'b1;
      end

      if (answer) begin
        state <= STATE_RESPONSE;
        s_axi_bvalid <= answer_write;
        s_axi_rvalid <= ~answer_write;
      end

      if (write_response_handshake | read_response_handshake) begin
        state <= STATE_IDLE;
        s_axi_bvalid <= 1'b0;
        s_axi_rvalid <= 1'b0;
        request_valid <= 1'b0;
      end

      if (core_reset_seen) begin
        request_valid <= 1'b0;
      end
    end
  end

  // Held addresses and data. The write beat is held in request_data itself,
  // which can change under a read request only, where the core ignores it.
  always_ff @(posedge cfg_clk) begin
    if (write_address_handshake) begin
      write_address <= s_axi_awaddr;
    end
    if (read_address_handshake) begin
      read_address <= s_axi_araddr;
    end
    if (write_data_handshake) begin
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end
  end

  // Request word
  always_ff @(posedge cfg_clk) begin
    if (begin_request) begin
      request_write <= start_write;
      request_address <= start_write ? write_address : read_address;
    end
  end

  // Response registers
  logic [1:0] response_code;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      response_code <= RESPONSE_OKAY;
    end else if (answer) begin
      response_code <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (answer) begin
      s_axi_rdata <= answer_data;
    end
  end

  assign s_axi_bresp = response_code;
  assign s_axi_rresp = response_code;

endmodule
