// Failed-codeword capture regions, their directory and the two capture memories.
module fse_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_valid,
  input  logic [9:0]  a_index,
  input  logic [9:0]  a_error,
  input  logic        b_valid,
  input  logic [9:0]  b_index,
  input  logic [9:0]  b_error,
  input  logic        end_valid,
  input  logic        end_keep,
  input  logic [15:0] end_seq,
  input  logic        outcome_valid,
  input  logic [1:0]  outcome_class,
  input  logic        cfg_capture_hold,
  input  logic        clear_request,
  output logic        clear_done,
  output logic        missed_capture,
  input  logic        read_request,
  input  logic [9:0]  read_address,    // {space, index}: space 0 directory, 1 slot A word, 2 slot B word
  output logic        read_done,
  output logic [63:0] read_data
);

  localparam int REGIONS = 16;
  localparam int SLOTS = 2;
  localparam int STORED_RECORDS = 48;

  // A kept region carries its class in the state code.
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] KEPT_MISCORRECTED = 2'd2;
  localparam logic [1:0] KEPT_UNCORRECTABLE = 2'd3;

  function automatic logic [REGIONS-1:0] set_below(input logic [REGIONS-1:0] bits);
    logic [REGIONS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < REGIONS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return below;
  endfunction

  function automatic logic [3:0] region_number(input logic [REGIONS-1:0] onehot);
    logic [3:0] number;
    number = '0;
    for (int i = 0; i < REGIONS; i++) begin
      if (onehot[i]) begin
        number = number | 4'(i);
      end
    end
    return number;
  endfunction

  // DIRECTORY
  logic [1:0]  region_state [REGIONS];
  // Packed, because each region is written under a clock gate of its own.
  logic [REGIONS-1:0][SLOTS-1:0][7:0] region_count;
  logic [REGIONS-1:0][15:0]           region_sequence;

  // RECORD DELAY
  // Records and end marks are handled one cycle after the allocation that they may cause, so that the allocation
  // search ends in a few registers instead of the directory and the memory ports.
  logic        delayed_valid [SLOTS];
  logic [19:0] delayed_record [SLOTS];
  logic        delayed_end;
  logic        early_end;      // end mark that is not accepted
  logic [15:0] delayed_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_valid[0] <= 1'b0;
      delayed_valid[1] <= 1'b0;
      delayed_end <= 1'b0;
      early_end <= 1'b0;
    end else begin
      delayed_valid[0] <= a_valid;
      delayed_valid[1] <= b_valid;
      delayed_end <= end_valid;
      early_end <= end_valid && !end_keep;
    end
  end

  always_ff @(posedge clk) begin
    delayed_record[0] <= {a_index, a_error};
    delayed_record[1] <= {b_index, b_error};
    delayed_seq <= end_seq;
  end

  // ALLOCATION
  // The region pointer is kept as the mask of regions at or after it, and an empty mask searches from region 0.
  // The region of the delayed codeword counts as open, or as free when an early end mark releases it, because its
  // directory entry is written only at the end of this cycle. The hold bit is taken into a core flop so that the
  // axi_clk launch does not start this path.
  logic               hold;
  logic               started;
  logic [REGIONS-1:0] ahead;
  logic [REGIONS-1:0] candidate;
  logic [REGIONS-1:0] upper;
  logic [REGIONS-1:0] upper_below;
  logic [REGIONS-1:0] candidate_below;
  logic [REGIONS-1:0] found_onehot;
  logic [REGIONS-1:0] after_found;
  logic               found_any;
  logic               allocate;
  logic               has_region;
  logic [REGIONS-1:0] region_onehot;
  logic [3:0]         region;

  always_ff @(posedge clk) begin
    hold <= cfg_capture_hold;
  end

  // candidate regions
  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      if (region_onehot[i]) begin
        candidate[i] = early_end;
      end else if (hold) begin
        candidate[i] = region_state[i] == FREE;
      end else begin
        candidate[i] = region_state[i] != OPEN;
      end
    end
  end

  // first candidate from the pointer
  assign upper = candidate & ahead;
  assign upper_below = set_below(upper);
  assign candidate_below = set_below(candidate);
  assign found_onehot = |upper ? upper & ~upper_below : candidate & ~candidate_below;
  assign after_found = |upper ? upper_below : candidate_below;
  assign found_any = |candidate;

  assign allocate = !started && (a_valid || b_valid) && found_any;
  assign region = region_number(region_onehot);

  // CODEWORD IN PROGRESS
  logic [7:0]         record_count [SLOTS];
  logic [7:0]         record_count_next [SLOTS];

  // saturating record counts
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      record_count_next[s] = record_count[s];
      if (delayed_valid[s] && record_count[s] != 8'hFF) begin
        record_count_next[s] = record_count[s] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      ahead <= '1;
      has_region <= 1'b0;
      region_onehot <= '0;
      record_count[0] <= '0;
      record_count[1] <= '0;
    end else begin
      if (end_valid) begin
        started <= 1'b0;
      end else if (a_valid || b_valid) begin
        started <= 1'b1;
      end

      if (allocate) begin
        ahead <= after_found;
        has_region <= 1'b1;
        region_onehot <= found_onehot;
      end else if (delayed_end) begin
        has_region <= 1'b0;
        region_onehot <= '0;
      end

      if (delayed_end) begin
        record_count[0] <= '0;
        record_count[1] <= '0;
      end else begin
        record_count[0] <= record_count_next[0];
        record_count[1] <= record_count_next[1];
      end
    end
  end

  // OUTCOME QUEUE
  // Kept end marks are at least 36 cycles apart and an outcome follows its end mark by well under 144 cycles, so
  // four entries never overflow.
  logic [4:0]         queue [4];   // {has region, region}
  logic [1:0]         queue_write;
  logic [1:0]         queue_read;
  logic               head_valid;
  logic [3:0]         head_region;
  logic               outcome_failed;
  logic [REGIONS-1:0] outcome_onehot;

  assign head_valid = queue[queue_read][4];
  assign head_region = queue[queue_read][3:0];
  assign outcome_failed = outcome_class != 2'd0;

  always_comb begin
    for (int i = 0; i < REGIONS; i++) begin
      outcome_onehot[i] = outcome_valid && head_valid && head_region == 4'(i);
    end
  end

  // push at an accepted end mark
  always_ff @(posedge clk) begin
    if (delayed_end && !early_end) begin
      queue[queue_write] <= {has_region, region};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      missed_capture <= 1'b0;
    end else begin
      if (delayed_end && !early_end) begin
        queue_write <= queue_write + 2'd1;
      end

      if (outcome_valid) begin
        queue_read <= queue_read + 2'd1;
      end

      missed_capture <= outcome_valid && outcome_failed && !head_valid;
    end
  end

  // CLEAR
  // There is no walk, so done follows the request by one cycle and the rising edge of the request frees the kept
  // regions.
  logic clear_start;

  assign clear_start = clear_request && !clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_request;
    end
  end

  // DIRECTORY UPDATE
  // The states stay on the core clock. The counts and sequence number of a region take their clock through two register
  // clock gates that open in every cycle in which the region's entry can change: under reset, while the region is
  // being written, with its outcome and during a clear (section Register clock gating of the specification).
  always_ff @(posedge clk) begin
    for (int i = 0; i < REGIONS; i++) begin
      if (!rst_n) begin
        region_state[i] <= FREE;
      end else if (region_onehot[i]) begin
        if (early_end) begin
          region_state[i] <= FREE;
        end else begin
          region_state[i] <= OPEN;
        end
      end else if (outcome_onehot[i]) begin
        if (outcome_failed) begin
          region_state[i] <= outcome_class == 2'd1 ? KEPT_MISCORRECTED : KEPT_UNCORRECTABLE;
        end else begin
          region_state[i] <= FREE;
        end
      end else if (clear_start && region_state[i][1]) begin
        region_state[i] <= FREE;
      end
    end
  end

  for (genvar i = 0; i < REGIONS; i++) begin : g_directory
    logic entry_enable;
    logic count_clock;
    logic sequence_clock;

    assign entry_enable = !rst_n || region_onehot[i] || outcome_onehot[i] || clear_start;

    fse_clock_gate #(.REGISTER(1'b1)) u_count_gate (
      .clock       (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clock (count_clock)
    );

    fse_clock_gate #(.REGISTER(1'b1)) u_sequence_gate (
      .clock       (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clock (sequence_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        region_count[i][0] <= '0;
        region_count[i][1] <= '0;
      end else if (region_onehot[i]) begin
        if (early_end) begin
          region_count[i][0] <= '0;
          region_count[i][1] <= '0;
        end else begin
          region_count[i][0] <= record_count_next[0];
          region_count[i][1] <= record_count_next[1];
        end
      end else if (outcome_onehot[i]) begin
        if (!outcome_failed) begin
          region_count[i][0] <= '0;
          region_count[i][1] <= '0;
        end
      end else if (clear_start && region_state[i][1]) begin
        region_count[i][0] <= '0;
        region_count[i][1] <= '0;
      end
    end

    always_ff @(posedge sequence_clock) begin
      if (!rst_n) begin
        region_sequence[i] <= '0;
      end else if (region_onehot[i]) begin
        if (early_end) begin
          region_sequence[i] <= '0;
        end else begin
          region_sequence[i] <= delayed_end ? delayed_seq : 16'd0;
        end
      end else if (outcome_onehot[i]) begin
        if (!outcome_failed) begin
          region_sequence[i] <= '0;
        end
      end else if (clear_start && region_state[i][1]) begin
        region_sequence[i] <= '0;
      end
    end
  end

  // RECORD PACKING
  // A word is written in the cycle after its third record or after the end mark. Its data comes straight from the
  // held records, which the next codeword can overwrite only at the edge that completes the write.
  logic [1:0]  fill [SLOTS];
  logic [3:0]  word [SLOTS];
  logic [SLOTS-1:0][2:0][19:0] held;  // packed: each entry is written under a clock gate of its own
  logic        stored [SLOTS];
  logic [2:0]  fill_after [SLOTS];
  logic        write_due [SLOTS];

  // word fill and write request
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stored[s] = delayed_valid[s] && has_region && record_count[s] < 8'(STORED_RECORDS);
      fill_after[s] = {1'b0, fill[s]} + {2'b00, stored[s]};
      write_due[s] = fill_after[s] == 3'd3 || (delayed_end && fill_after[s] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        fill[s] <= '0;
        word[s] <= '0;
      end else begin
        if (delayed_end || write_due[s]) begin
          fill[s] <= '0;
        end else begin
          fill[s] <= fill_after[s][1:0];
        end

        if (delayed_end) begin
          word[s] <= '0;
        end else if (write_due[s]) begin
          word[s] <= word[s] + 4'd1;
        end
      end
    end
  end

  // The held records of a slot take their clock through one register clock gate an entry, which opens only when a
  // record is stored there (section Register clock gating of the specification).
  for (genvar s = 0; s < SLOTS; s++) begin : g_held_slot
    for (genvar k = 0; k < 3; k++) begin : g_held
      logic held_enable;
      logic held_clock;

      assign held_enable = stored[s] && fill[s] == 2'(k);

      fse_clock_gate #(.REGISTER(1'b1)) u_held_gate (
        .clock       (clk),
        .enable      (held_enable),
        .test_enable (scan_en),
        .gated_clock (held_clock)
      );

      always_ff @(posedge held_clock) begin
        if (stored[s] && fill[s] == 2'(k)) begin
          held[s][k] <= delayed_record[s];
        end
      end
    end
  end

  // READ PORT
  // A request is taken on its rising edge, because the access unit holds it low for a cycle between two requests.
  logic        request_seen;
  logic        take_directory;
  logic        take_memory;
  logic        read_pending;
  logic        read_slot;
  logic        read_wanted;
  logic        wanted_slot;
  logic        issue [SLOTS];
  logic        read_access;
  logic        read_return;
  logic        answer_ready;
  logic [63:0] answer;
  logic [63:0] directory_entry;
  logic [63:0] memory_data [SLOTS];

  assign take_directory = read_request && !request_seen && read_address[9:8] == 2'd0;
  assign take_memory = read_request && !request_seen && read_address[9:8] != 2'd0;
  assign read_wanted = take_memory || read_pending;
  assign wanted_slot = take_memory ? read_address[9] : read_slot;

  // memory access when no write is due
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issue[s] = read_wanted && wanted_slot == 1'(s) && !write_due[s];
    end
  end

  // directory entry layout
  // The region's counts are taken whole first, since Icarus Verilog does not take a variable index ahead of a constant
  // one in a packed array.
  logic [SLOTS-1:0][7:0] region_counts;

  assign region_counts = region_count[read_address[3:0]];

  always_comb begin
    logic [1:0]  state;
    logic [7:0]  count_a;
    logic [7:0]  count_b;
    logic [15:0] sequence_number;

    state = region_state[read_address[3:0]];
    count_a = region_counts[0];
    count_b = region_counts[1];
    sequence_number = region_sequence[read_address[3:0]];

    directory_entry = '0;
    directory_entry[1:0] = state[1] ? 2'd2 : state;
    directory_entry[3:2] = {state[1] && state[0], state[1] && !state[0]};
    directory_entry[4] = count_a > 8'(STORED_RECORDS);
    directory_entry[5] = count_b > 8'(STORED_RECORDS);
    directory_entry[15:8] = count_a;
    directory_entry[23:16] = count_b;
    directory_entry[47:32] = sequence_number;
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      read_pending <= 1'b0;
      read_access <= 1'b0;
      read_return <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      request_seen <= read_request;
      read_pending <= read_request && read_wanted && !issue[0] && !issue[1];
      read_access <= read_request && (issue[0] || issue[1]);
      read_return <= read_request && read_access;
      answer_ready <= read_request && (take_directory || read_return);
    end
  end

  // answer register
  always_ff @(posedge clk) begin
    if (take_memory) begin
      read_slot <= read_address[9];
    end

    if (take_directory) begin
      answer <= directory_entry;
    end else if (read_return) begin
      answer <= memory_data[read_slot];
    end
  end

  assign read_done = answer_ready && read_request;
  assign read_data = answer;

  // MEMORY PORTS
  logic        memory_enable [SLOTS];
  logic        memory_write [SLOTS];
  logic [7:0]  memory_address [SLOTS];
  logic [1:0]  memory_records [SLOTS];
  logic [63:0] write_word [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        memory_enable[s] <= 1'b0;
        memory_write[s] <= 1'b0;
      end else begin
        memory_enable[s] <= write_due[s] || issue[s];
        memory_write[s] <= write_due[s];
      end

      if (write_due[s]) begin
        memory_address[s] <= {region, word[s]};
        memory_records[s] <= fill_after[s][1:0];
      end else if (issue[s]) begin
        memory_address[s] <= read_address[7:0];
      end
    end
  end

  // write word
  // A slot's held records are taken whole first, since Icarus Verilog does not take a variable index ahead of a
  // constant one in a packed array.
  always_comb begin
    logic [2:0][19:0] slot_held;

    for (int s = 0; s < SLOTS; s++) begin
      slot_held = held[s];
      write_word[s] = '0;
      write_word[s][61:60] = memory_records[s];
      write_word[s][19:0] = slot_held[0];
      if (memory_records[s] != 2'd1) begin
        write_word[s][39:20] = slot_held[1];
      end
      if (memory_records[s] == 2'd3) begin
        write_word[s][59:40] = slot_held[2];
      end
    end
  end

  fse_ram_256x64 u_memory_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (write_word[0]),
    .read_data  (memory_data[0])
  );

  fse_ram_256x64 u_memory_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (write_word[1]),
    .read_data  (memory_data[1])
  );

endmodule
