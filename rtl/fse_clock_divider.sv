// Divide-by-two AXI clock gate, realigned by aclk_sync.
module fse_clock_divider (
  input  logic clk,
  input  logic aclk_sync,
  input  logic scan_en,
  output logic axi_clk
);

  logic enable;

  // ENABLE FLOP
  // The flop has no reset, so that axi_clk runs on through both resets. aclk_sync can only clear the enable,
  // and the enable is never high in two consecutive core cycles.
  always_ff @(posedge clk) begin
    enable <= !aclk_sync && !enable;
  end

  // CLOCK GATE
  // Shift mode holds the gate open through its test enable.
  fse_clock_gate u_axi_gate (
    .clock       (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (axi_clk)
  );

endmodule
