--- a/tests/unit/control/tb_control.sv
+++ b/tests/unit/control/tb_control.sv
@@ -13,6 +13,8 @@
   localparam logic [15:0] A_IRQ_STATUS  = 16'h000C;
   localparam logic [15:0] A_IRQ_ENABLE  = 16'h0010;
   localparam logic [15:0] A_TIMEOUT     = 16'h0014;
+  localparam logic [15:0] A_OC_FILTER   = 16'h0018;
+  localparam logic [15:0] A_UNMAPPED    = 16'h001C;
   localparam logic [15:0] A_PORT_STATUS = 16'h0020;
   localparam logic [15:0] A_PORT_CTRL   = 16'h0030;
   localparam logic [15:0] A_MBOX_CTRL   = 16'h0040;
@@ -37,6 +39,10 @@
     end
   end
 
+  // Over-current filter: a step of 8.192 us is 1,024 PCLK cycles of 8 ns
+  localparam int OC_STEP         = 1024;
+  localparam int OC_FILTER_RESET = 122;
+
   // Pins and stand-ins for the rest of the die
   logic              rst_n;
   logic              cs_n;
@@ -323,10 +329,15 @@
   string current;
   string inject;
 
+  // Show the first 20 errors of a test, since a sweep can give a thousand
   function automatic void check(input bit ok, input string what);
     if (!ok) begin
       errors++;
-      $display("  error in %s: %s", current, what);
+      if (errors <= 20) begin
+        $display("  error in %s: %s", current, what);
+      end else if (errors == 21) begin
+        $display("  error in %s: further errors not shown", current);
+      end
     end
   endfunction
 
@@ -386,6 +397,62 @@
     wake_q       <= port_wake;
   end
 
+  // Count PCLK edges and note every fall of the port outputs and irq_n.
+  // The outputs are sampled at the falling edge, so a fall carries the count
+  // of the rising edge that made it.
+  int         edge_count;
+  int         power_fell  [PORTS];
+  int         enable_fell [PORTS];
+  int         power_falls [PORTS];
+  int         enable_falls[PORTS];
+  int         irq_fell;
+  int         irq_falls;
+  logic [PORTS-1:0] power_seen;
+  logic [PORTS-1:0] enable_seen;
+  logic       irq_seen;
+
+  always @(posedge pclk) begin
+    edge_count++;
+  end
+
+  always @(negedge pclk) begin
+    for (int p = 0; p < PORTS; p++) begin
+      if (power_seen[p] === 1'b1 && port_pwr_en[p] !== 1'b1) begin
+        power_fell[p] = edge_count;
+        power_falls[p]++;
+      end
+      if (enable_seen[p] === 1'b1 && port_enable[p] !== 1'b1) begin
+        enable_fell[p] = edge_count;
+        enable_falls[p]++;
+      end
+    end
+    if (irq_seen === 1'b1 && irq_n !== 1'b1) begin
+      irq_fell = edge_count;
+      irq_falls++;
+    end
+    power_seen  = port_pwr_en;
+    enable_seen = port_enable;
+    irq_seen    = irq_n;
+  end
+
+  function automatic string fall_text(input int falls, input int fell, input int from, input string what = "pin");
+    if (falls == 0) begin
+      return "no fall";
+    end
+    return $sformatf("%0d falls, the last %0d cycles after the %s", falls, fell - from, what);
+  endfunction
+
+  function automatic void forget_falls();
+    for (int p = 0; p < PORTS; p++) begin
+      power_fell[p]   = -1;
+      enable_fell[p]  = -1;
+      power_falls[p]  = 0;
+      enable_falls[p] = 0;
+    end
+    irq_fell  = -1;
+    irq_falls = 0;
+  endfunction
+
   // The mailbox port never reads and writes in one cycle
   always @(posedge pclk) begin
     if (u_mem.misuse != 0) begin
