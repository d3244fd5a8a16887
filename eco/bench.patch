diff -ruN a/tb/vashka_src_tb.sv b/tb/vashka_src_tb.sv
--- a/tb/vashka_src_tb.sv
+++ b/tb/vashka_src_tb.sv
@@ -10,6 +10,8 @@
   localparam int ADAPT_SAMPLES = 2048;
   localparam real ADAPT_MIN_DB = 10.0;
   localparam int BANK_WAIT_FRAMES = 256;
+  localparam int HOLD_FRAMES = 4;
+  localparam int ESTIMATE_CLEAR = 16;
   localparam logic [31:0] ID_VALUE = 32'h5352_4301;
 
   // Status codes
@@ -204,6 +206,26 @@
   logic [7:0]  frame_rsp_data = 8'h00;
   logic        frame_seen = 1'b0;
 
+  // Bypass as the subtractor sees it
+  logic        bypass_present = 1'b0;
+  logic        bypass_capture = 1'b0;
+  logic        bypass_shown = 1'b0;
+  logic        bypass_shown_last = 1'b0;
+  int          frame_count = 0;
+  int          bypass_frame = -1;
+  logic        pending_held = 1'b0;
+  logic [63:0] held_words [int];
+
+  // Bypass check counts
+  int bypass_cycles = 0;
+  int edge_checks = 0;
+  int control_writes = 0;
+  int control_ranges = 0;
+  int control_reads = 0;
+  int control_reads_set = 0;
+  int held_reads = 0;
+  int bypass_changes = 0;
+
   function automatic int packet_bytes(input logic [3:0] opcode);
     case (opcode)
       4'h1: return 5;
@@ -216,7 +238,7 @@
 
   function automatic bit register_legal(input logic [3:0] address, input logic [31:0] value);
     case (address)
-      4'h1: return value <= 32'd1;
+      4'h1: return value <= (bypass_present ? 32'd3 : 32'd1);
       4'h4: return value >= 32'd2 && value <= 32'd1000;
       4'h5: return value >= 32'd7 && value <= 32'd15;
       default: return 1'b1;
@@ -233,6 +255,8 @@
     flag_overrun = 1'b0;
     flag_truncated = 1'b0;
     flag_framing = 1'b0;
+    bypass_frame = -1;
+    held_words.delete();
   endtask
 
   task automatic reset_parser;
@@ -273,6 +297,19 @@
     frame_rsp_valid = 1'b0;
     frame_rsp_data = 8'h00;
     frame_seen = 1'b0;
+    bypass_capture = 1'b0;
+    bypass_shown = 1'b0;
+    bypass_shown_last = 1'b0;
+    frame_count = 0;
+    pending_held = 1'b0;
+    bypass_cycles = 0;
+    edge_checks = 0;
+    control_writes = 0;
+    control_ranges = 0;
+    control_reads = 0;
+    control_reads_set = 0;
+    held_reads = 0;
+    bypass_changes = 0;
     reset_parser();
     mismatches = 0;
     check_errors = 0;
@@ -296,14 +333,23 @@
     pending_read = 1'b0;
     pending_value = 32'h0;
     pending_mask = 32'h0;
+    pending_held = 1'b0;
 
     case (opcode)
       4'h1: begin
