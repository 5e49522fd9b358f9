// Reset control testbench
module tb_rstctl;

  logic clk = 1'b0;
  logic rst_pad_n = 1'b0;
  logic test_mode = 1'b0;
  logic phy_status_any = 1'b1;
  logic soft_reset = 1'b0;
  logic mbist_busy = 1'b0;
  logic up_reset = 1'b0;
  logic hard_rst_n;
  logic func_rst_n;
  logic pkt_rst_n;
  logic core_in_reset;

  always #4 clk = !clk;

  sshub_rstctl u_rstctl (
    .clk            (clk),
    .rst_pad_n      (rst_pad_n),
    .test_mode      (test_mode),
    .phy_status_any (phy_status_any),
    .soft_reset     (soft_reset),
    .mbist_busy     (mbist_busy),
    .up_reset       (up_reset),
    .hard_rst_n     (hard_rst_n),
    .func_rst_n     (func_rst_n),
    .pkt_rst_n      (pkt_rst_n),
    .core_in_reset  (core_in_reset)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(string name, logic [31:0] got, logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, expected %0h", name, got, want);
    end
  endtask

  // Record the cycle at which each output last rose and fell
  longint cycle = 0;
  longint hard_rise;
  longint func_rise;
  longint pkt_rise;
  longint pkt_fall;
  longint busy_fall;
  longint func_fall;
  logic   last_hard = 1'b0;
  logic   last_func = 1'b0;
  logic   last_pkt = 1'b0;
  logic   last_busy = 1'b1;
  int     mismatches = 0;

  always @(posedge clk) begin
    #1;
    cycle++;
    if (hard_rst_n && !last_hard) hard_rise = cycle;
    if (func_rst_n && !last_func) func_rise = cycle;
    if (!func_rst_n && last_func) func_fall = cycle;
    if (pkt_rst_n && !last_pkt) pkt_rise = cycle;
    if (!pkt_rst_n && last_pkt) pkt_fall = cycle;
    if (!core_in_reset && last_busy) busy_fall = cycle;
    if (!test_mode && core_in_reset !== !func_rst_n) mismatches++;
    if (!test_mode && !func_rst_n && pkt_rst_n) mismatches++;
    last_hard = hard_rst_n;
    last_func = func_rst_n;
    last_pkt  = pkt_rst_n;
    last_busy = core_in_reset;
  end

  int low_cycles;
  longint release_cycle;

  initial begin
    $display("pad reset low: every reset asserted");
    #20;
    check("hard in reset", hard_rst_n, 1'b0);
    check("func in reset", func_rst_n, 1'b0);
    check("pkt in reset", pkt_rst_n, 1'b0);
    check("core_in_reset", core_in_reset, 1'b1);

    $display("pad released while PhyStatus is high: hard reset held");
    #3 rst_pad_n = 1'b1;
    repeat (50) @(posedge clk);
    #2;
    check("hard held by PhyStatus", hard_rst_n, 1'b0);
    check("func held by PhyStatus", func_rst_n, 1'b0);

    $display("PhyStatus falls: release order hard, then func and pkt");
    #1 phy_status_any = 1'b0;
    repeat (10) @(posedge clk);
    #2;
    check("hard released", hard_rst_n, 1'b1);
    check("func released", func_rst_n, 1'b1);
    check("pkt released", pkt_rst_n, 1'b1);
    check("func one cycle after hard", func_rise - hard_rise, 1);
    check("pkt with func", pkt_rise, func_rise);
    check("core_in_reset with func", busy_fall, func_rise);

    $display("PhyStatus pulses after release change nothing");
    phy_status_any = 1'b1;
    repeat (3) @(posedge clk);
    phy_status_any = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    check("hard stays released", hard_rst_n, 1'b1);
    check("func stays released", func_rst_n, 1'b1);

    $display("soft reset: func and pkt follow, hard stays");
    @(negedge clk);
    soft_reset = 1'b1;
    repeat (16) @(negedge clk);
    soft_reset = 1'b0;
    check("func low during soft reset", func_rise < func_fall, 1'b1);
    check("hard untouched", hard_rst_n, 1'b1);
    repeat (3) @(negedge clk);
    check("func low for 16 cycles", func_rise - func_fall, 16);
    check("pkt with func", pkt_rise, func_rise);

    $display("memory test busy: func and pkt follow");
    @(negedge clk);
    mbist_busy = 1'b1;
    repeat (40) @(negedge clk);
    check("func low while busy", func_rst_n, 1'b0);
    check("core_in_reset while busy", core_in_reset, 1'b1);
    check("hard untouched", hard_rst_n, 1'b1);
    mbist_busy = 1'b0;
    repeat (3) @(negedge clk);
    check("func released after busy", func_rst_n, 1'b1);

    $display("upstream reset pulse: pkt low for one cycle");
    @(negedge clk);
    up_reset = 1'b1;
    @(negedge clk);
    up_reset = 1'b0;
    low_cycles = 0;
    repeat (6) begin
      if (!pkt_rst_n) low_cycles++;
      @(negedge clk);
    end
    check("pkt low one cycle", low_cycles, 1);
    check("func untouched", func_rst_n, 1'b1);
    check("pkt released", pkt_rst_n, 1'b1);

    $display("pad reset asserts at once, without a clock edge");
    @(posedge clk);
    #2 rst_pad_n = 1'b0;
    #1;
    check("hard asserted asynchronously", hard_rst_n, 1'b0);
    check("func asserted asynchronously", func_rst_n, 1'b0);
    check("pkt asserted asynchronously", pkt_rst_n, 1'b0);
    check("core_in_reset set asynchronously", core_in_reset, 1'b1);

    $display("second release with PhyStatus already low");
    @(negedge clk);
    rst_pad_n = 1'b1;
    release_cycle = cycle;
    repeat (8) @(posedge clk);
    #2;
    check("hard released", hard_rst_n, 1'b1);
    check("hard released at the fifth edge, after both synchronizers", hard_rise - release_cycle, 5);

    $display("test mode: every reset follows the pad");
    test_mode = 1'b1;
    mbist_busy = 1'b1;
    #3 rst_pad_n = 1'b0;
    #1;
    check("hard follows pad low", hard_rst_n, 1'b0);
    check("func follows pad low", func_rst_n, 1'b0);
    check("pkt follows pad low", pkt_rst_n, 1'b0);
    #3 rst_pad_n = 1'b1;
    #1;
    check("hard follows pad high", hard_rst_n, 1'b1);
    check("func follows pad high despite busy", func_rst_n, 1'b1);
    check("pkt follows pad high", pkt_rst_n, 1'b1);
    test_mode = 1'b0;

    check("core_in_reset equals !func_rst_n and pkt never leads func", mismatches, 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