@@ -700,6 +767,7 @@
     expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
     expect_reg(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
     expect_reg(A_TIMEOUT, 32'h0, "TIMEOUT reset");
+    expect_reg(A_OC_FILTER, 32'(OC_FILTER_RESET), "OC_FILTER reset");
     for (int p = 0; p < PORTS; p++) begin
       expect_reg(A_PORT_STATUS + 16'(4 * p), 32'h0, "PORT_STATUS reset");
       expect_reg(A_PORT_CTRL + 16'(4 * p), 32'h000000C0, "PORT_CTRL reset");
@@ -730,6 +798,10 @@
     reg_write(A_TIMEOUT, 32'hFFFF_A53C);
     expect_reg(A_TIMEOUT, 32'h0000_A53C, "TIMEOUT");
     check(u1_timeout == 8'h3C && u2_timeout == 8'hA5, "timeout outputs");
+    reg_write(A_OC_FILTER, 32'hFFFF_FFA5);
+    expect_reg(A_OC_FILTER, 32'h0000_00A5, "OC_FILTER");
+    reg_write(A_OC_FILTER, 32'h5A5A_5A5A);
+    expect_reg(A_OC_FILTER, 32'h0000_005A, "OC_FILTER pattern");
     for (int p = 0; p < PORTS; p++) begin
       reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_0052 ^ 32'(p << 6));
     end
@@ -768,9 +840,14 @@
     reg_write(A_MBOX_RX_LEN, 32'hFFFF_FFFF);
     expect_reg(A_MBOX_RX_LEN, 32'h0, "MBOX_RX_LEN after write");
 
-    // Unmapped addresses and counters beyond EVENT_COUNTERS read zero
-    reg_write(16'h0018, 32'hFFFF_FFFF);
-    expect_reg(16'h0018, 32'h0, "unmapped 0018");
+    // Unmapped addresses and counters beyond EVENT_COUNTERS read zero.
+    // 001C shares OC_FILTER's address bits 7:3, so each word is written
+    // and read back beside the other.
+    reg_write(A_UNMAPPED, 32'hFFFF_FFFF);
+    expect_reg(A_UNMAPPED, 32'h0, "unmapped 001C");
+    expect_reg(A_OC_FILTER, 32'h0000_005A, "OC_FILTER after a write of 001C");
+    reg_write(A_OC_FILTER, 32'h0000_00A5);
+    expect_reg(A_UNMAPPED, 32'h0, "unmapped 001C after a write of OC_FILTER");
     expect_reg(16'h0080, 32'h0, "unmapped 0080");
     expect_reg(16'h0800, 32'h0, "unmapped 0800");
     expect_reg(A_EVSEL + 16'(4 * COUNTERS), 32'h0, "EVSEL beyond the counters");
@@ -922,7 +999,11 @@
 
   task automatic test_overcurrent();
     logic [31:0] data;
+    int          driven;
 
+    // Release 1.2's response
+    reg_write(A_OC_FILTER, 32'h0);
+    expect_reg(A_OC_FILTER, 32'h0, "OC_FILTER at 0");
     reg_write(A_IRQ_ENABLE, 32'h0000_0080);
     for (int p = 0; p < PORTS; p++) begin
       reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_00C1);
@@ -934,15 +1015,20 @@
     check(port_pwr_en == 4'hF && port_enable == 4'h7, "disable bit does not drop port_enable alone");
     reg_write(A_PORT_CTRL + 16'd12, 32'h0000_00C1);
 
-    // Over-current on port 3: the switch and the port drop together
+    // Over-current on port 3: the switch and the port drop together three
+    // cycles after the pin, irq_n one cycle later
+    cycles(1);
+    forget_falls();
+    driven = edge_count;
     if (!injected("overcurrent")) begin
       port_oc_n[2] = 1'b0;
     end
-    for (int t = 0; t < 6 && port_pwr_en[2]; t++) begin
-      @(negedge pclk);
-      check(port_enable[2] == port_pwr_en[2], "port_enable and port_pwr_en fall in different cycles");
-    end
-    cycles(6);
+    cycles(8);
+    check(power_falls[2] == 1 && power_fell[2] - driven == 3,
+          $sformatf("port_pwr_en: %s, expected one after 3", fall_text(power_falls[2], power_fell[2], driven)));
+    check(enable_falls[2] == power_falls[2] && enable_fell[2] == power_fell[2], "port_enable and port_pwr_en fall in different cycles");
+    check(irq_falls == 1 && irq_fell - driven == 4,
+          $sformatf("irq_n: %s, expected one after 4", fall_text(irq_falls, irq_fell, driven)));
     check(port_pwr_en == 4'b1011, $sformatf("VBUS switch after over-current: %b", port_pwr_en));
     check(port_enable == 4'b1011, $sformatf("port_enable after over-current: %b", port_enable));
     check(!irq_n, "no interrupt on over-current");
@@ -973,12 +1059,262 @@
     check(port_pwr_en == 4'hF && port_enable == 4'hF, "port 3 not restored");
     check(irq_n, "interrupt still asserted");
 
+    // A single low sample passes the synchronizer and sets the latch
+    cycles(1);
+    forget_falls();
+    driven = edge_count;
+    port_oc_n[0] = 1'b0;
+    cycles(1);
+    port_oc_n[0] = 1'b1;
+    cycles(8);
+    check(power_falls[0] == 1 && power_fell[0] - driven == 3 && enable_fell[0] == power_fell[0],
+          $sformatf("one low sample: port 1 %s, expected one after 3", fall_text(power_falls[0], power_fell[0], driven)));
+    check(irq_falls == 1 && irq_fell - driven == 4,
+          $sformatf("one low sample: irq_n %s, expected one after 4", fall_text(irq_falls, irq_fell, driven)));
+    expect_reg(A_PORT_STATUS, 32'h0000_0020, "PORT_STATUS 1 after one low sample");
+    expect_reg(A_IRQ_STATUS, 32'h0000_0080, "IRQ_STATUS after one low sample");
+    reg_write(A_IRQ_STATUS, 32'h0000_0080);
+    reg_write(A_PORT_CTRL, 32'h0000_00C1);
+    cycles(4);
+    check(port_pwr_en == 4'hF && port_enable == 4'hF && irq_n, "port 1 not restored after one low sample");
+
     // Power written 0 drops the switch
     reg_write(A_PORT_CTRL, 32'h0000_00C0);
     cycles(4);
     check(port_pwr_en == 4'b1110 && port_enable == 4'b1110, "power bit 0 does not drop port 1");
   endtask
 
+  // Over-current filter, at the pins alone. A low of N - 1 steps must never
+  // turn a port off, and a low of N steps and one cycle must always do it.
+  // The prescaler's phase is unknown to the bench, so the short and the long
+  // lows are started from every phase of a step, four ports a cycle apart at
+  // each start. The reset value gets four starts a quarter step apart.
+  bit oc_taken [OC_STEP / PORTS];
+  bit oc_delay_seen [OC_STEP];
+
+  function automatic int oc_phase(input int value);
+    return ((value % OC_STEP) + OC_STEP) % OC_STEP;
+  endfunction
+
+  // Power every port and enable the over-current interrupt alone
+  task automatic oc_power();
+    reg_write(A_IRQ_ENABLE, 32'h0000_0080);
+    for (int p = 0; p < PORTS; p++) begin
+      reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_00C1);
+    end
+    cycles(4);
+    check(port_pwr_en == 4'hF && port_enable == 4'hF && irq_n, "ports not powered and enabled");
+  endtask
+
+  task automatic oc_start_sweep(input int filter, output int base);
+    reg_write(A_OC_FILTER, 32'(filter));
+    expect_reg(A_OC_FILTER, 32'(filter), "OC_FILTER");
+    oc_power();
+    for (int b = 0; b < OC_STEP / PORTS; b++) begin
+      oc_taken[b] = 1'b0;
+    end
+    for (int d = 0; d < OC_STEP; d++) begin
+      oc_delay_seen[d] = 1'b0;
+    end
+    cycles(1);
+    base = edge_count;
+  endtask
+
+  // Wait for the soonest start, a multiple of PORTS cycles from base modulo
+  // a step, that no low has had yet
+  task automatic oc_wait_start(input int base);
+    int  phase;
+    bit  found;
+    cycles(1);
+    found = 1'b0;
+    for (int d = 1; d <= OC_STEP && !found; d++) begin
+      phase = oc_phase(edge_count + d - base);
+      if (phase % PORTS == 0 && !oc_taken[phase / PORTS]) begin
+        oc_taken[phase / PORTS] = 1'b1;
+        found = 1'b1;
+        cycles(d);
+      end
+    end
+    check(found, "no start phase left");
+  endtask
+
+  // Drive port p low for length cycles from start + p * spread, where start
+  // is the current edge
+  task automatic oc_drive_lows(input int length, input int spread, output int start);
+    start = edge_count;
+    for (int c = 0; c < length + (PORTS - 1) * spread; c++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        port_oc_n[p] = !(c >= p * spread && c < p * spread + length);
+      end
+      cycles(1);
+    end
+    port_oc_n = '1;
+  endtask
+
+  // Check that every port fell once, with port_enable, between 1024(N-1) + 4
+  // and 1024N + 3 cycles after its pin, and that irq_n fell a cycle after
+  // the first of them
+  task automatic oc_check_falls(input int start, input int spread, input int filter, inout int shortest, inout int longest);
+    int delay;
+    int first;
+    int low;
+    int high;
+    low   = OC_STEP * (filter - 1) + 4;
+    high  = OC_STEP * filter + 3;
+    first = -1;
+    for (int p = 0; p < PORTS; p++) begin
+      delay = power_fell[p] - (start + p * spread);
+      check(power_falls[p] == 1 && delay >= low && delay <= high,
+            $sformatf("port %0d at OC_FILTER %0d: %s, expected one in %0d to %0d", p + 1, filter,
+                      fall_text(power_falls[p], power_fell[p], start + p * spread), low, high));
+      check(enable_falls[p] == power_falls[p] && enable_fell[p] == power_fell[p],
+            $sformatf("port %0d: port_enable and port_pwr_en fall in different cycles", p + 1));
+      if (power_falls[p] == 1 && delay >= low && delay <= high) begin
+        oc_delay_seen[delay - low] = 1'b1;
+        shortest = (shortest < 0 || delay < shortest) ? delay : shortest;
+        longest  = delay > longest ? delay : longest;
+      end
+      if (power_fell[p] >= 0 && (first < 0 || power_fell[p] < first)) begin
+        first = power_fell[p];
+      end
+    end
+    check(irq_falls == 1 && irq_fell == first + 1,
+          $sformatf("irq_n: %s, expected one a cycle after the first port", fall_text(irq_falls, irq_fell, first, "first port")));
+    check(port_pwr_en == 4'h0 && port_enable == 4'h0 && !irq_n, "ports back on after the lows ended");
+  endtask
+
+  function automatic string oc_span(input int shortest, input int longest);
+    if (shortest < 0) begin
+      return "";
+    end
+    return $sformatf(", %0d to %0d cycles from pin to fall", shortest, longest);
+  endfunction
+
+  // Clear bit 7 and the latches, with every pin high
+  task automatic oc_restore();
+    reg_write(A_IRQ_STATUS, 32'h0000_0080);
+    for (int p = 0; p < PORTS; p++) begin
+      reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_00C1);
+    end
+    cycles(4);
+    check(port_pwr_en == 4'hF && port_enable == 4'hF && irq_n, "ports not back after their latches were cleared");
+  endtask
+
+  // Check that no port lost power and no interrupt was raised
+  task automatic oc_expect_powered(input string what);
+    for (int p = 0; p < PORTS; p++) begin
+      check(power_falls[p] == 0 && enable_falls[p] == 0,
+            $sformatf("%s: port %0d fell %0d times", what, p + 1, power_falls[p]));
+      expect_reg(A_PORT_STATUS + 16'(4 * p), 32'h0000_0050, $sformatf("%s: PORT_STATUS %0d", what, p + 1));
+    end
+    check(irq_falls == 0, $sformatf("%s: irq_n fell %0d times", what, irq_falls));
+    expect_reg(A_IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS", what));
+  endtask
+
+  task automatic test_oc_short_lows();
+    int base;
+    int start;
+    int length;
+
+    // N - 1 steps at OC_FILTER 2 from every phase
+    length = OC_STEP + (injected("oc_short_lows") ? 2 : 0);
+    oc_start_sweep(2, base);
+    forget_falls();
+    for (int trial = 0; trial < OC_STEP / PORTS; trial++) begin
+      oc_wait_start(base);
+      oc_drive_lows(length, 1, start);
+      cycles(8);
+    end
+    oc_expect_powered("lows of one step at OC_FILTER 2");
+    $display("  OC_FILTER 2: %0d lows of %0d cycles, %0d falls", OC_STEP, length,
+             power_falls[0] + power_falls[1] + power_falls[2] + power_falls[3]);
+
+    // N - 1 steps at the reset value
+    reset_all();
+    expect_reg(A_OC_FILTER, 32'(OC_FILTER_RESET), "OC_FILTER reset");
+    oc_power();
+    length = OC_STEP * (OC_FILTER_RESET - 1) + (injected("oc_short_lows") ? 2 : 0);
+    cycles(1);
+    forget_falls();
+    oc_drive_lows(length, OC_STEP / PORTS, start);
+    cycles(8);
+    oc_expect_powered("lows of 121 steps at the reset value");
+    $display("  OC_FILTER %0d: %0d lows of %0d cycles, %0d falls", OC_FILTER_RESET, PORTS, length,
+             power_falls[0] + power_falls[1] + power_falls[2] + power_falls[3]);
+  endtask
+
+  task automatic test_oc_long_lows();
+    int base;
+    int start;
+    int length;
+    int shortest;
+    int longest;
+    int delays;
+
+    // N steps and a cycle at OC_FILTER 2 from every phase. Each start phase
+    // gives its own fall delay, so the delays must fill the window.
+    length   = 2 * OC_STEP + 1 - (injected("oc_long_lows") ? 1 : 0);
+    shortest = -1;
+    longest  = -1;
+    oc_start_sweep(2, base);
+    for (int trial = 0; trial < OC_STEP / PORTS; trial++) begin
+      oc_wait_start(base);
+      forget_falls();
+      oc_drive_lows(length, 1, start);
+      cycles(8);
+      oc_check_falls(start, 1, 2, shortest, longest);
+      if (trial == 0) begin
+        for (int p = 0; p < PORTS; p++) begin
+          expect_reg(A_PORT_STATUS + 16'(4 * p), 32'h0000_0020, "PORT_STATUS after a long low");
+        end
+        expect_reg(A_IRQ_STATUS, 32'h0000_0080, "IRQ_STATUS after a long low");
+      end
+      oc_restore();
+    end
+    delays = 0;
+    for (int d = 0; d < OC_STEP; d++) begin
+      delays += oc_delay_seen[d];
+    end
+    check(delays == OC_STEP, $sformatf("%0d distinct fall delays at OC_FILTER 2, expected %0d", delays, OC_STEP));
+    $display("  OC_FILTER 2: %0d lows of %0d cycles, %0d distinct fall delays in the window%s", OC_STEP, length,
+             delays, oc_span(shortest, longest));
+
+    // N steps and a cycle at the reset value
+    reset_all();
+    expect_reg(A_OC_FILTER, 32'(OC_FILTER_RESET), "OC_FILTER reset");
+    oc_power();
+    length   = OC_STEP * OC_FILTER_RESET + 1 - (injected("oc_long_lows") ? 1 : 0);
+    shortest = -1;
+    longest  = -1;
+    cycles(1);
+    forget_falls();
+    oc_drive_lows(length, OC_STEP / PORTS, start);
+    cycles(8);
+    oc_check_falls(start, OC_STEP / PORTS, OC_FILTER_RESET, shortest, longest);
+    for (int p = 0; p < PORTS; p++) begin
+      expect_reg(A_PORT_STATUS + 16'(4 * p), 32'h0000_0020, "PORT_STATUS after a long low at the reset value");
+    end
+    expect_reg(A_IRQ_STATUS, 32'h0000_0080, "IRQ_STATUS after a long low at the reset value");
+    $display("  OC_FILTER %0d: %0d lows of %0d cycles%s", OC_FILTER_RESET, PORTS, length,
+             oc_span(shortest, longest));
+
+    // A power write while the pin is low again clears no latch, although
+    // the new low's time is still far below the filter's
+    reg_write(A_IRQ_STATUS, 32'h0000_0080);
+    cycles(1);
+    forget_falls();
+    port_oc_n[0] = 1'b0;
+    cycles(8);
+    reg_write(A_PORT_CTRL, 32'h0000_00C1);
+    cycles(8);
+    check(port_pwr_en[0] == 1'b0 && port_enable[0] == 1'b0 && irq_n, "power write with the pin low again turned port 1 on");
+    expect_reg(A_PORT_STATUS, 32'h0000_0020, "PORT_STATUS 1 after a power write with the pin low");
+    expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a power write with the pin low");
+    port_oc_n[0] = 1'b1;
+    cycles(8);
+    oc_restore();
+  endtask
+
   task automatic test_interrupts();
     logic [31:0] data;
 
@@ -1585,6 +1921,16 @@
       test_overcurrent();
       finish_test();
     end
+    if (selected("oc_short_lows")) begin
+      start_test("oc_short_lows");
+      test_oc_short_lows();
+      finish_test();
+    end
+    if (selected("oc_long_lows")) begin
+      start_test("oc_long_lows");
+      test_oc_long_lows();
+      finish_test();
+    end
     if (selected("interrupts")) begin
       start_test("interrupts");
       test_interrupts();
