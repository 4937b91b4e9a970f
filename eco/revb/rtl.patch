--- a/rtl/fse.sv
+++ b/rtl/fse.sv
@@ -56,6 +56,7 @@
 
   // REGISTER PORT
   logic         cfg_capture_hold;
+  logic         cfg_undetected_class;
   logic [23:0]  cfg_interval_length;
   logic [4:0]   clear_request;
   logic [4:0]   clear_done;
@@ -88,6 +89,7 @@
     .s_axi_rvalid         (s_axi_rvalid),
     .s_axi_rready         (s_axi_rready),
     .cfg_capture_hold     (cfg_capture_hold),
+    .cfg_undetected_class (cfg_undetected_class),
     .cfg_interval_length  (cfg_interval_length),
     .clear_request        (clear_request),
     .clear_done           (clear_done),
@@ -186,7 +188,7 @@
     .dec_length           (dec_length),
     .dec_match            (dec_match),
     .out_valid            (out_valid),
-    .out_class            (out_class),
+    .out_class            (),
     .out_errors           (out_errors),
     .out_corrected        (out_corrected),
     .out_frame_starts     (out_frame_starts),
@@ -198,6 +200,13 @@
     .outcome_frame_starts (outcome_frame_starts)
   );
 
+  // OUTCOME CLASS PORT
+  // The outcome registers keep class 1 for a codeword whose syndromes are all zero, so the statistics count it as
+  // miscorrected. Only the port shows class 3 while UNDETECTED_CLASS is set, so it is driven here and not by
+  // u_outcome.
+  assign out_class[1] = outcome_class[1] || (cfg_undetected_class && outcome_class[0] && out_corrected == 5'd0);
+  assign out_class[0] = outcome_class[0];
+
   // PER-INDEX COUNTS
   // Both slots walk a clear in lockstep, so the clear is done when both report it.
   logic        counts_a_clear_done;
--- a/rtl/fse_axi_port.sv
+++ b/rtl/fse_axi_port.sv
@@ -23,6 +23,7 @@
   input  logic         s_axi_rready,
 
   output logic         cfg_capture_hold,
+  output logic         cfg_undetected_class,
   output logic [23:0]  cfg_interval_length,
   output logic [4:0]   clear_request,
   input  logic [4:0]   clear_done,
@@ -190,18 +191,19 @@
   assign register_write = write_handshake && (access_kind == LOCAL_READ_WRITE || access_kind == LOCAL_CLEAR);
 
   fse_registers u_registers (
-    .axi_clk             (axi_clk),
-    .s_axi_aresetn       (s_axi_aresetn),
-    .rst_n               (rst_n),
-    .register_index      (access_address[4:2]),
-    .write_enable        (register_write),
-    .write_data          (access_data),
-    .write_strobe        (access_strobe),
-    .read_data           (register_data),
-    .clear_done          (clear_done),
-    .cfg_capture_hold    (cfg_capture_hold),
-    .cfg_interval_length (cfg_interval_length),
-    .clear_request       (clear_request)
+    .axi_clk              (axi_clk),
+    .s_axi_aresetn        (s_axi_aresetn),
+    .rst_n                (rst_n),
+    .register_index       (access_address[4:2]),
+    .write_enable         (register_write),
+    .write_data           (access_data),
+    .write_strobe         (access_strobe),
+    .read_data            (register_data),
+    .clear_done           (clear_done),
+    .cfg_capture_hold     (cfg_capture_hold),
+    .cfg_undetected_class (cfg_undetected_class),
+    .cfg_interval_length  (cfg_interval_length),
+    .clear_request        (clear_request)
   );
 
   // CORE REQUEST
--- a/rtl/fse_registers.sv
+++ b/rtl/fse_registers.sv
@@ -10,6 +10,7 @@
   output logic [31:0] read_data,
   input  logic [4:0]  clear_done,
   output logic        cfg_capture_hold,
+  output logic        cfg_undetected_class,
   output logic [23:0] cfg_interval_length,
   output logic [4:0]  clear_request
 );
@@ -47,11 +48,13 @@
   always_ff @(posedge axi_clk) begin
     if (configuration_reset) begin
       cfg_capture_hold <= 1'b0;
+      cfg_undetected_class <= 1'b0;
       cfg_interval_length <= INTERVAL_LENGTH_RESET;
       scratch <= '0;
     end else if (write_enable) begin
       if (register_index == CONTROL_INDEX && write_strobe[0]) begin
         cfg_capture_hold <= write_data[0];
+        cfg_undetected_class <= write_data[1];
       end
 
       if (register_index == INTERVAL_LENGTH_INDEX) begin
@@ -96,13 +99,14 @@
   // ID bits 7 to 0 come from tie cells, so that a metal-only revision can change them.
   logic [7:0] revision;
 
-  fse_revision u_revision (
+  fse_revision #(
+    .REVISION (8'h02)
+  ) u_revision (
     .revision (revision)
   );
 
   // CONTROL BIT 1
-  // The bit reads from a kept tie cell beside the revision cells, which gives a metal-only revision a place to
-  // join a new control bit into the read multiplexer.
+  // The bit reads UNDETECTED_CLASS. The tie cell that revision A reads here stays in the layout, unconnected.
   logic control_tie;
 
   (* keep *) TIELOx1_ASAP7_75t_R u_control_tie (
@@ -116,7 +120,7 @@
 
     case (register_index)
       ID_INDEX:              read_data = {IDENTIFIER_BASE, revision};
-      CONTROL_INDEX:         read_data = {30'b0, control_tie, cfg_capture_hold};
+      CONTROL_INDEX:         read_data = {30'b0, cfg_undetected_class, cfg_capture_hold};
       INTERVAL_LENGTH_INDEX: read_data = {8'b0, cfg_interval_length};
       CLEAR_INDEX:           read_data = {27'b0, clear_pending};
       STATUS_INDEX:          read_data = {31'b0, core_in_reset};
