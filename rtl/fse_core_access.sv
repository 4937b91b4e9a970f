// Core side of the register port, serving one read at a time.
module fse_core_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         axi_reset,
  input  logic         core_request_tag,
  input  logic [15:0]  core_request_address,
  output logic         core_response_toggle,
  output logic         core_response_tag,
  output logic [127:0] core_response_data,
  output logic         counters_read_request,
  output logic [2:0]   counters_read_address,
  input  logic         counters_read_done,
  input  logic [31:0]  counters_read_data,
  input  logic [8:0]   interval_status,
  input  logic [23:0]  interval_position,
  output logic         counts_a_read_request,
  output logic [9:0]   counts_a_read_address,
  input  logic         counts_a_read_done,
  input  logic [31:0]  counts_a_read_data,
  output logic         counts_b_read_request,
  output logic [9:0]   counts_b_read_address,
  input  logic         counts_b_read_done,
  input  logic [31:0]  counts_b_read_data,
  output logic         histogram_read_request,
  output logic [6:0]   histogram_read_address,
  input  logic         histogram_read_done,
  input  logic [63:0]  histogram_read_data,
  output logic         intervals_read_request,
  output logic [7:0]   intervals_read_address,
  input  logic         intervals_read_done,
  input  logic [127:0] intervals_read_data,
  output logic         capture_read_request,
  output logic [9:0]   capture_read_address,
  input  logic         capture_read_done,
  input  logic [63:0]  capture_read_data
);

  // REQUEST
  // The seen tag follows the port's tag during either reset, so no request from before a reset is served after it.
  // A new request is raised one cycle after its tag is seen, which leaves the request line of a unit low for a
  // cycle when it replaces one that was still out.
  logic        seen_tag;
  logic [14:2] address;         // bits that choose a value
  logic        new_request;
  logic        waiting;         // address taken, request not raised yet
  logic        active;          // request raised to the owning unit
  logic        done;

  assign new_request = core_request_tag != seen_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || axi_reset) begin
      seen_tag <= core_request_tag;
    end else if (new_request) begin
      seen_tag <= !seen_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      address <= core_request_address[14:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || axi_reset) begin
      waiting <= 1'b0;
      active <= 1'b0;
    end else if (new_request) begin
      waiting <= 1'b1;
      active <= 1'b0;
    end else if (waiting) begin
      waiting <= 1'b0;
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  // DECODE
  // Only mapped core addresses arrive here, so bits 14 to 12 choose the unit and page 0 needs few bits.
  logic [2:0] page;
  logic       to_directory;
  logic       to_counters;
  logic       to_status;
  logic       to_counts_a;
  logic       to_counts_b;
  logic       to_histogram;
  logic       to_intervals;
  logic       to_capture;

  assign page = address[14:12];

  assign to_directory = page == 3'd0 && address[8];
  assign to_counters = page == 3'd0 && !address[8] && !address[5];
  assign to_status = page == 3'd0 && !address[8] && address[5];
  assign to_counts_a = page == 3'd1;
  assign to_counts_b = page == 3'd2;
  assign to_histogram = page == 3'd3;
  assign to_intervals = page == 3'd4;
  assign to_capture = to_directory || page == 3'd5 || page == 3'd6;

  assign counters_read_request = active && to_counters;
  assign counts_a_read_request = active && to_counts_a;
  assign counts_b_read_request = active && to_counts_b;
  assign histogram_read_request = active && to_histogram;
  assign intervals_read_request = active && to_intervals;
  assign capture_read_request = active && to_capture;

  assign counters_read_address = address[4:2];
  assign counts_a_read_address = address[11:2];
  assign counts_b_read_address = address[11:2];
  assign histogram_read_address = address[9:3];
  assign intervals_read_address = address[11:4];

  // Capture space: 0 directory, 1 slot A words, 2 slot B words
  assign capture_read_address = {address[14:12] == 3'd6, address[14:12] == 3'd5, address[10:3]};

  // RESPONSE
  // Only the addressed unit answers, so its data is taken by the address decode rather than by the late done.
  logic [23:0]  status_data;
  logic [31:0]  word_data;
  logic [63:0]  double_data;
  logic [127:0] data;

  assign done = to_status || counters_read_done || counts_a_read_done || counts_b_read_done
                || histogram_read_done || intervals_read_done || capture_read_done;

  assign status_data = address[2] ? interval_position : 24'(interval_status);

  assign word_data = {8'd0, status_data} & {32{to_status}}
                     | counters_read_data & {32{to_counters}}
                     | counts_a_read_data & {32{to_counts_a}}
                     | counts_b_read_data & {32{to_counts_b}};

  assign double_data = {32'd0, word_data}
                       | histogram_read_data & {64{to_histogram}}
                       | capture_read_data & {64{to_capture}};

  assign data = to_intervals ? intervals_read_data : {64'd0, double_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_response_toggle <= 1'b0;
      core_response_tag <= 1'b0;
    end else if (active && done) begin
      core_response_toggle <= !core_response_toggle;
      core_response_tag <= seen_tag;
    end
  end

  // The response data loads once an access. Each 16-bit slice takes its clock through a register clock gate that opens
  // only then (section Register clock gating of the specification).
  logic response_enable;

  assign response_enable = active && done;

  for (genvar q = 0; q < 8; q++) begin : g_response
    logic response_clock;

    fse_clock_gate #(.REGISTER(1'b1)) u_response_gate (
      .clock       (clk),
      .enable      (response_enable),
      .test_enable (scan_en),
      .gated_clock (response_clock)
    );

    always_ff @(posedge response_clock) begin
      if (active && done) begin
        core_response_data[16*q +: 16] <= data[16*q +: 16];
      end
    end
  end

endmodule
