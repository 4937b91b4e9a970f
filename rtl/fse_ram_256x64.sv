// Wrapper of one 256-word single-port SRAM macro.
module fse_ram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // CLOCK GATE
  // The clock runs only in the cycles in which the macro samples its chip enable high. The gate also stays open
  // through a core reset, as the ungated clock did, so that the memory sees every edge of the power-up reset.
  logic in_reset;
  logic memory_clock;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  fse_clock_gate #(.MEMORY_PIN(1'b1)) u_gate (
    .clock       (clk),
    .enable      (enable || in_reset),
    .test_enable (scan_en),
    .gated_clock (memory_clock)
  );

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (memory_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
