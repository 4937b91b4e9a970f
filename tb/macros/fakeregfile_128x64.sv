// Behavioural model of the 128-word 1R1W register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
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
        @(posedge wclk);
      $readmemh({"tests/cases/", name, ".fakeregfile_128x64.hex"}, memory);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
