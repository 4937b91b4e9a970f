// Emulated KP4 decoder giving the register length and root match of each kept codeword.
module fse_decoder
  import fse_gf_pkg::*;
#(
  parameter int CHIEN_LANES = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       a_valid,
  input  logic [9:0] a_index,
  input  logic [9:0] a_error,
  input  logic       b_valid,
  input  logic [9:0] b_index,
  input  logic [9:0] b_error,
  input  logic       end_valid,
  input  logic       end_keep,
  output logic       dec_valid,
  output logic [4:0] dec_length,
  output logic       dec_match
);

  // SYNDROMES
  logic                                  a_syndrome_valid;
  logic [SYNDROMES-1:0][SYMBOL_BITS-1:0] a_syndrome;
  logic [SYNDROMES-1:0][SYMBOL_BITS-1:0] b_syndrome;

  fse_syndrome u_syndrome_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_valid   (a_valid),
    .record_index   (a_index),
    .record_error   (a_error),
    .end_valid      (end_valid),
    .end_keep       (end_keep),
    .syndrome_valid (a_syndrome_valid),
    .syndrome       (a_syndrome)
  );

  fse_syndrome u_syndrome_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_valid   (b_valid),
    .record_index   (b_index),
    .record_error   (b_error),
    .end_valid      (end_valid),
    .end_keep       (end_keep),
    .syndrome_valid (),
    .syndrome       (b_syndrome)
  );

  // COMBINE
  logic                                  combined_valid;
  logic [SYNDROMES-1:0][SYMBOL_BITS-1:0] combined;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= a_syndrome_valid;
    end
  end

  // The combined syndromes load once a kept codeword. Each pair takes its clock through a register clock gate that
  // opens only then (section Register clock gating of the specification).
  for (genvar p = 0; p < SYNDROMES / 2; p++) begin : g_combined
    logic combined_clock;

    fse_clock_gate #(.REGISTER(1'b1)) u_combined_gate (
      .clock       (clk),
      .enable      (a_syndrome_valid),
      .test_enable (scan_en),
      .gated_clock (combined_clock)
    );

    always_ff @(posedge combined_clock) begin
      if (a_syndrome_valid) begin
        combined[2*p] <= a_syndrome[2*p] ^ b_syndrome[2*p];
        combined[2*p+1] <= a_syndrome[2*p+1] ^ b_syndrome[2*p+1];
      end
    end
  end

  // SOLVER
  logic                                      solver_done;
  logic [LOCATOR_TERMS-1:0][SYMBOL_BITS-1:0] locator;
  logic [LENGTH_BITS-1:0]                    length;

  fse_bm_solver u_solver (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (combined_valid),
    .syndrome (combined),
    .done     (solver_done),
    .locator  (locator),
    .length   (length)
  );

  // CHIEN SEARCH
  fse_chien #(
    .CHIEN_LANES (CHIEN_LANES)
  ) u_chien (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (solver_done),
    .locator       (locator),
    .length        (length),
    .result_valid  (dec_valid),
    .result_length (dec_length),
    .result_match  (dec_match)
  );

endmodule
