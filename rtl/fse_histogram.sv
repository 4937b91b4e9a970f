// Histogram of errored symbols per codeword.
module fse_histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        outcome_valid,
  input  logic [9:0]  outcome_errors,
  input  logic        clear_request,
  output logic        clear_done,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic        read_done,
  output logic [63:0] read_data
);

  // CLEAR WALK
  // The walk runs from a local flop, so the request from the register file has one load here.
  logic       walk;
  logic       last_bin;
  logic [6:0] walk_bin;

  assign last_bin = walk && &walk_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      walk <= clear_request && !clear_done && !last_bin;
      clear_done <= clear_request && (clear_done || last_bin);
    end
  end

  always_ff @(posedge clk) begin
    if (!walk) begin
      walk_bin <= '0;
    end else begin
      walk_bin <= walk_bin + 7'd1;
    end
  end

  // BIN UPDATE
  // Outcomes are at least 36 cycles apart, so one bin address serves the whole update. The bin is read, captured,
  // incremented in two 32-bit halves in the same register and then written, which keeps each adder between flops.
  logic        update_read;
  logic        update_capture;
  logic        update_low;
  logic        update_high;
  logic        update_write;
  logic [6:0]  outcome_bin;
  logic [6:0]  update_bin;
  logic [63:0] memory_data;
  logic [63:0] bin_count;
  logic        low_carry;
  logic        saturate;

  assign update_read = outcome_valid && !walk;
  assign outcome_bin = outcome_errors[6:0] | {7{|outcome_errors[9:7]}};

  // The update has no reset, so that an outcome given before a core reset still reaches its bin.
  always_ff @(posedge clk) begin
    update_capture <= update_read;
    update_low <= update_capture;
    update_high <= update_low;
    update_write <= update_high;
  end

  always_ff @(posedge clk) begin
    if (update_read) begin
      update_bin <= outcome_bin;
    end
  end

  // A full count saturates: the low half, wrapped to zero by its carry, is set back to all ones.
  assign saturate = low_carry && &bin_count[63:32];

  always_ff @(posedge clk) begin
    if (update_low) begin
      bin_count[31:0] <= bin_count[31:0] + 32'd1;
      low_carry <= &bin_count[31:0];
    end else if (update_high) begin
      bin_count[63:32] <= (bin_count[63:32] + 32'(low_carry)) | {32{saturate}};
      bin_count[31:0] <= bin_count[31:0] | {32{saturate}};
    end else begin
      bin_count <= memory_data;
    end
  end

  // AXI READ
  logic access_issue;
  logic access_issued;
  logic access_valid;

  assign access_issue = read_request && !access_issued && !walk && !update_read && !update_capture && !update_low
                        && !update_high && !update_write;

  always_ff @(posedge clk) begin
    if (!read_request) begin
      access_issued <= 1'b0;
    end else if (access_issue) begin
      access_issued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    access_valid <= access_issue;
  end

  assign read_done = read_request && (walk || access_valid);
  assign read_data = walk ? 64'd0 : memory_data;

  // MEMORY
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;

  assign memory_enable = walk || update_read || update_write || access_issue;
  assign memory_write = walk || update_write;

  always_comb begin
    if (walk) begin
      memory_address = walk_bin;
    end else if (update_write) begin
      memory_address = update_bin;
    end else if (update_read) begin
      memory_address = outcome_bin;
    end else begin
      memory_address = read_address;
    end
  end

  assign memory_write_data = walk ? 64'd0 : bin_count;

  fse_ram_128x64 u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data)
  );

endmodule
