diff -ruN a/rtl/basis_gen.sv b/rtl/basis_gen.sv
--- a/rtl/basis_gen.sv
+++ b/rtl/basis_gen.sv
@@ -1,6 +1,9 @@
-// Third- and fifth-order basis products of the envelope, three clk_q stages
+// Third- and fifth-order basis products of the envelope, three clk_q stages. Every stage clears
+// with the clk_q domain, because the delay line writes basis_word from the first frame after a
+// restart and a word from before the reset must not reach a tap.
 module basis_gen (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic [11:0] sample_i,
   input  logic [11:0] sample_q,
   output logic [63:0] basis_word
@@ -27,9 +30,15 @@
   assign square_q = $signed(sample_q) * $signed(sample_q);
 
   always_ff @(posedge clk) begin
-    s1_i <= sample_i;
-    s1_q <= sample_q;
-    s1_m2 <= square_i + square_q;
+    if (!rst_n) begin
+      s1_i <= '0;
+      s1_q <= '0;
+      s1_m2 <= '0;
+    end else begin
+      s1_i <= sample_i;
+      s1_q <= sample_q;
+      s1_m2 <= square_i + square_q;
+    end
   end
 
   // Stage 2, third order and fourth power
@@ -40,11 +49,19 @@
   assign m2_squared = s1_m2 * s1_m2;
 
   always_ff @(posedge clk) begin
-    s2_i <= s1_i;
-    s2_q <= s1_q;
-    s2_psi1_i <= 16'(p1_i >>> 19);
-    s2_psi1_q <= 16'(p1_q >>> 19);
-    s2_m4 <= 25'(m2_squared >> 22);
+    if (!rst_n) begin
+      s2_i <= '0;
+      s2_q <= '0;
+      s2_psi1_i <= '0;
+      s2_psi1_q <= '0;
+      s2_m4 <= '0;
+    end else begin
+      s2_i <= s1_i;
+      s2_q <= s1_q;
+      s2_psi1_i <= 16'(p1_i >>> 19);
+      s2_psi1_q <= 16'(p1_q >>> 19);
+      s2_m4 <= 25'(m2_squared >> 22);
+    end
   end
 
   // Stage 3, fifth order
@@ -53,7 +70,11 @@
   assign p2_q = s2_q * $signed({1'b0, s2_m4});
 
   always_ff @(posedge clk) begin
-    basis_word <= {16'(p2_q >>> 21), 16'(p2_i >>> 21), s2_psi1_q, s2_psi1_i};
+    if (!rst_n) begin
+      basis_word <= '0;
+    end else begin
+      basis_word <= {16'(p2_q >>> 21), 16'(p2_i >>> 21), s2_psi1_q, s2_psi1_i};
+    end
   end
 
 endmodule
diff -ruN a/rtl/ingress.sv b/rtl/ingress.sv
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -24,6 +24,7 @@
   output logic [9:0]  delay,
   output logic [4:0]  step,
   output logic        freeze_req,
+  output logic        bypass,
   output logic        bank_req,
   output logic        bank_req_write,
   output logic [1:0]  bank_req_bank,
@@ -74,6 +75,7 @@
   logic [31:0] nco_freq_reg;
   logic [4:0]  step_reg;
   logic        freeze_reg;
+  logic        bypass_reg;
   logic [11:0] port_i;
   logic [11:0] port_q;
   logic        port_valid;
@@ -171,7 +173,7 @@
   // Command checks
   always_comb begin
     case (field)
-      ADDR_CONTROL: write_in_range = write_value[31:1] == 31'd0;
+      ADDR_CONTROL: write_in_range = write_value[31:2] == 30'd0;
       ADDR_DELAY: write_in_range = write_value >= DELAY_MIN && write_value <= DELAY_MAX;
       ADDR_STEP: write_in_range = write_value >= STEP_MIN && write_value <= STEP_MAX;
       default: write_in_range = 1'b1;
@@ -222,7 +224,7 @@
   always_comb begin
     case (field)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CONTROL: read_value = {31'd0, freeze_reg};
+      ADDR_CONTROL: read_value = {30'd0, bypass_reg, freeze_reg};
       ADDR_STATUS: read_value = {25'd0, framing, truncated, overrun, synced, window_valid, sweeping, frozen};
       ADDR_NCO_FREQ: read_value = nco_freq_reg;
       ADDR_DELAY: read_value = {22'd0, delay};
@@ -300,12 +302,16 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       freeze_reg <= 1'b0;
+      bypass_reg <= 1'b0;
       nco_freq_reg <= 32'd0;
       delay <= 10'd2;
       step_reg <= 5'd10;
     end else if (reg_write) begin
       case (field)
-        ADDR_CONTROL: freeze_reg <= write_value[0];
+        ADDR_CONTROL: begin
+          freeze_reg <= write_value[0];
+          bypass_reg <= write_value[1];
+        end
         ADDR_NCO_FREQ: nco_freq_reg <= write_value;
         ADDR_DELAY: delay <= write_value[9:0];
         ADDR_STEP: step_reg <= write_value[4:0];
@@ -386,6 +392,7 @@
   // rather than registers that clk_q has not cleared yet.
   assign nco_freq = rst_n ? nco_freq_reg : 32'd0;
   assign freeze_req = rst_n && freeze_reg;
+  assign bypass = rst_n && bypass_reg;
   assign step = rst_n ? step_reg : 5'd10;
 
 endmodule
diff -ruN a/rtl/interp_stage2.sv b/rtl/interp_stage2.sv
--- a/rtl/interp_stage2.sv
+++ b/rtl/interp_stage2.sv
@@ -1,12 +1,15 @@
 // Second halfband interpolator, 500 MS/s to 1 GS/s. Z1 and three delayed copies feed the
 // branch register on clk_h, and the clk_f commutator takes the centre sample (A) at the end
 // of even phases and the four-tap midpoint (B) at the end of odd ones. A sample is valid only
-// while the clk_h domain is out of reset, because BR2 keeps its last value while rst_f_n
-// stops clk_h, and that value must not be subtracted after the restart.
+// while the clk_h and clk_q domains are out of reset. BR2 keeps its last value while rst_f_n
+// stops clk_h, and that value must not be subtracted after the restart. While the clk_q domain
+// is in reset the NCO phase stands still, so the samples behind the tap window would be mixed
+// at the wrong phase.
 module interp_stage2 (
   input  logic        clk_h,
   input  logic        clk,
   input  logic        rst_h_n,
+  input  logic        rst_q_n,
   input  logic        rst_n,
   input  logic [1:0]  frame_phase,
   input  logic        frame_lost,
@@ -100,7 +103,7 @@
     if (!rst_n) begin
       est_valid <= 1'b0;
     end else begin
-      est_valid <= branch_valid && !frame_lost && rst_h_n;
+      est_valid <= branch_valid && !frame_lost && rst_h_n && rst_q_n;
     end
   end
 
diff -ruN a/rtl/subtractor.sv b/rtl/subtractor.sv
--- a/rtl/subtractor.sv
+++ b/rtl/subtractor.sv
@@ -1,4 +1,7 @@
-// Upstream port register and saturating subtraction of the mixed estimate
+// Upstream port register and saturating subtraction of the mixed estimate. CONTROL.bypass comes
+// from clk_q and is captured once here, next to the gate that it drives, so the crossing ends at
+// one register. While the capture holds 1 the estimate is taken as invalid, which passes the
+// upstream samples through and leaves the residual invalid, so no LMS write follows.
 module subtractor (
   input  logic        clk,
   input  logic        rst_n,
@@ -8,6 +11,7 @@
   input  logic [15:0] mix_i,
   input  logic [15:0] mix_q,
   input  logic        mix_valid,
+  input  logic        bypass,
   output logic [13:0] cancel_i,
   output logic [13:0] cancel_q,
   output logic        cancel_valid,
@@ -19,6 +23,8 @@
   logic signed [13:0] upstream_i;
   logic signed [13:0] upstream_q;
   logic               upstream_valid;
+  logic               bypass_capture;
+  logic               estimate_valid;
   logic signed [13:0] estimate_i;
   logic signed [13:0] estimate_q;
   logic signed [13:0] result_i;
@@ -55,9 +61,20 @@
     end
   end
 
+  // Bypass capture
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bypass_capture <= 1'b0;
+    end else begin
+      bypass_capture <= bypass;
+    end
+  end
+
+  assign estimate_valid = mix_valid && !bypass_capture;
+
   // Estimate at the upstream scale
-  assign estimate_i = mix_valid ? 14'($signed(mix_i) >>> 2) : 14'sd0;
-  assign estimate_q = mix_valid ? 14'($signed(mix_q) >>> 2) : 14'sd0;
+  assign estimate_i = estimate_valid ? 14'($signed(mix_i) >>> 2) : 14'sd0;
+  assign estimate_q = estimate_valid ? 14'($signed(mix_q) >>> 2) : 14'sd0;
 
   // Output register
   always_ff @(posedge clk) begin
@@ -71,7 +88,7 @@
       residual_valid <= 1'b0;
     end else begin
       result_valid <= upstream_valid;
-      residual_valid <= upstream_valid && mix_valid;
+      residual_valid <= upstream_valid && estimate_valid;
     end
   end
 
diff -ruN a/rtl/vashka_src.sv b/rtl/vashka_src.sv
--- a/rtl/vashka_src.sv
+++ b/rtl/vashka_src.sv
@@ -44,6 +44,7 @@
   logic [9:0]           delay;
   logic [4:0]           step;
   logic                 freeze_req;
+  logic                 bypass;
   logic                 bank_req;
   logic                 bank_req_write;
   logic [1:0]           bank_req_bank;
@@ -159,6 +160,7 @@
     .delay(delay),
     .step(step),
     .freeze_req(freeze_req),
+    .bypass(bypass),
     .bank_req(bank_req),
     .bank_req_write(bank_req_write),
     .bank_req_bank(bank_req_bank),
@@ -170,6 +172,7 @@
 
   basis_gen u_basis_gen (
     .clk(clk_q_root),
+    .rst_n(rst_q_sync_n),
     .sample_i(sample_i),
     .sample_q(sample_q),
     .basis_word(basis_word)
@@ -244,6 +247,7 @@
     .clk_h(clk_h_root),
     .clk(clk_f_root),
     .rst_h_n(rst_h_sync_n),
+    .rst_q_n(rst_q_sync_n),
     .rst_n(rst_f_sync_n),
     .frame_phase(frame_phase),
     .frame_lost(frame_lost),
@@ -278,6 +282,7 @@
     .mix_i(mix_i),
     .mix_q(mix_q),
     .mix_valid(mix_valid),
+    .bypass(bypass),
     .cancel_i(cancel_i),
     .cancel_q(cancel_q),
     .cancel_valid(cancel_valid),
