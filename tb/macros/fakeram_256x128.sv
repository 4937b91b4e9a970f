// Behavioural model of the 256-word single-port SRAM macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // BENCH PRELOAD
  // Every instance of this macro loads the same file, because a flattened netlist gives a model no instance path.
  // The load waits for the 16th clock edge, inside the bench's power-up reset, since the update pipelines have no
  // reset and can write any word in the first cycles.
  initial begin
    string name;
    if ($value$plusargs("preload=%s", name)) begin
      repeat (16)
        @(posedge clk);
      $readmemh({"tests/cases/", name, ".fakeram_256x128.hex"}, memory);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
