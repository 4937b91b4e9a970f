// Record and end-mark intake at the west edge.
module fse_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_a_valid,
  input  logic [9:0]  rec_a_index,
  input  logic [9:0]  rec_a_error,
  input  logic        rec_b_valid,
  input  logic [9:0]  rec_b_index,
  input  logic [9:0]  rec_b_error,
  input  logic        rec_cw_end,
  input  logic [3:0]  rec_frame_starts,
  output logic        a_valid,
  output logic [9:0]  a_index,
  output logic [9:0]  a_error,
  output logic        b_valid,
  output logic [9:0]  b_index,
  output logic [9:0]  b_error,
  output logic        end_valid,
  output logic        end_keep,
  output logic [3:0]  end_frame_starts,
  output logic [9:0]  end_errors,
  output logic [15:0] end_seq,
  output logic [1:0]  dropped_index,
  output logic [1:0]  dropped_zero,
  output logic        lost_codeword,
  output logic        spacing_error
);

  localparam logic [9:0] LAST_INDEX = 10'd543;
  localparam logic [5:0] MINIMUM_SPACING = 6'd36;

  // PORT REGISTERS
  // The records are taken into flops at the west edge before any logic, because the 540 ps input budget
  // leaves no room for the filter and the count in the same cycle.
  logic       port_a_valid;
  logic [9:0] port_a_index;
  logic [9:0] port_a_error;
  logic       port_b_valid;
  logic [9:0] port_b_index;
  logic [9:0] port_b_error;
  logic       port_cw_end;
  logic [3:0] port_frame_starts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_a_valid <= 1'b0;
      port_b_valid <= 1'b0;
      port_cw_end <= 1'b0;
    end else begin
      port_a_valid <= rec_a_valid;
      port_b_valid <= rec_b_valid;
      port_cw_end <= rec_cw_end;
    end
  end

  always_ff @(posedge clk) begin
    port_a_index <= rec_a_index;
    port_a_error <= rec_a_error;
    port_b_index <= rec_b_index;
    port_b_error <= rec_b_error;
    port_frame_starts <= rec_frame_starts;
  end

  // RECORD FILTER
  logic fragment;                // discarding up to the first end mark after reset
  logic a_in_range;
  logic b_in_range;
  logic a_nonzero;
  logic b_nonzero;
  logic a_present;
  logic b_present;
  logic a_counted;
  logic b_counted;

  assign a_in_range = port_a_index <= LAST_INDEX;
  assign b_in_range = port_b_index <= LAST_INDEX;
  assign a_nonzero = |port_a_error;
  assign b_nonzero = |port_b_error;

  assign a_present = port_a_valid && !fragment;
  assign b_present = port_b_valid && !fragment;

  assign a_counted = a_present && a_in_range && a_nonzero;
  assign b_counted = b_present && b_in_range && b_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      dropped_index <= '0;
      dropped_zero <= '0;
    end else begin
      a_valid <= a_counted;
      b_valid <= b_counted;
      dropped_index <= 2'(a_present && !a_in_range) + 2'(b_present && !b_in_range);
      dropped_zero <= 2'(a_present && a_in_range && !a_nonzero) + 2'(b_present && b_in_range && !b_nonzero);
    end
  end

  always_ff @(posedge clk) begin
    a_index <= port_a_index;
    a_error <= port_a_error;
    b_index <= port_b_index;
    b_error <= port_b_error;
  end

  // ERRORED SYMBOLS PER CODEWORD
  logic [9:0]  errors_base;
  logic [10:0] errors_sum;

  assign errors_base = end_valid ? 10'd0 : end_errors;
  assign errors_sum = errors_base + 11'(a_counted) + 11'(b_counted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_errors <= '0;
    end else begin
      end_errors <= errors_sum[9:0] | {10{errors_sum[10]}};
    end
  end

  // END MARKS
  logic [5:0] spacing;           // cycles since the last accepted end mark, saturating
  logic       end_seen;
  logic       end_accepted;

  assign end_seen = port_cw_end && !fragment;
  assign end_accepted = spacing == MINIMUM_SPACING;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment <= 1'b1;
    end else if (port_cw_end) begin
      fragment <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= MINIMUM_SPACING;
    end else if (end_seen && end_accepted) begin
      spacing <= 6'd1;
    end else if (!end_accepted) begin
      spacing <= spacing + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_keep <= 1'b0;
      lost_codeword <= 1'b0;
      spacing_error <= 1'b0;
    end else begin
      end_valid <= end_seen;
      end_keep <= end_seen && end_accepted;
      lost_codeword <= port_cw_end && !(end_seen && end_accepted);
      spacing_error <= end_seen && !end_accepted;
    end
  end

  always_ff @(posedge clk) begin
    end_frame_starts <= port_frame_starts;
  end

  // SEQUENCE NUMBERS
  logic [15:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (end_valid) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  assign end_seq = sequence_number;

endmodule
