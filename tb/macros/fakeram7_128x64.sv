// Behavioural model of the 128-word single-port SRAM macro.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // BENCH PRELOAD
  // Every instance of this macro loads the same file, because a flattened netlist gives a model no instance path.
  // The load waits for the 16th clock edge, inside the bench's power-up reset, since the update pipelines have no
  // reset and can write any word in the first cycles.
  initial begin
    string name;
    if ($value$plusargs("preload=%s", name)) begin
      repeat (16)
        @(posedge clk);
      $readmemh({"tests/cases/", name, ".fakeram7_128x64.hex"}, memory);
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
