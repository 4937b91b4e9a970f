// Register file of the AXI clock domain.
module fse_registers (
  input  logic        axi_clk,
  input  logic        s_axi_aresetn,
  input  logic        rst_n,
  input  logic [2:0]  register_index,       // byte address bits 4 to 2
  input  logic        write_enable,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic [31:0] read_data,
  input  logic [4:0]  clear_done,
  output logic        cfg_capture_hold,
  output logic [23:0] cfg_interval_length,
  output logic [4:0]  clear_request
);

  localparam logic [2:0] ID_INDEX = 3'd0;
  localparam logic [2:0] CONTROL_INDEX = 3'd1;
  localparam logic [2:0] INTERVAL_LENGTH_INDEX = 3'd2;
  localparam logic [2:0] CLEAR_INDEX = 3'd3;
  localparam logic [2:0] STATUS_INDEX = 3'd4;
  localparam logic [2:0] SCRATCH_INDEX = 3'd5;

  localparam logic [23:0] IDENTIFIER_BASE = 24'h46_5345;
  localparam logic [23:0] INTERVAL_LENGTH_RESET = 24'h01_0000;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  // Configuration and CLEAR keep their values through either reset alone.
  logic configuration_reset;

  assign configuration_reset = !s_axi_aresetn && !rst_n;

  // CONFIGURATION
  logic [31:0] scratch;
  logic [31:0] interval_length_merged;

  assign interval_length_merged = merge({8'h00, cfg_interval_length}, write_data, write_strobe);

  always_ff @(posedge axi_clk) begin
    if (configuration_reset) begin
      cfg_capture_hold <= 1'b0;
      cfg_interval_length <= INTERVAL_LENGTH_RESET;
      scratch <= '0;
    end else if (write_enable) begin
      if (register_index == CONTROL_INDEX && write_strobe[0]) begin
        cfg_capture_hold <= write_data[0];
      end

      if (register_index == INTERVAL_LENGTH_INDEX) begin
        cfg_interval_length <= interval_length_merged[23:0];
      end

      if (register_index == SCRATCH_INDEX) begin
        scratch <= merge(scratch, write_data, write_strobe);
      end
    end
  end

  // CLEAR HANDSHAKE
  // A bit stays pending from the write until the core reports its walk done. The request level to the core is
  // raised only while the done level is low, so a stale done from the previous clear of the same bit never
  // completes a new one: a bit written again in the cycle of its done report waits for the done to fall.
  logic [4:0] clear_pending;
  logic [4:0] clear_set;
  logic [4:0] clear_pending_next;

  assign clear_set = (write_enable && register_index == CLEAR_INDEX && write_strobe[0]) ? write_data[4:0] : 5'b0;
  assign clear_pending_next = (clear_pending & ~(clear_request & clear_done)) | clear_set;

  always_ff @(posedge axi_clk) begin
    if (configuration_reset) begin
      clear_pending <= '0;
      clear_request <= '0;
    end else begin
      clear_pending <= clear_pending_next;
      clear_request <= clear_pending_next & ~clear_done;
    end
  end

  // STATUS
  logic core_in_reset;

  always_ff @(posedge axi_clk) begin
    core_in_reset <= !rst_n;
  end

  // REVISION
  // ID bits 7 to 0 come from tie cells, so that a metal-only revision can change them.
  logic [7:0] revision;

  fse_revision u_revision (
    .revision (revision)
  );

  // CONTROL BIT 1
  // The bit reads from a kept tie cell beside the revision cells, which gives a metal-only revision a place to
  // join a new control bit into the read multiplexer.
  logic control_tie;

  (* keep *) TIELOx1_ASAP7_75t_R u_control_tie (
    .L (control_tie)
  );

  // READ MULTIPLEXER
  // Indices 6 and 7 are not mapped, and the port answers them without this data.
  always_comb begin
    read_data = '0;

    case (register_index)
      ID_INDEX:              read_data = {IDENTIFIER_BASE, revision};
      CONTROL_INDEX:         read_data = {30'b0, control_tie, cfg_capture_hold};
      INTERVAL_LENGTH_INDEX: read_data = {8'b0, cfg_interval_length};
      CLEAR_INDEX:           read_data = {27'b0, clear_pending};
      STATUS_INDEX:          read_data = {31'b0, core_in_reset};
      SCRATCH_INDEX:         read_data = scratch;
    endcase
  end

endmodule
