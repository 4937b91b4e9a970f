// Syndrome accumulation for the records of one slot.
module fse_syndrome
  import fse_gf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  record_valid,
  input  logic [9:0]                            record_index,
  input  logic [9:0]                            record_error,
  input  logic                                  end_valid,
  input  logic                                  end_keep,
  output logic                                  syndrome_valid,
  output logic [SYNDROMES-1:0][SYMBOL_BITS-1:0] syndrome
);

  localparam int STAGES = SYNDROMES / 2;
  localparam locator_table_t LOCATOR = gf_locator_table();

  // LOCATOR LOOKUP
  // An index above 543 selects past the table. That is harmless, because such a record is never valid
  // and the flag of an invalid record keeps its terms out of the accumulators.
  gf_t error_value;
  gf_t locator;

  assign error_value = record_error;
  assign locator = LOCATOR[record_index*SYMBOL_BITS +: SYMBOL_BITS];

  // POWER CHAIN
  // Each stage takes its clock through register clock gates that open only when a record moves into it (section
  // Register clock gating of the specification). An empty stage keeps the terms of an earlier record, so the products
  // of the next stage do not switch, and its flag masks those terms out of the accumulators.
  // The arrays are packed, because each stage is written under clock gates of its own.
  gf_t [STAGES-1:0] even_term;  // e * X^(2s)
  gf_t [STAGES-1:0] odd_term;   // e * X^(2s+1)
  gf_t [STAGES-2:0] square;     // X^2
  logic [STAGES-1:0] term_valid;
  logic [STAGES-1:0] stage_enable;

  assign stage_enable = {term_valid[STAGES-2:0], record_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_chain
    logic term_clock;

    fse_clock_gate #(.REGISTER(1'b1)) u_term_gate (
      .clock       (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clock (term_clock)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge term_clock) begin
        even_term[s] <= error_value;
        odd_term[s] <= gf_mul(error_value, locator);
      end
    end else begin : g_next
      always_ff @(posedge term_clock) begin
        even_term[s] <= gf_mul(even_term[s-1], square[s-1]);
        odd_term[s] <= gf_mul(odd_term[s-1], square[s-1]);
      end
    end

    if (s < STAGES - 1) begin : g_square
      logic square_clock;

      fse_clock_gate #(.REGISTER(1'b1)) u_square_gate (
        .clock       (clk),
        .enable      (stage_enable[s]),
        .test_enable (scan_en),
        .gated_clock (square_clock)
      );

      if (s == 0) begin : g_first
        always_ff @(posedge square_clock) begin
          square[s] <= gf_square(locator);
        end
      end else begin : g_next
        always_ff @(posedge square_clock) begin
          square[s] <= square[s-1];
        end
      end
    end
  end

  // END TOKENS AND RECORD FLAGS
  // The terms in the chain have no reset. A flag travels with each record, so terms left in the chain by a
  // reset shorter than the chain never reach an accumulator.
  logic [STAGES-1:0] close_token;
  logic [STAGES-1:0] snapshot_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_token <= '0;
      snapshot_token <= '0;
      term_valid <= '0;
      syndrome_valid <= 1'b0;
    end else begin
      close_token <= {close_token[STAGES-2:0], end_valid};
      snapshot_token <= {snapshot_token[STAGES-2:0], end_valid & end_keep};
      term_valid <= {term_valid[STAGES-2:0], record_valid};
      syndrome_valid <= snapshot_token[STAGES-1];
    end
  end

  gf_t even_live [STAGES];
  gf_t odd_live [STAGES];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      even_live[s] = term_valid[s] ? even_term[s] : '0;
      odd_live[s] = term_valid[s] ? odd_term[s] : '0;
    end
  end

  // ACCUMULATORS
  // A token closes the pair of accumulators that it passes, so records of the next codeword, which can
  // follow in the very next cycle, start from zero. The gate of a pair opens in every cycle in which the pair can
  // change: under reset, with a token and with a record in the stage.
  gf_t [STAGES-1:0] even_sum;
  gf_t [STAGES-1:0] odd_sum;

  for (genvar s = 0; s < STAGES; s++) begin : g_accumulator
    logic sum_enable;
    logic sum_clock;

    assign sum_enable = !rst_n || close_token[s] || term_valid[s];

    fse_clock_gate #(.REGISTER(1'b1)) u_sum_gate (
      .clock       (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clock (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      if (!rst_n || close_token[s]) begin
        even_sum[s] <= '0;
        odd_sum[s] <= '0;
      end else begin
        even_sum[s] <= even_sum[s] ^ even_live[s];
        odd_sum[s] <= odd_sum[s] ^ odd_live[s];
      end
    end
  end

  // SNAPSHOT
  // The gate of a pair of syndromes opens only with the token that loads them.
  for (genvar s = 0; s < STAGES; s++) begin : g_snapshot
    logic snapshot_clock;

    fse_clock_gate #(.REGISTER(1'b1)) u_snapshot_gate (
      .clock       (clk),
      .enable      (snapshot_token[s]),
      .test_enable (scan_en),
      .gated_clock (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      if (snapshot_token[s]) begin
        syndrome[2*s] <= even_sum[s] ^ even_live[s];
        syndrome[2*s+1] <= odd_sum[s] ^ odd_live[s];
      end
    end
  end

endmodule
