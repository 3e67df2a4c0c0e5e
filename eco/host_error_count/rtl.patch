--- a/rtl/rre.sv
+++ b/rtl/rre.sv
@@ -76,6 +76,7 @@
   header_context_t context_answer;
   logic [7:0] tags_in_use;
   logic core_idle;
+  logic host_error;
   logic core_ready;
   logic intake_idle;
 
@@ -165,6 +166,7 @@
     .context_answer(context_answer),
     .tags_in_use(tags_in_use),
     .core_idle(core_idle),
+    .host_error(host_error),
     .core_ready(core_ready),
     .intake_idle(intake_idle),
     .bist(bist),
@@ -211,6 +213,7 @@
     .tags_in_use(tags_in_use),
     .core_idle(core_idle),
     .core_ready(core_ready),
+    .host_error(host_error),
     .bist(bist),
     .bist_fail(core_fail)
   );
--- a/rtl/rre_core.sv
+++ b/rtl/rre_core.sv
@@ -41,6 +41,7 @@
   output logic [7:0] tags_in_use,
   output logic core_idle,
   output logic core_ready,
+  output logic host_error,
   input bist_t bist,
   output logic [9:0] bist_fail
 );
@@ -479,6 +480,9 @@
     .idle(drain_idle)
   );
 
+  // an R beat accepted with SLVERR or DECERR, a cycle after its handshake
+  assign host_error = error_valid;
+
   assign core_idle = (tag_in_use == '0) && (in_use == '0) && issue_idle && drain_idle && !lists_busy;
 
 endmodule
--- a/rtl/rre_intake.sv
+++ b/rtl/rre_intake.sv
@@ -31,6 +31,7 @@
 
   input logic [7:0] tags_in_use,
   input logic core_idle,
+  input logic host_error,
   input logic core_ready,
   output logic intake_idle,
 
@@ -83,6 +84,7 @@
 
   // global registers
   logic [7:0] discard_count;
+  logic [7:0] host_error_count;
 
   // context port for the drain
   logic grant;
@@ -247,6 +249,15 @@
     end
   end
 
+  // count R beats that the host answered with SLVERR or DECERR
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      host_error_count <= '0;
+    end else if (host_error && host_error_count != 8'hff) begin
+      host_error_count <= host_error_count + 8'd1;
+    end
+  end
+
   // write the credit limit
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -261,7 +272,7 @@
     case (head_register)
       REG_QP_CONTEXT: readback_value = request_word;
       REG_CREDIT_LIMIT: readback_value = {56'b0, credit_limit};
-      REG_STATUS: readback_value = {32'b0, discard_count, 7'b0, core_idle, tags_in_use, 8'(TAG_COUNT)};
+      REG_STATUS: readback_value = {24'b0, host_error_count, discard_count, 7'b0, core_idle, tags_in_use, 8'(TAG_COUNT)};
       default: readback_value = '0;
     endcase
   end