+        if (address == 4'd1) control_writes++;
         if (address > 4'd5) pending_allowed = 8'(1 << BAD_ADDRESS);
         else if (address == 4'd0 || address == 4'd2) pending_allowed = 8'(1 << READ_ONLY);
-        else if (!register_legal(address, value)) pending_allowed = 8'(1 << RANGE);
-        else begin
+        else if (!register_legal(address, value)) begin
+          pending_allowed = 8'(1 << RANGE);
+          if (address == 4'd1) control_ranges++;
+        end else begin
           pending_allowed = 8'(1 << OK);
+          if (address == 4'd1 && value[1] && !registers[1][1]) bypass_frame = frame_count;
+          if (address == 4'd1 && !value[1]) begin
+            bypass_frame = -1;
+            held_words.delete();
+          end
           registers[address[2:0]] = value;
         end
       end
@@ -324,6 +370,10 @@
         end
       end
       4'h3, 4'h4: begin
+        // A read completed from frame f+4 on reaches its bank in frame f+5 or later, after the
+        // last LMS write that was under way when bypass rose in frame f.
+        if (opcode == 4'h3) held_words.delete();
+        else pending_held = bypass_frame >= 0 && frame_count >= bypass_frame + HOLD_FRAMES;
         if (packet[0][3:2] != 2'b00) pending_allowed = 8'(1 << BAD_ADDRESS);
         else begin
           pending_immediate = 1'b0;
@@ -421,7 +471,29 @@
       if ((value & pending_mask) != (pending_value & pending_mask))
         report_check(cycle, $sformatf("register 0x%0h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                       packet[0][3:0], value, pending_value, pending_mask));
+      if (packet[0][3:0] == 4'd1) begin
+        control_reads++;
+        if (pending_value[1]) control_reads_set++;
+      end
+    end
+    if (pending_held && response[0] == 8'h40) check_held_word(cycle);
+  endtask
+
+  // Weights held under bypass
+  task automatic check_held_word(input int cycle);
+    int          key;
+    logic [63:0] word;
+
+    key = 256 * int'(packet[0][1:0]) + int'(packet[1]);
+    for (int index = 0; index < 8; index++) word[8 * index +: 8] = response[index + 1];
+    if (!held_words.exists(key)) begin
+      held_words[key] = word;
+      return;
     end
+    held_reads++;
+    if (word !== held_words[key])
+      report_check(cycle, $sformatf("bank %0d bin %0d reads 0x%016h under bypass, before 0x%016h",
+                                    packet[0][1:0], packet[1], word, held_words[key]));
   endtask
 
   task automatic observe_frame(input int cycle);
@@ -494,6 +566,58 @@
     end
   endtask
 
+  // Estimate in the model's cancelled sample of a cycle. The estimate moves little from one
+  // cycle to the next, so one of 16 LSB or more is taken as nonzero in the neighbouring cycle.
+  function automatic bit model_subtracts(input int cycle);
+    int difference_i;
+    int difference_q;
+
+    if (cycle < 2 || cycle >= case_length || !expected[cycle][49]) return 1'b0;
+    difference_i = int'($signed(expected[cycle][14:1])) - int'($signed(stimulus[cycle - 2][44:31]));
+    difference_q = int'($signed(expected[cycle][28:15])) - int'($signed(stimulus[cycle - 2][58:45]));
+    return difference_i >= ESTIMATE_CLEAR || difference_i <= -ESTIMATE_CLEAR ||
+           difference_q >= ESTIMATE_CLEAR || difference_q <= -ESTIMATE_CLEAR;
+  endfunction
+
+  function automatic bit full_scale(input logic [13:0] sample);
+    return sample == 14'h1fff || sample == 14'h2000;
+  endfunction
+
+  // Bypass on the port
+  task automatic check_bypass(input int cycle);
+    logic [13:0] upstream_i;
+    logic [13:0] upstream_q;
+    logic        passed;
+
+    upstream_i = stimulus[cycle - 2][44:31];
+    upstream_q = stimulus[cycle - 2][58:45];
+    passed = cancel_i === upstream_i && cancel_q === upstream_q;
+    if (bypass_shown != bypass_shown_last) begin
+      bypass_changes++;
+      if (bypass_changes <= MAX_PRINTED)
+        $display("bypass %b on cancel_i and cancel_q from cycle %0d", bypass_shown, cycle);
+    end
+
+    if (bypass_shown) begin
+      bypass_cycles++;
+      if (!passed)
+        report_check(cycle, $sformatf("bypass: cancel 0x%0h 0x%0h, upstream sample 0x%0h 0x%0h",
+                                      cancel_i, cancel_q, upstream_i, upstream_q));
+      return;
+    end
+
+    // Edges. An upstream sample at full scale can saturate back to itself, so it is skipped.
+    if (full_scale(upstream_i) || full_scale(upstream_q)) return;
+    if (bypass_shown_last && model_subtracts(cycle + 1)) begin
+      edge_checks++;
+      if (passed) report_check(cycle, "bypass: estimate not subtracted in the first cycle after bypass fell");
+    end
+    if (bypass_capture && model_subtracts(cycle - 1)) begin
+      edge_checks++;
+      if (passed) report_check(cycle, "bypass: estimate not subtracted in the last cycle before bypass rises");
+    end
+  endtask
+
   task automatic check_own(input int cycle);
     logic want_cancel_valid;
 
@@ -510,6 +634,7 @@
       if (cancel_valid !== want_cancel_valid)
         report_check(cycle, $sformatf("cancel_valid %b, us_valid two cycles earlier gives %b",
                                       cancel_valid, want_cancel_valid));
+      check_bypass(cycle);
     end
 
     // Response port holds for a whole frame
@@ -526,6 +651,11 @@
 
   // Clock edge at the end of the cycle, as the clock and reset unit and the ingress see it
   task automatic advance;
+    // Bypass through the capture register B into K
+    bypass_shown_last = bypass_shown;
+    bypass_shown = bypass_capture;
+    bypass_capture = !f_in_reset && !q_in_reset && registers[1][1];
+
     stay = (hold != 2'd0) || (sync_sample && divider != 2'd2);
     frame_edge = !f_in_reset && divider == 2'd3 && !stay;
 
@@ -538,6 +668,7 @@
         port_byte = env_i[7:0];
       end
       q_sync = {q_sync[0], rst_q_n};
+      frame_count++;
     end
 
     if (f_in_reset) begin
@@ -654,6 +785,44 @@
     end
   endtask
 
+  // Bypass checks that each case must have exercised
+  localparam int NEED_HOLD = 0;
+  localparam int NEED_EDGE = 1;
+  localparam int NEED_RANGE = 2;
+  localparam int NEED_READ = 3;
+  localparam int NEED_WEIGHT = 4;
+
+  function automatic logic [4:0] bypass_needs(input string name);
+    case (name)
+      "packets": return 5'((1 << NEED_RANGE) | (1 << NEED_READ));
+      "bypass": return 5'((1 << NEED_HOLD) | (1 << NEED_EDGE) | (1 << NEED_WEIGHT));
+      "bypass_freeze": return 5'((1 << NEED_HOLD) | (1 << NEED_EDGE));
+      "bypass_resets", "bypass_reset_min": return 5'((1 << NEED_HOLD) | (1 << NEED_EDGE) | (1 << NEED_READ));
+      "bypass_sweep": return 5'(1 << NEED_HOLD);
+      default: return 5'd0;
+    endcase
+  endfunction
+
+  task automatic report_bypass;
+    logic [4:0] needs;
+
+    $display("bypass checks: %0d cycles passed upstream, %0d edge cycles cancelled, %0d CONTROL writes (%0d RANGE),",
+             bypass_cycles, edge_checks, control_writes, control_ranges);
+    $display("bypass checks: %0d CONTROL reads (%0d with bypass), %0d repeated weight reads under bypass",
+             control_reads, control_reads_set, held_reads);
+    needs = bypass_needs(case_name);
+    if (needs[NEED_HOLD] && bypass_cycles == 0)
+      report_check(case_length, "no cycle with bypass on the port");
+    if (needs[NEED_EDGE] && edge_checks == 0)
+      report_check(case_length, "no bypass edge with an estimate next to it");
+    if (needs[NEED_RANGE] && control_ranges == 0)
+      report_check(case_length, "no CONTROL write outside its range");
+    if (needs[NEED_READ] && (bypass_present ? control_reads_set : control_reads) == 0)
+      report_check(case_length, "no CONTROL read with the bits to compare");
+    if (needs[NEED_WEIGHT] && held_reads == 0)
+      report_check(case_length, "no weight read twice under bypass");
+  endtask
+
   // Case loading
   task automatic load_case(output string problem);
     string stem;
@@ -829,6 +998,7 @@
     end
 
     report_figures();
+    report_bypass();
     for (int field = 0; field < FIELDS; field++)
       if (field_mismatches[field] != 0)
         $display("%s: %0d mismatches, first in cycle %0d", field_name(field), field_mismatches[field],
@@ -847,6 +1017,11 @@
     if (!$value$plusargs("case=%s", case_list)) case_list = "";
     if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
+
+    // The ECO's cases sit in a folder named eco. Release 1.2's register map has no bypass
+    // bit and answers RANGE to CONTROL = 2, so its cases are checked without it.
+    bypass_present = case_dir == "eco" ||
+                     (case_dir.len() > 4 && case_dir.substr(case_dir.len() - 4, case_dir.len() - 1) == "/eco");
     split_case_list(case_list);
     check_case_list(problem, total_length);
 
