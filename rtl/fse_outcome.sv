// Codeword classification and the east-edge outcome registers.
module fse_outcome (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        end_valid,
  input  logic        end_keep,
  input  logic [9:0]  end_errors,
  input  logic [3:0]  end_frame_starts,
  input  logic [15:0] end_seq,
  input  logic        dec_valid,
  input  logic [4:0]  dec_length,
  input  logic        dec_match,
  output logic        out_valid,
  output logic [1:0]  out_class,
  output logic [9:0]  out_errors,
  output logic [4:0]  out_corrected,
  output logic [3:0]  out_frame_starts,
  output logic [15:0] out_seq,
  output logic        outcome_valid,
  output logic [1:0]  outcome_class,
  output logic [9:0]  outcome_errors,
  output logic [4:0]  outcome_corrected,
  output logic [3:0]  outcome_frame_starts
);

  // Three entries cover a decoder latency of up to 107 cycles, since kept end marks are at least 36 cycles apart.
  localparam int DEPTH = 3;

  localparam logic [1:0] CORRECTED = 2'd0;
  localparam logic [1:0] MISCORRECTED = 2'd1;
  localparam logic [1:0] UNCORRECTABLE = 2'd2;

  // CODEWORD QUEUE
  logic [DEPTH-1:0][29:0] queue;  // errors, frame starts, sequence number; packed, one clock gate an entry
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        push;
  logic [9:0]  head_errors;
  logic [3:0]  head_frame_starts;
  logic [15:0] head_seq;

  assign push = end_valid && end_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (dec_valid) begin
      read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  // Each entry takes its clock through two register clock gates that open only when the entry is written (section
  // Register clock gating of the specification).
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_enable;
    logic count_clock;
    logic seq_clock;

    assign entry_enable = push && write_pointer == 2'(k);

    fse_clock_gate #(.REGISTER(1'b1)) u_count_gate (
      .clock       (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clock (count_clock)
    );

    fse_clock_gate #(.REGISTER(1'b1)) u_seq_gate (
      .clock       (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clock (seq_clock)
    );

    always_ff @(posedge count_clock) begin
      if (push && write_pointer == 2'(k)) begin
        queue[k][29:16] <= {end_errors, end_frame_starts};
      end
    end

    always_ff @(posedge seq_clock) begin
      if (push && write_pointer == 2'(k)) begin
        queue[k][15:0] <= end_seq;
      end
    end
  end

  assign {head_errors, head_frame_starts, head_seq} = queue[read_pointer];

  // CLASSIFY
  logic       few_errors;
  logic [1:0] class_code;
  logic [4:0] corrected;

  assign few_errors = head_errors <= 10'd15;

  always_comb begin
    if (few_errors) begin
      class_code = CORRECTED;
      corrected = head_errors[4:0];
    end else if (dec_match) begin
      class_code = MISCORRECTED;
      corrected = dec_length;
    end else begin
      class_code = UNCORRECTABLE;
      corrected = 5'd0;
    end
  end

  // OUTCOME REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || !dec_valid) begin
      out_valid <= 1'b0;
      out_class <= '0;
      out_errors <= '0;
      out_corrected <= '0;
      out_frame_starts <= '0;
      out_seq <= '0;
    end else begin
      out_valid <= 1'b1;
      out_class <= class_code;
      out_errors <= head_errors;
      out_corrected <= corrected;
      out_frame_starts <= head_frame_starts;
      out_seq <= head_seq;
    end
  end

  assign outcome_valid = out_valid;
  assign outcome_class = out_class;
  assign outcome_errors = out_errors;
  assign outcome_corrected = out_corrected;
  assign outcome_frame_starts = out_frame_starts;

endmodule
