// Wrapper of one 64-word 1R1W register file macro.
module fse_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // CLOCK GATES
  // Each port's clock runs only in the cycles in which the macro samples its enable high. The gates also stay open
  // through a core reset, as the ungated clock did, so that the memory sees every edge of the power-up reset.
  logic in_reset;
  logic read_clock;
  logic write_clock;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  fse_clock_gate #(.MEMORY_PIN(1'b1)) u_read_gate (
    .clock       (clk),
    .enable      (read_enable || in_reset),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  fse_clock_gate #(.MEMORY_PIN(1'b1)) u_write_gate (
    .clock       (clk),
    .enable      (write_enable || in_reset),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
