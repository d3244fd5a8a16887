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
@@ -278,6 +280,7 @@
     .mix_i(mix_i),
     .mix_q(mix_q),
     .mix_valid(mix_valid),
+    .bypass(bypass),
     .cancel_i(cancel_i),
     .cancel_q(cancel_q),
     .cancel_valid(cancel_valid),
