--- a/tb/fse_reference.sv
+++ b/tb/fse_reference.sv
@@ -12,6 +12,7 @@
   localparam int CORRECTED = 0;
   localparam int MISCORRECTED = 1;
   localparam int UNCORRECTABLE = 2;
+  localparam int UNDETECTED = 3;                // out_class only, never in the statistics
 
   typedef struct packed {
     logic [1:0] category;
@@ -91,6 +92,14 @@
     end
   endfunction
 
+  // The out_class port shows a miscorrected codeword with nothing corrected, which only zero syndromes give, as
+  // class 3 while UNDETECTED_CLASS is set.
+  function automatic int port_class(int category, int corrected, bit undetected_class);
+    if (undetected_class && category == MISCORRECTED && corrected == 0)
+      return UNDETECTED;
+    return category;
+  endfunction
+
   class decoder;
 
     // SYNDROMES
@@ -390,6 +399,34 @@
       end
     endfunction
 
+    // Multiple alpha^scale x^shift g(x) of the generator polynomial g(x) = (x - alpha^0) ... (x - alpha^29). The
+    // coefficient of x^p goes to index 543 - p, whose locator is alpha^p. At index p the syndromes would not vanish.
+    static function void generator_multiple(input int shift, input int scale, ref int indices[$], ref int errors[$]);
+      int generator [PARITY_SYMBOLS+1];
+      int value;
+
+      generator[0] = 1;
+      for (int k = 1; k <= PARITY_SYMBOLS; k++)
+        generator[k] = 0;
+      /* verilator unroll_disable */
+      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
+        for (int k = j + 1; k > 0; k--)
+          generator[k] = generator[k - 1] ^ multiply(alpha_power(j), generator[k]);
+        generator[0] = multiply(alpha_power(j), generator[0]);
+      end
+
+      indices = {};
+      errors = {};
+      for (int p = 0; p <= PARITY_SYMBOLS; p++) begin
+        value = multiply(alpha_power(scale), generator[p]);
+        if (value != 0) begin
+          indices.push_back(CODE_LENGTH - 1 - shift - p);
+          errors.push_back(value);
+        end
+      end
+      sort_pattern(indices, errors);
+    endfunction
+
     // R1 CASES
 
     static function void case_a(ref int indices[$], ref int errors[$]);
--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// Case sets are read from this folder. The preload set stays in tests/cases, where the memory models read it.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases"
+`endif
+
 module fse_tb;
   import fse_reference::*;
 
@@ -21,7 +26,7 @@
   localparam logic [15:0] CAPTURE_A_ADDRESS = 16'h5000;
   localparam logic [15:0] CAPTURE_B_ADDRESS = 16'h6000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4653_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4653_4502;
   localparam logic [23:0] LENGTH_RESET = 24'h01_0000;
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -441,6 +446,7 @@
 
   // configuration model
   bit control_hold = 0;
+  bit control_undetected = 0;
   bit [23:0] interval_length = LENGTH_RESET;
   bit [31:0] scratch_value = 0;
   bit [4:0] clear_pending = 0;
@@ -451,9 +457,12 @@
   int outcome_latency = 0;
   int largest_latency = 0;
   longint outcomes_seen = 0;
+  int undetected_outcomes = 0;                  // class 3 at the port
+  int zero_syndrome_outcomes = 0;               // class 1 with nothing corrected
 
   function automatic void configuration_reset();
     control_hold = 0;
+    control_undetected = 0;
     interval_length = LENGTH_RESET;
     scratch_value = 0;
     clear_pending = 0;
@@ -883,6 +892,7 @@
   always @(posedge probe) begin
     expected_t outcome;
     int latency;
+    int expected_class;
     logic [40:0] axi_outputs;
 
     if (monitor_enabled) begin
@@ -910,12 +920,17 @@
                            out_seq, out_class, out_errors, out_corrected, out_frame_starts, file_outcomes[0][36:0]));
           void'(file_outcomes.pop_front());
         end
-        if (out_seq !== outcome.sequence_number || out_class !== outcome.category || out_errors !== outcome.errors ||
+        expected_class = port_class(int'(outcome.category), int'(outcome.corrected), control_undetected);
+        if (out_seq !== outcome.sequence_number || out_class !== 2'(expected_class) || out_errors !== outcome.errors ||
             out_corrected !== outcome.corrected || out_frame_starts !== outcome.frame_starts)
           fail($sformatf("outcome: seq %0d class %0d errors %0d corrected %0d frames %0d, expected seq %0d class %0d errors %0d corrected %0d frames %0d",
-                         out_seq, out_class, out_errors, out_corrected, out_frame_starts, outcome.sequence_number, outcome.category,
+                         out_seq, out_class, out_errors, out_corrected, out_frame_starts, outcome.sequence_number, expected_class,
                          outcome.errors, outcome.corrected, outcome.frame_starts));
         outcomes_seen = outcomes_seen + 1;
+        if (out_class === 2'd3)
+          undetected_outcomes = undetected_outcomes + 1;
+        if (out_class === 2'd1 && out_corrected === 5'd0)
+          zero_syndrome_outcomes = zero_syndrome_outcomes + 1;
         outcome_step(outcome);
       end else if (out_valid !== 1'b0 || out_class !== 0 || out_errors !== 0 || out_corrected !== 0 ||
                    out_frame_starts !== 0 || out_seq !== 0) begin
@@ -1202,8 +1217,10 @@
       READ_WRITE: begin
         if (result_response !== OKAY)
           fail($sformatf("write of %h to %h: response %0d, expected OKAY", request_data, request_address, result_response));
-        if (word == CONTROL_ADDRESS && request_strobe[0])
+        if (word == CONTROL_ADDRESS && request_strobe[0]) begin
           control_hold = request_data[0];
+          control_undetected = request_data[1];
+        end
         if (word == LENGTH_ADDRESS)
           interval_length = (interval_length & ~mask[23:0]) | (request_data[23:0] & mask[23:0]);
         if (word == SCRATCH_ADDRESS)
@@ -1339,7 +1356,7 @@
     if (address == ID_ADDRESS) begin
       low = ID_VALUE;
     end else if (address == CONTROL_ADDRESS) begin
-      low = control_hold;
+      low = {control_undetected, control_hold};
     end else if (address == LENGTH_ADDRESS) begin
       low = interval_length;
     end else if (address == SCRATCH_ADDRESS) begin
@@ -1481,7 +1498,7 @@
       logic [31:0] data;
 
       expect_read(ID_ADDRESS, ID_VALUE, OKAY, {what, ": ID"});
-      expect_read(CONTROL_ADDRESS, {31'b0, control_hold}, OKAY, {what, ": CONTROL"});
+      expect_read(CONTROL_ADDRESS, {30'b0, control_undetected, control_hold}, OKAY, {what, ": CONTROL"});
       expect_read(LENGTH_ADDRESS, {8'b0, interval_length}, OKAY, {what, ": INTERVAL_LENGTH"});
       expect_read(SCRATCH_ADDRESS, scratch_value, OKAY, {what, ": SCRATCH"});
       read_okay(CLEAR_ADDRESS, data, {what, ": CLEAR"});
@@ -2003,7 +2020,7 @@
             expect_live_count(slot, index, "count during traffic");
           end
           6: begin
-            expect_read(CONTROL_ADDRESS, {31'b0, control_hold}, OKAY, "CONTROL during traffic");
+            expect_read(CONTROL_ADDRESS, {30'b0, control_undetected, control_hold}, OKAY, "CONTROL during traffic");
             expect_read(LENGTH_ADDRESS, {8'b0, interval_length}, OKAY, "INTERVAL_LENGTH during traffic");
           end
           default: wait_cycles(random_range(1, 40));
@@ -3409,7 +3426,7 @@
     task random_configuration();
       write_register(SCRATCH_ADDRESS, $urandom);
       write_register(LENGTH_ADDRESS, random_range(1, 30));
-      write_register(CONTROL_ADDRESS, random_range(0, 1));
+      write_register(CONTROL_ADDRESS, random_range(0, 3));
     endtask
 
     task run_reset_min();
@@ -3454,7 +3471,7 @@
           check_configuration("after a minimum AXI reset in mid-traffic");
           wait_cycles(1000);
           both_resets(8, 4);
-          if (configuration_unknown || control_hold || interval_length != LENGTH_RESET)
+          if (configuration_unknown || control_hold || control_undetected || interval_length != LENGTH_RESET)
             fail("bench: both resets should return the configuration to reset values");
           check_configuration("after minimum resets together in mid-traffic");
         end
@@ -3559,7 +3576,8 @@
             s_axi_aresetn = 1;
           end
         join
-        if (!configuration_unknown && control_hold == 0 && interval_length == LENGTH_RESET && scratch_value == 0)
+        if (!configuration_unknown && control_hold == 0 && control_undetected == 0 && interval_length == LENGTH_RESET &&
+            scratch_value == 0)
           reset_count++;
         wait_cycles(8);
         check_configuration($sformatf("rst_n %0d cycles from s_axi_aresetn", offset));
@@ -3723,6 +3741,122 @@
       check_everything(4, "clear");
     endtask
 
+    // UNDETECTED CLASS
+    // Codewords of each class with UNDETECTED_CLASS clear, then set. Counters, intervals and directory are cleared
+    // first and read after, so each pass shows that the statistics count a zero-syndrome codeword as miscorrected.
+    function void generator_word(ref int indices[$], ref int errors[$]);
+      int syndrome [PARITY_SYMBOLS];
+
+      patterns::generator_multiple(random_range(0, CODE_LENGTH - PARITY_SYMBOLS - 1), random_range(0, FIELD_ORDER - 1),
+                                   indices, errors);
+      decoder::syndromes(indices, errors, syndrome);
+      if (indices.size() != PARITY_SYMBOLS + 1)
+        fail($sformatf("bench: generator multiple with %0d errored symbols", indices.size()));
+      foreach (syndrome[j])
+        if (syndrome[j] != 0)
+          fail($sformatf("bench: generator multiple with S_%0d = %0d", j, syndrome[j]));
+    endfunction
+
+    task undetected_pass(input bit undetected, input int rounds, input string what);
+      int indices[$];
+      int errors[$];
+      int extra;
+      int undetected_before;
+      int plain_before;
+
+      wait_quiet();
+      clear(CLEAR_INTERVALS | CLEAR_DIRECTORY | CLEAR_COUNTERS, {what, ", clear"});
+      write_register(CONTROL_ADDRESS, {30'b0, undetected, 1'b0});
+      undetected_before = undetected_outcomes;
+      plain_before = zero_syndrome_outcomes;
+
+      for (int k = 0; k < rounds; k++) begin
+        generator_word(indices, errors);
+        void'(schedule_pattern(indices, errors, 43, "generator multiple", MISCORRECTED, 0));
+        extra = random_range(1, 15);
+        patterns::miscorrection_pattern(random_range(31, 84 - 2 * extra), extra, indices, errors);
+        void'(schedule_pattern(indices, errors, 43, "miscorrection", MISCORRECTED, extra));
+        patterns::miscorrection_pattern(random_range(32, 84), 0, indices, errors);
+        void'(schedule_pattern(indices, errors, 43, "codeword of the code", MISCORRECTED, 0));
+        patterns::uncorrectable_pattern(random_range(16, 84), indices, errors);
+        void'(schedule_pattern(indices, errors, 43, "uncorrectable", UNCORRECTABLE, 0));
+        void'(schedule_empty(42));
+        patterns::uncorrectable_pattern(random_range(1, 15), indices, errors);
+        void'(schedule_pattern(indices, errors, 42, "corrected", CORRECTED, indices.size()));
+        while (schedule_end > cycle + 300)
+          @(negedge clk);
+      end
+      wait_quiet();
+
+      if (undetected && undetected_outcomes - undetected_before != 2 * rounds)
+        fail($sformatf("%s: %0d outcomes of class 3 for %0d zero-syndrome codewords", what,
+                       undetected_outcomes - undetected_before, 2 * rounds));
+      if (!undetected && (undetected_outcomes != undetected_before || zero_syndrome_outcomes - plain_before != 2 * rounds))
+        fail($sformatf("%s: %0d outcomes of class 3 and %0d of class 1 with nothing corrected", what,
+                       undetected_outcomes - undetected_before, zero_syndrome_outcomes - plain_before));
+      if (counter_low[COUNTER_MISCORRECTED] != 3 * rounds || counter_low[COUNTER_FAILED] != rounds)
+        fail("bench: pass counts should be three miscorrected and one failed codeword a round");
+      expect_read(COUNTER_ADDRESS + 4 * COUNTER_MISCORRECTED, 3 * rounds, OKAY, {what, ": MISCORRECTED"});
+      check_counters(what);
+      check_intervals(6 * rounds, what);
+      check_directory(what);
+    endtask
+
+    task run_undetected();
+      int indices[$];
+      int errors[$];
+
+      cycle_limit = 150_000;
+      play_case("undetected");
+
+      // read-back, byte strobe and reset value of bit 1
+      write_register(CONTROL_ADDRESS, 32'h0000_0002);
+      check_configuration("UNDETECTED_CLASS written");
+      write_register(CONTROL_ADDRESS, 32'h0000_0001, 4'b1110);
+      check_configuration("CONTROL written without its byte strobe");
+      write_register(CONTROL_ADDRESS, 32'hFFFF_FFFD);
+      check_configuration("CONTROL with only CAPTURE_HOLD");
+      write_register(CONTROL_ADDRESS, 32'h0000_0002);
+      core_reset(8);
+      check_configuration("UNDETECTED_CLASS through a core reset");
+      axi_reset(4);
+      check_configuration("UNDETECTED_CLASS through an AXI reset");
+      both_resets(8, 4);
+      if (control_undetected || configuration_unknown)
+        fail("bench: both resets should clear UNDETECTED_CLASS");
+      check_configuration("UNDETECTED_CLASS after both resets");
+      void'(schedule_empty(40));
+      write_register(LENGTH_ADDRESS, 1);
+
+      undetected_pass(0, 4, "UNDETECTED_CLASS clear");
+      undetected_pass(1, 4, "UNDETECTED_CLASS set");
+
+      // the bit through a reset of either domain in mid-traffic
+      fork
+        for (int k = 0; k < 30; k++) begin
+          generator_word(indices, errors);
+          void'(schedule_pattern(indices, errors, 42 + k % 2, "generator multiple in traffic", MISCORRECTED, 0));
+          while (schedule_end > cycle + 200)
+            @(negedge clk);
+        end
+        begin
+          wait_cycles(300);
+          axi_reset(4);
+          check_configuration("UNDETECTED_CLASS after an AXI reset in mid-traffic");
+          wait_cycles(300);
+          core_reset(8);
+          check_configuration("UNDETECTED_CLASS after a core reset in mid-traffic");
+        end
+      join
+      wait_quiet();
+
+      check_everything(8, "undetected");
+      $display("note: %0d outcomes of class 3, %0d of class 1 with nothing corrected", undetected_outcomes,
+               zero_syndrome_outcomes);
+      if (undetected_outcomes == 0)
+        fail("no outcome of class 3 left with UNDETECTED_CLASS set");
+    endtask
+
     function int case_length(int width);
       for (int line = 0; line < CASE_LINES; line++) begin
         case (width)
@@ -3783,9 +3917,9 @@
       longint at;
       stimulus_t item;
 
-      $readmemh({"tests/cases/", name, ".stimulus.hex"}, case_stimulus);
-      $readmemh({"tests/cases/", name, ".outcomes.hex"}, case_outcomes);
-      $readmemh({"tests/cases/", name, ".axi.hex"}, case_accesses);
+      $readmemh({`CASE_FOLDER, "/", name, ".stimulus.hex"}, case_stimulus);
+      $readmemh({`CASE_FOLDER, "/", name, ".outcomes.hex"}, case_outcomes);
+      $readmemh({`CASE_FOLDER, "/", name, ".axi.hex"}, case_accesses);
       lines = case_length(47);
       outcome_count = case_length(37);
       access_count = case_length(108);
