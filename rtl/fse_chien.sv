// Chien search over the 544 code positions, CHIEN_LANES positions per cycle.
module fse_chien
  import fse_gf_pkg::*;
#(
  parameter int CHIEN_LANES = 16
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      start,
  input  logic [LOCATOR_TERMS-1:0][SYMBOL_BITS-1:0] locator,
  input  logic [LENGTH_BITS-1:0]                    length,
  output logic                                      result_valid,
  output logic [LENGTH_BITS-1:0]                    result_length,
  output logic                                      result_match
);

  localparam int BLOCKS = (POSITIONS + CHIEN_LANES - 1) / CHIEN_LANES;
  localparam int LAST_LANES = POSITIONS - (BLOCKS - 1) * CHIEN_LANES;
  localparam int FIRST_EXPONENT = FIELD_ORDER - (POSITIONS - 1);  // alpha^-543
  localparam int BLOCK_BITS = 6;  // up to 34 blocks

  // CONSTANT FACTORS
  typedef logic [LOCATOR_TERMS*SYMBOL_BITS-1:0] term_factor_t;
  typedef logic [CHIEN_LANES*LOCATOR_TERMS*SYMBOL_BITS-1:0] lane_factor_t;

  function automatic term_factor_t term_factors(int base);
    term_factor_t factor;
    for (int k = 0; k < LOCATOR_TERMS; k++) begin
      factor[k*SYMBOL_BITS +: SYMBOL_BITS] = gf_power((base * k) % FIELD_ORDER);
    end
    return factor;
  endfunction

  function automatic lane_factor_t lane_factors();
    lane_factor_t factor;
    for (int p = 0; p < CHIEN_LANES; p++) begin
      for (int k = 0; k < LOCATOR_TERMS; k++) begin
        factor[(p*LOCATOR_TERMS + k)*SYMBOL_BITS +: SYMBOL_BITS] = gf_power((p * k) % FIELD_ORDER);
      end
    end
    return factor;
  endfunction

  localparam term_factor_t START_FACTOR = term_factors(FIRST_EXPONENT);
  localparam term_factor_t STEP_FACTOR = term_factors(CHIEN_LANES);
  localparam lane_factor_t LANE_FACTOR = lane_factors();

  // CONTROL
  logic                  busy;
  logic [BLOCK_BITS-1:0] block;
  logic                  last_block;

  assign last_block = block == BLOCK_BITS'(BLOCKS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      block <= '0;
    end else if (start) begin
      busy <= 1'b1;
      block <= '0;
    end else if (busy) begin
      busy <= !last_block;
      block <= block + BLOCK_BITS'(1);
    end
  end

  // TERM REGISTERS
  // Block c holds lambda[k] * alpha^((c * CHIEN_LANES - 543) * k).
  gf_t term [LOCATOR_TERMS];
  logic [LENGTH_BITS-1:0] length_hold;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < LOCATOR_TERMS; k++) begin
        term[k] <= gf_mul(START_FACTOR[k*SYMBOL_BITS +: SYMBOL_BITS], locator[k]);
      end
      length_hold <= length;
    end else if (busy) begin
      for (int k = 0; k < LOCATOR_TERMS; k++) begin
        term[k] <= gf_mul(STEP_FACTOR[k*SYMBOL_BITS +: SYMBOL_BITS], term[k]);
      end
    end
  end

  // EVALUATION
  gf_t evaluation [CHIEN_LANES];

  for (genvar p = 0; p < CHIEN_LANES; p++) begin : g_lane
    gf_vector_t product;

    for (genvar k = 0; k < LOCATOR_TERMS; k++) begin : g_term
      assign product[k] = gf_mul(LANE_FACTOR[(p*LOCATOR_TERMS + k)*SYMBOL_BITS +: SYMBOL_BITS], term[k]);
    end

    assign evaluation[p] = gf_sum16(product);
  end

  // EVALUATION REGISTER
  gf_t  evaluation_hold [CHIEN_LANES];
  logic hold_valid;
  logic hold_first;
  logic hold_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CHIEN_LANES; p++) begin
      evaluation_hold[p] <= evaluation[p];
    end
    hold_first <= block == '0;
    hold_last <= last_block;
  end

  // ROOT COUNT
  // A nonzero locator of degree 15 or less has at most 15 roots, so four bits never wrap.
  logic [CHIEN_LANES-1:0] root;
  logic [3:0]             block_roots;
  logic [3:0]             root_count;
  logic                   count_done;

  always_comb begin
    block_roots = '0;
    for (int p = 0; p < CHIEN_LANES; p++) begin
      root[p] = evaluation_hold[p] == '0 && (p < LAST_LANES || !hold_last);
      block_roots = block_roots + 4'(root[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      root_count <= hold_first ? block_roots : root_count + block_roots;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      count_done <= hold_valid && hold_last;
      result_valid <= count_done;
    end
  end

  always_ff @(posedge clk) begin
    if (count_done) begin
      result_length <= length_hold;
      result_match <= length_hold <= LENGTH_BITS'(15) && {1'b0, root_count} == length_hold;
    end
  end

endmodule
