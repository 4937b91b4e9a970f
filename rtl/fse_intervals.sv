// Interval counts and the memory of the last 256 intervals.
module fse_intervals (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         outcome_valid,
  input  logic [1:0]   outcome_class,
  input  logic [4:0]   outcome_corrected,
  input  logic [3:0]   outcome_frame_starts,
  input  logic [23:0]  cfg_interval_length,
  input  logic         clear_request,
  output logic         clear_done,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_done,
  output logic [127:0] read_data,
  output logic [8:0]   interval_status,
  output logic [23:0]  interval_position
);

  localparam logic [1:0] MISCORRECTED = 2'd1;
  localparam logic [1:0] UNCORRECTABLE = 2'd2;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [4:0] amount);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(amount);
    saturating_add = sum[31:0] | {32{sum[32]}};
  endfunction

  // CLEAR WALK
  // The walk runs from a local flop, so the request from the register file has one load here.
  logic       walk;
  logic       last_entry;
  logic [7:0] walk_entry;

  assign last_entry = walk && &walk_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      walk <= clear_request && !clear_done && !last_entry;
      clear_done <= clear_request && (clear_done || last_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!walk) begin
      walk_entry <= '0;
    end else begin
      walk_entry <= walk_entry + 8'd1;
    end
  end

  // RUNNING COUNTS
  logic [31:0] failed;
  logic [31:0] miscorrected;
  logic [31:0] corrected;
  logic [31:0] lost_frames;
  logic [23:0] position;
  logic [23:0] position_next;     // position after the next outcome
  logic [7:0]  next_entry;
  logic        all_written;
  logic        count;
  logic        codeword_failed;
  logic [31:0] failed_next;
  logic [31:0] miscorrected_next;
  logic [31:0] corrected_next;
  logic [31:0] lost_frames_next;
  logic        interval_end;
  logic        interval_write;

  assign count = outcome_valid && !walk;
  assign codeword_failed = outcome_class != 2'd0;

  assign failed_next = saturating_add(failed, 5'(outcome_class == UNCORRECTABLE));
  assign miscorrected_next = saturating_add(miscorrected, 5'(outcome_class == MISCORRECTED));
  assign corrected_next = saturating_add(corrected, outcome_corrected);
  assign lost_frames_next = saturating_add(lost_frames, codeword_failed ? 5'(outcome_frame_starts) : 5'd0);

  // Lowering the length below the position ends the interval at the next outcome, hence the comparison.
  assign interval_end = cfg_interval_length != 24'd0 && position_next >= cfg_interval_length;
  assign interval_write = count && interval_end;

  always_ff @(posedge clk) begin
    if (!rst_n || walk || interval_write) begin
      failed <= '0;
      miscorrected <= '0;
      corrected <= '0;
      lost_frames <= '0;
      position <= '0;
      position_next <= 24'd1;
    end else if (count) begin
      failed <= failed_next;
      miscorrected <= miscorrected_next;
      corrected <= corrected_next;
      lost_frames <= lost_frames_next;
      position <= position_next;
      position_next <= (position_next + 24'd1) | {24{&position_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || walk) begin
      next_entry <= '0;
      all_written <= 1'b0;
    end else if (interval_write) begin
      next_entry <= next_entry + 8'd1;
      all_written <= all_written || &next_entry;
    end
  end

  assign interval_status = {all_written, next_entry};
  assign interval_position = position;

  // AXI READ
  logic access_issue;
  logic access_issued;
  logic access_valid;

  assign access_issue = read_request && !access_issued && !walk && !outcome_valid;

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

  // MEMORY
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_data;

  assign memory_write = walk || interval_write;
  assign memory_enable = memory_write || access_issue;

  always_comb begin
    if (walk) begin
      memory_address = walk_entry;
    end else if (interval_write) begin
      memory_address = next_entry;
    end else begin
      memory_address = read_address;
    end
  end

  assign memory_write_data = walk ? 128'd0 : {lost_frames_next, corrected_next, miscorrected_next, failed_next};

  fse_ram_256x128 u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_data)
  );

  assign read_done = read_request && (walk || access_valid);
  assign read_data = walk ? 128'd0 : memory_data;

endmodule
