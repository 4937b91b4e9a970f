// Integrated clock gate, sized for its load.
module fse_clock_gate #(
  parameter bit MEMORY_PIN = 1'b0,  // drives one memory clock pin
  parameter bit REGISTER = 1'b0     // drives a group of at most 20 flops directly, in place of a leaf buffer
) (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // A memory clock pin loads the gate with about 25 fF and the flow never resizes a clock gate, so that gate is an
  // ICGx8DC in the flavour of the clock buffers, which keeps the pin's slew near 40 ps at SS. A register gate drives
  // up to 20 flop clock pins and their wire, a load of the same size, and takes the same cell.
  if (MEMORY_PIN) begin : g_memory
    ICGx8DC_ASAP7_75t_L u_cell (
      .CLK  (clock),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clock)
    );
  end else if (REGISTER) begin : g_leaf
    ICGx8DC_ASAP7_75t_L u_cell (
      .CLK  (clock),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clock)
    );
  end else begin : g_register
    ICGx2_ASAP7_75t_R u_cell (
      .CLK  (clock),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clock)
    );
  end

endmodule
