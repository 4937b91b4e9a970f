`timescale 1ns/1ps

module fse_xprop_tb;

  localparam int CHECK_CYCLES = 400;

  // CLOCK
  logic clk = 1'b0;
  always #0.602 clk = !clk;

  // PORTS
  logic        rst_n = 1'b1;
  logic        aclk_sync = 1'b0;
  logic        rec_a_valid = 1'b0;
  logic [9:0]  rec_a_index = '0;
  logic [9:0]  rec_a_error = '0;
  logic        rec_b_valid = 1'b0;
  logic [9:0]  rec_b_index = '0;
  logic [9:0]  rec_b_error = '0;
  logic        rec_cw_end = 1'b0;
  logic [3:0]  rec_frame_starts = '0;
  logic        out_valid;
  logic [1:0]  out_class;
  logic [9:0]  out_errors;
  logic [4:0]  out_corrected;
  logic [3:0]  out_frame_starts;
  logic [15:0] out_seq;
  logic        s_axi_aresetn = 1'b1;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fse u_fse (
    .clk              (clk),
    .rst_n            (rst_n),
    .aclk_sync        (aclk_sync),
    .rec_a_valid      (rec_a_valid),
    .rec_a_index      (rec_a_index),
    .rec_a_error      (rec_a_error),
    .rec_b_valid      (rec_b_valid),
    .rec_b_index      (rec_b_index),
    .rec_b_error      (rec_b_error),
    .rec_cw_end       (rec_cw_end),
    .rec_frame_starts (rec_frame_starts),
    .out_valid        (out_valid),
    .out_class        (out_class),
    .out_errors       (out_errors),
    .out_corrected    (out_corrected),
    .out_frame_starts (out_frame_starts),
    .out_seq          (out_seq),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // FABRIC CLOCK MARK
  // aclk_sync marks every other core cycle, as the clock controller does for the 415.04 MHz fabric clock.
  always @(negedge clk) begin
    aclk_sync <= !aclk_sync;
  end

  // AXI CLOCK EDGES
  // axi_clk rises at each core edge that ends a cycle marked by aclk_sync, so the marks count its cycles.
  int axi_edges = 0;
  always @(posedge clk) begin
    if (aclk_sync) begin
      axi_edges <= axi_edges + 1;
    end
  end

  // CONTROL OUTPUTS
  localparam int SIGNALS = 7;
  string names [SIGNALS] = '{"out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                             "s_axi_rvalid", "scan_out"};
  logic [15:0] values [SIGNALS];
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  logic [15:0] unknown_bits = '0;

  always_comb begin
    values[0] = {15'd0, out_valid};
    values[1] = {15'd0, s_axi_awready};
    values[2] = {15'd0, s_axi_wready};
    values[3] = {15'd0, s_axi_bvalid};
    values[4] = {15'd0, s_axi_arready};
    values[5] = {15'd0, s_axi_rvalid};
    values[6] = scan_out;
  end

  // RESETS AND CHECK
  int core_reset_cycles = 8;
  int axi_reset_cycles = 4;
  int axi_start;
  int failures;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));

    // Run with the flops unknown for a few cycles, so that the divider settles on aclk_sync first.
    repeat (6) @(negedge clk);

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_start = axi_edges;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (axi_edges - axi_start >= axi_reset_cycles);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
      end
    join
    $display("xprop: rst_n low for %0d core cycles, s_axi_aresetn low for %0d axi_clk cycles",
             core_reset_cycles, axi_reset_cycles);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(values[i])) begin
          if (i == SIGNALS - 1) begin
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
              if ($isunknown(values[i][bit_index])) begin
                unknown_bits[bit_index] = 1'b1;
              end
            end
          end
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
    end

    // In a netlist scan_out carries the last flop of each chain, which may have no reset, and its value in
    // functional mode is unspecified. With +scan_out_unspecified it is reported but not counted.
    failures = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_cycles[i] > 0) begin
        if (names[i] == "scan_out" && $test$plusargs("scan_out_unspecified")) begin
          $display("xprop: scan_out is unknown in %0d of %0d cycles (bits %b in some cycle), not counted, since it is unspecified in functional mode",
                   unknown_cycles[i], CHECK_CYCLES, unknown_bits);
          continue;
        end
        $display("xprop: %s is unknown in %0d of %0d cycles, first in cycle %0d after reset",
                 names[i], unknown_cycles[i], CHECK_CYCLES, first_unknown[i]);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("xprop: FAIL: %0d control outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("xprop: PASS: control outputs known in all %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
