// Syndrome accumulation for the records of one slot.
module fse_syndrome
  import fse_gf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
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
  gf_t even_term [STAGES];  // e * X^(2s)
  gf_t odd_term [STAGES];   // e * X^(2s+1)
  gf_t square [STAGES-1];   // X^2

  always_ff @(posedge clk) begin
    even_term[0] <= error_value;
    odd_term[0] <= gf_mul(error_value, locator);
    square[0] <= gf_square(locator);
    for (int s = 1; s < STAGES; s++) begin
      even_term[s] <= gf_mul(even_term[s-1], square[s-1]);
      odd_term[s] <= gf_mul(odd_term[s-1], square[s-1]);
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      square[s] <= square[s-1];
    end
  end

  // END TOKENS AND RECORD FLAGS
  // The terms in the chain have no reset. A flag travels with each record, so terms left in the chain by a
  // reset shorter than the chain never reach an accumulator.
  logic [STAGES-1:0] close_token;
  logic [STAGES-1:0] snapshot_token;
  logic [STAGES-1:0] term_valid;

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
  // follow in the very next cycle, start from zero.
  gf_t even_sum [STAGES];
  gf_t odd_sum [STAGES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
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
  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (snapshot_token[s]) begin
        syndrome[2*s] <= even_sum[s] ^ even_live[s];
        syndrome[2*s+1] <= odd_sum[s] ^ odd_live[s];
      end
    end
  end

endmodule
