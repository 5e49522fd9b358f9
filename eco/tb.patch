diff -ru a/tb/spi_master.sv b/tb/spi_master.sv
--- a/tb/spi_master.sv	2026-12-23 06:59:02.569326654 +0000
+++ b/tb/spi_master.sv	2026-12-23 06:59:13.522701139 +0000
@@ -82,10 +82,18 @@
     forever begin
       wait (spi_go);
       case (spi_op)
-        SPI_READ: begin
+        SPI_READ, SPI_ARMED_READ: begin
           start_frame();
           shift({24'h0, CMD_READ}, 8, taken);
-          shift({16'h0, spi_address}, 16, taken);
+          if (spi_op == SPI_ARMED_READ) begin
+            shift({17'h0, spi_address[15:1]}, 15, taken);
+            mosi = spi_address[0];
+            wait (spi_fire);
+            spi_fire = 1'b0;
+            shift({31'h0, spi_address[0]}, 1, taken);
+          end else begin
+            shift({16'h0, spi_address}, 16, taken);
+          end
           shift(32'h0, 8, taken);
           shift(32'h0, 32, spi_read_data);
           shift(32'h0, 8, taken);
diff -ru a/tb/sshub_tb.sv b/tb/sshub_tb.sv
--- a/tb/sshub_tb.sv	2026-12-23 06:59:02.569411372 +0000
+++ b/tb/sshub_tb.sv	2026-12-23 07:08:30.067759587 +0000
@@ -111,6 +111,19 @@
     bench.run();
   end
 
+  // Watch the register block's resets and bus inside the die
+  always @(posedge dut.u_core.u_regs.rst_n)
+    regs_reset_end = cycle;
+
+  always @(posedge dut.u_core.u_regs.hard_rst_n)
+    hard_reset_end = cycle;
+
+  always @(posedge dut.u_core.u_regs.ack) begin
+    access_cycle = cycle;
+    access_addr = dut.u_core.u_regs.addr;
+    access_we = dut.u_core.u_regs.we;
+  end
+
   // Step every partner on each PCLK edge
   always @(posedge refclk) begin
     cycle = cycle + 1;
diff -ru a/tb/sshub_tb_pkg.sv b/tb/sshub_tb_pkg.sv
--- a/tb/sshub_tb_pkg.sv	2026-12-23 06:59:02.569461796 +0000
+++ b/tb/sshub_tb_pkg.sv	2026-12-23 07:08:30.067243430 +0000
@@ -40,7 +40,8 @@
     SPI_STATUS,
     SPI_ARMED,
     SPI_CUT,
-    SPI_FRAME
+    SPI_FRAME,
+    SPI_ARMED_READ
   } spi_op_e;
 
   typedef enum int {
@@ -72,6 +73,14 @@
   logic [63:0] jtag_out_bits = '0;
   int          tdo_driven_outside_shift = 0;
 
+  // Register block resets and bus accesses, taken inside the die. A write acknowledged at edge
+  // access_cycle takes effect at that edge, and a read returns the value held in that cycle.
+  longint      regs_reset_end = -1;
+  longint      hard_reset_end = -1;
+  longint      access_cycle = -1;
+  logic [15:0] access_addr = '0;
+  logic        access_we = 1'b0;
+
   // Payload state of a received data packet
   typedef enum int {
     PL_NONE,
diff -ru a/tb/sshub_tb_runs.sv b/tb/sshub_tb_runs.sv
--- a/tb/sshub_tb_runs.sv	2026-12-23 06:59:02.569536847 +0000
+++ b/tb/sshub_tb_runs.sv	2026-12-23 07:11:00.443993363 +0000
@@ -13,6 +13,7 @@
   localparam logic [15:0] R_IRQ_STATUS  = 16'h000C;
   localparam logic [15:0] R_IRQ_ENABLE  = 16'h0010;
   localparam logic [15:0] R_TIMEOUT     = 16'h0014;
+  localparam logic [15:0] R_OC_FILTER   = 16'h0018;
   localparam logic [15:0] R_PORT_STATUS = 16'h0020;
   localparam logic [15:0] R_PORT_CTRL   = 16'h0030;
   localparam logic [15:0] R_MBOX_CTRL   = 16'h0040;
@@ -26,6 +27,10 @@
   localparam logic [31:0] PORT_ON       = 32'h000000C1;
   localparam logic [31:0] PORT_RESET    = 32'h000000C0;
 
+  // Over-current filter reset value and prescaler period
+  localparam int          OC_FILTER_RESET = 122;
+  localparam int          OC_PERIOD       = 1024;
+
   // TAP instructions
   localparam logic [3:0] IR_EXTEST       = 4'b0000;
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
@@ -50,6 +55,11 @@
     int         device_stream_length;
     int         device_window;
 
+    // Over-current pins as seen by the bench, the last fall of each
+    longint     power_fell [4];
+    int         power_falls [4];
+    longint     irq_fell;
+
     function new(string name);
       test_name = name;
       watchdog = 400000;
@@ -66,6 +76,11 @@
       device_stream = '0;
       device_stream_length = 1024;
       device_window = 0;
+      for (int p = 0; p < 4; p++) begin
+        power_fell[p] = -1;
+        power_falls[p] = 0;
+      end
+      irq_fell = -1;
     endfunction
 
     // Route string that selects a port at the hub depth the bench wrote
@@ -818,15 +833,20 @@
       // Raise an over-current in mid-burst
       progress("overcurrent: over-current in mid-burst");
       reg_write(R_IRQ_STATUS, 32'h1FF);
+      reg_write(R_OC_FILTER, 32'd1);
       lanes[3].hold_credits = 1'b1;
       for (int i = 0; i < 24; i++)
         host.send(host_packet(3, i % 2 ? TYPE_DP : TYPE_TP, 1024));
       cycles(2500);
       expect_loss(5'b01000, 1'b1);
       pin_port_oc_n[2] = 1'b0;
-      cycles(60);
+
+      // With OC_FILTER at 1 the power falls at most 1 * 1,024 + 3 cycles after the first low
+      // sample, which is the edge after the pin was driven
+      cycles(1 + OC_PERIOD + 3);
       if (pin_port_pwr_en[2] !== 1'b0)
-        flag_error("overcurrent: port 3 still powered 60 cycles after its over-current");
+        flag_error($sformatf("overcurrent: port 3 still powered %0d cycles after its over-current",
+                             OC_PERIOD + 3));
       lanes[3].hold_credits = 1'b0;
 
       // Stream to the other ports
@@ -1737,6 +1757,659 @@
       wait_delivered(3000, "resets");
     endtask
 
+    // ------------------------------------------------------------------ over-current filter
+
+    // Record every fall of port_pwr_en and irq_n, at the cycle the bench first sees it low
+    task automatic watch_oc_pins();
+      logic [3:0] power_was;
+      logic       irq_was;
+      power_was = pin_port_pwr_en;
+      irq_was = pin_irq_n;
+      forever begin
+        @(tick);
+        for (int p = 0; p < 4; p++)
+          if (power_was[p] === 1'b1 && pin_port_pwr_en[p] !== 1'b1) begin
+            power_fell[p] = cycle;
+            power_falls[p]++;
+          end
+        if (irq_was === 1'b1 && pin_irq_n !== 1'b1)
+          irq_fell = cycle;
+        power_was = pin_port_pwr_en;
+        irq_was = pin_irq_n;
+      end
+    endtask
+
+    function automatic void forget_falls();
+      for (int p = 0; p < 4; p++) begin
+        power_fell[p] = -1;
+        power_falls[p] = 0;
+      end
+      irq_fell = -1;
+    endfunction
+
+    // The prescaler reads 0 in the first cycle after the register block's reset, so it ticks in
+    // every cycle that is a multiple of 1,024 after the release. Give the cycles from first_active
+    // to the first tick at or after it.
+    function automatic int oc_phase(longint first_active);
+      longint k;
+      k = (regs_reset_end - first_active) % OC_PERIOD;
+      if (k < 0)
+        k += OC_PERIOD;
+      return int'(k);
+    endfunction
+
+    // A pin driven after the tick of cycle n is first sampled at edge n + 1 and reaches the
+    // filter two cycles later. Give the cycle at which the bench first sees the port off.
+    function automatic longint oc_fall(longint driven, int filter);
+      longint first_low;
+      first_low = driven + 1;
+      if (filter == 0)
+        return first_low + 3;
+      return first_low + oc_phase(first_low + 2) + OC_PERIOD * (filter - 1) + 4;
+    endfunction
+
+    // Give the first cycle from after at which a pin driven low has the given phase
+    function automatic longint oc_drive_cycle(longint after, int phase);
+      longint offset;
+      offset = (regs_reset_end - after - 3 - phase) % OC_PERIOD;
+      if (offset < 0)
+        offset += OC_PERIOD;
+      return after + offset;
+    endfunction
+
+    // Wait for the tick of a cycle still to come, so that a pin driven next is first sampled at
+    // the edge after it
+    task automatic wait_cycle(input longint target, input string what);
+      if (cycle >= target)
+        flag_error($sformatf("oc_filter: %s planned for cycle %0d, already at %0d", what, target,
+                             cycle));
+      do
+        @(tick);
+      while (cycle < target);
+    endtask
+
+    // Check the cycle of a fall against its prediction
+    function automatic void expect_fall(string what, longint seen, longint expected, longint driven);
+      if (seen != expected)
+        flag_error($sformatf("oc_filter: %s fell at cycle %0d, %0d after the first low sample, expected %0d",
+                             what, seen, seen - driven - 1, expected - driven - 1));
+      else
+        progress($sformatf("oc_filter: %s fell %0d cycles after the first low sample, as expected",
+                           what, seen - driven - 1));
+    endfunction
+
+    // Write OC_FILTER and give the cycle of the write
+    task automatic oc_filter_write(input int filter, output longint written);
+      reg_write(R_OC_FILTER, 32'(filter));
+      written = access_cycle;
+      if (access_addr != R_OC_FILTER || !access_we)
+        flag_error($sformatf("oc_filter: last access seen was %04h, not the write of OC_FILTER",
+                             access_addr));
+    endtask
+
+    // Clear the interrupt and bring a latched port back once its pin is high
+    task automatic oc_restore(input int p);
+      pin_port_oc_n[p-1] = 1'b1;
+      cycles(8);
+      reg_write(R_IRQ_STATUS, 32'h080);
+      cycles(4);
+      if (pin_irq_n !== 1'b1)
+        flag_error("oc_filter: irq_n low after IRQ_STATUS bit 7 was cleared");
+      reg_write(R_PORT_CTRL + 16'(4 * (p - 1)), PORT_ON);
+    endtask
+
+    // Check a latched port through PORT_STATUS and IRQ_STATUS
+    task automatic expect_latched(input int p, input string what);
+      reg_expect(R_PORT_STATUS + 16'(4 * (p - 1)), 32'h70, 32'h20, $sformatf("%s, port %0d latched", what, p));
+      reg_expect(R_IRQ_STATUS, 32'h80, 32'h80, $sformatf("%s, over-current interrupt", what));
+    endtask
+
+    // Restart the streams on every port
+    task automatic oc_streams(input rule_e rule);
+      sb.down_rule = rule;
+      sb.up_rule = rule;
+      device_window = 2;
+      host_stream_length = 512;
+      device_stream_length = 512;
+      host_stream = 4'hF;
+      device_stream = 4'hF;
+    endtask
+
+    // Wait until a port that its latch turned off is back in U0
+    task automatic oc_ports_back(input logic [3:0] ports, input string what);
+      wait_u0({ports, 1'b0}, 12000, what);
+      expect_loss({ports, 1'b0}, 1'b0);
+    endtask
+
+    // Low of 1 us on each port with the default filter, in mid-traffic
+    task automatic oc_short_lows();
+      int     lost;
+      int     recovered;
+      int     resets;
+      int     delivered;
+      logic   seen_off;
+      logic   seen_irq;
+      logic   seen_state;
+      logic [3:0] ports;
+      progress("oc_filter: 1 us lows with the default filter in mid-traffic");
+      oc_streams(RULE_FULL);
+      cycles(1500);
+      for (int round = 1; round <= 5; round++) begin
+        ports = (round == 5) ? 4'hF : 4'(1 << (round - 1));
+        forget_falls();
+        lost = 0;
+        recovered = 0;
+        resets = 0;
+        delivered = 0;
+        for (int p = 1; p <= 4; p++)
+          if (ports[p-1]) begin
+            lost += lanes[p].links_lost;
+            recovered += lanes[p].recoveries_by_hub + lanes[p].recoveries_own;
+            resets += lanes[p].hot_resets + lanes[p].warm_resets_rx;
+            delivered += sb.delivered_count[p];
+          end
+        seen_off = 1'b0;
+        seen_irq = 1'b0;
+        seen_state = 1'b0;
+
+        // Hold the pins low for 125 samples, 1 us, then watch 200 cycles more
+        @(tick);
+        pin_port_oc_n = pin_port_oc_n & ~ports;
+        for (int i = 0; i < 125 + 200; i++) begin
+          @(tick);
+          if (i == 124)
+            pin_port_oc_n = pin_port_oc_n | ports;
+          for (int p = 1; p <= 4; p++)
+            if (ports[p-1]) begin
+              if (pin_port_pwr_en[p-1] !== 1'b1 && !seen_off) begin
+                seen_off = 1'b1;
+                flag_error($sformatf("oc_filter: port %0d lost power %0d cycles into a 1 us low", p, i + 1));
+              end
+              if (lanes[p].state != ST_U0 && !seen_state) begin
+                seen_state = 1'b1;
+                flag_error($sformatf("oc_filter: port %0d left U0 (%s) %0d cycles into a 1 us low", p,
+                                     lanes[p].state.name(), i + 1));
+              end
+            end
+          if (pin_irq_n !== 1'b1 && !seen_irq) begin
+            seen_irq = 1'b1;
+            flag_error($sformatf("oc_filter: irq_n low %0d cycles into a 1 us low on ports %b", i + 1, ports));
+          end
+        end
+
+        // Check the status and that traffic went on
+        reg_expect(R_IRQ_STATUS, 32'h80, 32'h0, "1 us low, over-current interrupt");
+        for (int p = 1; p <= 4; p++)
+          if (ports[p-1]) begin
+            reg_expect(R_PORT_STATUS + 16'(4 * (p - 1)), 32'h7F, {25'h0, 1'b1, 1'b0, 1'b1, LS_U0},
+                       $sformatf("1 us low on port %0d", p));
+            lost -= lanes[p].links_lost;
+            recovered -= lanes[p].recoveries_by_hub + lanes[p].recoveries_own;
+            resets -= lanes[p].hot_resets + lanes[p].warm_resets_rx;
+            delivered -= sb.delivered_count[p];
+          end
+        if (lost != 0 || recovered != 0 || resets != 0)
+          flag_error($sformatf("oc_filter: ports %b saw %0d link losses, %0d Recovery entries and %0d resets in a 1 us low",
+                               ports, -lost, -recovered, -resets));
+        if (delivered >= 0)
+          flag_error($sformatf("oc_filter: no packet reached ports %b around a 1 us low", ports));
+        progress($sformatf("oc_filter: ports %b stayed powered and in U0, %0d packets delivered to them",
+                           ports, -delivered));
+      end
+
+      // Every header and payload sent so far must arrive whole
+      streams_off();
+      wait_delivered(10000, "1 us lows");
+    endtask
+
+    // Both ends of the window on every port, with filters of 1 and 2
+    task automatic oc_window_bounds();
+      longint driven;
+      longint expected;
+      longint delay;
+      int     phase;
+      progress("oc_filter: both ends of the window on every port");
+      oc_streams(RULE_FULL_OR_ABORT);
+      cycles(1000);
+      for (int filter = 1; filter <= 2; filter++) begin
+        reg_write(R_OC_FILTER, 32'(filter));
+        reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'(filter), "OC_FILTER written");
+        for (int p = 1; p <= 4; p++) begin
+          phase = ((p + filter) % 2 == 0) ? 0 : OC_PERIOD - 1;
+          expect_loss(5'(1 << p), 1'b1);
+          driven = oc_drive_cycle(cycle + 4, phase);
+          wait_cycle(driven, "a low");
+          forget_falls();
+          pin_port_oc_n[p-1] = 1'b0;
+          expected = oc_fall(driven, filter);
+          delay = expected - driven - 1;
+          if (phase == 0 && delay != OC_PERIOD * (filter - 1) + 4)
+            flag_error($sformatf("oc_filter: earliest fall predicted %0d cycles after the first low sample", delay));
+          if (phase != 0 && delay != OC_PERIOD * filter + 3)
+            flag_error($sformatf("oc_filter: latest fall predicted %0d cycles after the first low sample", delay));
+          wait_cycle(expected + 8, "the check of a fall");
+          expect_fall($sformatf("port_pwr_en[%0d], filter %0d, phase %0d", p - 1, filter, phase),
+                      power_fell[p-1], expected, driven);
+          expect_fall($sformatf("irq_n after port %0d", p), irq_fell, expected + 1, driven);
+          if (power_falls[p-1] != 1)
+            flag_error($sformatf("oc_filter: port %0d power fell %0d times", p, power_falls[p-1]));
+          for (int q = 1; q <= 4; q++)
+            if (q != p && power_falls[q-1] != 0)
+              flag_error($sformatf("oc_filter: port %0d lost power with the over-current on port %0d", q, p));
+          expect_latched(p, "past the window");
+          oc_restore(p);
+        end
+        oc_ports_back(4'hF, "ports after the window checks");
+      end
+    endtask
+
+    // A filter of 0 gives release 1.2's timing
+    task automatic oc_no_filter();
+      longint driven;
+      progress("oc_filter: OC_FILTER 0 on every port at once");
+      reg_write(R_OC_FILTER, 32'd0);
+      reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'd0, "OC_FILTER written");
+      expect_loss(5'b11110, 1'b1);
+      driven = cycle + 4;
+      wait_cycle(driven, "a low");
+      forget_falls();
+      pin_port_oc_n = 4'h0;
+      cycles(40);
+      for (int p = 1; p <= 4; p++)
+        expect_fall($sformatf("port_pwr_en[%0d], filter 0", p - 1), power_fell[p-1], driven + 1 + 3, driven);
+      expect_fall("irq_n, filter 0", irq_fell, driven + 1 + 4, driven);
+      pin_port_oc_n = 4'hF;
+      for (int p = 1; p <= 4; p++)
+        expect_latched(p, "filter 0");
+      for (int p = 1; p <= 4; p++)
+        oc_restore(p);
+      oc_ports_back(4'hF, "ports after filter 0");
+    endtask
+
+    // Writes to OC_FILTER while a time runs
+    task automatic oc_filter_writes();
+      longint driven;
+      longint expected;
+      longint written;
+      longint first_tick;
+      progress("oc_filter: OC_FILTER lowered to a time already reached");
+      reg_write(R_OC_FILTER, 32'd3);
+      expect_loss(5'b00010, 1'b1);
+      driven = oc_drive_cycle(cycle + 4, 100);
+      wait_cycle(driven, "a low");
+      forget_falls();
+      pin_port_oc_n[0] = 1'b0;
+      first_tick = driven + 3 + 100;
+      wait_cycle(first_tick + OC_PERIOD + 10, "the write of OC_FILTER");
+      oc_filter_write(2, written);
+      if (written <= first_tick + OC_PERIOD || written >= first_tick + 2 * OC_PERIOD)
+        flag_error($sformatf("oc_filter: OC_FILTER written at cycle %0d, outside the time of 2", written));
+      cycles(20);
+      expect_fall("port_pwr_en[0] after OC_FILTER 3 to 2", power_fell[0], written + 2, driven);
+      expect_fall("irq_n after OC_FILTER 3 to 2", irq_fell, written + 3, driven);
+      progress($sformatf("oc_filter: the latch followed the write at cycle %0d by 2 cycles", written));
+      expect_latched(1, "OC_FILTER lowered");
+      oc_restore(1);
+
+      // Write 0 while the pin is low with the reset value
+      progress("oc_filter: OC_FILTER 0 written while a pin is low");
+      reg_write(R_OC_FILTER, 32'(OC_FILTER_RESET));
+      expect_loss(5'b00100, 1'b1);
+      driven = cycle + 2;
+      wait_cycle(driven, "a low");
+      forget_falls();
+      pin_port_oc_n[1] = 1'b0;
+      cycles(50);
+      oc_filter_write(0, written);
+      cycles(20);
+      expect_fall("port_pwr_en[1] after OC_FILTER 122 to 0", power_fell[1], written + 2, driven);
+      expect_fall("irq_n after OC_FILTER 122 to 0", irq_fell, written + 3, driven);
+      expect_latched(2, "OC_FILTER 0 written");
+      oc_restore(2);
+
+      // Raise the filter after the first tick: the time goes on to the new value
+      progress("oc_filter: OC_FILTER raised while a time runs");
+      reg_write(R_OC_FILTER, 32'd2);
+      expect_loss(5'b01000, 1'b1);
+      driven = oc_drive_cycle(cycle + 4, 100);
+      wait_cycle(driven, "a low");
+      forget_falls();
+      pin_port_oc_n[2] = 1'b0;
+      first_tick = driven + 3 + 100;
+      wait_cycle(first_tick + 10, "the write of OC_FILTER");
+      oc_filter_write(3, written);
+      if (written <= first_tick || written >= first_tick + OC_PERIOD)
+        flag_error($sformatf("oc_filter: OC_FILTER written at cycle %0d, outside the time of 1", written));
+      expected = oc_fall(driven, 3);
+      wait_cycle(expected + 8, "the check of a fall");
+      expect_fall("port_pwr_en[2] after OC_FILTER 2 to 3", power_fell[2], expected, driven);
+      expect_fall("irq_n after OC_FILTER 2 to 3", irq_fell, expected + 1, driven);
+      expect_latched(3, "OC_FILTER raised");
+      oc_restore(3);
+      oc_ports_back(4'b0111, "ports after OC_FILTER writes");
+    endtask
+
+    // A power write while the pin is low must not clear the latch
+    task automatic oc_power_writes();
+      longint driven;
+      longint expected;
+      logic   seen_on;
+      progress("oc_filter: PORT_CTRL power writes while the pin is low");
+      reg_write(R_OC_FILTER, 32'd1);
+      expect_loss(5'b10000, 1'b1);
+      driven = oc_drive_cycle(cycle + 4, 10);
+      wait_cycle(driven, "a low");
+      forget_falls();
+      pin_port_oc_n[3] = 1'b0;
+      expected = oc_fall(driven, 1);
+      wait_cycle(expected + 8, "the check of a fall");
+      expect_fall("port_pwr_en[3], filter 1", power_fell[3], expected, driven);
+      reg_write(R_IRQ_STATUS, 32'h080);
+
+      // Write power 1 with the fault present, then with the time short of a raised filter
+      for (int attempt = 0; attempt < 2; attempt++) begin
+        if (attempt == 1)
+          reg_write(R_OC_FILTER, 32'd255);
+        reg_write(R_PORT_CTRL + 16'hC, PORT_ON);
+        seen_on = 1'b0;
+        for (int i = 0; i < 200; i++) begin
+          @(tick);
+          if (pin_port_pwr_en[3] !== 1'b0)
+            seen_on = 1'b1;
+        end
+        if (seen_on)
+          flag_error($sformatf("oc_filter: port 4 powered by a PORT_CTRL write while its pin is low (%s)",
+                               attempt ? "time short of OC_FILTER" : "fault present"));
+        reg_expect(R_PORT_STATUS + 16'hC, 32'h30, 32'h20,
+                   $sformatf("latch after a power write with the pin low, %s",
+                             attempt ? "time short of OC_FILTER" : "fault present"));
+        reg_expect(R_PORT_CTRL + 16'hC, 32'h1, 32'h1, "power bit after the write");
+        reg_expect(R_IRQ_STATUS, 32'h80, 32'h0, "no second over-current interrupt");
+        if (pin_irq_n !== 1'b1)
+          flag_error("oc_filter: irq_n low after a power write with the pin low");
+      end
+
+      // Release the pin and clear the latch
+      pin_port_oc_n[3] = 1'b1;
+      cycles(8);
+      reg_expect(R_PORT_STATUS + 16'hC, 32'h30, 32'h20, "latch after the pin rose");
+      reg_write(R_PORT_CTRL + 16'hC, PORT_ON);
+      cycles(4);
+      if (pin_port_pwr_en[3] !== 1'b1)
+        flag_error("oc_filter: port 4 not powered after a power write with the pin high");
+      reg_expect(R_PORT_STATUS + 16'hC, 32'h30, 32'h10, "latch cleared with the pin high");
+      oc_ports_back(4'b1000, "port 4 after its latch was cleared");
+    endtask
+
+    // Ports count on their own; a pin that rises clears its time
+    task automatic oc_independent();
+      longint driven [4];
+      longint expected [4];
+      longint first;
+      longint start;
+      progress("oc_filter: ports count on their own, a rising pin clears the time");
+      reg_write(R_OC_FILTER, 32'd2);
+      reg_write(R_IRQ_STATUS, 32'h080);
+      expect_loss(5'b01110, 1'b1);
+      forget_falls();
+      start = oc_drive_cycle(cycle + 4, 200);
+      driven[0] = start;
+      driven[2] = start + 300;
+      expected[0] = oc_fall(driven[0], 2);
+      expected[2] = oc_fall(driven[2], 2);
+      fork
+        begin
+          wait_cycle(driven[0], "the low of port 1");
+          pin_port_oc_n[0] = 1'b0;
+        end
+        begin
+          wait_cycle(driven[2], "the low of port 3");
+          pin_port_oc_n[2] = 1'b0;
+        end
+        begin
+          // Port 2: a low across one tick, a low of 1,025 samples from a tick, which is one
+          // sample short of the window, then one of 1,026 samples
+          wait_cycle(start + 100, "the first low of port 2");
+          pin_port_oc_n[1] = 1'b0;
+          cycles(1100);
+          pin_port_oc_n[1] = 1'b1;
+          driven[1] = oc_drive_cycle(cycle + 50, 0);
+          wait_cycle(driven[1], "the short low of port 2");
+          pin_port_oc_n[1] = 1'b0;
+          cycles(OC_PERIOD + 1);
+          pin_port_oc_n[1] = 1'b1;
+          cycles(100);
+          if (power_falls[1] != 0)
+            flag_error("oc_filter: a low of 1,025 samples from a tick latched port 2 with OC_FILTER 2");
+          driven[1] = oc_drive_cycle(cycle + 50, 0);
+          wait_cycle(driven[1], "the long low of port 2");
+          pin_port_oc_n[1] = 1'b0;
+          cycles(OC_PERIOD + 2);
+          pin_port_oc_n[1] = 1'b1;
+          expected[1] = oc_fall(driven[1], 2);
+        end
+      join
+      cycles(40);
+      for (int p = 1; p <= 3; p++)
+        expect_fall($sformatf("port_pwr_en[%0d], ports counting together", p - 1), power_fell[p-1],
+                    expected[p-1], driven[p-1]);
+      if (power_falls[3] != 0)
+        flag_error("oc_filter: port 4 lost power with its pin high");
+      first = (expected[0] < expected[2]) ? expected[0] : expected[2];
+      if (irq_fell != first + 1)
+        flag_error($sformatf("oc_filter: irq_n fell at cycle %0d, expected %0d", irq_fell, first + 1));
+      for (int p = 1; p <= 3; p++)
+        expect_latched(p, "ports counting together");
+      for (int p = 1; p <= 3; p++)
+        oc_restore(p);
+      oc_ports_back(4'b0111, "ports after counting together");
+    endtask
+
+    // Report where an access after a reset landed against the block's first cycle
+    function automatic void access_after_reset(string what, longint limit);
+      longint late;
+      late = access_cycle - regs_reset_end - 1;
+      progress($sformatf("oc_filter: %s reached OC_FILTER %0d cycles after the first cycle out of reset",
+                         what, late));
+      if (access_addr != R_OC_FILTER || late < 0 || late > limit)
+        flag_error($sformatf("oc_filter: %s landed %0d cycles after the reset on %04h", what, late,
+                             access_addr));
+    endfunction
+
+    // Wait for the release of the hard reset or of the register block's reset
+    task automatic wait_release(input logic hard);
+      longint last;
+      last = hard ? hard_reset_end : regs_reset_end;
+      if (hard)
+        wait (hard_reset_end != last);
+      else
+        wait (regs_reset_end != last);
+    endtask
+
+    // Armed read of OC_FILTER, fired at the end of a reset
+    task automatic armed_read(input logic hard, output logic [31:0] data, output logic [7:0] status);
+      wait (!spi_go);
+      spi_op = SPI_ARMED_READ;
+      spi_address = R_OC_FILTER;
+      spi_go = 1'b1;
+      wait_release(hard);
+      spi_fire = 1'b1;
+      wait (!spi_go);
+      data = spi_read_data;
+      status = spi_status;
+    endtask
+
+    task automatic armed_write(input logic hard, input logic [31:0] value);
+      wait (!spi_go);
+      spi_op = SPI_ARMED;
+      spi_address = R_OC_FILTER;
+      spi_data = value;
+      spi_go = 1'b1;
+      wait_release(hard);
+      spi_fire = 1'b1;
+      wait (!spi_go);
+    endtask
+
+    // Leave the die for a reset of the whole core
+    task automatic oc_before_reset(input logic [31:0] value);
+      streams_off();
+      wait_delivered(8000, "before a reset");
+      reg_write(R_OC_FILTER, value);
+      reg_expect(R_OC_FILTER, 32'hFFFFFFFF, value, "OC_FILTER before a reset");
+      expect_loss(5'b11111, 1'b1);
+      sb.flush(cycle + 600);
+    endtask
+
+    task automatic oc_after_reset();
+      sb.depth_valid = 1'b0;
+      bring_up(4'hF, 1'b1, 3'd0);
+      expect_loss(5'b11111, 1'b0);
+      reg_write(R_IRQ_STATUS, 32'h1FF);
+      reg_write(R_IRQ_ENABLE, 32'h080);
+    endtask
+
+    // Soft reset while a time runs, and OC_FILTER in the first frames after it
+    task automatic oc_soft_reset();
+      logic [31:0] data;
+      logic [7:0]  status;
+      longint      driven;
+      longint      expected;
+      progress("oc_filter: soft reset while a time runs");
+      oc_before_reset(32'd3);
+      driven = oc_drive_cycle(cycle + 4, 600);
+      wait_cycle(driven, "a low");
+      forget_falls();
+      pin_port_oc_n[3] = 1'b0;
+      wait_cycle(driven + 3 + 600 + 20, "the soft reset");
+      spi(SPI_WRITE, R_CTRL, 32'h1, data, status);
+      if (!status[0])
+        flag_error($sformatf("oc_filter: soft reset write status %02h", status));
+      if (regs_reset_end < driven + 3 + 600)
+        flag_error("oc_filter: no register block reset seen after the soft reset write");
+      spi(SPI_READ, R_OC_FILTER, 32'h0, data, status);
+      access_after_reset("the first read after the soft reset", 200);
+      if (!status[0] || data != 32'(OC_FILTER_RESET))
+        flag_error($sformatf("oc_filter: OC_FILTER reads %08h status %02h after the soft reset", data,
+                             status));
+      spi(SPI_WRITE, R_OC_FILTER, 32'd3, data, status);
+      access_after_reset("the first write after the soft reset", 800);
+      reg_write(R_IRQ_ENABLE, 32'h080);
+      reg_expect(R_PORT_STATUS + 16'hC, 32'h20, 32'h0, "port 4 latch cleared by the soft reset");
+
+      // The pin stays low, so the time runs from 0 with the restarted prescaler
+      expected = oc_fall(regs_reset_end, 3);
+      if (cycle >= expected)
+        flag_error("oc_filter: accesses after the soft reset ran past the expected latch");
+      wait_cycle(expected + 8, "the check of the latch");
+      expect_fall("irq_n after the soft reset", irq_fell, expected + 1, regs_reset_end);
+      reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'd3, "OC_FILTER written after the soft reset");
+      reg_expect(R_PORT_CTRL + 16'hC, 32'h1, 32'h0, "port 4 power after the soft reset");
+      reg_expect(R_PORT_STATUS + 16'hC, 32'h30, 32'h20, "port 4 latched with power 0");
+      reg_expect(R_IRQ_STATUS, 32'h80, 32'h80, "over-current interrupt with power 0");
+      pin_port_oc_n[3] = 1'b1;
+      cycles(8);
+      oc_after_reset();
+    endtask
+
+    // OC_FILTER read and written as soon as the drivers allow after rst_n
+    task automatic oc_pad_reset();
+      logic [31:0] data;
+      logic [7:0]  status;
+      for (int pass = 0; pass < 2; pass++) begin
+        progress($sformatf("oc_filter: OC_FILTER %s at the end of rst_n", pass ? "written" : "read"));
+        oc_before_reset(32'h35);
+
+        // Hold the PLL long enough for the frame to wait before its last address or data bit
+        lock_cycles = 400;
+        pin_rst_n = 1'b0;
+        cycles(20);
+        pin_rst_n = 1'b1;
+        if (pass == 0) begin
+          armed_read(1'b1, data, status);
+          access_after_reset("a read armed at the end of rst_n", 8);
+          if (!status[0] || data != 32'(OC_FILTER_RESET))
+            flag_error($sformatf("oc_filter: OC_FILTER reads %08h status %02h after rst_n", data, status));
+        end else begin
+          armed_write(1'b1, 32'h2D);
+          access_after_reset("a write armed at the end of rst_n", 8);
+          reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'h2D, "OC_FILTER written at the end of rst_n");
+        end
+        lock_cycles = 64;
+        oc_after_reset();
+      end
+    endtask
+
+    // OC_FILTER read and written as the memory test's reset ends
+    task automatic oc_memory_test();
+      logic [31:0] data;
+      logic [7:0]  status;
+      logic [63:0] out_bits;
+      longint      started;
+      jtag_start();
+      for (int pass = 0; pass < 2; pass++) begin
+        progress($sformatf("oc_filter: OC_FILTER %s at the end of a memory test", pass ? "written" : "read"));
+        oc_before_reset(32'h47);
+        started = cycle;
+        tap_instruction(IR_MBIST_CTRL);
+        tap_data(5, 64'b01010, out_bits);
+        jtag(JTAG_IDLE, 8, 64'h0, out_bits);
+        tap_data(5, 64'b00010, out_bits);
+        if (out_bits[3] != 1'b0)
+          flag_error($sformatf("oc_filter: MBIST_CTRL start still set (%b)", out_bits[4:0]));
+        if (pass == 0) begin
+          armed_read(1'b0, data, status);
+          access_after_reset("a read armed at the end of a memory test", 8);
+          if (!status[0] || data != 32'(OC_FILTER_RESET))
+            flag_error($sformatf("oc_filter: OC_FILTER reads %08h status %02h after a memory test", data,
+                                 status));
+        end else begin
+          armed_write(1'b0, 32'h2E);
+          access_after_reset("a write armed at the end of a memory test", 8);
+          reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'h2E, "OC_FILTER written at the end of a memory test");
+        end
+        if (regs_reset_end <= started)
+          flag_error("oc_filter: no register block reset seen at the end of the memory test");
+        oc_after_reset();
+      end
+    endtask
+
+    // Over-current filter
+    task automatic run_oc_filter();
+      watchdog = 400000;
+      bring_up(4'hF, 1'b1, 3'd0);
+      fork
+        watch_oc_pins();
+      join_none
+
+      // Reset value, and bits 31:8 read 0
+      progress("oc_filter: register reset value and width");
+      reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'(OC_FILTER_RESET), "OC_FILTER after reset");
+      reg_write(R_OC_FILTER, 32'hFFFFFFA5);
+      reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'hA5, "OC_FILTER bits 31:8 written as 1");
+      reg_write(R_OC_FILTER, 32'h5A5A5A5A);
+      reg_expect(R_OC_FILTER, 32'hFFFFFFFF, 32'h5A, "OC_FILTER bits 31:8 written as 5A5A5A");
+      reg_write(R_OC_FILTER, 32'(OC_FILTER_RESET));
+      reg_write(R_IRQ_STATUS, 32'h1FF);
+      reg_write(R_IRQ_ENABLE, 32'h080);
+
+      oc_short_lows();
+      oc_window_bounds();
+      oc_no_filter();
+      oc_filter_writes();
+      oc_power_writes();
+      oc_independent();
+      oc_soft_reset();
+      oc_pad_reset();
+      oc_memory_test();
+
+      // Traffic once more after the resets
+      progress("oc_filter: traffic after the resets");
+      oc_streams(RULE_FULL_OR_ABORT);
+      cycles(1500);
+      streams_off();
+      wait_delivered(8000, "oc_filter");
+    endtask
+
     // Run the case named by +test= and give the verdict
     task automatic run();
       progress($sformatf("run %s", test_name));
@@ -1755,6 +2428,7 @@
         "enum": run_enum();
         "deferred": run_deferred();
         "resets": run_resets();
+        "oc_filter": run_oc_filter();
         default: give_up($sformatf("unknown run %s", test_name));
       endcase
       finish_run();
