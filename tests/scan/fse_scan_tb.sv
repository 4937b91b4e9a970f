`timescale 1ns/1ps

module fse_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 64;  // bits a measured delay must match

  // CLOCK
  // The clock starts high, so that the first negative edge sets up scan_in ahead of the first shift.
  logic clk = 1'b1;
  always #5 clk = !clk;

  // PORTS
  logic        rst_n;
  logic        aclk_sync;
  logic        rec_a_valid;
  logic [9:0]  rec_a_index;
  logic [9:0]  rec_a_error;
  logic        rec_b_valid;
  logic [9:0]  rec_b_index;
  logic [9:0]  rec_b_error;
  logic        rec_cw_end;
  logic [3:0]  rec_frame_starts;
  logic        out_valid;
  logic [1:0]  out_class;
  logic [9:0]  out_errors;
  logic [4:0]  out_corrected;
  logic [3:0]  out_frame_starts;
  logic [15:0] out_seq;
  logic        s_axi_aresetn;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in;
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

  // CHAINS
  int length [CHAINS];
  int inversion [CHAINS];
  int longest;
  int cycles;
  int seed;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int count = 0;
    int value_length;
    int value_inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL: no +chains file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL: cannot open %0s", path);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      inversion[k] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, value_length, value_inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = value_length;
        inversion[chain] = value_inversion;
        count++;
      end
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("scan: FAIL: %0s lists %0d chains", path, count);
      $finish;
    end
  endtask

  // STIMULUS
  // Each chain gets the 0011 toggle pattern for its whole length, then a random word as long again plus
  // MIN_COMPARED bits, then random bits that only fill the chain while the tail is shifted out.
  task automatic make_stimulus();
    int toggle_cycles;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (longest == 0) begin
      longest = 512;  // no chain traced
    end
    toggle_cycles = longest + 4;
    cycles = toggle_cycles + longest + MIN_COMPARED + longest;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL: %0d shift cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int t = 0; t < cycles; t++) begin
      if (t < toggle_cycles) begin
        stimulus[t] = (t % 4 < 2) ? '0 : '1;
      end else begin
        stimulus[t] = $random(seed);
      end
    end
  endtask

  // FUNCTIONAL INPUTS
  // Both resets and every functional input take random values each cycle, since shifting must not
  // depend on them.
  task automatic drive_functional_inputs();
    rst_n = $random(seed);
    s_axi_aresetn = $random(seed);
    aclk_sync = $random(seed);
    rec_a_valid = $random(seed);
    rec_a_index = $random(seed);
    rec_a_error = $random(seed);
    rec_b_valid = $random(seed);
    rec_b_index = $random(seed);
    rec_b_error = $random(seed);
    rec_cw_end = $random(seed);
    rec_frame_starts = $random(seed);
    s_axi_awaddr = $random(seed);
    s_axi_awvalid = $random(seed);
    s_axi_wdata = $random(seed);
    s_axi_wstrb = $random(seed);
    s_axi_wvalid = $random(seed);
    s_axi_bready = $random(seed);
    s_axi_araddr = $random(seed);
    s_axi_arvalid = $random(seed);
    s_axi_rready = $random(seed);
  endtask

  // RESPONSE CHECK
  function automatic bit delay_fits(int chain, int delay, int polarity);
    for (int t = delay; t < cycles; t++) begin
      if (response[t][chain] !== (stimulus[t - delay][chain] ^ polarity[0])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_chain(int chain, output bit pass);
    int unknown;
    int mismatches;
    int first_mismatch;
    int measured;
    int measured_inversion;
    int steady;
    logic value;
    string polarity;
    string detail;
    unknown = 0;
    mismatches = 0;
    first_mismatch = -1;
    if (length[chain] > 0) begin
      // Icarus misreads $isunknown on a bit of an array word, so the bit is copied first.
      for (int t = length[chain]; t < cycles; t++) begin
        value = response[t][chain];
        if ($isunknown(value)) begin
          unknown++;
        end
        if (value !== (stimulus[t - length[chain]][chain] ^ inversion[chain][0])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = t;
          end
        end
      end
    end
    pass = length[chain] > 0 && mismatches == 0;
    polarity = inversion[chain] ? "inverted" : "not inverted";
    if (pass) begin
      $display("scan: chain %2d  length %4d  %-12s  PASS", chain, length[chain], polarity);
      return;
    end

    // The delay is measured only to describe a failure.
    measured = -1;
    for (int delay = 1; delay <= cycles - MIN_COMPARED && measured < 0; delay++) begin
      for (int p = 0; p < 2 && measured < 0; p++) begin
        if (delay_fits(chain, delay, p)) begin
          measured = delay;
          measured_inversion = p;
        end
      end
    end
    if (measured < 0) begin
      steady = cycles - 1;
      while (steady > 0 && response[steady - 1][chain] === response[cycles - 1][chain]) begin
        steady--;
      end
      detail = "no delay matches the pattern";
      if (steady < cycles - MIN_COMPARED) begin
        detail = $sformatf("%0s, output holds %b from cycle %0d", detail, response[cycles - 1][chain], steady);
      end
    end else begin
      detail = $sformatf("pattern seen after %0d cycles, %0s", measured,
                         measured_inversion ? "inverted" : "not inverted");
    end
    if (length[chain] > 0) begin
      $display("scan: chain %2d  length %4d  %-12s  FAIL  %0d wrong bits from cycle %0d, %0d unknown, %0s",
               chain, length[chain], polarity, mismatches, first_mismatch, unknown, detail);
    end else begin
      $display("scan: chain %2d  not traced                FAIL  %0s", chain, detail);
    end
  endtask

  // SHIFT
  // scan_out is sampled just ahead of each rising edge, so response[t] holds stimulus[t - length] once
  // the chain is full.
  initial begin
    bit pass;
    int failures;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains();
    make_stimulus();
    drive_functional_inputs();
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      response[t] = scan_out;
      scan_in = stimulus[t];
      drive_functional_inputs();
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(k, pass);
      if (!pass) begin
        failures++;
      end
    end
    $display("scan: %0d shift cycles, %0d of %0d chains failed", cycles, failures, CHAINS);
    $finish;
  end

endmodule
