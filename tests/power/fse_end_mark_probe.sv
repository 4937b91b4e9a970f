`timescale 1ns/1ps

module fse_end_mark_probe;

  longint edges = 0;

  // Sample where the block samples, so each line is the edge that takes the end mark.
  always @(posedge fse_tb.dut.clk) begin
    edges++;
    if (fse_tb.dut.rec_cw_end === 1'b1)
      $display("END_MARK %0d %0.3f", edges, $realtime);
  end

  final
    $display("RUN_END %0d %0.3f", edges, $realtime);

endmodule
