// Per-index error counts of one record slot.
module fse_counts (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [9:0]  record_index,
  input  logic        clear_request,
  output logic        clear_done,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_done,
  output logic [31:0] read_data
);

  // Indices 0 to 255 and 256 to 511 fill the two 128-word files, 512 to 543 the first 16 words of the 64-word file.
  // A word holds an even count in bits 31 to 0 and the odd count after it in bits 63 to 32.
  localparam int LOW = 0;
  localparam int HIGH = 1;
  localparam int TOP = 2;

  function automatic logic [2:0] memory_of(input logic [9:8] index);
    memory_of[LOW] = !index[9] && !index[8];
    memory_of[HIGH] = !index[9] && index[8];
    memory_of[TOP] = index[9];
  endfunction

  function automatic logic [31:0] count_of(input logic [9:0] index, input logic [63:0] low, input logic [63:0] high,
                                           input logic [63:0] top);
    logic [63:0] word;
    word = index[9] ? top : (index[8] ? high : low);
    count_of = index[0] ? word[63:32] : word[31:0];
  endfunction

  // CLEAR WALK
  // The walk runs from a local flop, so the request from the register file has one load here.
  logic       walk;
  logic       last_word;
  logic [6:0] walk_word;

  assign last_word = walk && &walk_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      walk <= clear_request && !clear_done && !last_word;
      clear_done <= clear_request && (clear_done || last_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!walk) begin
      walk_word <= '0;
    end else begin
      walk_word <= walk_word + 7'd1;
    end
  end

  // READ ISSUE
  logic [2:0] record_memory;
  logic [2:0] access_memory;
  logic       record_issue;
  logic       access_issue;
  logic       access_issued;
  logic [2:0] memory_read;
  logic [2:0] record_owns;

  assign record_memory = memory_of(record_index[9:8]);
  assign access_memory = memory_of(read_address[9:8]);

  assign record_issue = record_valid && !walk;
  assign access_issue = read_request && !access_issued && !walk && !(record_issue && |(record_memory & access_memory));

  assign record_owns = record_memory & {3{record_issue}};
  assign memory_read = record_owns | access_memory & {3{access_issue}};

  always_ff @(posedge clk) begin
    if (!read_request) begin
      access_issued <= 1'b0;
    end else if (access_issue) begin
      access_issued <= 1'b1;
    end
  end

  // READ CAPTURE
  logic        record_valid_1;
  logic [9:0]  record_index_1;
  logic        access_valid_1;
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [63:0] top_data;
  logic        record_valid_2;
  logic [9:0]  record_index_2;
  logic [31:0] record_raw_2;
  logic        access_valid_2;
  logic [31:0] access_raw_2;

  // The pipeline has no reset, so that the increments of records taken before a core reset are still written. It
  // empties within four cycles of a reset, since the intake and the read request are held off then.
  always_ff @(posedge clk) begin
    record_valid_1 <= record_issue;
    record_valid_2 <= record_valid_1;
    access_valid_1 <= access_issue;
    access_valid_2 <= access_valid_1 && read_request;
    record_index_1 <= record_index;
    record_index_2 <= record_index_1;
    record_raw_2 <= count_of(record_index_1, low_data, high_data, top_data);
    access_raw_2 <= count_of(read_address, low_data, high_data, top_data);
  end

  // INCREMENT
  // The word read for a record misses the results of the three records before it, which are still in the pipeline,
  // so the newest of them with the same index replaces the read value. The comparisons are made a cycle early.
  logic        result_1_valid;
  logic [9:0]  result_1_index;
  logic [31:0] result_1_count;
  logic        result_2_valid;
  logic [9:0]  result_2_index;
  logic [31:0] result_2_count;
  logic [31:0] result_3_count;
  logic [2:0]  record_match;
  logic [2:0]  access_match;
  logic [31:0] record_base;
  logic [31:0] record_count;
  logic [31:0] access_count;

  function automatic logic [2:0] match_of(input logic [9:0] index, input logic valid_1, input logic [9:0] index_1,
                                          input logic valid_2, input logic [9:0] index_2, input logic valid_3,
                                          input logic [9:0] index_3);
    match_of[0] = valid_1 && index_1 == index;
    match_of[1] = valid_2 && index_2 == index;
    match_of[2] = valid_3 && index_3 == index;
  endfunction

  function automatic logic [31:0] newest(input logic [2:0] match, input logic [31:0] count_1,
                                         input logic [31:0] count_2, input logic [31:0] count_3,
                                         input logic [31:0] raw);
    if (match[0]) begin
      newest = count_1;
    end else if (match[1]) begin
      newest = count_2;
    end else if (match[2]) begin
      newest = count_3;
    end else begin
      newest = raw;
    end
  endfunction

  always_ff @(posedge clk) begin
    record_match <= match_of(record_index_1, record_valid_2, record_index_2, result_1_valid, result_1_index,
                             result_2_valid, result_2_index);
    access_match <= match_of(read_address, record_valid_2, record_index_2, result_1_valid, result_1_index,
                             result_2_valid, result_2_index);
  end

  assign record_base = newest(record_match, result_1_count, result_2_count, result_3_count, record_raw_2);
  assign access_count = newest(access_match, result_1_count, result_2_count, result_3_count, access_raw_2);

  // Saturation keeps an all-ones count, which the increment would wrap to zero.
  assign record_count = (record_base + 32'd1) | {32{&record_base}};

  always_ff @(posedge clk) begin
    result_1_valid <= record_valid_2;
    result_2_valid <= result_1_valid;
    result_1_index <= record_index_2;
    result_1_count <= record_count;
    result_2_index <= result_1_index;
    result_2_count <= result_1_count;
    result_3_count <= result_2_count;
  end

  // WRITE
  // The walk has priority on the write port. Records in flight when it starts lose their write, which the walk
  // would have zeroed anyway.
  logic [2:0]  memory_write;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign memory_write = {3{walk}} | memory_of(result_1_index[9:8]) & {3{result_1_valid}};
  assign write_word = walk ? walk_word : result_1_index[7:1];
  assign write_data = walk ? 64'd0 : {result_1_count, result_1_count};
  assign write_mask = {{32{walk || result_1_index[0]}}, {32{walk || !result_1_index[0]}}};

  // MEMORIES
  fse_regfile_128x64 u_low (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (memory_read[LOW]),
    .read_address  (record_owns[LOW] ? record_index[7:1] : read_address[7:1]),
    .read_data     (low_data),
    .write_enable  (memory_write[LOW]),
    .write_address (write_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  fse_regfile_128x64 u_high (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (memory_read[HIGH]),
    .read_address  (record_owns[HIGH] ? record_index[7:1] : read_address[7:1]),
    .read_data     (high_data),
    .write_enable  (memory_write[HIGH]),
    .write_address (write_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  fse_regfile_64x64 u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (memory_read[TOP]),
    .read_address  (record_owns[TOP] ? record_index[6:1] : read_address[6:1]),
    .read_data     (top_data),
    .write_enable  (memory_write[TOP]),
    .write_address (write_word[5:0]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // READ ANSWER
  assign read_done = read_request && (walk || access_valid_2);
  assign read_data = walk ? 32'd0 : access_count;

endmodule
