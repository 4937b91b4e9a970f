// Statistics engine of one KP4 decoder lane, with its register port.
module fse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_sync,

  input  logic        rec_a_valid,
  input  logic [9:0]  rec_a_index,
  input  logic [9:0]  rec_a_error,
  input  logic        rec_b_valid,
  input  logic [9:0]  rec_b_index,
  input  logic [9:0]  rec_b_error,
  input  logic        rec_cw_end,
  input  logic [3:0]  rec_frame_starts,

  output logic        out_valid,
  output logic [1:0]  out_class,
  output logic [9:0]  out_errors,
  output logic [4:0]  out_corrected,
  output logic [3:0]  out_frame_starts,
  output logic [15:0] out_seq,

  input  logic        s_axi_aresetn,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS
  logic axi_clk;

  fse_clock_divider u_clocks (
    .clk       (clk),
    .aclk_sync (aclk_sync),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk)
  );

  // REGISTER PORT
  logic         cfg_capture_hold;
  logic [23:0]  cfg_interval_length;
  logic [4:0]   clear_request;
  logic [4:0]   clear_done;
  logic         axi_reset;
  logic         core_request_tag;
  logic [15:0]  core_request_address;
  logic         core_response_toggle;
  logic         core_response_tag;
  logic [127:0] core_response_data;

  fse_axi_port u_axi_port (
    .axi_clk              (axi_clk),
    .s_axi_aresetn        (s_axi_aresetn),
    .rst_n                (rst_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .cfg_capture_hold     (cfg_capture_hold),
    .cfg_interval_length  (cfg_interval_length),
    .clear_request        (clear_request),
    .clear_done           (clear_done),
    .axi_reset            (axi_reset),
    .core_request_tag     (core_request_tag),
    .core_request_address (core_request_address),
    .core_response_toggle (core_response_toggle),
    .core_response_tag    (core_response_tag),
    .core_response_data   (core_response_data)
  );

  // RECORD INTAKE
  logic        a_valid;
  logic [9:0]  a_index;
  logic [9:0]  a_error;
  logic        b_valid;
  logic [9:0]  b_index;
  logic [9:0]  b_error;
  logic        end_valid;
  logic        end_keep;
  logic [3:0]  end_frame_starts;
  logic [9:0]  end_errors;
  logic [15:0] end_seq;
  logic [1:0]  dropped_index;
  logic [1:0]  dropped_zero;
  logic        lost_codeword;
  logic        spacing_error;

  fse_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_a_valid      (rec_a_valid),
    .rec_a_index      (rec_a_index),
    .rec_a_error      (rec_a_error),
    .rec_b_valid      (rec_b_valid),
    .rec_b_index      (rec_b_index),
    .rec_b_error      (rec_b_error),
    .rec_cw_end       (rec_cw_end),
    .rec_frame_starts (rec_frame_starts),
    .a_valid          (a_valid),
    .a_index          (a_index),
    .a_error          (a_error),
    .b_valid          (b_valid),
    .b_index          (b_index),
    .b_error          (b_error),
    .end_valid        (end_valid),
    .end_keep         (end_keep),
    .end_frame_starts (end_frame_starts),
    .end_errors       (end_errors),
    .end_seq          (end_seq),
    .dropped_index    (dropped_index),
    .dropped_zero     (dropped_zero),
    .lost_codeword    (lost_codeword),
    .spacing_error    (spacing_error)
  );

  // DECODER
  logic       dec_valid;
  logic [4:0] dec_length;
  logic       dec_match;

  fse_decoder u_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a_valid    (a_valid),
    .a_index    (a_index),
    .a_error    (a_error),
    .b_valid    (b_valid),
    .b_index    (b_index),
    .b_error    (b_error),
    .end_valid  (end_valid),
    .end_keep   (end_keep),
    .dec_valid  (dec_valid),
    .dec_length (dec_length),
    .dec_match  (dec_match)
  );

  // OUTCOME
  logic       outcome_valid;
  logic [1:0] outcome_class;
  logic [9:0] outcome_errors;
  logic [4:0] outcome_corrected;
  logic [3:0] outcome_frame_starts;

  fse_outcome u_outcome (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .end_valid            (end_valid),
    .end_keep             (end_keep),
    .end_errors           (end_errors),
    .end_frame_starts     (end_frame_starts),
    .end_seq              (end_seq),
    .dec_valid            (dec_valid),
    .dec_length           (dec_length),
    .dec_match            (dec_match),
    .out_valid            (out_valid),
    .out_class            (out_class),
    .out_errors           (out_errors),
    .out_corrected        (out_corrected),
    .out_frame_starts     (out_frame_starts),
    .out_seq              (out_seq),
    .outcome_valid        (outcome_valid),
    .outcome_class        (outcome_class),
    .outcome_errors       (outcome_errors),
    .outcome_corrected    (outcome_corrected),
    .outcome_frame_starts (outcome_frame_starts)
  );

  // PER-INDEX COUNTS
  // Both slots walk a clear in lockstep, so the clear is done when both report it.
  logic        counts_a_clear_done;
  logic        counts_a_read_request;
  logic [9:0]  counts_a_read_address;
  logic        counts_a_read_done;
  logic [31:0] counts_a_read_data;
  logic        counts_b_clear_done;
  logic        counts_b_read_request;
  logic [9:0]  counts_b_read_address;
  logic        counts_b_read_done;
  logic [31:0] counts_b_read_data;

  fse_counts u_counts_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .record_valid  (a_valid),
    .record_index  (a_index),
    .clear_request (clear_request[0]),
    .clear_done    (counts_a_clear_done),
    .read_request  (counts_a_read_request),
    .read_address  (counts_a_read_address),
    .read_done     (counts_a_read_done),
    .read_data     (counts_a_read_data)
  );

  fse_counts u_counts_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .record_valid  (b_valid),
    .record_index  (b_index),
    .clear_request (clear_request[0]),
    .clear_done    (counts_b_clear_done),
    .read_request  (counts_b_read_request),
    .read_address  (counts_b_read_address),
    .read_done     (counts_b_read_done),
    .read_data     (counts_b_read_data)
  );

  assign clear_done[0] = counts_a_clear_done && counts_b_clear_done;

  // CODEWORD HISTOGRAM
  logic        histogram_read_request;
  logic [6:0]  histogram_read_address;
  logic        histogram_read_done;
  logic [63:0] histogram_read_data;

  fse_histogram u_histogram (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .outcome_valid  (outcome_valid),
    .outcome_errors (outcome_errors),
    .clear_request  (clear_request[1]),
    .clear_done     (clear_done[1]),
    .read_request   (histogram_read_request),
    .read_address   (histogram_read_address),
    .read_done      (histogram_read_done),
    .read_data      (histogram_read_data)
  );

  // INTERVALS
  logic         intervals_read_request;
  logic [7:0]   intervals_read_address;
  logic         intervals_read_done;
  logic [127:0] intervals_read_data;
  logic [8:0]   interval_status;
  logic [23:0]  interval_position;

  fse_intervals u_intervals (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .outcome_valid        (outcome_valid),
    .outcome_class        (outcome_class),
    .outcome_corrected    (outcome_corrected),
    .outcome_frame_starts (outcome_frame_starts),
    .cfg_interval_length  (cfg_interval_length),
    .clear_request        (clear_request[2]),
    .clear_done           (clear_done[2]),
    .read_request         (intervals_read_request),
    .read_address         (intervals_read_address),
    .read_done            (intervals_read_done),
    .read_data            (intervals_read_data),
    .interval_status      (interval_status),
    .interval_position    (interval_position)
  );

  // FAILED-CODEWORD CAPTURE
  logic        missed_capture;
  logic        capture_read_request;
  logic [9:0]  capture_read_address;
  logic        capture_read_done;
  logic [63:0] capture_read_data;

  fse_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .a_valid          (a_valid),
    .a_index          (a_index),
    .a_error          (a_error),
    .b_valid          (b_valid),
    .b_index          (b_index),
    .b_error          (b_error),
    .end_valid        (end_valid),
    .end_keep         (end_keep),
    .end_seq          (end_seq),
    .outcome_valid    (outcome_valid),
    .outcome_class    (outcome_class),
    .cfg_capture_hold (cfg_capture_hold),
    .clear_request    (clear_request[3]),
    .clear_done       (clear_done[3]),
    .missed_capture   (missed_capture),
    .read_request     (capture_read_request),
    .read_address     (capture_read_address),
    .read_done        (capture_read_done),
    .read_data        (capture_read_data)
  );

  // EVENT COUNTERS
  logic        counters_read_request;
  logic [2:0]  counters_read_address;
  logic        counters_read_done;
  logic [31:0] counters_read_data;

  fse_event_counters u_event_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .outcome_valid  (outcome_valid),
    .outcome_class  (outcome_class),
    .lost_codeword  (lost_codeword),
    .spacing_error  (spacing_error),
    .dropped_index  (dropped_index),
    .dropped_zero   (dropped_zero),
    .missed_capture (missed_capture),
    .clear_request  (clear_request[4]),
    .clear_done     (clear_done[4]),
    .read_request   (counters_read_request),
    .read_address   (counters_read_address),
    .read_done      (counters_read_done),
    .read_data      (counters_read_data)
  );

  // CORE ACCESS
  fse_core_access u_core_access (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .axi_reset              (axi_reset),
    .core_request_tag       (core_request_tag),
    .core_request_address   (core_request_address),
    .core_response_toggle   (core_response_toggle),
    .core_response_tag      (core_response_tag),
    .core_response_data     (core_response_data),
    .counters_read_request  (counters_read_request),
    .counters_read_address  (counters_read_address),
    .counters_read_done     (counters_read_done),
    .counters_read_data     (counters_read_data),
    .interval_status        (interval_status),
    .interval_position      (interval_position),
    .counts_a_read_request  (counts_a_read_request),
    .counts_a_read_address  (counts_a_read_address),
    .counts_a_read_done     (counts_a_read_done),
    .counts_a_read_data     (counts_a_read_data),
    .counts_b_read_request  (counts_b_read_request),
    .counts_b_read_address  (counts_b_read_address),
    .counts_b_read_done     (counts_b_read_done),
    .counts_b_read_data     (counts_b_read_data),
    .histogram_read_request (histogram_read_request),
    .histogram_read_address (histogram_read_address),
    .histogram_read_done    (histogram_read_done),
    .histogram_read_data    (histogram_read_data),
    .intervals_read_request (intervals_read_request),
    .intervals_read_address (intervals_read_address),
    .intervals_read_done    (intervals_read_done),
    .intervals_read_data    (intervals_read_data),
    .capture_read_request   (capture_read_request),
    .capture_read_address   (capture_read_address),
    .capture_read_done      (capture_read_done),
    .capture_read_data      (capture_read_data)
  );

  // SCAN
  // The chains are stitched after synthesis, which rewires these outputs.
  assign scan_out = '0;

endmodule
