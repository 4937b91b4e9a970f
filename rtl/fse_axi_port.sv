// AXI4-Lite slave port with its reads of the core domain.
module fse_axi_port (
  input  logic         axi_clk,
  input  logic         s_axi_aresetn,
  input  logic         rst_n,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         cfg_capture_hold,
  output logic [23:0]  cfg_interval_length,
  output logic [4:0]   clear_request,
  input  logic [4:0]   clear_done,
  output logic         axi_reset,
  output logic         core_request_tag,
  output logic [15:0]  core_request_address,
  input  logic         core_response_toggle,
  input  logic         core_response_tag,
  input  logic [127:0] core_response_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [6:0] TIMEOUT_LAST = 7'd127;

  // ADDRESS MAP
  localparam logic [2:0] UNMAPPED = 3'd0;
  localparam logic [2:0] LOCAL_READ_ONLY = 3'd1;
  localparam logic [2:0] LOCAL_READ_WRITE = 3'd2;
  localparam logic [2:0] LOCAL_CLEAR = 3'd3;
  localparam logic [2:0] CORE_WORD = 3'd4;
  localparam logic [2:0] CORE_DOUBLE = 3'd5;        // 64-bit value
  localparam logic [2:0] CORE_QUAD = 3'd6;          // 128-bit value

  function automatic logic [2:0] address_kind(input logic [15:0] address);
    logic [2:0] kind;
    kind = UNMAPPED;

    if (address[15:5] == 11'h000) begin
      case (address[4:2])
        3'd0, 3'd4:       kind = LOCAL_READ_ONLY;
        3'd1, 3'd2, 3'd5: kind = LOCAL_READ_WRITE;
        3'd3:             kind = LOCAL_CLEAR;
        default:          kind = UNMAPPED;
      endcase
    end else if (address[15:6] == 10'h001) begin
      if (address[5:2] <= 4'd9) begin
        kind = CORE_WORD;
      end
    end else if (address[15:7] == 9'h002) begin
      kind = CORE_DOUBLE;
    end else if (address[15:12] == 4'h1 || address[15:12] == 4'h2) begin
      if (address[11:2] <= 10'd543) begin
        kind = CORE_WORD;
      end
    end else if (address[15:10] == 6'b0011_00) begin
      kind = CORE_DOUBLE;
    end else if (address[15:12] == 4'h4) begin
      kind = CORE_QUAD;
    end else if (address[15:11] == 5'b0101_0 || address[15:11] == 5'b0110_0) begin
      kind = CORE_DOUBLE;
    end

    return kind;
  endfunction

  function automatic logic is_wide(input logic [2:0] kind);
    return kind == CORE_DOUBLE || kind == CORE_QUAD;
  endfunction

  function automatic logic is_local(input logic [2:0] kind);
    return kind == LOCAL_READ_ONLY || kind == LOCAL_READ_WRITE || kind == LOCAL_CLEAR;
  endfunction

  // Position of the addressed 32-bit word inside its value.
  function automatic logic [1:0] value_word(input logic [2:0] kind, input logic [15:2] address);
    logic [1:0] word;
    case (kind)
      CORE_DOUBLE: word = {1'b0, address[2]};
      CORE_QUAD:   word = address[3:2];
      default:     word = 2'd0;
    endcase
    return word;
  endfunction

  function automatic logic [15:0] value_base(input logic [2:0] kind, input logic [15:2] address);
    logic [15:0] base;
    case (kind)
      CORE_DOUBLE: base = {address[15:3], 3'b000};
      CORE_QUAD:   base = {address[15:4], 4'b0000};
      default:     base = {address, 2'b00};
    endcase
    return base;
  endfunction

  // PORT STATE
  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    CORE_WAIT,
    READ_RESPONSE
  } port_state_t;

  port_state_t state;

  // WIDE-VALUE LATCH
  // Word 0 of a value is always read from the core, so only the words above it are kept.
  logic          latch_valid;
  logic [15:3]   latch_base;
  logic [127:32] latch_data;

  // ACCEPT DECISION
  // Core reads and CLEAR writes wait without READY while rst_n is low. A held write does not block a read.
  logic [2:0]  write_kind;
  logic [2:0]  read_kind;
  logic [15:0] read_base;
  logic        read_from_latch;
  logic        write_held;
  logic        read_held;
  logic        take_write;
  logic        take_read;

  assign write_kind = address_kind(s_axi_awaddr);
  assign read_kind = address_kind(s_axi_araddr);
  assign read_base = value_base(read_kind, s_axi_araddr[15:2]);

  assign read_from_latch = is_wide(read_kind) && value_word(read_kind, s_axi_araddr[15:2]) != 2'd0 && latch_valid
                           && latch_base == read_base[15:3];

  assign write_held = write_kind == LOCAL_CLEAR && !rst_n;
  assign read_held = (read_kind == CORE_WORD || is_wide(read_kind)) && !read_from_latch && !rst_n;

  assign take_write = state == IDLE && s_axi_awvalid && s_axi_wvalid && !write_held;
  assign take_read = state == IDLE && s_axi_arvalid && !read_held;

  // ACCESS REGISTERS
  // Taken with the decision. The manager holds address and data until the handshake one cycle later.
  logic [2:0]  access_kind;
  logic [15:2] access_address;
  logic        access_from_latch;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  always_ff @(posedge axi_clk) begin
    if (take_write) begin
      access_kind <= write_kind;
      access_address <= s_axi_awaddr[15:2];
      access_data <= s_axi_wdata;
      access_strobe <= s_axi_wstrb;
    end else if (take_read) begin
      access_kind <= read_kind;
      access_address <= s_axi_araddr[15:2];
      access_from_latch <= read_from_latch;
    end
  end

  logic [1:0]  access_word;
  logic [15:0] access_base;

  assign access_word = value_word(access_kind, access_address);
  assign access_base = value_base(access_kind, access_address);

  // REGISTER FILE
  // A register or a clear takes a write only at the edge of its handshake with s_axi_aresetn high. s_axi_aresetn
  // alone does not reset the register file, so the enable carries it.
  logic        write_handshake;
  logic        register_write;
  logic [31:0] register_data;

  assign write_handshake = state == WRITE_ACCEPT && s_axi_aresetn && s_axi_awvalid && s_axi_wvalid;
  assign register_write = write_handshake && (access_kind == LOCAL_READ_WRITE || access_kind == LOCAL_CLEAR);

  fse_registers u_registers (
    .axi_clk             (axi_clk),
    .s_axi_aresetn       (s_axi_aresetn),
    .rst_n               (rst_n),
    .register_index      (access_address[4:2]),
    .write_enable        (register_write),
    .write_data          (access_data),
    .write_strobe        (access_strobe),
    .read_data           (register_data),
    .clear_done          (clear_done),
    .cfg_capture_hold    (cfg_capture_hold),
    .cfg_interval_length (cfg_interval_length),
    .clear_request       (clear_request)
  );

  // CORE REQUEST
  // The tag is held at 0 while rst_n is low, so a read taken in the cycle that rst_n falls is never seen by the
  // core and ends with SLVERR in the wait state. A response counts only when its toggle has moved since the last
  // cycle and it carries the tag of the request that is out, so answers to timed-out or dropped requests fall away.
  logic       issue;
  logic [6:0] timeout_count;
  logic       response_toggle_seen;
  logic       response_valid;
  logic       timeout;
  logic       latch_load;

  assign issue = state == READ_ACCEPT && !access_from_latch && (access_kind == CORE_WORD || is_wide(access_kind));

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn || !rst_n) begin
      core_request_tag <= 1'b0;
    end else if (issue) begin
      core_request_tag <= !core_request_tag;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue) begin
      core_request_address <= access_base;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue) begin
      timeout_count <= '0;
    end else if (state == CORE_WAIT) begin
      timeout_count <= timeout_count + 7'd1;
    end
  end

  always_ff @(posedge axi_clk) begin
    response_toggle_seen <= core_response_toggle;
  end

  assign response_valid = core_response_toggle != response_toggle_seen && core_response_tag == core_request_tag;
  assign timeout = timeout_count == TIMEOUT_LAST;

  always_ff @(posedge axi_clk) begin
    axi_reset <= !s_axi_aresetn;
  end

  // LATCH UPDATE
  assign latch_load = state == CORE_WAIT && rst_n && response_valid && is_wide(access_kind);

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      latch_valid <= 1'b0;
    end else if (latch_load) begin
      latch_valid <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (latch_load) begin
      latch_base <= access_base[15:3];
      latch_data <= core_response_data[127:32];
    end
  end

  // READ DATA
  logic [31:0] latch_word;
  logic [31:0] response_word;

  always_comb begin
    case (access_word)
      2'd1:    latch_word = latch_data[63:32];
      2'd2:    latch_word = latch_data[95:64];
      default: latch_word = latch_data[127:96];
    endcase
  end

  always_comb begin
    case (access_word)
      2'd0:    response_word = core_response_data[31:0];
      2'd1:    response_word = core_response_data[63:32];
      2'd2:    response_word = core_response_data[95:64];
      default: response_word = core_response_data[127:96];
    endcase
  end

  // PORT STATE MACHINE
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (take_read) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_bvalid <= 1'b1;

          case (access_kind)
            UNMAPPED:                      s_axi_bresp <= DECERR;
            LOCAL_READ_WRITE, LOCAL_CLEAR: s_axi_bresp <= OKAY;
            default:                       s_axi_bresp <= SLVERR;
          endcase

          state <= WRITE_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;

          if (issue) begin
            state <= CORE_WAIT;
          end else begin
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;

            if (access_kind == UNMAPPED) begin
              s_axi_rresp <= DECERR;
              s_axi_rdata <= '0;
            end else if (is_local(access_kind)) begin
              s_axi_rresp <= OKAY;
              s_axi_rdata <= register_data;
            end else begin
              s_axi_rresp <= OKAY;
              s_axi_rdata <= latch_word;
            end
          end
        end

        CORE_WAIT: begin
          if (!rst_n) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
            state <= READ_RESPONSE;
          end else if (response_valid) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= response_word;
            state <= READ_RESPONSE;
          end else if (timeout) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
            state <= READ_RESPONSE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
