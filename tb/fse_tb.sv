`timescale 1ns/1ps

module fse_tb;
  import fse_reference::*;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] LENGTH_ADDRESS = 16'h0008;
  localparam logic [15:0] CLEAR_ADDRESS = 16'h000C;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0010;
  localparam logic [15:0] SCRATCH_ADDRESS = 16'h0014;
  localparam logic [15:0] COUNTER_ADDRESS = 16'h0040;
  localparam logic [15:0] INTERVAL_STATUS_ADDRESS = 16'h0060;
  localparam logic [15:0] INTERVAL_POSITION_ADDRESS = 16'h0064;
  localparam logic [15:0] DIRECTORY_ADDRESS = 16'h0100;
  localparam logic [15:0] COUNT_A_ADDRESS = 16'h1000;
  localparam logic [15:0] COUNT_B_ADDRESS = 16'h2000;
  localparam logic [15:0] HISTOGRAM_ADDRESS = 16'h3000;
  localparam logic [15:0] INTERVAL_ADDRESS = 16'h4000;
  localparam logic [15:0] CAPTURE_A_ADDRESS = 16'h5000;
  localparam logic [15:0] CAPTURE_B_ADDRESS = 16'h6000;

  localparam logic [31:0] ID_VALUE = 32'h4653_4501;
  localparam logic [23:0] LENGTH_RESET = 24'h01_0000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int COUNTER_CODEWORDS = 0;
  localparam int COUNTER_FAILED = 1;
  localparam int COUNTER_MISCORRECTED = 2;
  localparam int COUNTER_LOST = 3;
  localparam int COUNTER_SPACING = 4;
  localparam int COUNTER_DROPPED_INDEX = 5;
  localparam int COUNTER_DROPPED_ZERO = 6;
  localparam int COUNTER_MISSED = 7;

  localparam logic [4:0] CLEAR_COUNTS = 5'b00001;
  localparam logic [4:0] CLEAR_HISTOGRAM = 5'b00010;
  localparam logic [4:0] CLEAR_INTERVALS = 5'b00100;
  localparam logic [4:0] CLEAR_DIRECTORY = 5'b01000;
  localparam logic [4:0] CLEAR_COUNTERS = 5'b10000;
  localparam logic [4:0] CLEAR_ALL = 5'b11111;

  localparam int MINIMUM_SPACING = 36;
  localparam int LATENCY_LIMIT = 116;
  localparam int TIMEOUT_EDGES = 128;
  localparam int REGIONS = 16;
  localparam int REGION_RECORDS = 48;

  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int KEPT = 2;

  // With the hold bit set, a region taken this close to a release has no single expected choice
  localparam int RELEASE_GUARD = 8;

  // PLUSARGS
  string test_name;
  int seed;
  real period_ns;
  longint cycle_limit;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic aclk_sync;
  logic rec_a_valid;
  logic [9:0] rec_a_index;
  logic [9:0] rec_a_error;
  logic rec_b_valid;
  logic [9:0] rec_b_index;
  logic [9:0] rec_b_error;
  logic rec_cw_end;
  logic [3:0] rec_frame_starts;
  logic out_valid;
  logic [1:0] out_class;
  logic [9:0] out_errors;
  logic [4:0] out_corrected;
  logic [3:0] out_frame_starts;
  logic [15:0] out_seq;
  logic s_axi_aresetn;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fse dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk_sync(aclk_sync),
    .rec_a_valid(rec_a_valid),
    .rec_a_index(rec_a_index),
    .rec_a_error(rec_a_error),
    .rec_b_valid(rec_b_valid),
    .rec_b_index(rec_b_index),
    .rec_b_error(rec_b_error),
    .rec_cw_end(rec_cw_end),
    .rec_frame_starts(rec_frame_starts),
    .out_valid(out_valid),
    .out_class(out_class),
    .out_errors(out_errors),
    .out_corrected(out_corrected),
    .out_frame_starts(out_frame_starts),
    .out_seq(out_seq),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURE
  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
      $finish;
    end
  endfunction

  // CLOCKS
  // The probe clock lags clk by a quarter period: outputs are sampled on its rising edge, and inputs that
  // answer a change of the bench's own drive are sampled on its falling edge.
  logic probe = 0;
  longint cycle = 0;
  longint axi_edges = 0;
  bit divider = 0;
  bit axi_edge = 0;
  bit sync_seen = 0;
  longint sync_seen_cycle = 0;

  initial begin
    real quarter;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2047;
    quarter = period_ns / 4.0;
    clk = 0;
    forever begin
      #(quarter) clk = 1;
      #(quarter) probe = 1;
      #(quarter) clk = 0;
      #(quarter) probe = 0;
    end
  end

  // axi_clk divider model
  always @(posedge clk) begin
    cycle = cycle + 1;
    axi_edge = divider;
    if (aclk_sync) begin
      divider = 0;
      if (!sync_seen)
        sync_seen_cycle = cycle;
      sync_seen = 1;
    end else begin
      divider = !divider;
    end
    if (axi_edge)
      axi_edges = axi_edges + 1;

    if (axi_edge && !s_axi_aresetn && !rst_n)
      configuration_reset();

    core_step();
    record_counter_history();

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
  end

  // ACLK_SYNC
  int sync_slip = 0;
  bit sync_pause = 0;
  int sync_phase = 0;

  always @(negedge clk) begin
    if (sync_slip > 0) begin
      sync_slip = sync_slip - 1;
      aclk_sync = 0;
    end else if (sync_pause) begin
      aclk_sync = 0;
    end else begin
      aclk_sync = (sync_phase == 0);
      sync_phase = 1 - sync_phase;
    end
  end

  // STIMULUS
  typedef struct packed {
    logic a_valid;
    logic [9:0] a_index;
    logic [9:0] a_error;
    logic b_valid;
    logic [9:0] b_index;
    logic [9:0] b_error;
    logic cw_end;
    logic [3:0] frame_starts;
  } stimulus_t;

  stimulus_t schedule [longint];
  longint schedule_end = 0;
  longint planned_ends[$];

  always @(negedge clk) begin
    stimulus_t item;

    item = '0;
    if (schedule.exists(cycle + 1)) begin
      item = schedule[cycle + 1];
      schedule.delete(cycle + 1);
    end
    rec_a_valid = item.a_valid;
    rec_a_index = item.a_index;
    rec_a_error = item.a_error;
    rec_b_valid = item.b_valid;
    rec_b_index = item.b_index;
    rec_b_error = item.b_error;
    rec_cw_end = item.cw_end;
    rec_frame_starts = item.frame_starts;
  end

  class codeword;
    int index[$];
    int error[$];
    int slot[$];
    int offset[$];
    int length;
    int frame_starts;
    bit has_end;

    function new();
      length = 42;
      frame_starts = 0;
      has_end = 1;
    endfunction
  endclass

  function automatic void add_record(codeword word, int slot, int offset, int index, int error);
    word.slot.push_back(slot);
    word.offset.push_back(offset);
    word.index.push_back(index);
    word.error.push_back(error);
  endfunction

  // record placement in index order
  function automatic void place_records(codeword word, int indices[$], int errors[$], int first_offset,
                                        bit pin_first = 0);
    int places[$];
    int chosen[$];
    int pick;
    int swap;
    int count;
    int first_pick;

    places = {};
    for (int place = 2 * first_offset; place < 2 * word.length; place++)
      places.push_back(place);
    count = (indices.size() < places.size()) ? indices.size() : places.size();
    first_pick = 0;
    if (pin_first && count > 0) begin
      pick = random_range(0, 1);
      chosen.push_back(places[pick]);
      places.delete(pick);
      first_pick = 1;
    end
    for (int k = 0; k < count - first_pick; k++) begin
      pick = random_range(k, places.size() - 1);
      swap = places[k];
      places[k] = places[pick];
      places[pick] = swap;
      chosen.push_back(places[k]);
    end
    chosen.sort();
    for (int k = 0; k < count; k++)
      add_record(word, chosen[k] % 2, chosen[k] / 2, indices[k], errors[k]);
  endfunction

  function automatic codeword make_codeword(int indices[$], int errors[$], int length, int frame_starts);
    codeword word;

    word = new();
    word.length = length;
    word.frame_starts = frame_starts;
    place_records(word, indices, errors, 0);
    return word;
  endfunction

  function automatic longint schedule_codeword(codeword word, longint start);
    stimulus_t item;
    longint at;

    if (start <= cycle + 1)
      fail("bench: codeword scheduled in the past");

    foreach (word.index[k]) begin
      at = start + word.offset[k];
      item = schedule.exists(at) ? schedule[at] : '0;
      if (word.slot[k] == 0) begin
        item.a_valid = 1;
        item.a_index = 10'(word.index[k]);
        item.a_error = 10'(word.error[k]);
      end else begin
        item.b_valid = 1;
        item.b_index = 10'(word.index[k]);
        item.b_error = 10'(word.error[k]);
      end
      schedule[at] = item;
    end

    at = start + word.length - 1;
    if (word.has_end) begin
      item = schedule.exists(at) ? schedule[at] : '0;
      item.cw_end = 1;
      item.frame_starts = 4'(word.frame_starts);
      schedule[at] = item;
      planned_ends.push_back(at);
    end
    if (at > schedule_end)
      schedule_end = at;
    return at;
  endfunction

  function automatic longint next_start();
    return (schedule_end + 1 > cycle + 8) ? schedule_end + 1 : cycle + 8;
  endfunction

  // CORE REFERENCE MODEL
  typedef struct packed {
    logic [63:0] end_cycle;
    logic [1:0] category;
    logic [9:0] errors;
    logic [4:0] corrected;
    logic [3:0] frame_starts;
    logic [15:0] sequence_number;
    logic [7:0] region;
  } expected_t;

  expected_t expected_outcomes[$];

  bit model_in_reset = 0;
  bit fragment = 1;
  bit have_accepted = 0;
  longint last_accepted = 0;
  int next_sequence = 0;

  int current_index[$];
  int current_error[$];
  int current_count = 0;
  bit current_tried = 0;
  int current_region = -1;
  int stored [2];
  int word_number [2];
  longint word_fill [2][$];

  bit [31:0] counter_low [8];
  bit [31:0] counter_high [8];
  bit [31:0] counter_history [16][8];
  bit window_counters = 0;

  bit [31:0] count_low [2][CODE_LENGTH];
  bit [31:0] count_high [2][CODE_LENGTH];
  bit window_counts = 0;

  bit [63:0] histogram_low [128];
  bit [63:0] histogram_high [128];
  bit window_histogram = 0;

  bit [31:0] interval_low [256][4];
  bit [31:0] interval_high [256][4];
  bit interval_known [256];
  int interval_next = 0;
  bit interval_wrapped = 0;
  int position_low = 0;
  int position_high = 0;
  bit [31:0] running_low [4];
  bit [31:0] running_high [4];
  bit window_intervals = 0;

  int region_state [REGIONS];
  int region_class [REGIONS];
  bit region_truncated [REGIONS][2];
  int region_records [REGIONS][2];
  int region_sequence [REGIONS];
  int region_pointer = 0;
  bit directory_trusted = 1;
  bit window_directory = 0;
  longint last_release = -1000;

  logic [63:0] capture_memory [2][256];
  bit capture_known [2][256];
  longint capture_written [2][256];

  // recent memory updates
  typedef struct packed {
    logic [63:0] at;
    logic [1:0] kind;
    logic [9:0] item;
    logic [0:0] slot;
    logic [0:0] exact;
  } event_t;

  event_t recent_events[$];

  // configuration model
  bit control_hold = 0;
  bit [23:0] interval_length = LENGTH_RESET;
  bit [31:0] scratch_value = 0;
  bit [4:0] clear_pending = 0;
  bit configuration_unknown = 1;

  // outcome latency
  bit latency_known = 0;
  int outcome_latency = 0;
  int largest_latency = 0;
  longint outcomes_seen = 0;

  function automatic void configuration_reset();
    control_hold = 0;
    interval_length = LENGTH_RESET;
    scratch_value = 0;
    clear_pending = 0;
    configuration_unknown = 0;
  endfunction

  function automatic void counter_event(int which);
    if (counter_high[which] != 32'hFFFF_FFFF)
      counter_high[which] = counter_high[which] + 1;
    if (!window_counters && counter_low[which] != 32'hFFFF_FFFF)
      counter_low[which] = counter_low[which] + 1;
  endfunction

  function automatic void record_counter_history();
    for (int k = 0; k < 8; k++)
      counter_history[cycle % 16][k] = counter_low[k];
  endfunction

  function automatic void prune_events();
    while (recent_events.size() > 0 && recent_events[0].at + 24 < cycle)
      void'(recent_events.pop_front());
  endfunction

  function automatic void count_event(int slot, int index);
    event_t item;

    if (count_high[slot][index] != 32'hFFFF_FFFF)
      count_high[slot][index] = count_high[slot][index] + 1;
    if (!window_counts && count_low[slot][index] != 32'hFFFF_FFFF)
      count_low[slot][index] = count_low[slot][index] + 1;

    item.at = cycle;
    item.kind = 0;
    item.item = 10'(index);
    item.slot = 1'(slot);
    item.exact = !window_counts;
    recent_events.push_back(item);
  endfunction

  function automatic void write_capture_word(int slot);
    longint word;
    int address;

    word = 0;
    foreach (word_fill[slot][k])
      word = word | (word_fill[slot][k] << (20 * k));
    word = word | (longint'(word_fill[slot].size()) << 60);
    address = 16 * current_region + word_number[slot];
    capture_memory[slot][address] = word;
    capture_known[slot][address] = 1;
    capture_written[slot][address] = cycle;
    word_fill[slot] = {};
    word_number[slot] = word_number[slot] + 1;
  endfunction

  function automatic bit near_release();
    if (cycle - last_release <= RELEASE_GUARD)
      return 1;
    foreach (expected_outcomes[k])
      if (expected_outcomes[k].region != 8'hFF && expected_outcomes[k].category == CORRECTED)
        if (!latency_known || expected_outcomes[k].end_cycle + outcome_latency <= cycle + RELEASE_GUARD)
          return 1;
    return 0;
  endfunction

  function automatic int take_region();
    int region;

    if (control_hold && near_release())
      fail("bench: capture region taken near a region release with the hold bit set");

    for (int k = 0; k < REGIONS; k++) begin
      region = (region_pointer + k) % REGIONS;
      if (control_hold ? (region_state[region] == FREE) : (region_state[region] != OPEN)) begin
        region_state[region] = OPEN;
        region_class[region] = 0;
        region_truncated[region][0] = 0;
        region_truncated[region][1] = 0;
        region_records[region][0] = 0;
        region_records[region][1] = 0;
        region_sequence[region] = 0;
        region_pointer = (region + 1) % REGIONS;
        return region;
      end
    end
    return -1;
  endfunction

  // region release
  function automatic void release_region(int region);
    region_state[region] = FREE;
    region_class[region] = 0;
    region_truncated[region][0] = 0;
    region_truncated[region][1] = 0;
    region_records[region][0] = 0;
    region_records[region][1] = 0;
    region_sequence[region] = 0;
    last_release = cycle;
  endfunction

  function automatic void capture_record(int slot, int index, int error);
    if (!current_tried) begin
      current_tried = 1;
      current_region = take_region();
    end
    if (current_region < 0)
      return;

    if (region_records[current_region][slot] < 255)
      region_records[current_region][slot] = region_records[current_region][slot] + 1;
    if (stored[slot] < REGION_RECORDS) begin
      word_fill[slot].push_back(longint'(index * 1024 + error));
      stored[slot] = stored[slot] + 1;
      if (word_fill[slot].size() == 3)
        write_capture_word(slot);
    end else begin
      region_truncated[current_region][slot] = 1;
    end
  endfunction

  function automatic void slot_step(int slot, logic valid, logic [9:0] index, logic [9:0] error);
    if (!valid || fragment)
      return;
    if (index > 10'd543) begin
      counter_event(COUNTER_DROPPED_INDEX);
      return;
    end
    if (error == 0) begin
      counter_event(COUNTER_DROPPED_ZERO);
      return;
    end

    current_index.push_back(int'(index));
    current_error.push_back(int'(error));
    if (current_count < 1023)
      current_count = current_count + 1;
    count_event(slot, int'(index));
    capture_record(slot, int'(index), int'(error));
  endfunction

  function automatic void clear_current();
    current_index = {};
    current_error = {};
    current_count = 0;
    current_tried = 0;
    current_region = -1;
    for (int slot = 0; slot < 2; slot++) begin
      stored[slot] = 0;
      word_number[slot] = 0;
      word_fill[slot] = {};
    end
  endfunction

  function automatic void end_mark_step();
    decision_t decision;
    expected_t outcome;
    bit accepted;

    if (fragment) begin
      fragment = 0;
      counter_event(COUNTER_LOST);
      clear_current();
      return;
    end

    accepted = !have_accepted || (cycle - last_accepted >= MINIMUM_SPACING);

    // An early codeword frees its region, so its last partial word is not relied on.
    if (current_region >= 0) begin
      for (int slot = 0; slot < 2; slot++)
        if (word_fill[slot].size() > 0) begin
          if (accepted)
            write_capture_word(slot);
          else
            capture_known[slot][16 * current_region + word_number[slot]] = 0;
        end
      region_sequence[current_region] = next_sequence;
    end

    if (accepted) begin
      decision = decoder::classify(current_index, current_error, current_count);
      outcome.end_cycle = cycle;
      outcome.category = decision.category;
      outcome.errors = decision.errors;
      outcome.corrected = decision.corrected;
      outcome.frame_starts = rec_frame_starts;
      outcome.sequence_number = 16'(next_sequence);
      outcome.region = (current_region < 0) ? 8'hFF : 8'(current_region);
      expected_outcomes.push_back(outcome);
      have_accepted = 1;
      last_accepted = cycle;
    end else begin
      counter_event(COUNTER_LOST);
      counter_event(COUNTER_SPACING);
      if (current_region >= 0)
        release_region(current_region);
    end

    next_sequence = (next_sequence + 1) % 65536;
    clear_current();
  endfunction

  // A core reset may cut the memory updates of the last records and outcomes, so its first cycle takes them back out
  // of the lower bounds.
  function automatic void core_reset_enter();
    prune_events();
    foreach (recent_events[k]) begin
      if (recent_events[k].exact) begin
        case (recent_events[k].kind)
          0: count_low[recent_events[k].slot][recent_events[k].item] = count_low[recent_events[k].slot][recent_events[k].item] - 1;
          1: histogram_low[recent_events[k].item] = histogram_low[recent_events[k].item] - 1;
          2: interval_known[recent_events[k].item] = 0;
          default: ;
        endcase
      end
    end
    recent_events = {};
    for (int slot = 0; slot < 2; slot++)
      for (int address = 0; address < 256; address++)
        if (capture_written[slot][address] + 8 >= cycle)
          capture_known[slot][address] = 0;
  endfunction

  function automatic void core_reset_state();
    fragment = 1;
    have_accepted = 0;
    next_sequence = 0;
    clear_current();
    expected_outcomes = {};
    for (int k = 0; k < 8; k++) begin
      counter_low[k] = 0;
      counter_high[k] = 0;
    end
    for (int region = 0; region < REGIONS; region++) begin
      region_state[region] = FREE;
      region_class[region] = 0;
      region_truncated[region][0] = 0;
      region_truncated[region][1] = 0;
      region_records[region][0] = 0;
      region_records[region][1] = 0;
      region_sequence[region] = 0;
    end
    region_pointer = 0;
    directory_trusted = 1;
    interval_next = 0;
    interval_wrapped = 0;
    position_low = 0;
    position_high = 0;
    for (int k = 0; k < 4; k++) begin
      running_low[k] = 0;
      running_high[k] = 0;
    end
  endfunction

  function automatic void core_step();
    if (!rst_n) begin
      if (!model_in_reset)
        core_reset_enter();
      model_in_reset = 1;
      core_reset_state();
      return;
    end
    model_in_reset = 0;
    prune_events();

    slot_step(0, rec_a_valid, rec_a_index, rec_a_error);
    slot_step(1, rec_b_valid, rec_b_index, rec_b_error);
    if (rec_cw_end)
      end_mark_step();
  endfunction

  function automatic bit [31:0] saturating_add(bit [31:0] value, int amount);
    longint sum;

    sum = longint'(value) + amount;
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic void interval_step(int category, int corrected, int frame_starts);
    int amounts [4];
    event_t item;

    amounts[0] = (category == UNCORRECTABLE);
    amounts[1] = (category == MISCORRECTED);
    amounts[2] = corrected;
    amounts[3] = (category != CORRECTED) ? frame_starts : 0;
    for (int k = 0; k < 4; k++) begin
      running_high[k] = saturating_add(running_high[k], amounts[k]);
      if (!window_intervals)
        running_low[k] = saturating_add(running_low[k], amounts[k]);
    end
    position_high = position_high + 1;
    if (!window_intervals)
      position_low = position_low + 1;

    if (interval_length != 0 && position_high >= interval_length) begin
      if (position_low < interval_length || window_intervals)
        fail("bench: interval end with an uncertain position");
      for (int k = 0; k < 4; k++) begin
        interval_low[interval_next][k] = running_low[k];
        interval_high[interval_next][k] = running_high[k];
        running_low[k] = 0;
        running_high[k] = 0;
      end
      interval_known[interval_next] = 1;
      item.at = cycle;
      item.kind = 2;
      item.item = 10'(interval_next);
      item.slot = 0;
      item.exact = 1;
      recent_events.push_back(item);
      interval_next = (interval_next + 1) % 256;
      if (interval_next == 0)
        interval_wrapped = 1;
      position_low = 0;
      position_high = 0;
    end
  endfunction

  function automatic void outcome_step(expected_t outcome);
    int bin;
    int region;
    bit failing;
    event_t item;

    counter_event(COUNTER_CODEWORDS);
    if (outcome.category == UNCORRECTABLE)
      counter_event(COUNTER_FAILED);
    if (outcome.category == MISCORRECTED)
      counter_event(COUNTER_MISCORRECTED);
    failing = (outcome.category != CORRECTED);
    if (failing && outcome.region == 8'hFF)
      counter_event(COUNTER_MISSED);

    bin = (outcome.errors > 127) ? 127 : int'(outcome.errors);
    if (histogram_high[bin] != '1)
      histogram_high[bin] = histogram_high[bin] + 1;
    if (!window_histogram && histogram_low[bin] != '1)
      histogram_low[bin] = histogram_low[bin] + 1;
    item.at = cycle;
    item.kind = 1;
    item.item = 10'(bin);
    item.slot = 0;
    item.exact = !window_histogram;
    recent_events.push_back(item);

    interval_step(int'(outcome.category), int'(outcome.corrected), int'(outcome.frame_starts));

    if (outcome.region != 8'hFF) begin
      region = int'(outcome.region);
      if (failing) begin
        region_state[region] = KEPT;
        region_class[region] = int'(outcome.category);
        if (window_directory)
          directory_trusted = 0;
      end else begin
        release_region(region);
      end
    end
  endfunction

  // MEMORY PRELOAD
  // With +preload=NAME the memory models load tests/cases/NAME.MACRO.hex, the same file for every instance of a
  // macro, and the model starts from the same words.
  string preload_name = "";
  bit preloaded = 0;
  logic [127:0] preload_words [256];
  logic [127:0] preload_check [256];

  // Each file is read over a zero fill and over an all-ones fill, so a word that the file leaves out shows as a
  // difference.
  function automatic void read_preload(input string macro, input int words, input int width);
    string file;

    file = {"tests/cases/", preload_name, ".", macro, ".hex"};
    for (int k = 0; k < 256; k++) begin
      preload_words[k] = '0;
      preload_check[k] = '1;
    end
    $readmemh(file, preload_words, 0, words - 1);
    $readmemh(file, preload_check, 0, words - 1);
    for (int k = 0; k < words; k++)
      if (preload_words[k] !== preload_check[k] || (preload_words[k] >> width) != 0)
        fail($sformatf("bench: %s does not give word %0d of a %0d-bit %s", file, k, width, macro));
  endfunction

  function automatic void load_preload();
    if (!$value$plusargs("preload=%s", preload_name))
      return;
    preloaded = 1;

    read_preload("fakeregfile_128x64", 128, 64);
    for (int slot = 0; slot < 2; slot++)
      for (int index = 0; index < 512; index++) begin
        count_low[slot][index] = preload_words[(index % 256) / 2][32 * (index % 2) +: 32];
        count_high[slot][index] = count_low[slot][index];
      end
    read_preload("fakeregfile_64x64", 64, 64);
    for (int slot = 0; slot < 2; slot++)
      for (int index = 512; index < CODE_LENGTH; index++) begin
        count_low[slot][index] = preload_words[(index - 512) / 2][32 * (index % 2) +: 32];
        count_high[slot][index] = count_low[slot][index];
      end

    read_preload("fakeram7_128x64", 128, 64);
    for (int bin = 0; bin < 128; bin++) begin
      histogram_low[bin] = preload_words[bin][63:0];
      histogram_high[bin] = histogram_low[bin];
    end

    read_preload("fakeram_256x128", 256, 128);
    for (int entry = 0; entry < 256; entry++) begin
      for (int k = 0; k < 4; k++) begin
        interval_low[entry][k] = preload_words[entry][32 * k +: 32];
        interval_high[entry][k] = interval_low[entry][k];
      end
      interval_known[entry] = 1;
    end
  endfunction

  // OUTCOME AND PORT MONITOR
  logic [40:0] previous_axi_outputs = 0;
  bit read_outstanding = 0;
  bit write_outstanding = 0;
  bit monitor_enabled = 0;

  always @(posedge probe) begin
    expected_t outcome;
    int latency;
    logic [40:0] axi_outputs;

    if (monitor_enabled) begin
      if (out_valid === 1'b1) begin
        if (expected_outcomes.size() == 0)
          fail($sformatf("outcome without an accepted codeword: seq %0d class %0d", out_seq, out_class));
        outcome = expected_outcomes.pop_front();
        latency = int'(cycle - longint'(outcome.end_cycle));
        if (!latency_known) begin
          latency_known = 1;
          outcome_latency = latency;
          $display("note: end-mark-to-outcome latency %0d cycles", latency);
        end
        if (latency != outcome_latency)
          fail($sformatf("outcome seq %0d latency %0d, earlier outcomes %0d", outcome.sequence_number, latency, outcome_latency));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("outcome seq %0d latency %0d above %0d", outcome.sequence_number, latency, LATENCY_LIMIT));
        if (latency > largest_latency)
          largest_latency = latency;
        if (file_outcomes_active) begin
          if (file_outcomes.size() == 0)
            fail($sformatf("outcome seq %0d beyond the case file", out_seq));
          else if ({out_class, out_errors, out_corrected, out_frame_starts, out_seq} !== file_outcomes[0][36:0])
            fail($sformatf("outcome seq %0d class %0d errors %0d corrected %0d frames %0d, case file expects %h",
                           out_seq, out_class, out_errors, out_corrected, out_frame_starts, file_outcomes[0][36:0]));
          void'(file_outcomes.pop_front());
        end
        if (out_seq !== outcome.sequence_number || out_class !== outcome.category || out_errors !== outcome.errors ||
            out_corrected !== outcome.corrected || out_frame_starts !== outcome.frame_starts)
          fail($sformatf("outcome: seq %0d class %0d errors %0d corrected %0d frames %0d, expected seq %0d class %0d errors %0d corrected %0d frames %0d",
                         out_seq, out_class, out_errors, out_corrected, out_frame_starts, outcome.sequence_number, outcome.category,
                         outcome.errors, outcome.corrected, outcome.frame_starts));
        outcomes_seen = outcomes_seen + 1;
        outcome_step(outcome);
      end else if (out_valid !== 1'b0 || out_class !== 0 || out_errors !== 0 || out_corrected !== 0 ||
                   out_frame_starts !== 0 || out_seq !== 0) begin
        fail($sformatf("outcome fields not zero while out_valid is low: valid %b class %0d errors %0d corrected %0d frames %0d seq %0d",
                       out_valid, out_class, out_errors, out_corrected, out_frame_starts, out_seq));
      end

      if (expected_outcomes.size() > 0 && cycle - longint'(expected_outcomes[0].end_cycle) > LATENCY_LIMIT)
        fail($sformatf("no outcome for seq %0d within %0d cycles of its end mark", expected_outcomes[0].sequence_number, LATENCY_LIMIT));

      // scan_out is not checked: after scan insertion it carries the last flop of each chain, which the interface
      // specification leaves unspecified in functional mode.
    end

    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
                   s_axi_rdata};
    if (monitor_enabled && sync_seen && cycle > sync_seen_cycle + 4) begin
      if (!axi_edge && axi_outputs !== previous_axi_outputs)
        fail("AXI outputs changed on a clk edge that is not an axi_clk edge");
      if (axi_edge && !s_axi_aresetn && (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0))
        fail("RVALID or BVALID high while s_axi_aresetn is low");
      if (s_axi_rvalid === 1'b1 && !read_outstanding)
        fail("RVALID without an outstanding read");
      if (s_axi_bvalid === 1'b1 && !write_outstanding)
        fail("BVALID without an outstanding write");
    end
    previous_axi_outputs = axi_outputs;
  end

  // AXI MASTER
  bit backpressure = 0;
  bit axi_busy = 0;
  int last_wait_edges = 0;
  longint last_write_accept = 0;

  task automatic axi_next_edge();
    do
      @(negedge clk);
    while (!divider);
  endtask

  task automatic read_transaction(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                                  output bit dropped);
    int edges;
    longint accepted_edge;
    int stall;

    data = 0;
    response = 0;
    dropped = 0;
    edges = 0;

    axi_next_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    forever begin
      @(negedge probe);
      if (!s_axi_aresetn) begin
        s_axi_arvalid = 0;
        dropped = 1;
        return;
      end
      if (s_axi_arready === 1'b1)
        break;
      axi_next_edge();
      edges++;
      if (edges > 4000)
        fail($sformatf("read of %h never accepted", address));
    end
    read_outstanding = 1;
    accepted_edge = axi_edges + 1;

    axi_next_edge();
    s_axi_arvalid = 0;
    s_axi_araddr = 16'(($urandom % 2) ? $urandom : 0);
    stall = backpressure ? random_range(0, 3) : 0;
    s_axi_rready = (stall == 0);
    edges = 0;
    forever begin
      @(negedge probe);
      if (!s_axi_aresetn) begin
        read_outstanding = 0;
        s_axi_rready = 0;
        dropped = 1;
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        break;
      axi_next_edge();
      edges++;
      if (stall > 0) begin
        stall--;
        s_axi_rready = (stall == 0);
      end
      if (edges > TIMEOUT_EDGES + 12)
        fail($sformatf("no read response for %h within %0d axi_clk cycles", address, TIMEOUT_EDGES + 12));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    last_wait_edges = int'(axi_edges + 1 - accepted_edge);
    read_outstanding = 0;

    @(negedge clk);
    s_axi_rready = 0;
  endtask

  task automatic write_transaction(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] response, output bit dropped, input int address_delay,
                                   input int data_delay);
    int edges;
    bit address_done;
    bit data_done;
    int stall;

    response = 0;
    dropped = 0;
    edges = 0;
    address_done = 0;
    data_done = 0;

    axi_next_edge();
    forever begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = !address_done && edges >= address_delay;
      s_axi_wvalid = !data_done && edges >= data_delay;
      @(negedge probe);
      if (!s_axi_aresetn) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        dropped = 1;
        return;
      end
      if ((s_axi_awvalid && s_axi_awready === 1'b1) != (s_axi_wvalid && s_axi_wready === 1'b1))
        fail($sformatf("write to %h: address and data not accepted in one cycle (awvalid %b awready %b wvalid %b wready %b)",
                       address, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready));
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1;
        data_done = 1;
        last_write_accept = cycle + 1;
      end
      if (address_done && data_done)
        break;
      axi_next_edge();
      edges++;
      if (edges > 4000)
        fail($sformatf("write to %h never accepted", address));
    end
    write_outstanding = 1;

    axi_next_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = $urandom;
    stall = backpressure ? random_range(0, 3) : 0;
    s_axi_bready = (stall == 0);
    edges = 0;
    forever begin
      @(negedge probe);
      if (!s_axi_aresetn) begin
        write_outstanding = 0;
        s_axi_bready = 0;
        dropped = 1;
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
      axi_next_edge();
      edges++;
      if (stall > 0) begin
        stall--;
        s_axi_bready = (stall == 0);
      end
      if (edges > 200)
        fail($sformatf("no write response for %h", address));
    end
    response = s_axi_bresp;
    write_outstanding = 0;

    @(negedge clk);
    s_axi_bready = 0;
  endtask

  // REGISTER CLASSES
  localparam int UNMAPPED = 0;
  localparam int READ_WRITE = 1;
  localparam int READ_ONLY_AXI = 2;
  localparam int READ_ONLY_CORE = 3;
  localparam int WIDE = 4;

  function automatic int register_kind(logic [15:0] address);
    logic [15:0] word;

    word = {address[15:2], 2'b00};
    if (word == CONTROL_ADDRESS || word == LENGTH_ADDRESS || word == CLEAR_ADDRESS || word == SCRATCH_ADDRESS)
      return READ_WRITE;
    if (word == ID_ADDRESS || word == STATUS_ADDRESS)
      return READ_ONLY_AXI;
    if (word >= 16'h0040 && word <= 16'h0064)
      return READ_ONLY_CORE;
    if (word >= 16'h0100 && word <= 16'h017C)
      return WIDE;
    if (word >= COUNT_A_ADDRESS && word < COUNT_A_ADDRESS + 4 * CODE_LENGTH)
      return READ_ONLY_CORE;
    if (word >= COUNT_B_ADDRESS && word < COUNT_B_ADDRESS + 4 * CODE_LENGTH)
      return READ_ONLY_CORE;
    if (word >= HISTOGRAM_ADDRESS && word < HISTOGRAM_ADDRESS + 16'h0400)
      return WIDE;
    if (word >= INTERVAL_ADDRESS && word < INTERVAL_ADDRESS + 16'h1000)
      return WIDE;
    if (word >= CAPTURE_A_ADDRESS && word < CAPTURE_A_ADDRESS + 16'h0800)
      return WIDE;
    if (word >= CAPTURE_B_ADDRESS && word < CAPTURE_B_ADDRESS + 16'h0800)
      return WIDE;
    return UNMAPPED;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // PORT PROCESS
  // One process carries out every access and its check. Each call site then inlines only a request and a wait, which
  // keeps the simulator small enough to build quickly.
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_OKAY = 2;
  localparam int CHECK_RANGE = 3;
  localparam int CHECK_ANY = 4;

  int request_kind = 0;
  logic [15:0] request_address = 0;
  logic [31:0] request_data = 0;
  logic [3:0] request_strobe = 0;
  int request_address_delay = 0;
  int request_data_delay = 0;
  int request_check = 0;
  logic [1:0] request_response = 0;
  longint request_low = 0;
  longint request_high = 0;
  bit request_register = 0;
  string request_what = "";
  int request_count = 0;
  int done_count = 0;
  logic [31:0] result_data = 0;
  logic [1:0] result_response = 0;
  bit result_dropped = 0;

  task automatic finish_read();
    if (request_check != CHECK_NONE && result_dropped)
      fail($sformatf("%s: read of %h dropped without a reset", request_what, request_address));

    case (request_check)
      CHECK_EXACT:
        if (result_response !== request_response || result_data !== request_data)
          fail($sformatf("%s: read of %h gave %h response %0d, expected %h response %0d", request_what, request_address,
                         result_data, result_response, request_data, request_response));
      CHECK_OKAY:
        if (result_response !== OKAY)
          fail($sformatf("%s: read of %h gave response %0d, expected OKAY", request_what, request_address,
                         result_response));
      CHECK_RANGE:
        if (result_response !== OKAY || longint'(result_data) < request_low || longint'(result_data) > request_high)
          fail($sformatf("%s: read of %h gave %0d response %0d, expected %0d to %0d", request_what, request_address,
                         result_data, result_response, request_low, request_high));
      default: ;
    endcase
  endtask

  // configuration model update
  task automatic finish_write();
    logic [31:0] mask;
    logic [15:0] word;

    if (request_check != CHECK_NONE && result_dropped)
      fail($sformatf("%s: write of %h dropped without a reset", request_what, request_address));
    if (!request_register)
      return;

    mask = strobe_mask(request_strobe);
    word = {request_address[15:2], 2'b00};
    case (register_kind(request_address))
      READ_WRITE: begin
        if (result_response !== OKAY)
          fail($sformatf("write of %h to %h: response %0d, expected OKAY", request_data, request_address, result_response));
        if (word == CONTROL_ADDRESS && request_strobe[0])
          control_hold = request_data[0];
        if (word == LENGTH_ADDRESS)
          interval_length = (interval_length & ~mask[23:0]) | (request_data[23:0] & mask[23:0]);
        if (word == SCRATCH_ADDRESS)
          scratch_value = (scratch_value & ~mask) | (request_data & mask);
        if (word == CLEAR_ADDRESS && request_strobe[0])
          clear_pending = clear_pending | request_data[4:0];
      end
      UNMAPPED:
        if (result_response !== DECERR)
          fail($sformatf("write to unmapped %h: response %0d, expected DECERR", request_address, result_response));
      default:
        if (result_response !== SLVERR)
          fail($sformatf("write to read-only %h: response %0d, expected SLVERR", request_address, result_response));
    endcase
  endtask

  initial begin
    forever begin
      wait (request_count != done_count);
      if (request_kind == 1) begin
        read_transaction(request_address, result_data, result_response, result_dropped);
        finish_read();
      end else begin
        write_transaction(request_address, request_data, request_strobe, result_response, result_dropped,
                          request_address_delay, request_data_delay);
        finish_write();
      end
      axi_busy = 0;
      done_count = done_count + 1;
    end
  end

  task automatic port_request(input int kind, input logic [15:0] address, input logic [31:0] data, input int check,
                              input string what);
    if (axi_busy)
      fail("bench: two AXI transactions at once");
    axi_busy = 1;
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_check = check;
    request_what = what;
    request_count = request_count + 1;
    // Polled at clock edges: a wait on this expression inside a class method is mis-optimized by Verilator 5.046
    while (done_count != request_count)
      @(negedge clk);
  endtask

  task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit dropped);
    port_request(1, address, 0, CHECK_NONE, "");
    data = result_data;
    response = result_response;
    dropped = result_dropped;
  endtask

  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit dropped,
                               input int address_delay = 0, input int data_delay = 0);
    request_strobe = strobe;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    request_register = 0;
    port_request(2, address, data, CHECK_NONE, "");
    response = result_response;
    dropped = result_dropped;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    request_strobe = strobe;
    request_address_delay = 0;
    request_data_delay = 0;
    request_register = 1;
    port_request(2, address, data, CHECK_OKAY, "write");
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    port_request(1, address, 0, CHECK_ANY, "read");
    data = result_data;
    response = result_response;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string what);
    request_response = expected_response;
    port_request(1, address, expected, CHECK_EXACT, what);
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data, input string what);
    port_request(1, address, 0, CHECK_OKAY, what);
    data = result_data;
  endtask

  task automatic expect_range(input logic [15:0] address, input longint low, input longint high, input string what);
    request_low = low;
    request_high = high;
    port_request(1, address, 0, CHECK_RANGE, what);
  endtask

  // wide value, first word first
  task automatic read_wide(input logic [15:0] base, input int words, output logic [127:0] value, input string what);
    logic [31:0] data;

    value = 0;
    for (int k = 0; k < words; k++) begin
      read_okay(base + 16'(4 * k), data, what);
      value[32 * k +: 32] = data;
    end
  endtask

  function automatic logic [63:0] directory_value(int region);
    logic [63:0] value;

    value = 0;
    value[1:0] = 2'(region_state[region]);
    value[3:2] = 2'(region_class[region]);
    value[4] = region_truncated[region][0];
    value[5] = region_truncated[region][1];
    value[15:8] = 8'(region_records[region][0]);
    value[23:16] = 8'(region_records[region][1]);
    value[47:32] = 16'(region_sequence[region]);
    return value;
  endfunction

  // BENCH MODEL VIEW OF A REGISTER WORD
  function automatic bit model_word(input logic [15:0] address, output longint low, output longint high);
    int index;
    int part;
    logic [63:0] value;

    low = 0;
    high = 0;
    if (address == ID_ADDRESS) begin
      low = ID_VALUE;
    end else if (address == CONTROL_ADDRESS) begin
      low = control_hold;
    end else if (address == LENGTH_ADDRESS) begin
      low = interval_length;
    end else if (address == SCRATCH_ADDRESS) begin
      low = scratch_value;
    end else if (address >= COUNTER_ADDRESS && address < COUNTER_ADDRESS + 32) begin
      low = counter_low[(address - COUNTER_ADDRESS) / 4];
      high = counter_high[(address - COUNTER_ADDRESS) / 4];
      return 1;
    end else if (address == INTERVAL_STATUS_ADDRESS) begin
      low = {interval_wrapped, 8'(interval_next)};
    end else if (address == INTERVAL_POSITION_ADDRESS) begin
      low = position_low;
      high = position_high;
      return 1;
    end else if (address >= DIRECTORY_ADDRESS && address < DIRECTORY_ADDRESS + 16'h80) begin
      if (!directory_trusted)
        return 0;
      value = directory_value((address - DIRECTORY_ADDRESS) / 8);
      low = address[2] ? value[63:32] : value[31:0];
    end else if (address >= COUNT_A_ADDRESS && address < COUNT_B_ADDRESS + 4 * CODE_LENGTH) begin
      index = (address & 16'h0FFF) / 4;
      if (index >= CODE_LENGTH)
        return 0;
      low = count_low[(address >= COUNT_B_ADDRESS) ? 1 : 0][index];
      high = count_high[(address >= COUNT_B_ADDRESS) ? 1 : 0][index];
      return 1;
    end else if (address >= HISTOGRAM_ADDRESS && address < HISTOGRAM_ADDRESS + 16'h400) begin
      index = (address - HISTOGRAM_ADDRESS) / 8;
      low = address[2] ? histogram_low[index][63:32] : histogram_low[index][31:0];
      high = address[2] ? histogram_high[index][63:32] : histogram_high[index][31:0];
      return histogram_low[index][63:32] == histogram_high[index][63:32];
    end else if (address >= INTERVAL_ADDRESS && address < INTERVAL_ADDRESS + 16'h1000) begin
      index = (address - INTERVAL_ADDRESS) / 16;
      part = (address / 4) % 4;
      low = interval_low[index][part];
      high = interval_high[index][part];
      return interval_known[index];
    end else if (address >= CAPTURE_A_ADDRESS && address < CAPTURE_B_ADDRESS + 16'h800) begin
      index = (address & 16'h0FFF) / 8;
      if (index >= 256 || !capture_known[(address >= CAPTURE_B_ADDRESS) ? 1 : 0][index])
        return 0;
      value = capture_memory[(address >= CAPTURE_B_ADDRESS) ? 1 : 0][index];
      low = address[2] ? value[63:32] : value[31:0];
    end else begin
      return 0;
    end
    high = low;
    return 1;
  endfunction

  // Case-file reads of zero counts, zero high halves and zero interval words are made one in sixteen, and of other
  // counts one in four, to keep the runs short. The bench's model still checks every expected value.
  function automatic bit sampled_read(input logic [15:0] address, input logic [31:0] value);
    if (address < COUNT_A_ADDRESS || address >= CAPTURE_A_ADDRESS)
      return 1;
    if (address < HISTOGRAM_ADDRESS)
      return (value != 0) ? (address[3:2] == 0) : (address[5:2] == 0);
    if (address < INTERVAL_ADDRESS)
      return !address[2] || value != 0 || address[6:3] == 0;
    return value != 0 || address[7:4] == 0;
  endfunction

  // RUN STATE
  longint reset_release = 0;
  bit traffic_hold_safe = 0;
  bit background_stop = 0;
  bit background_running = 0;
  bit phase_stop = 0;
  bit phase_running = 0;
  bit traffic_running = 0;

  // CASE FILES
  localparam int CASE_LINES = 32768;

  logic [47:0] case_stimulus [0:CASE_LINES-1];
  logic [39:0] case_outcomes [0:CASE_LINES-1];
  logic [107:0] case_accesses [0:CASE_LINES-1];
  logic [39:0] file_outcomes[$];
  bit file_outcomes_active = 0;
  bit case_reset_control = 0;
  bit case_resets [longint];
  longint case_ends[$];

  always @(negedge clk)
    if (case_reset_control)
      rst_n = !case_resets.exists(cycle + 1);

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // RESETS
  // rst_n low at exactly length clk edges
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length)
      @(negedge clk);
    rst_n = 1;
    reset_release = cycle + 1;
  endtask

  // s_axi_aresetn low at exactly length axi_clk edges
  task automatic axi_reset(input int length);
    axi_next_edge();
    s_axi_aresetn = 0;
    repeat (length)
      axi_next_edge();
    s_axi_aresetn = 1;
  endtask

  // s_axi_aresetn low for 4 axi_clk edges from the core cycle after a request
  // The reset is driven from a process of its own, because Verilator 5.046 does not settle the port's combinational
  // logic after a run task changes an input, so a gate on the reset would still read the old value at the next edge.
  bit cut_reset_request = 0;
  int cut_reset_edges = 0;

  always @(negedge clk)
    if (cut_reset_request) begin
      cut_reset_request = 0;
      cut_reset_edges = 5;
      s_axi_aresetn = 0;
    end else if (cut_reset_edges > 0 && divider) begin
      cut_reset_edges = cut_reset_edges - 1;
      if (cut_reset_edges == 0)
        s_axi_aresetn = 1;
    end

  // RUNS
  class bench_runs;

    task check_configuration(input string what);
      logic [31:0] data;

      expect_read(ID_ADDRESS, ID_VALUE, OKAY, {what, ": ID"});
      expect_read(CONTROL_ADDRESS, {31'b0, control_hold}, OKAY, {what, ": CONTROL"});
      expect_read(LENGTH_ADDRESS, {8'b0, interval_length}, OKAY, {what, ": INTERVAL_LENGTH"});
      expect_read(SCRATCH_ADDRESS, scratch_value, OKAY, {what, ": SCRATCH"});
      read_okay(CLEAR_ADDRESS, data, {what, ": CLEAR"});
      if ((data & ~{27'b0, clear_pending}) != 0)
        fail($sformatf("%s: CLEAR reads %h with only %b requested", what, data, clear_pending));
    endtask



    // outcomes and memory updates settled
    task wait_quiet();
      wait_until(schedule_end + 1);
      while (expected_outcomes.size() > 0)
        @(negedge clk);
      wait_cycles(64);
    endtask

    task wait_clear_done(input logic [4:0] bits, input int limit_cycles, input string what);
      logic [31:0] data;
      longint start;

      start = cycle;
      forever begin
        read_okay(CLEAR_ADDRESS, data, what);
        if ((data[4:0] & ~clear_pending) != 0)
          fail($sformatf("%s: CLEAR reads %b with only %b requested", what, data[4:0], clear_pending));
        clear_pending = clear_pending & data[4:0];
        if ((data[4:0] & bits) == 0)
          break;
        if (cycle - start > limit_cycles)
          fail($sformatf("%s: CLEAR bits %b still set after %0d cycles", what, data[4:0] & bits, limit_cycles));
      end
    endtask

    // CLEARS
    // A count made between the start of a clear and the moment its end is seen may or may not survive it, so it
    // raises only the upper bound.
    function void clear_begin(logic [4:0] bits);
      if (bits & CLEAR_COUNTS) begin
        for (int slot = 0; slot < 2; slot++)
          for (int index = 0; index < CODE_LENGTH; index++) begin
            count_low[slot][index] = 0;
            count_high[slot][index] = 0;
          end
        window_counts = 1;
      end
      if (bits & CLEAR_HISTOGRAM) begin
        for (int bin = 0; bin < 128; bin++) begin
          histogram_low[bin] = 0;
          histogram_high[bin] = 0;
        end
        window_histogram = 1;
      end
      if (bits & CLEAR_INTERVALS) begin
        for (int entry = 0; entry < 256; entry++) begin
          for (int k = 0; k < 4; k++) begin
            interval_low[entry][k] = 0;
            interval_high[entry][k] = 0;
          end
          interval_known[entry] = 1;
        end
        interval_next = 0;
        interval_wrapped = 0;
        position_low = 0;
        position_high = 0;
        for (int k = 0; k < 4; k++) begin
          running_low[k] = 0;
          running_high[k] = 0;
        end
        window_intervals = 1;
      end
      if (bits & CLEAR_DIRECTORY) begin
        for (int region = 0; region < REGIONS; region++)
          if (region_state[region] == KEPT) begin
            region_state[region] = FREE;
            region_class[region] = 0;
            region_truncated[region][0] = 0;
            region_truncated[region][1] = 0;
            region_records[region][0] = 0;
            region_records[region][1] = 0;
            region_sequence[region] = 0;
          end
        window_directory = 1;
      end
      if (bits & CLEAR_COUNTERS) begin
        for (int k = 0; k < 8; k++) begin
          counter_low[k] = 0;
          counter_high[k] = 0;
        end
        window_counters = 1;
      end
    endfunction

    function void clear_end(logic [4:0] bits);
      if (bits & CLEAR_COUNTS)
        window_counts = 0;
      if (bits & CLEAR_HISTOGRAM)
        window_histogram = 0;
      if (bits & CLEAR_INTERVALS)
        window_intervals = 0;
      if (bits & CLEAR_DIRECTORY)
        window_directory = 0;
      if (bits & CLEAR_COUNTERS)
        window_counters = 0;
    endfunction

    task clear(input logic [4:0] bits, input string what);
      clear_begin(bits);
      wait_cycles(8);
      write_register(CLEAR_ADDRESS, {27'b0, bits});
      wait_clear_done(bits, 4000, what);
      clear_end(bits);
    endtask

    // END-OF-RUN COMPARISONS
    function string counter_name(int which);
      case (which)
        COUNTER_CODEWORDS: return "CODEWORDS";
        COUNTER_FAILED: return "FAILED";
        COUNTER_MISCORRECTED: return "MISCORRECTED";
        COUNTER_LOST: return "LOST_CODEWORDS";
        COUNTER_SPACING: return "SPACING_ERRORS";
        COUNTER_DROPPED_INDEX: return "DROPPED_INDEX";
        COUNTER_DROPPED_ZERO: return "DROPPED_ZERO";
        default: return "MISSED_CAPTURES";
      endcase
    endfunction

    task check_counters(input string what);
      for (int k = 0; k < 8; k++)
        expect_range(COUNTER_ADDRESS + 16'(4 * k), counter_low[k], counter_high[k], {what, ": ", counter_name(k)});
      expect_read(INTERVAL_STATUS_ADDRESS, {23'b0, interval_wrapped, 8'(interval_next)}, OKAY, {what, ": INTERVAL_STATUS"});
      expect_range(INTERVAL_POSITION_ADDRESS, position_low, position_high, {what, ": INTERVAL_POSITION"});
    endtask

    task check_count(input int slot, input int index, input string what);
      expect_range(((slot == 0) ? COUNT_A_ADDRESS : COUNT_B_ADDRESS) + 16'(4 * index), count_low[slot][index],
                   count_high[slot][index], $sformatf("%s: COUNT_%s[%0d]", what, (slot == 0) ? "A" : "B", index));
    endtask

    // counts, each with its stride
    task check_counts(input int stride, input string what, input int nonzero_stride = 1);
      for (int slot = 0; slot < 2; slot++)
        for (int index = 0; index < CODE_LENGTH; index++)
          if ((count_high[slot][index] != 0 && index % nonzero_stride == 0) || index % stride == 0)
            check_count(slot, index, what);
    endtask

    task check_histogram(input string what);
      logic [127:0] value;

      for (int bin = 0; bin < 128; bin++) begin
        read_wide(HISTOGRAM_ADDRESS + 16'(8 * bin), 2, value, what);
        if (value[63:0] < histogram_low[bin] || value[63:0] > histogram_high[bin])
          fail($sformatf("%s: HISTOGRAM[%0d] reads %0d, expected %0d to %0d", what, bin, value[63:0], histogram_low[bin],
                         histogram_high[bin]));
      end
    endtask

    task check_histogram_bin(input int bin, input string what);
      logic [127:0] value;

      read_wide(HISTOGRAM_ADDRESS + 16'(8 * bin), 2, value, what);
      if (value[63:0] < histogram_low[bin] || value[63:0] > histogram_high[bin])
        fail($sformatf("%s: HISTOGRAM[%0d] reads %0d, expected %0d to %0d", what, bin, value[63:0], histogram_low[bin],
                       histogram_high[bin]));
    endtask

    task check_interval(input int entry, input string what);
      logic [127:0] value;

      if (!interval_known[entry])
        return;
      read_wide(INTERVAL_ADDRESS + 16'(16 * entry), 4, value, what);
      for (int k = 0; k < 4; k++)
        if (value[32 * k +: 32] < interval_low[entry][k] || value[32 * k +: 32] > interval_high[entry][k])
          fail($sformatf("%s: INTERVAL[%0d] word %0d reads %0d, expected %0d to %0d", what, entry, k, value[32 * k +: 32],
                         interval_low[entry][k], interval_high[entry][k]));
    endtask

    task check_intervals(input int count, input string what);
      for (int entry = 0; entry < count; entry++)
        if (entry % 16 == 0 || interval_high[entry][0] != 0 || interval_high[entry][1] != 0 ||
            interval_high[entry][2] != 0 || interval_high[entry][3] != 0)
          check_interval(entry, what);
    endtask

    task check_directory(input string what);
      logic [127:0] value;
      logic [63:0] expected;

      if (!directory_trusted)
        fail("bench: directory model lost by a clear that met a failed outcome");
      for (int region = 0; region < REGIONS; region++) begin
        read_wide(DIRECTORY_ADDRESS + 16'(8 * region), 2, value, what);
        expected = directory_value(region);
        if (value[63:0] !== expected)
          fail($sformatf("%s: DIRECTORY[%0d] reads %h, expected %h", what, region, value[63:0], expected));
      end
    endtask

    task check_capture_word(input int slot, input int address, input string what);
      logic [127:0] value;

      read_wide(((slot == 0) ? CAPTURE_A_ADDRESS : CAPTURE_B_ADDRESS) + 16'(8 * address), 2, value, what);
      if (value[63:0] !== capture_memory[slot][address])
        fail($sformatf("%s: CAPTURE_%s[%0d] reads %h, expected %h", what, (slot == 0) ? "A" : "B", address, value[63:0],
                       capture_memory[slot][address]));
    endtask

    // words of kept codewords
    task check_capture(input string what);
      int words;
      int records;

      if (!directory_trusted)
        fail("bench: capture model lost by a clear that met a failed outcome");
      for (int region = 0; region < REGIONS; region++)
        if (region_state[region] == KEPT)
          for (int slot = 0; slot < 2; slot++) begin
            records = (region_records[region][slot] < REGION_RECORDS) ? region_records[region][slot] : REGION_RECORDS;
            words = (records + 2) / 3;
            for (int word = 0; word < words; word++) begin
              if (!capture_known[slot][16 * region + word])
                fail("bench: kept capture word without a model value");
              check_capture_word(slot, 16 * region + word, what);
            end
          end
    endtask

    task check_everything(input int count_stride, input string what, input int nonzero_stride = 1);
      check_configuration(what);
      check_counters(what);
      check_counts(count_stride, what, nonzero_stride);
      check_histogram(what);
      check_intervals(256, what);
      check_directory(what);
      check_capture(what);
    endtask



    function bit release_window(longint at);
      if (!latency_known)
        return 1;
      foreach (planned_ends[k]) begin
        if (planned_ends[k] + outcome_latency + RELEASE_GUARD >= at &&
            planned_ends[k] + outcome_latency - RELEASE_GUARD <= at)
          return 1;
      end
      return 0;
    endfunction

    function void prune_planned_ends();
      while (planned_ends.size() > 0 && planned_ends[0] + LATENCY_LIMIT + 2 * RELEASE_GUARD < cycle)
        void'(planned_ends.pop_front());
    endfunction

    function int first_safe_offset(longint start, int length);
      for (int offset = 0; offset < length; offset++)
        if (!release_window(start + offset))
          return offset;
      return length;
    endfunction

    // kind 0 corrected, 1 uncorrectable, 2 miscorrected
    function void random_pattern(int kind, int capacity, ref int indices[$], ref int errors[$]);
      int weight;
      int extra;

      indices = {};
      errors = {};
      case (kind)
        0: patterns::uncorrectable_pattern(random_range(0, (capacity < 15) ? capacity : 15), indices, errors);
        1: patterns::uncorrectable_pattern(random_range(16, capacity), indices, errors);
        default: begin
          extra = random_range(0, 15);
          if (capacity < 31 + extra)
            extra = capacity - 31;
          weight = random_range(31, capacity - extra);
          patterns::miscorrection_pattern(weight, extra, indices, errors);
        end
      endcase
    endfunction

    // random codeword
    function codeword random_codeword(int length, int kind, longint start, bit with_bad_records);
      codeword word;
      int indices[$];
      int errors[$];
      int first;
      int capacity;
      int offset;
      int slot;
      int taken [2][$];
      bit used;

      word = new();
      word.length = length;
      word.frame_starts = random_range(0, 15);

      first = traffic_hold_safe ? first_safe_offset(start, length) : 0;
      capacity = 2 * (length - first);
      if (kind == 2 && capacity < 31)
        kind = 1;
      if (kind == 1 && capacity < 16)
        kind = 0;
      if (capacity > 0) begin
        random_pattern(kind, (capacity > 84) ? 84 : capacity, indices, errors);
        if (with_bad_records && indices.size() > 2 && random_range(0, 9) == 0) begin
          indices.push_back(indices[random_range(0, indices.size() - 1)]);
          errors.push_back(random_range(1, 1023));
          sort_pattern(indices, errors);
        end
        place_records(word, indices, errors, first, traffic_hold_safe);
      end

      if (with_bad_records && random_range(0, 2) == 0) begin
        for (int k = random_range(1, 3); k > 0; k--) begin
          offset = random_range(0, length - 1);
          slot = random_range(0, 1);
          used = 0;
          foreach (word.offset[m])
            if (word.offset[m] == offset && word.slot[m] == slot)
              used = 1;
          if (!used) begin
            if (random_range(0, 1) == 0)
              add_record(word, slot, offset, random_range(544, 1023), random_range(0, 1023));
            else
              add_record(word, slot, offset, random_range(0, 543), 0);
          end
        end
      end
      return word;
    endfunction

    function int random_kind(int corrected_share, int miscorrected_share);
      int roll;

      roll = random_range(0, 99);
      if (roll < corrected_share)
        return 0;
      if (roll < corrected_share + miscorrected_share)
        return 2;
      return 1;
    endfunction

    // traffic kept ahead of the clock
    task run_traffic(input int count, input int shortest, input int longest, input int corrected_share,
                               input int miscorrected_share, input bit with_bad_records);
      codeword word;
      longint start;
      int length;

      for (int k = 0; k < count; k++) begin
        while (schedule_end > cycle + 200)
          @(negedge clk);
        prune_planned_ends();
        start = next_start();
        length = random_range(shortest, longest);
        word = random_codeword(length, random_kind(corrected_share, miscorrected_share), start, with_bad_records);
        void'(schedule_codeword(word, start));
      end
    endtask

    // empty codeword
    function longint schedule_empty(int length);
      codeword word;

      word = new();
      word.length = length;
      return schedule_codeword(word, next_start());
    endfunction

    // Per-index counts and histogram bins have no reset value, so the first increment after power-up is judged
    // against the value read before it. A core reset then returns the region pointer to 0.
    task power_up_counts();
      logic [31:0] power_up [2];
      logic [31:0] incremented;
      logic [15:0] address [2];
      logic [127:0] bin_value;
      logic [63:0] bin_power_up;
      logic [63:0] bin_expected;
      codeword word;

      address[0] = COUNT_A_ADDRESS + 16'(4 * 300);
      address[1] = COUNT_B_ADDRESS + 16'(4 * 530);
      for (int slot = 0; slot < 2; slot++)
        read_okay(address[slot], power_up[slot], "count at power-up");

      // Bin 2 takes the codeword below while its start value is in the latch. Only a start value with bits set
      // in the high half (all ones, or random) tests the latch and the high-half read path here.
      read_wide(HISTOGRAM_ADDRESS + 16'(8 * 2), 2, bin_value, "histogram bin at power-up");
      bin_power_up = bin_value[63:0];
      expect_read(HISTOGRAM_ADDRESS + 16'(8 * 2), bin_power_up[31:0], OKAY, "histogram low half at power-up, again");

      word = new();
      word.length = 40;
      add_record(word, 0, 0, 300, 1);
      add_record(word, 1, 0, 530, 1);
      void'(schedule_codeword(word, next_start()));
      wait_quiet();
      for (int slot = 0; slot < 2; slot++) begin
        read_okay(address[slot], incremented, "count after its first increment");
        if (incremented !== ((power_up[slot] == 32'hFFFF_FFFF) ? power_up[slot] : power_up[slot] + 1))
          fail($sformatf("count at %h read %h at power-up and %h after one increment", address[slot], power_up[slot],
                         incremented));
      end

      expect_read(HISTOGRAM_ADDRESS + 16'(8 * 2) + 16'h4, bin_power_up[63:32], OKAY,
                  "histogram high half at power-up, from the latch across its first update");
      read_wide(HISTOGRAM_ADDRESS + 16'(8 * 2), 2, bin_value, "histogram bin after its first update");
      bin_expected = (bin_power_up == '1) ? bin_power_up : bin_power_up + 64'd1;
      if (bin_value[63:0] !== bin_expected)
        fail($sformatf("HISTOGRAM[2] read %h at power-up and %h after one codeword, expected %h", bin_power_up,
                       bin_value[63:0], bin_expected));

      core_reset(8);
      void'(schedule_empty(40));
      wait_quiet();
    endtask

    // RUN START
    task start_run();
      rst_n = 0;
      s_axi_aresetn = 0;
      s_axi_awaddr = 0;
      s_axi_awvalid = 0;
      s_axi_wdata = 0;
      s_axi_wstrb = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      s_axi_araddr = 0;
      s_axi_arvalid = 0;
      s_axi_rready = 0;
      scan_en = 0;
      scan_in = 0;

      // The memory models take a preload at the 16th clock edge, inside this reset.
      wait_cycles(24);
      rst_n = 1;
      axi_next_edge();
      s_axi_aresetn = 1;
      wait_cycles(4);
      monitor_enabled = 1;

      check_configuration("after power-up reset");
      expect_read(STATUS_ADDRESS, 0, OKAY, "STATUS after power-up reset");

      void'(schedule_empty(40));
      wait_quiet();
      expect_read(COUNTER_ADDRESS + 4 * COUNTER_LOST, 1, OKAY, "fragment after power-up reset");
      power_up_counts();

      // A preload stays until its run has read it.
      if (!preloaded)
        clear(CLEAR_ALL, "clear after power-up");

      void'(schedule_empty(40));
      wait_quiet();
      if (!latency_known)
        fail("no outcome for the first codeword");
    endtask

    function longint count_floor(int slot, int index);
      longint floor;

      floor = count_low[slot][index];
      foreach (recent_events[k])
        if (recent_events[k].kind == 0 && recent_events[k].exact && recent_events[k].slot == 1'(slot) &&
            recent_events[k].item == 10'(index) && recent_events[k].at + 16 > cycle)
          floor = floor - 1;
      return floor;
    endfunction

    task expect_live_count(input int slot, input int index, input string what);
      logic [31:0] data;
      longint low;

      low = count_floor(slot, index);
      read_okay(((slot == 0) ? COUNT_A_ADDRESS : COUNT_B_ADDRESS) + 16'(4 * index), data, what);
      if (longint'(data) < low || longint'(data) > longint'(count_high[slot][index]))
        fail($sformatf("%s: COUNT_%s[%0d] reads %0d, expected %0d to %0d", what, (slot == 0) ? "A" : "B", index, data, low,
                       count_high[slot][index]));
    endtask

    task expect_live_counter(input int which, input string what);
      logic [31:0] data;
      longint low;

      low = counter_history[(cycle - 12) % 16][which];
      read_okay(COUNTER_ADDRESS + 16'(4 * which), data, what);
      if (longint'(data) < low || longint'(data) > longint'(counter_high[which]))
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_name(which), data, low, counter_high[which]));
    endtask

    task background_reads(input bit with_counters);
      int slot;
      int index;

      while (!background_stop) begin
        case (random_range(0, 7))
          0: expect_read(ID_ADDRESS, ID_VALUE, OKAY, "ID during traffic");
          1: begin
            write_register(SCRATCH_ADDRESS, $urandom, 4'(random_range(1, 15)));
            expect_read(SCRATCH_ADDRESS, scratch_value, OKAY, "SCRATCH during traffic");
          end
          2, 3: if (with_counters && cycle > 32)
            expect_live_counter(random_range(0, 7), "counter during traffic");
          4, 5: begin
            slot = random_range(0, 1);
            index = random_range(0, CODE_LENGTH - 1);
            for (int k = recent_events.size() - 1; k >= 0; k--)
              if (recent_events[k].kind == 0) begin
                slot = recent_events[k].slot;
                index = recent_events[k].item;
                break;
              end
            expect_live_count(slot, index, "count during traffic");
          end
          6: begin
            expect_read(CONTROL_ADDRESS, {31'b0, control_hold}, OKAY, "CONTROL during traffic");
            expect_read(LENGTH_ADDRESS, {8'b0, interval_length}, OKAY, "INTERVAL_LENGTH during traffic");
          end
          default: wait_cycles(random_range(1, 40));
        endcase
      end
      background_running = 0;
    endtask

    task start_background(input bit with_counters);
      background_stop = 0;
      background_running = 1;
      fork
        background_reads(with_counters);
      join_none
    endtask

    task stop_background();
      background_stop = 1;
      while (background_running)
        @(negedge clk);
    endtask

    // SCHEDULING HELPERS
    function int length_for(int records);
      return (records / 2 + 2 > 40) ? records / 2 + 2 : 40;
    endfunction

    function decision_t counted_decision(int indices[$], int errors[$]);
      int kept_indices[$];
      int kept_errors[$];
      int count;

      count = 0;
      foreach (indices[k])
        if (indices[k] <= 543 && errors[k] != 0) begin
          kept_indices.push_back(indices[k]);
          kept_errors.push_back(errors[k]);
          count = (count < 1023) ? count + 1 : 1023;
        end
      return decoder::classify(kept_indices, kept_errors, count);
    endfunction

    // pattern checked against its class
    function longint schedule_pattern(int indices[$], int errors[$], int length, string name,
                                                int category = -1, int corrected = -1);
      decision_t decision;
      codeword word;

      decision = counted_decision(indices, errors);
      if (category >= 0 && (decision.category != 2'(category) || (corrected >= 0 && decision.corrected != 5'(corrected))))
        fail($sformatf("bench: pattern %s decodes as class %0d corrected %0d, built for class %0d corrected %0d", name,
                       decision.category, decision.corrected, category, corrected));
      word = make_codeword(indices, errors, length, random_range(0, 15));
      return schedule_codeword(word, next_start());
    endfunction

    // one slot in every cycle
    function codeword dense_codeword(int slot, int length, int low, int high);
      codeword word;
      int indices[$];
      int span;

      word = new();
      word.length = length;
      word.frame_starts = random_range(0, 15);
      span = high - low + 1;
      for (int offset = 0; offset < length; offset++) begin
        if (span >= length)
          indices.push_back(low + (offset * span) / length);
        else
          indices.push_back(low + offset % span);
      end
      for (int offset = 0; offset < length; offset++)
        add_record(word, slot, offset, indices[offset], random_range(1, 1023));
      return word;
    endfunction

    function longint schedule_saturation(int slot, int low, int high, int cycles);
      longint finish;

      finish = 0;
      for (int done = 0; done < cycles; done += 42)
        finish = schedule_codeword(dense_codeword(slot, 42, low, high), next_start());
      return finish;
    endfunction

    // failing codeword
    function longint schedule_failing(int records, int length);
      int indices[$];
      int errors[$];

      patterns::uncorrectable_pattern(records, indices, errors);
      return schedule_codeword(make_codeword(indices, errors, length, random_range(1, 15)), next_start());
    endfunction

    // WORKLOAD
    task run_workload();
      int indices[$];
      int errors[$];
      codeword word;
      longint start;
      longint end_cycle;
      longint outcomes_before;
      int length;

      cycle_limit = 150_000;

      // model's workload set, fragment first
      outcomes_before = outcomes_seen;
      play_case("workload");
      if (case_ends.size() < 3 || outcomes_seen - outcomes_before != case_ends.size() - 1)
        fail($sformatf("workload: %0d outcomes for %0d end marks after the fragment", outcomes_seen - outcomes_before,
                       case_ends.size() - 1));
      $display("FIGURE cycles_per_codeword %0.2f", real'(case_ends[case_ends.size() - 1] - case_ends[1]) /
               real'(case_ends.size() - 2));
      $display("FIGURE outcome_latency_cycles %0d", largest_latency);

      // more with register reads
      write_register(LENGTH_ADDRESS, 50);
      start_background(1);
      start = next_start();
      for (int k = 0; k < 150; k++) begin
        while (schedule_end > cycle + 300)
          @(negedge clk);
        length = (k % 2 == 0) ? 42 : 43;
        random_pattern((random_range(0, 99) < 40) ? 2 : 1, 2 * length, indices, errors);
        word = make_codeword(indices, errors, length, random_range(0, 15));
        end_cycle = schedule_codeword(word, start);
        start = end_cycle + 1;
      end
      wait_quiet();
      stop_background();
      check_counters("workload");
      check_histogram("workload");
      check_intervals(8, "workload");
      check_directory("workload");
      check_capture("workload");
    endtask

    // DIRECTED CASES
    task run_directed();
      int indices[$];
      int errors[$];

      cycle_limit = 150_000;
      play_cases('{"decode", "r1", "miscorrected", "intake"});
      write_register(LENGTH_ADDRESS, 5);

      // locator length against the root count
      patterns::case_a(indices, errors);
      void'(schedule_pattern(indices, errors, 40, "R1 case A", UNCORRECTABLE, 0));
      patterns::case_b(indices, errors);
      void'(schedule_pattern(indices, errors, 40, "R1 case B", UNCORRECTABLE, 0));
      patterns::case_c(indices, errors);
      void'(schedule_pattern(indices, errors, 40, "R1 case C", UNCORRECTABLE, 0));

      // 0 to 15 extra errors
      for (int extra = 0; extra <= 15; extra++) begin
        patterns::miscorrection_pattern(random_range(31, 84 - 15), extra, indices, errors);
        void'(schedule_pattern(indices, errors, length_for(indices.size()), $sformatf("miscorrection %0d", extra),
                               MISCORRECTED, extra));
      end

      wait_quiet();
      check_everything(8, "directed");
    endtask

    // RANDOM TRAFFIC
    task run_random();
      int hold;

      cycle_limit = 150_000;
      backpressure = 1;
      phase_stop = 0;
      phase_running = 1;
      fork
        phase_changes();
      join_none
      for (int phase = 0; phase < 4; phase++) begin
        hold = (phase == 0) ? 0 : random_range(0, 1);
        write_register(CONTROL_ADDRESS, hold);
        write_register(LENGTH_ADDRESS, random_range(1, 25));
        traffic_hold_safe = hold;
        start_background(1);
        run_traffic(75, 36, 90, 35, 20, 1);
        wait_quiet();
        stop_background();
        check_counters($sformatf("random phase %0d", phase));
        check_directory($sformatf("random phase %0d", phase));
      end
      traffic_hold_safe = 0;
      phase_stop = 1;
      while (phase_running)
        @(negedge clk);
      check_everything((seed % 2 == 0) ? 4 : 1, "random", (seed % 2 == 0) ? 2 : 1);
    endtask

    // COLLISIONS AND REGISTER PORT
    task register_checks();
      logic [15:0] unmapped [$];
      logic [15:0] read_only [$];
      logic [1:0] response;
      bit dropped;

      expect_read(16'h0001, ID_VALUE, OKAY, "ID with address bit 0 set");
      expect_read(16'h0003, ID_VALUE, OKAY, "ID with address bits 1 and 0 set");

      write_register(SCRATCH_ADDRESS, 32'hA5A5_5A5A);
      write_register(SCRATCH_ADDRESS, 32'h1234_5678, 4'b0101);
      write_register(SCRATCH_ADDRESS + 16'h2, 32'hCAFE_0000, 4'b1000);
      write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
      write_register(LENGTH_ADDRESS, 32'hFFFF_FFFF);
      check_configuration("read-write registers with all ones");
      write_register(LENGTH_ADDRESS, 32'h0000_0000, 4'b0010);
      write_register(CONTROL_ADDRESS, 32'h0000_0000, 4'b1110);
      check_configuration("byte strobes");
      write_register(CONTROL_ADDRESS, 0);
      write_register(LENGTH_ADDRESS, 24);
      write_register(CLEAR_ADDRESS, 0);
      write_register(CLEAR_ADDRESS, 32'hFFFF_FFFF, 4'b1110);
      check_configuration("CLEAR written with zero or without its byte strobe");

      read_only = '{ID_ADDRESS, STATUS_ADDRESS, COUNTER_ADDRESS, COUNTER_ADDRESS + 16'h1C, INTERVAL_STATUS_ADDRESS,
                    INTERVAL_POSITION_ADDRESS, DIRECTORY_ADDRESS + 16'h4, COUNT_A_ADDRESS + 16'h14, COUNT_B_ADDRESS + 16'h87C,
                    HISTOGRAM_ADDRESS + 16'h10, INTERVAL_ADDRESS + 16'h2C, CAPTURE_A_ADDRESS + 16'h7FC, CAPTURE_B_ADDRESS};
      foreach (read_only[k])
        write_register(read_only[k], 32'hFFFF_FFFF);
      check_configuration("after writes to read-only registers");
      check_counters("after writes to read-only registers");
      check_count(0, 5, "after writes to read-only registers");
      check_count(1, 543, "after writes to read-only registers");

      unmapped = '{16'h0018, 16'h003C, 16'h0068, 16'h00FC, 16'h0180, 16'h0FFC, 16'h1880, 16'h1FFC, 16'h2880, 16'h3400,
                   16'h3FFC, 16'h5800, 16'h5FFC, 16'h6800, 16'h7000, 16'h8000, 16'hFFFC};
      foreach (unmapped[k]) begin
        expect_read(unmapped[k], 0, DECERR, "unmapped read");
        write_register(unmapped[k], 32'hFFFF_FFFF);
      end
      check_configuration("after unmapped accesses");

      // address and data presented apart
      axi_write_raw(SCRATCH_ADDRESS, 32'h0BAD_F00D, 4'hF, response, dropped, 3, 0);
      if (dropped || response !== OKAY)
        fail("write with data ahead of its address");
      scratch_value = 32'h0BAD_F00D;
      axi_write_raw(SCRATCH_ADDRESS, 32'h600D_CAFE, 4'hF, response, dropped, 0, 4);
      if (dropped || response !== OKAY)
        fail("write with address ahead of its data");
      scratch_value = 32'h600D_CAFE;
      check_configuration("writes with address and data apart");

      simultaneous_access();
    endtask

    // write and read together
    task simultaneous_access();
      bit write_accepted;
      bit write_done;
      bit read_accepted;
      bit read_done;
      logic [31:0] data;
      int edges;

      axi_busy = 1;
      axi_next_edge();
      s_axi_awaddr = SCRATCH_ADDRESS;
      s_axi_wdata = 32'h7777_1234;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_araddr = SCRATCH_ADDRESS;
      s_axi_arvalid = 1;
      write_accepted = 0;
      write_done = 0;
      read_accepted = 0;
      read_done = 0;
      edges = 0;
      data = 0;

      while (!(write_done && read_done)) begin
        @(negedge probe);
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          if (s_axi_wready !== 1'b1)
            fail("simultaneous access: AWREADY without WREADY");
          write_accepted = 1;
          write_outstanding = 1;
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          if (!write_done)
            fail("simultaneous access: read accepted before the write completed");
          read_accepted = 1;
          read_outstanding = 1;
        end
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          if (s_axi_bresp !== OKAY)
            fail("simultaneous access: write response not OKAY");
          write_done = 1;
          write_outstanding = 0;
        end
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          data = s_axi_rdata;
          if (s_axi_rresp !== OKAY)
            fail("simultaneous access: read response not OKAY");
          read_done = 1;
          read_outstanding = 0;
        end
        axi_next_edge();
        if (write_accepted) begin
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
          s_axi_bready = !write_done;
        end
        if (read_accepted) begin
          s_axi_arvalid = 0;
          s_axi_rready = !read_done;
        end
        edges++;
        if (edges > 400)
          fail("simultaneous access did not complete");
      end
      s_axi_bready = 0;
      s_axi_rready = 0;
      axi_busy = 0;
      scratch_value = 32'h7777_1234;
      if (data !== 32'h7777_1234)
        fail($sformatf("simultaneous access: read returned %h, the write of 77771234 did not go first", data));
    endtask

    // count reads behind saturation
    task saturated_count_reads();
      logic [31:0] data;
      logic [1:0] response;
      longint finish;

      finish = schedule_saturation(0, 0, 255, 700);
      wait_cycles(40);
      axi_read(COUNT_A_ADDRESS + 16'(4 * 7), data, response);
      if (response !== SLVERR || data !== 0)
        fail($sformatf("COUNT_A[7] behind saturated records: response %0d data %h, expected SLVERR and zero", response, data));
      if (last_wait_edges < TIMEOUT_EDGES || last_wait_edges > TIMEOUT_EDGES + 8)
        fail($sformatf("COUNT_A[7] time-out after %0d axi_clk cycles, expected %0d", last_wait_edges, TIMEOUT_EDGES));
      if (cycle >= finish)
        fail("bench: saturation ended before the time-out");
      expect_live_count(0, 300, "COUNT_A[300] while the low memory is saturated");
      expect_live_count(1, 7, "COUNT_B[7] while slot A is saturated");
      wait_quiet();
      check_count(0, 9, "first read after a time-out");
      check_count(0, 7, "read of the timed-out index");

      finish = schedule_saturation(1, 512, 543, 700);
      wait_cycles(40);
      axi_read(COUNT_B_ADDRESS + 16'(4 * 520), data, response);
      if (response !== SLVERR || data !== 0)
        fail($sformatf("COUNT_B[520] behind saturated records: response %0d data %h, expected SLVERR and zero", response, data));
      expect_live_count(1, 100, "COUNT_B[100] while the top memory of slot B is saturated");
      expect_live_count(1, 511, "COUNT_B[511] while the top memory of slot B is saturated");
      wait_quiet();
      check_count(1, 521, "first read after a time-out");
      check_count(1, 520, "read of the timed-out index");
    endtask

    // count reads under increments
    task count_meeting();
      codeword word;
      longint finish;

      finish = 0;
      for (int k = 0; k < 8; k++) begin
        word = new();
        word.length = 40;
        for (int offset = 0; offset < 40; offset += 2)
          add_record(word, 0, offset + k % 2, 100 + (offset / 2) % 2, random_range(1, 1023));
        finish = schedule_codeword(word, next_start());
      end
      while (cycle < finish) begin
        expect_live_count(0, 100, "COUNT_A[100] under increments");
        expect_live_count(0, 101, "COUNT_A[101] under increments");
      end
      wait_quiet();
      check_count(0, 100, "COUNT_A[100] after increments");
      check_count(0, 101, "COUNT_A[101] after increments");
    endtask

    // histogram bin latch
    task histogram_latch();
      int indices[$];
      int errors[$];
      logic [63:0] old_value;
      int bin;

      bin = 20;
      wait_quiet();
      old_value = histogram_low[bin];
      expect_read(HISTOGRAM_ADDRESS + 16'(8 * bin), old_value[31:0], OKAY, "histogram low half");
      for (int k = 0; k < 3; k++) begin
        patterns::uncorrectable_pattern(bin, indices, errors);
        void'(schedule_pattern(indices, errors, 40, "histogram latch"));
      end
      wait_quiet();
      expect_read(HISTOGRAM_ADDRESS + 16'(8 * bin) + 16'h4, old_value[63:32], OKAY, "histogram high half from the latch");
      expect_read(HISTOGRAM_ADDRESS + 16'(8 * bin), histogram_low[bin][31:0], OKAY, "histogram low half again");
      expect_read(HISTOGRAM_ADDRESS + 16'(8 * bin) + 16'h4, histogram_low[bin][63:32], OKAY, "histogram high half again");
      if (histogram_low[bin] != old_value + 3)
        fail("bench: histogram latch codewords missing");
      expect_read(HISTOGRAM_ADDRESS + 16'(8 * 21) + 16'h4, histogram_low[21][63:32], OKAY, "high half of a value not in the latch");
    endtask

    // capture word latch
    task capture_latch();
      int indices[$];
      int errors[$];
      codeword word;
      logic [63:0] old_value;
      int region;
      int address;

      region = region_pointer;
      address = 16 * region;
      if (!capture_known[0][address] || control_hold)
        fail("bench: capture latch needs a written region and no hold");
      old_value = capture_memory[0][address];
      expect_read(CAPTURE_A_ADDRESS + 16'(8 * address), old_value[31:0], OKAY, "capture low half");

      patterns::uncorrectable_pattern(24, indices, errors);
      word = new();
      word.length = 40;
      word.frame_starts = 3;
      foreach (indices[k])
        add_record(word, 0, k, indices[k], errors[k]);
      void'(schedule_codeword(word, next_start()));
      wait_quiet();
      if (capture_memory[0][address] == old_value)
        fail("bench: capture latch word not rewritten");

      expect_read(CAPTURE_A_ADDRESS + 16'(8 * address) + 16'h4, old_value[63:32], OKAY, "capture high half from the latch");
      check_capture_word(0, address, "capture word after the latch");
    endtask

    // directory latch
    task directory_latch();
      int indices[$];
      int errors[$];
      logic [63:0] old_value;
      int region;
      int other;

      region = region_pointer;
      other = (region + 5) % REGIONS;
      if (region_state[region] != KEPT || region_state[other] != KEPT || control_hold)
        fail("bench: directory latch needs kept regions and no hold");
      old_value = directory_value(region);
      expect_read(DIRECTORY_ADDRESS + 16'(8 * region), old_value[31:0], OKAY, "directory first word");
      void'(schedule_failing(30, 40));
      wait_quiet();
      if (region_sequence[region] == old_value[47:32])
        fail("bench: directory latch region not retaken");
      expect_read(DIRECTORY_ADDRESS + 16'(8 * region) + 16'h4, old_value[63:32], OKAY, "directory sequence from the latch");
      expect_read(DIRECTORY_ADDRESS + 16'(8 * other) + 16'h4, directory_value(other) >> 32, OKAY,
                  "directory sequence of another region");
      expect_read(DIRECTORY_ADDRESS + 16'(8 * region) + 16'h4, directory_value(region) >> 32, OKAY,
                  "directory sequence read after the latch moved");
    endtask

    // known word of a kept region
    function int kept_word(int slot);
      int candidates[$];

      for (int address = 0; address < 256; address++)
        if (capture_known[slot][address] && region_state[address / 16] == KEPT)
          candidates.push_back(address);
      if (candidates.size() == 0)
        fail("bench: no known capture word in a kept region");
      return candidates[random_range(0, candidates.size() - 1)];
    endfunction

    // capture reads at codeword ends
    task capture_end_reads();
      codeword word;
      int indices[$];
      int errors[$];
      longint ends[$];
      int places[$];
      int records_a;
      int records_b;
      int offset;

      clear(CLEAR_DIRECTORY, "capture clear before the end-mark reads");
      write_register(CONTROL_ADDRESS, 1);
      for (int k = 0; k < 8; k++)
        void'(schedule_failing(random_range(20, 60), 42));
      wait_quiet();

      // three records a word, so the last record of each slot, in the end-mark cycle, starts a word of its own
      ends = {};
      for (int k = 0; k < 8; k++) begin
        records_a = 22;
        records_b = 25;
        patterns::uncorrectable_pattern(records_a + records_b, indices, errors);
        word = new();
        word.length = 42;
        word.frame_starts = 5;
        places = {};
        for (offset = 0; offset < 42; offset++) begin
          if (offset >= 42 - records_a)
            places.push_back(2 * offset);
          if (offset >= 42 - records_b)
            places.push_back(2 * offset + 1);
        end
        foreach (places[m])
          add_record(word, places[m] % 2, places[m] / 2, indices[m], errors[m]);
        ends.push_back(schedule_codeword(word, next_start()));
      end

      foreach (ends[k]) begin
        wait_until(ends[k] - 4 + 2 * k);
        check_capture_word(k % 2, kept_word(k % 2), "capture read at a codeword end");
        check_capture_word(1 - k % 2, kept_word(1 - k % 2), "capture read at a codeword end");
      end
      wait_quiet();
      check_directory("codewords ending with two capture writes");
      check_capture("codewords ending with two capture writes");
      write_register(CONTROL_ADDRESS, 0);
    endtask

    // interval entry latch
    function logic [127:0] interval_value(int entry);
      logic [127:0] value;

      for (int k = 0; k < 4; k++)
        value[32 * k +: 32] = interval_low[entry][k];
      return value;
    endfunction

    function bit interval_exact(int entry);
      if (!interval_known[entry])
        return 0;
      for (int k = 0; k < 4; k++)
        if (interval_low[entry][k] != interval_high[entry][k])
          return 0;
      return 1;
    endfunction

    task interval_latch();
      logic [127:0] old_value;
      logic [127:0] new_value;
      logic [127:0] value;
      logic [31:0] data;
      longint finish;
      int entry;

      write_register(LENGTH_ADDRESS, 1);
      clear(CLEAR_INTERVALS, "interval clear before the latch reads");
      for (int k = 0; k < 256; k++) begin
        while (schedule_end > cycle + 200)
          @(negedge clk);
        void'(schedule_codeword(random_codeword(36, random_kind(40, 20), next_start(), 0), next_start()));
      end
      wait_quiet();
      check_counters("256 intervals of one codeword");

      // first word, overwrite, other words
      for (int trial = 0; trial < 6; trial++) begin
        entry = interval_next;
        old_value = interval_value(entry);
        if (!interval_exact(entry))
          fail("bench: interval entry not known before its overwrite");
        expect_read(INTERVAL_ADDRESS + 16'(16 * entry), old_value[31:0], OKAY, "interval first word before the overwrite");
        void'(schedule_failing(random_range(16, 60), 40));
        wait_quiet();
        for (int k = 1; k < 4; k++)
          expect_read(INTERVAL_ADDRESS + 16'(16 * entry + 4 * k), old_value[32 * k +: 32], OKAY,
                      $sformatf("interval word %0d from the latch", k));
        check_interval(entry, "interval entry after the overwrite");
      end

      // first word at the overwrite
      for (int offset = -6; offset <= 8; offset++) begin
        entry = interval_next;
        old_value = interval_value(entry);
        finish = schedule_failing(random_range(16, 60), 40);
        wait_until(finish + outcome_latency + offset - 2);
        read_okay(INTERVAL_ADDRESS + 16'(16 * entry), data, "interval first word at the overwrite");
        value[31:0] = data;
        for (int k = 1; k < 4; k++) begin
          read_okay(INTERVAL_ADDRESS + 16'(16 * entry + 4 * k), data, "interval word at the overwrite");
          value[32 * k +: 32] = data;
        end
        wait_quiet();
        new_value = interval_value(entry);
        if (value !== old_value && value !== new_value)
          fail($sformatf("INTERVAL[%0d] read around its overwrite gave %h, neither the old %h nor the new %h", entry, value,
                         old_value, new_value));
      end
      write_register(LENGTH_ADDRESS, 24);
    endtask

    // reads at outcome cycles
    task counter_meeting();
      int indices[$];
      int errors[$];
      longint finish;
      logic [127:0] value;
      logic [63:0] open_entry;
      logic [63:0] bin_before;
      int records;
      int region;

      for (int offset = -4; offset <= 4; offset++) begin
        records = random_range(16, 40);
        patterns::uncorrectable_pattern(records, indices, errors);
        finish = schedule_codeword(make_codeword(indices, errors, 40, 3), next_start());
        bin_before = histogram_low[records];
        wait_until(finish + 2);
        region = region_pointer - 1;
        region = (region < 0) ? REGIONS - 1 : region;
        open_entry = directory_value(region);
        wait_until(finish + outcome_latency + offset - 2);
        expect_live_counter(COUNTER_CODEWORDS, "CODEWORDS at an outcome");
        read_wide(HISTOGRAM_ADDRESS + 16'(8 * records), 2, value, "histogram bin at an outcome");
        if (value[63:0] != bin_before && value[63:0] != bin_before + 1)
          fail($sformatf("HISTOGRAM[%0d] read at an outcome gave %0d, expected %0d or %0d", records, value[63:0], bin_before,
                         bin_before + 1));
        read_wide(DIRECTORY_ADDRESS + 16'(8 * region), 2, value, "directory at an outcome");
        wait_quiet();
        if (value[63:0] !== open_entry && value[63:0] !== directory_value(region))
          fail($sformatf("DIRECTORY[%0d] read at an outcome gave %h, expected the open %h or the kept %h", region,
                         value[63:0], open_entry, directory_value(region)));
        check_counters("counters after an outcome");
        check_histogram_bin(records, "histogram bin after an outcome");
      end
    endtask

    // clears that meet
    task clear_meeting();

      for (int delay = 50; delay <= 72; delay += 2) begin
        void'(schedule_failing(20, 40));
        wait_quiet();
        if (position_low == 0)
          fail("bench: interval position should not be zero");
        clear_begin(CLEAR_HISTOGRAM | CLEAR_INTERVALS);
        write_register(CLEAR_ADDRESS, {27'b0, CLEAR_HISTOGRAM});
        repeat (delay)
          axi_next_edge();
        write_register(CLEAR_ADDRESS, {27'b0, CLEAR_INTERVALS});
        wait_clear_done(CLEAR_HISTOGRAM | CLEAR_INTERVALS, 3000, "two clears that meet");
        clear_end(CLEAR_HISTOGRAM | CLEAR_INTERVALS);
        expect_read(INTERVAL_POSITION_ADDRESS, 0, OKAY, "interval clear written while the histogram clear ends");
        expect_read(HISTOGRAM_ADDRESS + 16'(8 * 20), 0, OKAY, "histogram clear met by an interval clear");
      end
    endtask

    task run_collide();
      cycle_limit = 150_000;
      register_checks();

      for (int k = 0; k < 20; k++)
        void'(schedule_failing(random_range(16, 70), 42));
      wait_quiet();

      saturated_count_reads();
      count_meeting();
      histogram_latch();
      directory_latch();
      capture_latch();
      capture_end_reads();
      interval_latch();
      counter_meeting();
      clear_meeting();

      wait_quiet();
      check_everything(4, "collide");
    endtask

    // CAPTURE
    function codeword safe_codeword(int indices[$], int errors[$], int length, longint start);
      codeword word;

      word = new();
      word.length = length;
      word.frame_starts = random_range(0, 15);
      place_records(word, indices, errors, traffic_hold_safe ? first_safe_offset(start, length) : 0, traffic_hold_safe);
      return word;
    endfunction

    // Region 13 is left the only free region under the hold bit, below a pointer at 14, so the search has to wrap
    // round to it.
    task wrapped_search();
      int indices[$];
      int errors[$];
      int shift;

      wait_quiet();
      shift = (14 - region_pointer + REGIONS) % REGIONS;
      for (int k = 0; k < shift; k++)
        void'(schedule_failing(random_range(16, 40), 42));
      wait_quiet();
      if (region_pointer != 14)
        fail("bench: region pointer not moved to 14");
      clear(CLEAR_DIRECTORY, "capture clear before the wrapped search");

      write_register(CONTROL_ADDRESS, 1);
      for (int k = 0; k < REGIONS - 1; k++)
        void'(schedule_failing(random_range(16, 40), 42));
      patterns::uncorrectable_pattern(random_range(4, 15), indices, errors);
      void'(schedule_pattern(indices, errors, 42, "corrected codeword in region 13", CORRECTED, indices.size()));
      wait_quiet();
      if (region_state[13] != FREE || region_pointer != 14)
        fail("bench: region 13 should be the only free region, below the pointer");
      check_directory("regions kept but region 13");

      void'(schedule_failing(random_range(16, 40), 42));
      wait_quiet();
      if (region_state[13] != KEPT || region_pointer != 14)
        fail("bench: the wrapped search should have taken region 13");
      check_directory("search wrapped round to region 13");
      check_capture("search wrapped round to region 13");
      write_register(CONTROL_ADDRESS, 0);
    endtask

    // directory of each open region
    task open_directory();
      int indices[$];
      int errors[$];
      codeword word;
      longint start;
      longint finish;
      int region;

      for (int k = 0; k < REGIONS; k++) begin
        patterns::uncorrectable_pattern(13, indices, errors);
        word = new();
        word.length = 84;
        word.frame_starts = 1;
        foreach (indices[m])
          add_record(word, m % 2, m / 2, indices[m], errors[m]);
        start = next_start();
        finish = schedule_codeword(word, start);
        wait_until(start + 16);
        region = current_region;
        if (region < 0 || region_state[region] != OPEN)
          fail("bench: codeword without an open region");
        expect_read(DIRECTORY_ADDRESS + 16'(8 * region), directory_value(region) & 32'hFFFF_FFFF, OKAY,
                    "directory of an open region");
        expect_read(DIRECTORY_ADDRESS + 16'(8 * region) + 16'h4, directory_value(region) >> 32, OKAY,
                    "directory sequence of an open region");
        if (cycle > finish - 4)
          fail("bench: open region read after its end mark");
      end
      wait_quiet();
    endtask

    // every word whose content the model knows, kept or not
    task check_capture_memories(input string what, input int words_needed = 0);
      int words;

      // Counted ahead of the reads, because Verilator 5.046 compared a count kept inside the read loop as zero
      words = 0;
      for (int slot = 0; slot < 2; slot++)
        for (int address = 0; address < 256; address++)
          words += capture_known[slot][address];
      if (words < words_needed)
        fail($sformatf("bench: %s: %0d capture words known, %0d needed", what, words, words_needed));

      for (int slot = 0; slot < 2; slot++)
        for (int address = 0; address < 256; address++)
          if (capture_known[slot][address])
            check_capture_word(slot, address, what);
      $display("note: %s: %0d capture words read back", what, words);
    endtask

    // Capture memories have no reset value and no clear walk, so every word is first written with 48 records a slot
    // in each of the 16 regions. Later reads then compare every word, whatever the start state was, and a write to a
    // wrong word shows as a word that lost its older data.
    task capture_fill();
      int indices[$];
      int errors[$];
      codeword word;

      if (control_hold)
        fail("bench: capture fill needs the hold bit clear");
      for (int k = 0; k < REGIONS; k++) begin
        patterns::uncorrectable_pattern(2 * REGION_RECORDS, indices, errors);
        word = new();
        word.length = REGION_RECORDS;
        word.frame_starts = random_range(0, 15);
        foreach (indices[m])
          add_record(word, m % 2, m / 2, indices[m], errors[m]);
        void'(schedule_codeword(word, next_start()));
      end
      wait_quiet();
      check_directory("capture fill");
    endtask

    // Record counts a slot: partial words, one slot empty, truncation at 48 and corrected codewords that free their
    // region. Odd codewords end with a record on each slot in the end-mark cycle.
    task capture_patterns();
      int records [2][16];
      int indices[$];
      int errors[$];
      int places[$];
      codeword word;
      int length;

      records[0] = '{1, 2, 3, 4, 5, 0, 47, 48, 49, 60, 13, 31, 22, 8, 6, 7};
      records[1] = '{0, 5, 4, 3, 2, 1, 49, 48, 47, 17, 60, 14, 9, 30, 7, 11};
      for (int k = 0; k < 16; k++) begin
        length = (records[0][k] > records[1][k]) ? records[0][k] : records[1][k];
        length = (length + 2 > 40) ? length + 2 : 40;
        places = {};
        for (int offset = 0; offset < length; offset++)
          for (int slot = 0; slot < 2; slot++)
            if ((k % 2 == 0) ? offset < records[slot][k] : offset >= length - records[slot][k])
              places.push_back(2 * offset + slot);
        patterns::uncorrectable_pattern(places.size(), indices, errors);
        word = new();
        word.length = length;
        word.frame_starts = random_range(0, 15);
        foreach (places[m])
          add_record(word, places[m] % 2, places[m] / 2, indices[m], errors[m]);
        void'(schedule_codeword(word, next_start()));
      end
      wait_quiet();
      check_counters("capture patterns");
      check_directory("capture patterns");
      check_capture_memories("capture patterns", 2 * 256);
    endtask

    // The low half of word 1 of the next region is read, twenty records on one slot rewrite the word with another
    // high half, and the high half must still come from the latch.
    task capture_half_latch();
      int indices[$];
      int errors[$];
      codeword word;
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [15:0] base;
      int region;
      int address;

      for (int slot = 0; slot < 2; slot++) begin
        wait_quiet();
        region = region_pointer;
        address = 16 * region + 1;
        base = ((slot == 0) ? CAPTURE_A_ADDRESS : CAPTURE_B_ADDRESS) + 16'(8 * address);
        old_value = capture_memory[slot][address];
        if (control_hold || region_state[region] == OPEN || !capture_known[slot][address] || old_value[63:32] == 0)
          fail("bench: capture half latch needs a known word of a region that is not open, and no hold");

        do begin
          patterns::uncorrectable_pattern(20, indices, errors);
          new_value = {2'b00, 2'd3, 10'(indices[5]), 10'(errors[5]), 10'(indices[4]), 10'(errors[4]), 10'(indices[3]),
                       10'(errors[3])};
        end while (new_value[63:32] == old_value[63:32]);

        expect_read(base, old_value[31:0], OKAY, "capture low half before its word is rewritten");
        word = new();
        word.length = 40;
        word.frame_starts = 9;
        foreach (indices[m])
          add_record(word, slot, m, indices[m], errors[m]);
        void'(schedule_codeword(word, next_start()));
        wait_quiet();
        if (capture_memory[slot][address] !== new_value)
          fail("bench: capture word not rewritten as planned");

        expect_read(base + 16'h4, old_value[63:32], OKAY,
                    "capture high half from the latch after its word was rewritten");
        check_capture_word(slot, address, "capture word read again after its rewrite");
      end
    endtask

    task run_capture();
      codeword word;
      int indices[$];
      int errors[$];
      longint start;
      longint finish;

      cycle_limit = 150_000;
      capture_fill();
      capture_patterns();
      capture_half_latch();
      play_case("capture");
      clear(CLEAR_DIRECTORY | CLEAR_COUNTERS, "capture clear before the burst");

      // failure burst under hold
      write_register(CONTROL_ADDRESS, 1);
      traffic_hold_safe = 1;
      for (int k = 0; k < 30; k++) begin
        start = next_start();
        if (k % 7 == 3) begin
          word = random_codeword(42, 0, start, 0);
        end else if (k % 5 == 2) begin
          patterns::uncorrectable_pattern(110, indices, errors);
          word = safe_codeword(indices, errors, 62, start);
        end else begin
          word = random_codeword(random_range(42, 43), random_kind(0, 30), start, 0);
        end
        void'(schedule_codeword(word, start));
      end
      wait_quiet();
      if (counter_low[COUNTER_MISSED] == 0)
        fail("bench: the burst should overflow the capture regions");
      check_counters("burst with the hold bit");
      check_directory("burst with the hold bit");
      check_capture("burst with the hold bit");

      // eviction after the hold
      write_register(CONTROL_ADDRESS, 0);
      traffic_hold_safe = 0;
      for (int k = 0; k < 20; k++)
        void'(schedule_failing(random_range(16, 80), 42));
      wait_quiet();
      check_counters("eviction after the hold");
      check_directory("eviction after the hold");
      check_capture("eviction after the hold");

      // 400G codewords
      clear(CLEAR_DIRECTORY, "capture clear before the 400G codewords");
      for (int k = 0; k < 10; k++) begin
        word = new();
        word.length = 85;
        word.frame_starts = k;
        for (int offset = 0; offset < 85; offset++) begin
          add_record(word, 0, offset, 6 * offset + (offset % 3), random_range(1, 1023));
          if (k % 2 == 0 || offset % 4 == 1)
            add_record(word, 1, offset, 6 * offset + 3 + (offset % 3), random_range(1, 1023));
        end
        void'(schedule_codeword(word, next_start()));
      end
      wait_quiet();
      for (int region = 0; region < REGIONS; region++)
        if (region_state[region] == KEPT && (region_records[region][0] != 85 || !region_truncated[region][0]))
          fail("bench: 400G codeword not kept with 85 records");
      check_counters("400G codewords");
      check_directory("400G codewords");
      check_capture("400G codewords");
      check_histogram("400G codewords");

      // capture clear, region open
      patterns::uncorrectable_pattern(10, indices, errors);
      word = new();
      word.length = 300;
      word.frame_starts = 15;
      for (int offset = 0; offset < 300; offset++)
        add_record(word, 0, offset, (offset * 543) / 299, random_range(1, 1023));
      foreach (indices[k])
        add_record(word, 1, 100 + k, indices[k], errors[k]);
      start = next_start();
      finish = schedule_codeword(word, start);
      wait_until(start + 60);
      clear(CLEAR_DIRECTORY, "capture clear with an open region");
      if (cycle > finish - 20)
        fail("bench: capture clear ended after the open codeword");
      wait_quiet();
      check_directory("capture clear with an open region");
      check_capture("capture clear with an open region");

      wrapped_search();
      open_directory();
      check_counters("capture");
      check_capture_memories("capture, every known word");
    endtask

    // PRELOAD
    // Each value read must set and clear every bit of its field somewhere in the group, so that a read path with a
    // bit stuck or inverted fails from the preload whatever the start state of the rest.
    function void every_bit(input logic [31:0] values[$], input string what);
      logic [31:0] ones;
      logic [31:0] zeros;

      ones = 0;
      zeros = 0;
      foreach (values[k]) begin
        ones = ones | values[k];
        zeros = zeros | ~values[k];
      end
      if (ones != '1 || zeros != '1)
        fail($sformatf("bench: preloaded %s leave bits %h never set and %h never clear", what, ~ones, ~zeros));
    endfunction

    // Every count on both slots, then increments across bit 19 and into saturation. Indices 20 to 23 and 276 to 279
    // share words 10 and 11 of the 128-word files, 518 and 519 word 3 of the 64-word file. No codeword repeats an
    // index.
    task preload_counts();
      logic [31:0] values[$];
      string half;
      bit [31:0] preloaded_counts [2][CODE_LENGTH];
      int first [2][$];
      int second [2][$];
      codeword word;

      check_counts(1, "preloaded counts");
      for (int slot = 0; slot < 2; slot++)
        for (int group = 0; group < 6; group++) begin
          values = {};
          for (int index = 0; index < CODE_LENGTH; index++)
            if (index / 256 == group / 2 && index % 2 == group % 2)
              values.push_back(count_low[slot][index]);
          half = (group % 2 == 0) ? "low" : "high";
          every_bit(values, $sformatf("counts of slot %0d, memory %0d, %s half", slot, group / 2, half));
        end

      if (count_low[0][20] != 32'h0007_FFFF || count_low[0][21] != 32'h000F_FFFF || count_low[0][22] != 32'hFFFF_FFFE ||
          count_low[0][23] != '1 || count_low[1][276] != 32'h0007_FFFF || count_low[1][279] != '1 ||
          count_low[0][518] != 32'h0007_FFFF || count_low[1][519] != 32'hFFFF_FFFE)
        fail("bench: counts not preloaded one below their carries");
      preloaded_counts = count_low;

      first[0] = '{20, 21, 22, 23, 518, 519};
      first[1] = '{276, 277, 278, 279};
      second[0] = '{20, 22};
      second[1] = '{279, 518, 519};
      word = new();
      word.length = 40;
      for (int slot = 0; slot < 2; slot++)
        foreach (first[slot][k])
          add_record(word, slot, k, first[slot][k], random_range(1, 1023));
      void'(schedule_codeword(word, next_start()));
      word = new();
      word.length = 40;
      for (int slot = 0; slot < 2; slot++)
        foreach (second[slot][k])
          add_record(word, slot, k, second[slot][k], random_range(1, 1023));
      void'(schedule_codeword(word, next_start()));
      wait_quiet();

      if (count_low[0][20] != 32'h0008_0001 || count_low[0][21] != 32'h0010_0000 || count_low[0][22] != '1 ||
          count_low[1][518] != 32'h0008_0000 || count_low[1][519] != '1)
        fail("bench: count model missed a carry");
      for (int slot = 0; slot < 2; slot++) begin
        foreach (first[slot][k])
          check_count(slot, first[slot][k], $sformatf("count incremented from %h", preloaded_counts[slot][first[slot][k]]));
        foreach (second[slot][k])
          check_count(slot, second[slot][k], $sformatf("count incremented from %h", preloaded_counts[slot][second[slot][k]]));
      end
    endtask

    // The low half is read first and latches the bin, one codeword then carries it, and the high half must still
    // come from the latch.
    task carry_bin(input int bin, input logic [63:0] value, input logic [63:0] next_value);
      int indices[$];
      int errors[$];
      logic [15:0] address;

      address = HISTOGRAM_ADDRESS + 16'(8 * bin);
      if (histogram_low[bin] !== value || histogram_high[bin] !== value)
        fail($sformatf("bench: HISTOGRAM[%0d] should be preloaded with %h", bin, value));
      expect_read(address, value[31:0], OKAY, "histogram low half below a carry");
      patterns::uncorrectable_pattern(bin, indices, errors);
      void'(schedule_pattern(indices, errors, 40, "histogram carry", CORRECTED, bin));
      wait_quiet();
      if (histogram_low[bin] !== next_value)
        fail($sformatf("bench: HISTOGRAM[%0d] model reads %h after its carry", bin, histogram_low[bin]));

      expect_read(address + 16'h4, value[63:32], OKAY, "histogram high half from the latch across a carry");
      expect_read(address, next_value[31:0], OKAY, "histogram low half after a carry");
      expect_read(address + 16'h4, next_value[63:32], OKAY, "histogram high half after a carry");
    endtask

    task preload_histogram();
      logic [31:0] halves [2][$];

      check_histogram("preloaded histogram");
      for (int bin = 0; bin < 128; bin++) begin
        halves[0].push_back(histogram_low[bin][31:0]);
        halves[1].push_back(histogram_low[bin][63:32]);
      end
      every_bit(halves[0], "histogram low halves");
      every_bit(halves[1], "histogram high halves");

      carry_bin(13, 64'h0000_0000_FFFF_FFFF, 64'h0000_0001_0000_0000);
      carry_bin(15, 64'hFFFF_FFFE_FFFF_FFFF, 64'hFFFF_FFFF_0000_0000);
      carry_bin(14, 64'hFFFF_FFFF_FFFF_FFFE, 64'hFFFF_FFFF_FFFF_FFFF);
      carry_bin(14, 64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF);
    endtask

    // Entries 0 to 15, then the first interval end, which writes entry 0 only
    task preload_intervals();
      logic [31:0] words [4][$];

      for (int entry = 0; entry < 16; entry++) begin
        check_interval(entry, "preloaded interval entry");
        for (int k = 0; k < 4; k++)
          words[k].push_back(interval_low[entry][k]);
      end
      for (int k = 0; k < 4; k++)
        every_bit(words[k], $sformatf("interval words %0d", k));

      write_register(LENGTH_ADDRESS, 1);
      void'(schedule_failing(20, 40));
      wait_quiet();
      if (interval_next != 1)
        fail("bench: one interval should have ended");
      check_interval(0, "interval entry written over its preload");
      check_interval(1, "preloaded interval entry after the one written");
      write_register(LENGTH_ADDRESS, 0);
    endtask

    task run_preload();
      cycle_limit = 150_000;
      if (!preloaded)
        fail("bench: +test=preload needs +preload=NAME");
      preload_counts();
      preload_histogram();
      preload_intervals();

      // walks over nonzero words
      clear(CLEAR_ALL, "clear of the preloaded memories");
      check_everything(4, "preload, after the clear");
    endtask

    // CORE RESET

    task wait_port_idle();
      while (axi_busy)
        @(negedge clk);
    endtask

    task run_reset_core();
      codeword word;
      int indices[$];
      int errors[$];
      logic [31:0] data;
      logic [1:0] response;
      bit dropped;
      longint start;

      cycle_limit = 150_000;
      play_case("reset");
      write_register(LENGTH_ADDRESS, 3);

      // reset ending inside a codeword
      for (int k = 0; k < 6; k++)
        void'(schedule_codeword(random_codeword(42, random_kind(30, 20), next_start(), 0), next_start()));
      patterns::uncorrectable_pattern(20, indices, errors);
      start = next_start();
      void'(schedule_codeword(make_codeword(indices, errors, 42, 4), start));
      for (int k = 0; k < 8; k++)
        void'(schedule_codeword(random_codeword(42, random_kind(30, 20), next_start(), 0), next_start()));
      wait_until(start + 3);
      fork
        core_reset(20);
        begin
          wait_cycles(6);
          expect_read(STATUS_ADDRESS, 1, OKAY, "STATUS during a core reset");
          write_register(SCRATCH_ADDRESS, 32'h5151_A0A0);
          expect_read(SCRATCH_ADDRESS, 32'h5151_A0A0, OKAY, "SCRATCH during a core reset");
        end
      join
      wait_quiet();
      expect_read(STATUS_ADDRESS, 0, OKAY, "STATUS after a core reset");
      if (counter_low[COUNTER_LOST] != 1)
        fail("bench: the fragment should be the only lost codeword");
      check_counters("core reset inside a codeword");
      check_directory("core reset inside a codeword");
      check_capture("core reset inside a codeword");
      check_counts(8, "core reset inside a codeword");

      // reset behind a count read
      void'(schedule_saturation(0, 0, 255, 700));
      wait_cycles(40);
      fork
        axi_read_raw(COUNT_A_ADDRESS + 16'(4 * 7), data, response, dropped);
        begin
          while (!read_outstanding)
            @(negedge probe);
          wait_cycles(30);
          core_reset(16);
        end
      join
      if (dropped || response !== SLVERR || data !== 0)
        fail($sformatf("count read out during a core reset: response %0d data %h, expected SLVERR and zero", response, data));
      if (last_wait_edges >= TIMEOUT_EDGES)
        fail($sformatf("count read out during a core reset answered after %0d axi_clk cycles, by the time-out", last_wait_edges));
      check_count(1, 7, "first read after the reset that cut a count read");
      wait_quiet();
      check_count(0, 7, "read of the index whose read the reset cut");

      // first cycle after a reset
      start = cycle + 12;
      void'(schedule_codeword(random_codeword(40, 1, start, 0), start));
      void'(schedule_codeword(random_codeword(40, 2, next_start(), 0), next_start()));
      wait_until(start - 10);
      core_reset(9);
      check_count(0, 7, "read in the first cycle after a core reset");
      write_register(SCRATCH_ADDRESS, 32'h0F0F_1234);
      check_configuration("first cycle after a core reset");
      wait_quiet();
      check_counters("records in the first cycle after a core reset");

      // histogram walk cut by reset
      for (int records = 0; records < 128; records++) begin
        patterns::uncorrectable_pattern(records, indices, errors);
        void'(schedule_pattern(indices, errors, length_for(records), "histogram fill"));
        while (schedule_end > cycle + 300)
          @(negedge clk);
      end
      wait_quiet();
      clear_begin(CLEAR_HISTOGRAM);
      wait_cycles(8);
      write_register(CLEAR_ADDRESS, {27'b0, CLEAR_HISTOGRAM});
      wait_cycles(64);
      core_reset(10);
      read_okay(CLEAR_ADDRESS, data, "CLEAR after a core reset in mid-walk");
      if (data[1] !== 1'b1)
        fail("histogram clear reported done right after a core reset cut its walk");
      wait_clear_done(CLEAR_HISTOGRAM, 3000, "histogram clear cut by a core reset");
      clear_end(CLEAR_HISTOGRAM);
      check_histogram("histogram clear cut by a core reset");

      // reset inside partial capture words
      word = new();
      word.length = 42;
      word.frame_starts = 6;
      patterns::uncorrectable_pattern(6, indices, errors);
      for (int k = 0; k < 6; k++)
        add_record(word, (k < 4) ? 0 : 1, (k < 4) ? k : k - 4, indices[k], errors[k]);
      void'(schedule_empty(40));
      start = next_start();
      void'(schedule_codeword(word, start));
      void'(schedule_failing(40, 42));
      wait_until(start + 12);
      if (word_fill[0].size() != 1 || word_fill[1].size() != 2)
        fail("bench: capture words should be partly filled at the reset");
      core_reset(10);
      wait_quiet();
      check_directory("first codeword after a reset inside partial capture words");
      check_capture("first codeword after a reset inside partial capture words");

      // clear written during reset
      write_register(LENGTH_ADDRESS, 1);
      for (int k = 0; k < 4; k++)
        void'(schedule_failing(30, 40));
      wait_quiet();
      write_register(LENGTH_ADDRESS, 24);
      fork
        core_reset(40);
        begin
          wait_cycles(4);
          clear_begin(CLEAR_INTERVALS);
          write_register(CLEAR_ADDRESS, {27'b0, CLEAR_INTERVALS});
          if (last_write_accept <= reset_release)
            fail($sformatf("write to CLEAR accepted at cycle %0d, while rst_n was low (released at %0d)", last_write_accept,
                           reset_release));
        end
      join
      wait_clear_done(CLEAR_INTERVALS, 3000, "interval clear written during a core reset");
      clear_end(CLEAR_INTERVALS);
      check_intervals(8, "interval clear written during a core reset");

      // region pointer back at 0
      void'(schedule_failing(40, 40));
      void'(schedule_failing(40, 40));
      wait_quiet();
      check_everything(8, "reset_core");
    endtask

    // AXI RESET
    task run_reset_axi();
      logic [31:0] data;
      logic [1:0] response;
      bit dropped;
      longint finish;
      int region;

      cycle_limit = 150_000;

      // configuration through AXI resets
      write_register(LENGTH_ADDRESS, 1000);
      write_register(CONTROL_ADDRESS, 1);
      write_register(SCRATCH_ADDRESS, 32'hC0DE_1000);
      traffic_hold_safe = 1;
      fork
        run_traffic(1030, 36, 36, 85, 5, 0);
        begin
          wait_cycles(9000);
          axi_reset(6);
          check_configuration("after an AXI reset in mid-traffic");
          expect_read(STATUS_ADDRESS, 0, OKAY, "STATUS after an AXI reset");
          wait_cycles(12000);
          axi_reset(4);
          check_configuration("after a second AXI reset in mid-traffic");
        end
      join
      wait_quiet();
      traffic_hold_safe = 0;
      if (interval_next != 1)
        fail("bench: one interval of 1000 codewords should have ended");
      check_configuration("AXI resets in mid-traffic");
      check_counters("AXI resets in mid-traffic");
      check_intervals(2, "AXI resets in mid-traffic");
      check_directory("AXI resets in mid-traffic");
      check_capture("AXI resets in mid-traffic");

      // AXI reset behind a count read
      write_register(CONTROL_ADDRESS, 0);
      write_register(LENGTH_ADDRESS, 24);
      for (int trial = 0; trial < 2; trial++) begin
        finish = schedule_saturation(0, 0, 255, 400);
        wait_cycles(40);
        fork
          axi_read_raw(COUNT_A_ADDRESS + 16'(4 * 7), data, response, dropped);
          begin
            while (!read_outstanding)
              @(negedge probe);
            wait_cycles(20);
            axi_reset(4);
          end
        join
        if (!dropped)
          fail($sformatf("count read behind saturated records answered (response %0d) although the AXI reset came first",
                         response));
        if (trial == 0) begin
          check_count(1, 7, "read in the first cycle after an AXI reset");
          wait_quiet();
        end else begin
          wait_until(finish + 24);
          check_count(0, 9, "first read once a dropped request could have been served");
          wait_quiet();
        end
        check_count(0, 7, "read of the index whose read the AXI reset dropped");
      end

      // latch emptied by AXI reset
      for (int k = 0; k < 18; k++)
        void'(schedule_failing(random_range(20, 60), 40));
      wait_quiet();
      region = region_pointer;
      if (region_state[region] != KEPT)
        fail("bench: latch check needs a kept region");
      expect_read(DIRECTORY_ADDRESS + 16'(8 * region), directory_value(region) & 32'hFFFF_FFFF, OKAY, "directory first word");
      axi_reset(4);
      write_register(SCRATCH_ADDRESS, 32'h1357_9BDF);
      void'(schedule_failing(30, 40));
      wait_quiet();
      expect_read(DIRECTORY_ADDRESS + 16'(8 * region) + 16'h4, directory_value(region) >> 32, OKAY,
                  "directory sequence after an AXI reset emptied the latch");

      // writes cut by an AXI reset
      // The port sees the write at one axi_clk edge and would take it at the next, but s_axi_aresetn falls in between
      // and the manager drops AWVALID and WVALID, so no write took place and no register may change.
      for (int k = 0; k < 4; k++) begin
        logic [15:0] address;
        logic [31:0] value;

        case (k)
          0: address = SCRATCH_ADDRESS;
          1: address = CONTROL_ADDRESS;
          2: address = LENGTH_ADDRESS;
          default: address = CLEAR_ADDRESS;
        endcase
        case (k)
          0: value = ~scratch_value;
          1: value = {31'b0, !control_hold};
          2: value = {8'b0, ~interval_length};
          default: value = 32'h0000_0002;
        endcase
        wait_port_idle();
        fork
          axi_write_raw(address, value, 4'hF, response, dropped);
          begin
            while (s_axi_awvalid !== 1'b1)
              @(negedge probe);
            cut_reset_request = 1;
            while (cut_reset_request || cut_reset_edges > 0)
              @(negedge probe);
          end
        join
        if (!dropped)
          fail($sformatf("write to %h answered (response %0d) although s_axi_aresetn fell before its handshake", address,
                         response));
        check_configuration($sformatf("write to %h cut by an AXI reset", address));
      end

      check_everything(8, "reset_axi");
    endtask

    // MINIMUM RESETS
    // both resets from one axi_clk edge
    task both_resets(input int core_length, input int axi_length);
      longint core_end;

      axi_next_edge();
      rst_n = 0;
      s_axi_aresetn = 0;
      core_end = cycle + core_length;
      fork
        begin
          wait_until(core_end);
          rst_n = 1;
          reset_release = cycle + 1;
        end
        begin
          repeat (axi_length)
            axi_next_edge();
          s_axi_aresetn = 1;
        end
      join
    endtask

    task random_configuration();
      write_register(SCRATCH_ADDRESS, $urandom);
      write_register(LENGTH_ADDRESS, random_range(1, 30));
      write_register(CONTROL_ADDRESS, random_range(0, 1));
    endtask

    task run_reset_min();
      int indices[$];
      int errors[$];
      longint finish;
      logic [31:0] data;
      logic [1:0] response;
      bit dropped;
      longint base;
      longint expected;
      longint expected_high;
      int okay_count;
      int error_count;
      int dropped_count;
      int reset_count;

      cycle_limit = 150_000;

      // minimum reset over an end mark
      patterns::uncorrectable_pattern(30, indices, errors);
      finish = schedule_codeword(make_codeword(indices, errors, 42, 1), next_start());
      void'(schedule_empty(60));
      patterns::miscorrection_pattern(40, 5, indices, errors);
      void'(schedule_codeword(make_codeword(indices, errors, 42, 2), next_start()));
      wait_until(finish - 5);
      core_reset(8);
      wait_quiet();
      check_counters("minimum reset over an end mark");

      // minimum resets in mid-traffic
      random_configuration();
      traffic_hold_safe = control_hold;
      fork
        run_traffic(90, 36, 80, 35, 20, 1);
        begin
          wait_cycles(1200);
          core_reset(8);
          check_configuration("after a minimum core reset in mid-traffic");
          wait_cycles(1000);
          axi_reset(4);
          check_configuration("after a minimum AXI reset in mid-traffic");
          wait_cycles(1000);
          both_resets(8, 4);
          if (configuration_unknown || control_hold || interval_length != LENGTH_RESET)
            fail("bench: both resets should return the configuration to reset values");
          check_configuration("after minimum resets together in mid-traffic");
        end
      join
      wait_quiet();
      traffic_hold_safe = 0;
      check_everything(4, "minimum resets in mid-traffic");

      // rst_n over a core read
      okay_count = 0;
      error_count = 0;
      for (int offset = 0; offset <= 36; offset++) begin
        expected = count_low[0][offset % 8];
        expected_high = count_high[0][offset % 8];
        fork
          axi_read_raw(COUNT_A_ADDRESS + 16'(4 * (offset % 8)), data, response, dropped);
          begin
            while (!read_outstanding)
              @(negedge probe);
            wait_cycles(offset);
            core_reset(8);
          end
        join
        if (dropped)
          fail("read dropped by a core reset");
        if (response === OKAY && longint'(data) >= expected && longint'(data) <= expected_high)
          okay_count++;
        else if (response === SLVERR && data === 0)
          error_count++;
        else
          fail($sformatf("core reset %0d cycles after a read request: response %0d data %0d, expected %0d to %0d or SLVERR",
                         offset, response, data, expected, expected_high));
        check_count(1, offset % 8, "read in the first cycle after a core reset");
        expect_read(COUNTER_ADDRESS + 4 * COUNTER_DROPPED_INDEX, 0, OKAY, "counter after a core reset");
      end
      $display("note: core reset over a read request: %0d answered OKAY, %0d SLVERR", okay_count, error_count);
      if (error_count == 0 || okay_count == 0)
        fail("core reset sweep did not cover both a read out and a read answered");

      // s_axi_aresetn over a core read
      okay_count = 0;
      dropped_count = 0;
      for (int offset = 0; offset <= 24; offset++) begin
        expected = count_low[1][offset % 8];
        expected_high = count_high[1][offset % 8];
        fork
          axi_read_raw(COUNT_B_ADDRESS + 16'(4 * (offset % 8)), data, response, dropped);
          begin
            while (!read_outstanding)
              @(negedge probe);
            wait_cycles(offset);
            axi_reset(4);
          end
        join
        if (dropped)
          dropped_count++;
        else if (response === OKAY && longint'(data) >= expected && longint'(data) <= expected_high)
          okay_count++;
        else
          fail($sformatf("AXI reset %0d cycles after a read request: response %0d data %0d, expected %0d to %0d", offset,
                         response, data, expected, expected_high));
        check_count(0, 8 + offset % 8, "read in the first cycle after an AXI reset");
        wait_cycles(40);
        check_count(1, 8 + offset % 8, "read after a dropped request could have been served");
      end
      $display("note: AXI reset over a read request: %0d answered, %0d dropped", okay_count, dropped_count);
      if (dropped_count == 0 || okay_count == 0)
        fail("AXI reset sweep did not cover both a read dropped and a read answered");

      // reads near the end of rst_n
      for (int offset = -6; offset <= 4; offset++) begin
        base = cycle + 4;
        fork
          core_reset(8);
          begin
            wait_until(base + 8 + offset);
            check_count(0, 20, "read presented near the end of a core reset");
          end
        join
        wait_port_idle();
      end

      // overlap of the two resets
      reset_count = 0;
      for (int offset = -10; offset <= 10; offset++) begin
        random_configuration();
        axi_next_edge();
        base = cycle + 16;
        fork
          begin
            wait_until(base + offset - 1);
            rst_n = 0;
            wait_cycles(8);
            rst_n = 1;
          end
          begin
            while (cycle < base - 1 || !divider)
              @(negedge clk);
            s_axi_aresetn = 0;
            repeat (4)
              axi_next_edge();
            s_axi_aresetn = 1;
          end
        join
        if (!configuration_unknown && control_hold == 0 && interval_length == LENGTH_RESET && scratch_value == 0)
          reset_count++;
        wait_cycles(8);
        check_configuration($sformatf("rst_n %0d cycles from s_axi_aresetn", offset));
      end
      $display("note: reset overlap sweep: configuration reset in %0d of 21 offsets", reset_count);
      if (reset_count == 0 || reset_count == 21)
        fail("bench: reset overlap sweep did not cover both outcomes");

      void'(schedule_empty(40));
      void'(schedule_failing(40, 40));
      wait_quiet();
      check_everything(8, "reset_min", 4);
    endtask

    task phase_changes();
      while (!phase_stop) begin
        wait_cycles(random_range(60, 400));
        if (random_range(0, 2) == 0) begin
          sync_pause = 1;
          wait_cycles(random_range(4, 80));
          sync_pause = 0;
        end else begin
          sync_slip = 1;
        end
      end
      phase_running = 0;
    endtask

    task traffic_thread(input int count, input int corrected_share, input bit with_bad_records);
      traffic_running = 1;
      fork
        begin
          run_traffic(count, 36, 60, corrected_share, (corrected_share == 100) ? 0 : 20, with_bad_records);
          traffic_running = 0;
        end
      join_none
    endtask

    task clear_during_traffic(input logic [4:0] bits, input string what);
      logic [127:0] value;

      traffic_thread(22, (bits & CLEAR_DIRECTORY) ? 100 : 40, !(bits & CLEAR_DIRECTORY));
      wait_cycles(400);
      clear_begin(bits);
      wait_cycles(8);
      write_register(CLEAR_ADDRESS, {27'b0, bits});

      // words walked last
      if (bits & CLEAR_COUNTS) begin
        check_count(0, 255, {what, ", under the walk"});
        check_count(1, 511, {what, ", under the walk"});
      end
      if (bits & CLEAR_HISTOGRAM) begin
        read_wide(HISTOGRAM_ADDRESS + 16'(8 * 127), 2, value, {what, ", under the walk"});
        if (value[63:0] < histogram_low[127] || value[63:0] > histogram_high[127])
          fail($sformatf("%s: HISTOGRAM[127] under the walk reads %0d, expected %0d to %0d", what, value[63:0],
                         histogram_low[127], histogram_high[127]));
      end
      if (bits & CLEAR_INTERVALS)
        check_interval(100, {what, ", under the walk"});

      wait_clear_done(bits, 4000, what);
      clear_end(bits);
      while (traffic_running)
        @(negedge clk);
      wait_quiet();

      check_counters(what);
      if (bits & CLEAR_COUNTS)
        check_counts(16, what);
      if (bits & CLEAR_HISTOGRAM)
        check_histogram(what);
      if (bits & CLEAR_INTERVALS) begin
        check_intervals(256, what);
        write_register(LENGTH_ADDRESS, 1);
        void'(schedule_failing(20, 40));
        wait_quiet();
        check_interval(0, {what, ", first interval after"});
        check_counters({what, ", first interval after"});
        write_register(LENGTH_ADDRESS, 0);
      end
      check_directory(what);
    endtask

    task spacing_checks();
      int indices[$];
      int errors[$];
      codeword word;

      // distances 35 and 36
      void'(schedule_empty(40));
      patterns::uncorrectable_pattern(40, indices, errors);
      void'(schedule_codeword(make_codeword(indices, errors, 35, 6), next_start()));
      patterns::uncorrectable_pattern(2, indices, errors);
      void'(schedule_codeword(make_codeword(indices, errors, 1, 2), next_start()));

      // end marks in consecutive cycles
      void'(schedule_empty(40));
      patterns::uncorrectable_pattern(2, indices, errors);
      void'(schedule_codeword(make_codeword(indices, errors, 1, 1), next_start()));
      void'(schedule_empty(1));
      patterns::uncorrectable_pattern(50, indices, errors);
      void'(schedule_codeword(make_codeword(indices, errors, 38, 3), next_start()));

      // distance from the last accepted
      void'(schedule_empty(40));
      void'(schedule_failing(30, 20));
      patterns::uncorrectable_pattern(10, indices, errors);
      void'(schedule_codeword(make_codeword(indices, errors, 30, 8), next_start()));
      void'(schedule_failing(24, 36));
      wait_quiet();
      check_counters("end marks closer than 36 cycles");
      check_directory("end marks closer than 36 cycles");
    endtask

    task run_clear();
      int indices[$];
      int errors[$];
      codeword word;

      cycle_limit = 150_000;
      play_cases('{"spacing", "interval"});
      phase_stop = 0;
      phase_running = 1;
      fork
        phase_changes();
      join_none

      // fill the words walked last
      write_register(LENGTH_ADDRESS, 1);
      for (int k = 0; k < 120; k++) begin
        while (schedule_end > cycle + 200)
          @(negedge clk);
        patterns::uncorrectable_pattern((k % 30 == 0) ? 130 : random_range(0, 40), indices, errors);
        word = new();
        word.length = (k % 30 == 0) ? 70 : 40;
        word.frame_starts = random_range(0, 15);
        add_record(word, 0, 0, 255, random_range(1, 1023));
        add_record(word, 1, 0, 511, random_range(1, 1023));
        place_records(word, indices, errors, 1);
        void'(schedule_codeword(word, next_start()));
      end
      wait_quiet();
      write_register(LENGTH_ADDRESS, 0);
      if (histogram_low[127] == 0 || count_low[0][255] == 0 || count_low[1][511] == 0 || interval_value(100) == 0)
        fail("bench: the prelude should fill the words walked last");

      clear_during_traffic(CLEAR_COUNTS, "per-index clear during traffic");
      clear_during_traffic(CLEAR_HISTOGRAM, "histogram clear during traffic");
      clear_during_traffic(CLEAR_INTERVALS, "interval clear during traffic");
      clear_during_traffic(CLEAR_DIRECTORY, "capture clear during traffic");
      clear_during_traffic(CLEAR_COUNTERS, "counter clear during traffic");
      clear_during_traffic(CLEAR_ALL, "clear of everything during traffic");

      spacing_checks();

      phase_stop = 1;
      while (phase_running)
        @(negedge clk);
      wait_quiet();
      check_everything(4, "clear");
    endtask

    function int case_length(int width);
      for (int line = 0; line < CASE_LINES; line++) begin
        case (width)
          47: if (case_stimulus[line] === 48'hFFFF_FFFF_FFFF) return line;
          37: if (case_outcomes[line] === 40'hFF_FFFF_FFFF) return line;
          default: if (case_accesses[line] === {108{1'b1}}) return line;
        endcase
      end
      fail($sformatf("case file without its end line (%0d-bit lines)", width));
      return 0;
    endfunction

    function int access_line(int access);
      return int'(case_accesses[access][103:80]);
    endfunction

    task case_access(input logic [107:0] access, input string name);
      longint low;
      longint high;
      logic [31:0] data;
      logic [15:0] address;
      logic [31:0] mask;
      logic [31:0] value;

      address = access[79:64];
      mask = access[63:32];
      value = access[31:0];
      case (access[107:104])
        1: write_register(address, value);
        2: begin
          if (model_word(address, low, high) && mask == 32'hFFFF_FFFF && (longint'(value) < low || longint'(value) > high))
            fail($sformatf("%s: the case file expects %h at %h, the bench's model %0d to %0d", name, value, address, low,
                           high));
          if (model_word(address, low, high) && mask != 32'hFFFF_FFFF && low == high && (low[31:0] & mask) != value)
            fail($sformatf("%s: the case file expects %h under mask %h at %h, the bench's model %h", name, value, mask,
                           address, low[31:0]));
          if (sampled_read(address, value)) begin
            read_okay(address, data, name);
            if ((data & mask) !== value)
              fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", name, address, data, value, mask));
          end
        end
        3: clear(value[4:0], name);
        default: fail($sformatf("%s: access of unknown kind %0d", name, access[107:104]));
      endcase
    endtask

    task play_case(input string name);
      int requests_before;
      longint cycle_before;
      int lines;
      int outcome_count;
      int access_count;
      int line;
      int access;
      int next_line;
      longint start;
      longint at;
      stimulus_t item;

      $readmemh({"tests/cases/", name, ".stimulus.hex"}, case_stimulus);
      $readmemh({"tests/cases/", name, ".outcomes.hex"}, case_outcomes);
      $readmemh({"tests/cases/", name, ".axi.hex"}, case_accesses);
      lines = case_length(47);
      outcome_count = case_length(37);
      access_count = case_length(108);
      requests_before = request_count;
      cycle_before = cycle;

      // both resets before a set
      wait_quiet();
      both_resets(12, 6);
      wait_cycles(4);

      file_outcomes = {};
      for (int k = 0; k < outcome_count; k++)
        file_outcomes.push_back(case_outcomes[k]);
      file_outcomes_active = 1;
      case_resets.delete();
      case_reset_control = 1;
      case_ends = {};

      line = 0;
      access = 0;
      while (line < lines || access < access_count) begin
        while (access < access_count && access_line(access) == line && case_accesses[access][107:104] != 4) begin
          wait_until(schedule_end + 1);
          case_access(case_accesses[access], $sformatf("case %s line %0d", name, line));
          access++;
        end

        next_line = lines;
        for (int k = access; k < access_count; k++)
          if (case_accesses[k][107:104] != 4 && access_line(k) > line) begin
            next_line = access_line(k);
            break;
          end
        if (next_line > lines)
          next_line = lines;

        start = next_start();
        while (access < access_count && case_accesses[access][107:104] == 4 && access_line(access) < next_line) begin
          for (int k = 0; k < int'(case_accesses[access][31:0]); k++)
            case_resets[start + access_line(access) - line + k] = 1;
          access++;
        end
        for (int k = line; k < next_line; k++) begin
          at = start + k - line;
          item = stimulus_t'(case_stimulus[k][46:0]);
          schedule[at] = item;
          if (item.cw_end) begin
            planned_ends.push_back(at);
            if (!case_resets.exists(at))
              case_ends.push_back(at);
          end
        end
        if (next_line > line)
          schedule_end = start + next_line - line - 1;
        line = next_line;
        if (line >= lines && access >= access_count)
          break;
        while (schedule_end > cycle + 300)
          @(negedge clk);
      end

      wait_quiet();
      case_reset_control = 0;
      rst_n = 1;
      file_outcomes_active = 0;
      if (file_outcomes.size() != 0)
        fail($sformatf("case %s: %0d expected outcomes never came", name, file_outcomes.size()));
      $display("note: case %s played, %0d lines, %0d outcomes, %0d accesses of which %0d made, %0d cycles", name, lines,
               outcome_count, access_count, request_count - requests_before, cycle - cycle_before);
    endtask

    task play_cases(input string names[$]);
      foreach (names[k])
        play_case(names[k]);
    endtask

    task run_test();
      case (test_name)
        "workload": run_workload();
        "directed": run_directed();
        "random": run_random();
        "collide": run_collide();
        "capture": run_capture();
        "reset_core": run_reset_core();
        "reset_axi": run_reset_axi();
        "reset_min": run_reset_min();
        "clear": run_clear();
        "preload": run_preload();
        default: fail({"unknown test ", test_name});
      endcase
    endtask

  endclass

  // MAIN
  bench_runs runs;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    build_tables();
    cycle_limit = 150_000;

    for (int slot = 0; slot < 2; slot++)
      for (int address = 0; address < 256; address++) begin
        capture_memory[slot][address] = 0;
        capture_known[slot][address] = 0;
        capture_written[slot][address] = 0;
      end
    for (int entry = 0; entry < 256; entry++)
      interval_known[entry] = 0;
    core_reset_state();
    load_preload();

    rst_n = 0;
    s_axi_aresetn = 0;
    aclk_sync = 0;
    rec_a_valid = 0;
    rec_b_valid = 0;
    rec_cw_end = 0;

    runs = new();
    runs.start_run();
    runs.run_test();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
