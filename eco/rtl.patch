--- a/rtl/sshub_regs.sv
+++ b/rtl/sshub_regs.sv
@@ -85,6 +85,7 @@
   localparam logic [5:0] W_IRQ_STATUS  = 6'h03;
   localparam logic [5:0] W_IRQ_ENABLE  = 6'h04;
   localparam logic [5:0] W_TIMEOUT     = 6'h05;
+  localparam logic [5:0] W_OC_FILTER   = 6'h06;
   localparam logic [5:0] W_PORT_STATUS = 6'h08;
   localparam logic [5:0] W_PORT_CTRL   = 6'h0C;
   localparam logic [5:0] W_MBOX_CTRL   = 6'h10;
@@ -212,6 +213,8 @@
   logic [PORTS-1:0] port_power;
   logic [PORTS-1:0] port_disable;
   logic [PORTS-1:0] oc_latched;
+  logic [PORTS-1:0] oc_fault;
+  logic [7:0]       oc_filter;
   logic [3:0]       port_state_q [PORTS];
   logic [3:0]       lane0_state_q;
 
@@ -243,6 +246,9 @@
         W_TIMEOUT: begin
           read_value[15:0] = {u2_timeout, u1_timeout};
         end
+        W_OC_FILTER: begin
+          read_value[7:0] = oc_filter;
+        end
         W_MBOX_CTRL: begin
           read_value[0] = mb_rx_full;
           read_value[2] = mb_tx_busy;
@@ -286,6 +292,7 @@
   logic             wr_irq_status;
   logic             wr_irq_enable;
   logic             wr_timeout;
+  logic             wr_oc_filter;
   logic             wr_mbox_ctrl;
   logic             wr_mbox_tx_len;
   logic [PORTS-1:0] wr_port_ctrl;
@@ -294,6 +301,7 @@
   assign wr_irq_status  = wr && page_regs && word == W_IRQ_STATUS;
   assign wr_irq_enable  = wr && page_regs && word == W_IRQ_ENABLE;
   assign wr_timeout     = wr && page_regs && word == W_TIMEOUT;
+  assign wr_oc_filter   = wr && page_regs && word == W_OC_FILTER;
   assign wr_mbox_ctrl   = wr && page_regs && word == W_MBOX_CTRL;
   assign wr_mbox_tx_len = wr && page_regs && word == W_MBOX_TX_LEN;
 
@@ -399,7 +407,48 @@
     end
   end
 
+  // Over-current filter
+  // A shared prescaler ticks once every 1,024 cycles. Each port's time
+  // counts the ticks while its synchronized pin is low, up to 255, and
+  // restarts from 0 whenever the pin reads high. The port's fault holds once
+  // its time has reached OC_FILTER; a filter of 0 passes the synchronized
+  // pin straight on.
+  localparam int OC_FILTER_RESET = 122;
+
+  logic [9:0] oc_prescale;
+  logic       oc_tick;
+  logic [7:0] oc_time [PORTS];
+
+  assign oc_tick = oc_prescale == 10'd1023;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      oc_filter   <= 8'(OC_FILTER_RESET);
+      oc_prescale <= 10'd0;
+      for (int p = 0; p < PORTS; p++) begin
+        oc_time[p] <= 8'd0;
+      end
+    end else begin
+      if (wr_oc_filter) begin
+        oc_filter <= wdata[7:0];
+      end
+      oc_prescale <= oc_prescale + 10'd1;
+      for (int p = 0; p < PORTS; p++) begin
+        if (!oc_active[p]) begin
+          oc_time[p] <= 8'd0;
+        end else if (oc_tick && oc_time[p] != 8'd255) begin
+          oc_time[p] <= oc_time[p] + 8'd1;
+        end
+      end
+    end
+  end
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_oc_fault
+    assign oc_fault[p] = oc_active[p] && oc_time[p] >= oc_filter;
+  end
+
   // Over-current latches and port outputs
+  // A power write clears a latch only while the synchronized pin is high.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       oc_latched  <= '0;
@@ -407,14 +456,14 @@
       port_enable <= '0;
     end else begin
       for (int p = 0; p < PORTS; p++) begin
-        if (oc_active[p]) begin
+        if (oc_fault[p]) begin
           oc_latched[p] <= 1'b1;
-        end else if (wr_port_ctrl[p] && wdata[0]) begin
+        end else if (wr_port_ctrl[p] && wdata[0] && !oc_active[p]) begin
           oc_latched[p] <= 1'b0;
         end
       end
-      port_pwr_en <= port_power & ~oc_latched & ~oc_active;
-      port_enable <= port_power & ~port_disable & ~oc_latched & ~oc_active;
+      port_pwr_en <= port_power & ~oc_latched & ~oc_fault;
+      port_enable <= port_power & ~port_disable & ~oc_latched & ~oc_fault;
     end
   end
 
@@ -427,7 +476,7 @@
     irq_set[IRQ_MB_RX]    = mb_ev_rx;
     irq_set[IRQ_MB_TX]    = mb_ev_txdone;
     irq_set[IRQ_UP_RESET] = up_reset;
-    irq_set[IRQ_OC]       = |(oc_active & ~oc_latched);
+    irq_set[IRQ_OC]       = |(oc_fault & ~oc_latched);
     irq_set[IRQ_LANE0]    = lane0_state != lane0_state_q;
   end
 