@@ -3875,6 +4009,7 @@
         "reset_min": run_reset_min();
         "clear": run_clear();
         "preload": run_preload();
+        "undetected": run_undetected();
         default: fail({"unknown test ", test_name});
       endcase
     endtask
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -77,6 +77,12 @@
        incremented across bit 19 and into saturation, bins 13 to 15 carried by one codeword between a low-half read and
        the high-half read from the latch, the first interval end over a preloaded entry, and a clear of every memory
        over nonzero words
+   * - ``+test=undetected``
+     - Set ``undetected``, then ``UNDETECTED_CLASS`` read back, written without its byte strobe, kept through each reset
+       alone and cleared by both together, then two passes of generator multiples, codewords of the code, miscorrections,
+       uncorrectable, empty and corrected codewords with the bit clear and set, each pass followed by reads of
+       ``MISCORRECTED``, the interval counts and the directory, then generator multiples across a reset of each domain.
+       The run fails unless an outcome of class 3 leaves
 
 Since the capture memories have no reset value and no clear walk, the capture run writes every word before it
 compares any, so a write to a wrong word shows as a word that lost its older data.
@@ -209,4 +215,5 @@
    verilator --binary --timing --top-module fse_tb rtl/fse_gf_pkg.sv rtl/*.sv tb/macros/*.sv tb/fse_reference.sv tb/fse_tb.sv
 
 The clock gate instantiates an ASAP7 cell, so a build outside ``signoff`` also needs a model of that cell. Runs start from
-the top of the checkout, since the case files are read from ``tests/cases``.
+the top of the checkout, since the case files are read from ``tests/cases``. Another folder of case sets can be given
+with ``+define+CASE_FOLDER='"PATH"'``, and the preload set is still read from ``tests/cases``.
