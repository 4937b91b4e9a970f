// Inversionless Berlekamp-Massey solver with one iteration per cycle.
module fse_bm_solver
  import fse_gf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      start,
  input  logic [SYNDROMES-1:0][SYMBOL_BITS-1:0]     syndrome,  // held until done
  output logic                                      done,
  output logic [LOCATOR_TERMS-1:0][SYMBOL_BITS-1:0] locator,
  output logic [LENGTH_BITS-1:0]                    length
);

  localparam int LAST_STEP = SYNDROMES - 1;

  // CONTROL
  logic       busy;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 5'(LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 5'(LAST_STEP);
        step <= step + 5'd1;
      end
    end
  end

  // DISCREPANCY
  gf_t window [LOCATOR_TERMS];  // S[step - i]
  gf_t previous [LOCATOR_TERMS];
  gf_t gamma;
  gf_t discrepancy;
  gf_vector_t discrepancy_term;

  for (genvar i = 0; i < LOCATOR_TERMS; i++) begin : g_discrepancy
    assign discrepancy_term[i] = gf_mul(window[i], locator[i]);
  end

  assign discrepancy = gf_sum16(discrepancy_term);

  // LOCATOR UPDATE
  logic length_change;
  gf_t  next_locator [LOCATOR_TERMS];

  assign length_change = discrepancy != '0 && {1'b0, length, 1'b0} <= {2'b00, step};

  assign next_locator[0] = gf_mul(locator[0], gamma);

  for (genvar i = 1; i < LOCATOR_TERMS; i++) begin : g_update
    assign next_locator[i] = gf_mul(locator[i], gamma) ^ gf_mul(previous[i-1], discrepancy);
  end

  // ITERATION
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < LOCATOR_TERMS; i++) begin
        locator[i] <= gf_t'(i == 0);
        previous[i] <= gf_t'(i == 0);
        window[i] <= '0;
      end
      window[0] <= syndrome[0];
      gamma <= gf_t'(1);
      length <= '0;
    end else if (busy) begin
      for (int i = 0; i < LOCATOR_TERMS; i++) begin
        locator[i] <= next_locator[i];
      end

      if (length_change) begin
        for (int i = 0; i < LOCATOR_TERMS; i++) begin
          previous[i] <= locator[i];
        end
        gamma <= discrepancy;
        length <= step + 5'd1 - length;
      end else begin
        previous[0] <= '0;
        for (int i = 1; i < LOCATOR_TERMS; i++) begin
          previous[i] <= previous[i-1];
        end
      end

      window[0] <= syndrome[step + 5'd1];
      for (int i = 1; i < LOCATOR_TERMS; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

endmodule
