// Saturating counters of codeword outcomes and intake events.
module fse_event_counters (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, count[i]} + 33'(amount[i]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        count[i] <= '0;
      end else begin
        count[i] <= sum[31:0] | {32{sum[32]}};
      end
    end
  end

  // READ
  assign read_done = read_request;
  assign read_data = count[read_address];

endmodule
