--- a/rtl/sshub_mbist_group.sv
+++ b/rtl/sshub_mbist_group.sv
@@ -78,13 +78,11 @@
       op          <= 2'd0;
       addr        <= 8'd0;
       flush_count <= 3'd0;
-      bist_en     <= 1'b0;
     end else begin
       case (phase)
         IDLE: begin
           if (go) begin
             phase   <= ENABLE;
-            bist_en <= 1'b1;
           end
         end
         ENABLE: begin
@@ -116,9 +114,6 @@
         end
         FLUSH: begin
           flush_count <= flush_count + 3'd1;
-          if (flush_count == 3'd1) begin
-            bist_en <= 1'b0;
-          end
           if (flush_count == 3'd4) begin
             phase <= IDLE;
           end
@@ -132,6 +127,20 @@
 
   assign active = (phase != IDLE);
 
+  // A_BIST_EN changes only at a clock edge where both memory enables are
+  // already low. The reset clears the enables at once and bist_en at the
+  // first clock edge that sees it, so that a reset in the middle of a test
+  // leaves the macros a cycle with no operation before A_BIST_EN falls.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bist_en <= 1'b0;
+    end else if ((phase == IDLE) && go) begin
+      bist_en <= 1'b1;
+    end else if ((phase == FLUSH) && (flush_count == 3'd1)) begin
+      bist_en <= 1'b0;
+    end
+  end
+
   // Register the operation at the macro pins
   logic [1:0] issue_macro;
   logic       issue_read;
