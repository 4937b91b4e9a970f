// Saturating counters of codeword outcomes and intake events.
module fse_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        outcome_valid,
  input  logic [1:0]  outcome_class,
  input  logic        lost_codeword,
  input  logic        spacing_error,
  input  logic [1:0]  dropped_index,
  input  logic [1:0]  dropped_zero,
  input  logic        missed_capture,
  input  logic        clear_request,
  output logic        clear_done,
  input  logic        read_request,
  input  logic [2:0]  read_address,
  output logic        read_done,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 8;

  // COUNTER INPUTS
  // Order of the register map from 0x0040 on. The outcome class is zero while outcome_valid is low.
  logic [1:0] amount [COUNTERS];

  assign amount[0] = 2'(outcome_valid);
  assign amount[1] = 2'(outcome_class == 2'd2);
  assign amount[2] = 2'(outcome_class == 2'd1);
  assign amount[3] = 2'(lost_codeword);
  assign amount[4] = 2'(spacing_error);
  assign amount[5] = dropped_index;
  assign amount[6] = dropped_zero;
  assign amount[7] = 2'(missed_capture);

  // CLEAR
  // The clear runs from a local flop, so the request from the register file has one load here.
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear <= clear_request && !clear_done && !clear;
      clear_done <= clear_request && (clear_done || clear);
    end
  end

  // COUNTERS
  // Each half of a counter takes its clock through a register clock gate that opens in every cycle in which the
  // counter can change: under reset, during the clear and with a nonzero amount (section Register clock gating of the
  // specification).
  logic [COUNTERS-1:0][31:0] count;  // packed: each counter is written under clock gates of its own

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;
    logic [31:0] next;
    logic        count_enable;
    logic        low_clock;
    logic        high_clock;

    assign sum = {1'b0, count[i]} + 33'(amount[i]);
    assign next = sum[31:0] | {32{sum[32]}};
    assign count_enable = !rst_n || clear || amount[i] != 2'd0;

    fse_clock_gate #(.REGISTER(1'b1)) u_low_gate (
      .clock       (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clock (low_clock)
    );

    fse_clock_gate #(.REGISTER(1'b1)) u_high_gate (
      .clock       (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
      if (!rst_n || clear) begin
        count[i][15:0] <= '0;
      end else begin
        count[i][15:0] <= next[15:0];
      end
    end

    always_ff @(posedge high_clock) begin
      if (!rst_n || clear) begin
        count[i][31:16] <= '0;
      end else begin
        count[i][31:16] <= next[31:16];
      end
    end
  end

  // READ
  assign read_done = read_request;
  assign read_data = count[read_address];

endmodule
