// Die reset in the middle of a memory test
module tb_mbist_reset;

  import sram_fault::*;

  // Clocks
  // PCLK stops and restarts only in its low phase, so that it never makes a
  // short pulse. The PHY stops it while it is held in reset.
  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic tck = 1'b0;
  logic tck_run = 1'b1;

  always begin
    #4;
    if (clk_run) begin
      clk = !clk;
    end
  end

  always begin
    #25;
    if (tck_run) begin
      tck = !tck;
    end
  end

  // Reset control
  logic rst_pad_n;
  logic phy_status_any = 1'b1;
  logic hard_rst_n;
  logic func_rst_n;
  logic pkt_rst_n;
  logic core_in_reset;
  logic mbist_busy;

  sshub_rstctl u_rstctl (
    .clk            (clk),
    .rst_pad_n      (rst_pad_n),
    .test_mode      (1'b0),
    .phy_status_any (phy_status_any),
    .soft_reset     (1'b0),
    .mbist_busy     (mbist_busy),
    .up_reset       (1'b0),
    .hard_rst_n     (hard_rst_n),
    .func_rst_n     (func_rst_n),
    .pkt_rst_n      (pkt_rst_n),
    .core_in_reset  (core_in_reset)
  );

  // TAP
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic [6:0]  bs_pad_out;
  logic        extest;
  logic [2:0]  mbist_group_en;
  logic        mbist_start;
  logic        mbist_ack;
  logic [35:0] mbist_status;

  sshub_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bs_pad_in      (10'h0),
    .bs_core_out    (7'h0),
    .bs_pad_out     (bs_pad_out),
    .extest         (extest),
    .mbist_group_en (mbist_group_en),
    .mbist_start    (mbist_start),
    .mbist_ack      (mbist_ack),
    .mbist_status   (mbist_status)
  );

  // Engines
  logic        bist_en   [7];
  logic        bist_men  [7];
  logic        bist_wen  [7];
  logic        bist_ren  [7];
  logic [7:0]  bist_addr [7];
  logic [63:0] bist_din  [7];
  logic [63:0] mem_dout  [7];

  sshub_mbist u_mbist (
    .clk       (clk),
    .rst_n     (hard_rst_n),
    .group_en  (mbist_group_en),
    .start     (mbist_start),
    .ack       (mbist_ack),
    .status    (mbist_status),
    .busy      (mbist_busy),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_dout (mem_dout)
  );

  // Functional traffic, held off by the functional reset
  logic        mem_men  [7];
  logic        mem_wen  [7];
  logic        mem_ren  [7];
  logic [7:0]  mem_addr [7];
  logic [63:0] mem_din  [7];

  for (genvar m = 0; m < 7; m++) begin : g_traffic
    always_ff @(posedge clk or negedge func_rst_n) begin
      if (!func_rst_n) begin
        mem_men[m]  <= 1'b0;
        mem_wen[m]  <= 1'b0;
        mem_ren[m]  <= 1'b0;
        mem_addr[m] <= 8'd0;
        mem_din[m]  <= 64'd0;
      end else begin
        mem_men[m]  <= 1'($urandom);
        mem_wen[m]  <= 1'($urandom);
        mem_ren[m]  <= 1'($urandom);
        mem_addr[m] <= 8'($urandom);
        mem_din[m]  <= {$urandom, $urandom};
      end
    end
  end

  // Memories, named as in the core
  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf1 (
    .clk (clk), .test_mode (1'b0),
    .men (mem_men[0]), .wen (mem_wen[0]), .ren (mem_ren[0]), .addr (mem_addr[0]), .din (mem_din[0]), .dout (mem_dout[0]),
    .bist_en (bist_en[0]), .bist_men (bist_men[0]), .bist_wen (bist_wen[0]), .bist_ren (bist_ren[0]), .bist_addr (bist_addr[0]), .bist_din (bist_din[0])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf2 (
    .clk (clk), .test_mode (1'b0),
    .men (mem_men[1]), .wen (mem_wen[1]), .ren (mem_ren[1]), .addr (mem_addr[1]), .din (mem_din[1]), .dout (mem_dout[1]),
    .bist_en (bist_en[1]), .bist_men (bist_men[1]), .bist_wen (bist_wen[1]), .bist_ren (bist_ren[1]), .bist_addr (bist_addr[1]), .bist_din (bist_din[1])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf3 (
    .clk (clk), .test_mode (1'b0),
    .men (mem_men[2]), .wen (mem_wen[2]), .ren (mem_ren[2]), .addr (mem_addr[2]), .din (mem_din[2]), .dout (mem_dout[2]),
    .bist_en (bist_en[2]), .bist_men (bist_men[2]), .bist_wen (bist_wen[2]), .bist_ren (bist_ren[2]), .bist_addr (bist_addr[2]), .bist_din (bist_din[2])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf4 (
    .clk (clk), .test_mode (1'b0),
    .men (mem_men[3]), .wen (mem_wen[3]), .ren (mem_ren[3]), .addr (mem_addr[3]), .din (mem_din[3]), .dout (mem_dout[3]),
    .bist_en (bist_en[3]), .bist_men (bist_men[3]), .bist_wen (bist_wen[3]), .bist_ren (bist_ren[3]), .bist_addr (bist_addr[3]), .bist_din (bist_din[3])
  );

  sshub_sram #(.WORDS (64), .ABITS (6)) u_mailbox (
    .clk (clk), .test_mode (1'b0),
    .men (mem_men[4]), .wen (mem_wen[4]), .ren (mem_ren[4]), .addr (mem_addr[4][5:0]), .din (mem_din[4]), .dout (mem_dout[4]),
    .bist_en (bist_en[4]), .bist_men (bist_men[4]), .bist_wen (bist_wen[4]), .bist_ren (bist_ren[4]), .bist_addr (bist_addr[4][5:0]), .bist_din (bist_din[4])
  );

  sshub_sram #(.WORDS (64), .ABITS (6)) u_hdrstore (
    .clk (clk), .test_mode (1'b0),
    .men (mem_men[5]), .wen (mem_wen[5]), .ren (mem_ren[5]), .addr (mem_addr[5][5:0]), .din (mem_din[5]), .dout (mem_dout[5]),
    .bist_en (bist_en[5]), .bist_men (bist_men[5]), .bist_wen (bist_wen[5]), .bist_ren (bist_ren[5]), .bist_addr (bist_addr[5][5:0]), .bist_din (bist_din[5])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_dnbuf (
    .clk (clk), .test_mode (1'b0),
    .men (mem_men[6]), .wen (mem_wen[6]), .ren (mem_ren[6]), .addr (mem_addr[6]), .din (mem_din[6]), .dout (mem_dout[6]),
    .bist_en (bist_en[6]), .bist_men (bist_men[6]), .bist_wen (bist_wen[6]), .bist_ren (bist_ren[6]), .bist_addr (bist_addr[6]), .bist_din (bist_din[6])
  );

  // Macro pins
  logic pin_bist_en  [7];
  logic pin_men      [7];
  logic pin_bist_men [7];

  assign pin_bist_en[0]  = u_upbuf1.g_macro.u_macro.A_BIST_EN;
  assign pin_bist_en[1]  = u_upbuf2.g_macro.u_macro.A_BIST_EN;
  assign pin_bist_en[2]  = u_upbuf3.g_macro.u_macro.A_BIST_EN;
  assign pin_bist_en[3]  = u_upbuf4.g_macro.u_macro.A_BIST_EN;
  assign pin_bist_en[4]  = u_mailbox.g_macro.u_macro.A_BIST_EN;
  assign pin_bist_en[5]  = u_hdrstore.g_macro.u_macro.A_BIST_EN;
  assign pin_bist_en[6]  = u_dnbuf.g_macro.u_macro.A_BIST_EN;
  assign pin_men[0]      = u_upbuf1.g_macro.u_macro.A_MEN;
  assign pin_men[1]      = u_upbuf2.g_macro.u_macro.A_MEN;
  assign pin_men[2]      = u_upbuf3.g_macro.u_macro.A_MEN;
  assign pin_men[3]      = u_upbuf4.g_macro.u_macro.A_MEN;
  assign pin_men[4]      = u_mailbox.g_macro.u_macro.A_MEN;
  assign pin_men[5]      = u_hdrstore.g_macro.u_macro.A_MEN;
  assign pin_men[6]      = u_dnbuf.g_macro.u_macro.A_MEN;
  assign pin_bist_men[0] = u_upbuf1.g_macro.u_macro.A_BIST_MEN;
  assign pin_bist_men[1] = u_upbuf2.g_macro.u_macro.A_BIST_MEN;
  assign pin_bist_men[2] = u_upbuf3.g_macro.u_macro.A_BIST_MEN;
  assign pin_bist_men[3] = u_upbuf4.g_macro.u_macro.A_BIST_MEN;
  assign pin_bist_men[4] = u_mailbox.g_macro.u_macro.A_BIST_MEN;
  assign pin_bist_men[5] = u_hdrstore.g_macro.u_macro.A_BIST_MEN;
  assign pin_bist_men[6] = u_dnbuf.g_macro.u_macro.A_BIST_MEN;

  string MACRO_NAME [7] = '{"u_upbuf1", "u_upbuf2", "u_upbuf3", "u_upbuf4", "u_mailbox", "u_hdrstore", "u_dnbuf"};
  int    GROUP_OF [7] = '{0, 0, 1, 1, 1, 2, 2};

  // Macros that the run means to cut, from +testing
  bit intended [7];
  bit group_testing [3];

  task automatic set_intended(string list);
    int first;
    int found;
    string name;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(first, i - 1);
        found = -1;
        for (int m = 0; m < 7; m++) begin
          if (name == MACRO_NAME[m]) begin
            found = m;
          end
        end
        if (found < 0) begin
          $fatal(1, "unknown macro %s in +testing", name);
        end
        if (group_testing[GROUP_OF[found]]) begin
          $fatal(1, "+testing names two macros of G%0d", GROUP_OF[found]);
        end
        intended[found] = 1'b1;
        group_testing[GROUP_OF[found]] = 1'b1;
        first = i + 1;
      end
    end
  endtask

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(string name, logic [63:0] got, logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, expected %0h", name, got, want);
    end
  endtask

  // Check both memory enables at the edges on each side of an A_BIST_EN change
  // Every value is the one sampled at the PCLK edge, so a change made by the
  // asynchronous reset between two edges is judged at the next edge.
  longint edges = 0;
  int     rule_errors = 0;
  int     en_changes [7];
  logic   last_en [7];
  logic   last_men [7];
  logic   last_bist_men [7];

  initial begin
    for (int m = 0; m < 7; m++) begin
      en_changes[m] = 0;
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < 7; m++) begin
      if (edges > 0 && pin_bist_en[m] !== last_en[m]) begin
        en_changes[m]++;
        if (last_men[m] !== 1'b0 || last_bist_men[m] !== 1'b0 || pin_men[m] !== 1'b0 || pin_bist_men[m] !== 1'b0) begin
          rule_errors++;
          $display("FAIL %s: A_BIST_EN %b to %b at PCLK edge %0d, A_MEN %b then %b, A_BIST_MEN %b then %b",
                   MACRO_NAME[m], last_en[m], pin_bist_en[m], edges,
                   last_men[m], pin_men[m], last_bist_men[m], pin_bist_men[m]);
        end
      end
      last_en[m]       <= pin_bist_en[m];
      last_men[m]      <= pin_men[m];
      last_bist_men[m] <= pin_bist_men[m];
    end
    edges <= edges + 1;
  end

  // Count tests started
  int   busy_rises = 0;
  logic last_busy = 1'b0;

  always @(posedge clk) begin
    if (mbist_busy && !last_busy) begin
      busy_rises++;
    end
    last_busy <= mbist_busy;
  end

  // JTAG access
  bit seen_tdo;

  task automatic tick(bit t, bit d);
    @(negedge tck);
    seen_tdo = tdo;
    tms = t;
    tdi = d;
    #1;
  endtask

  task automatic idle(int n);
    for (int i = 0; i < n; i++) begin
      tick(1'b0, 1'b0);
    end
  endtask

  task automatic scan(bit ir, int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tick(1'b1, 1'b0);
    if (ir) begin
      tick(1'b1, 1'b0);
    end
    tick(1'b0, 1'b0);
    tick(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i]);
      data_out[i] = seen_tdo;
    end
    tick(1'b1, 1'b0);
    tick(1'b0, 1'b0);
  endtask

  logic [63:0] out;

  task automatic write_ctrl(logic [2:0] groups, bit go);
    scan(1'b1, 4, 64'b1000, out);
    scan(1'b0, 5, {59'h0, 1'b0, go, groups}, out);
  endtask

  // Read MBIST_CTRL, writing back the group enables with start low
  task automatic read_ctrl(logic [2:0] groups, output logic [4:0] value);
    scan(1'b1, 4, 64'b1000, out);
    scan(1'b0, 5, {61'h0, groups}, out);
    value = out[4:0];
  endtask

  task automatic read_status(output logic [35:0] value);
    scan(1'b1, 4, 64'b1001, out);
    scan(1'b0, 36, 64'h0, out);
    value = out[35:0];
  endtask

  function automatic logic [11:0] group_status(logic [35:0] value, int g);
    return value[12 * g +: 12];
  endfunction

  // Stop PCLK in its low phase
  task automatic stop_pclk();
    wait (!clk);
    #1;
    clk_run = 1'b0;
  endtask

  logic [35:0] result;
  logic [4:0]  ctrl;
  string       pclk_mode;
  string       start_mode;
  int          reset_cycle;
  bit          start_held;
  int          polls;
  longint      reset_edge;
  int          cycles;
  int          changes;
  string       testing;
  logic [35:0] status_before;
  bit          under_test;

  initial begin
    if (!$value$plusargs("pclk=%s", pclk_mode)) begin
      pclk_mode = "running";
    end
    if (!$value$plusargs("start=%s", start_mode)) begin
      start_mode = "held";
    end
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 2000;
    end
    if (!$value$plusargs("testing=%s", testing)) begin
      $fatal(1, "no +testing list of the macros under test at the reset");
    end
    if (pclk_mode != "running" && pclk_mode != "stopped_late" && pclk_mode != "stopped_early") begin
      $fatal(1, "unknown +pclk=%s", pclk_mode);
    end
    if (start_mode != "held" && start_mode != "cleared") begin
      $fatal(1, "unknown +start=%s", start_mode);
    end
    if (reset_cycle < 1000 || reset_cycle > 8000) begin
      $fatal(1, "+reset_cycle=%0d is outside 1000 to 8000", reset_cycle);
    end
    set_intended(testing);
    start_held = (start_mode == "held");
    $timeformat(-9, 0, " ns", 0);
    $display("case: PCLK %s, start %s, rst_n %0d cycles after busy, testing %s", pclk_mode, start_mode, reset_cycle, testing);

    // Power up with the pad reset low
    $display("power-up with rst_n low, PhyStatus high");
    #1;
    rst_pad_n = 1'b0;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    #200;
    rst_pad_n = 1'b1;
    #300;
    check("hard reset held while PhyStatus is high", hard_rst_n, 1'b0);
    phy_status_any = 1'b0;
    #100;
    check("hard reset released", hard_rst_n, 1'b1);
    check("functional reset released", func_rst_n, 1'b1);
    idle(4);

    // Start all three groups
    // Count A_BIST_EN changes from here. A change out of an unknown level at
    // power-up is still checked against the rule, but not counted.
    $display("start all three groups");
    for (int m = 0; m < 7; m++) begin
      en_changes[m] = 0;
    end
    write_ctrl(3'b111, 1'b1);
    if (start_held) begin
      // Stop TCK in Update-DR, so that the TAP cannot clear start
      tck_run = 1'b0;
    end
    cycles = 0;
    while (!mbist_busy && cycles < 1000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    check("busy rises", mbist_busy, 1'b1);

    // Pull rst_n low between two edges with the listed macros under test
    // A group with no macro listed must have finished, with done set and
    // A_BIST_EN low.
    repeat (reset_cycle) @(posedge clk);
    #2;
    for (int g = 0; g < 3; g++) begin
      int enabled;
      enabled = -1;
      for (int m = 0; m < 7; m++) begin
        if (GROUP_OF[m] == g && pin_bist_en[m] === 1'b1 && pin_bist_men[m] === 1'b1) begin
          enabled = m;
        end
      end
      if (enabled >= 0) begin
        $display("G%0d testing %s at the reset", g, MACRO_NAME[enabled]);
      end else begin
        $display("G%0d testing no macro at the reset", g);
      end
      if (group_testing[g]) begin
        check($sformatf("G%0d has a macro with A_BIST_MEN high", g), enabled >= 0, 1'b1);
      end
      status_before[12 * g +: 12] = group_testing[g] ? 12'h000 : 12'h001;
    end
    for (int m = 0; m < 7; m++) begin
      under_test = (pin_bist_en[m] === 1'b1) && (pin_bist_men[m] === 1'b1);
      check($sformatf("%s under test at the reset as listed", MACRO_NAME[m]), under_test, intended[m]);
      check($sformatf("%s A_BIST_EN at the reset", MACRO_NAME[m]), pin_bist_en[m], group_testing[GROUP_OF[m]]);
    end
    check("start as the TAP leaves it", mbist_start, start_held);
    check("status before the reset", mbist_status, status_before);
    reset_edge = edges;
    $display("rst_n low at %t", $time);
    rst_pad_n = 1'b0;
    phy_status_any = 1'b1;
    #1;
    check("busy falls at once", mbist_busy, 1'b0);
    check("status zero at once", mbist_status, 36'h0);
    check("hard reset asserted at once", hard_rst_n, 1'b0);
    for (int m = 0; m < 7; m++) begin
      check($sformatf("%s A_BIST_MEN low at once", MACRO_NAME[m]), pin_bist_men[m], 1'b0);
    end

    // Release rst_n, with PCLK running or stopped
    if (pclk_mode == "running") begin
      #1000;
      $display("rst_n high at %t", $time);
      rst_pad_n = 1'b1;
      repeat (30) @(posedge clk);
    end else if (pclk_mode == "stopped_late") begin
      stop_pclk();
      check("no PCLK edge between rst_n and the stop", edges, reset_edge);
      $display("PCLK stopped at %t", $time);
      #2000;
      $display("PCLK restarted at %t, rst_n still low", $time);
      clk_run = 1'b1;
      repeat (20) @(posedge clk);
      #3;
      $display("rst_n high at %t", $time);
      rst_pad_n = 1'b1;
      repeat (30) @(posedge clk);
    end else begin
      stop_pclk();
      check("no PCLK edge between rst_n and the stop", edges, reset_edge);
      $display("PCLK stopped at %t", $time);
      #1000;
      $display("rst_n high at %t, PCLK stopped", $time);
      rst_pad_n = 1'b1;
      #1000;
      $display("PCLK restarted at %t", $time);
      clk_run = 1'b1;
      repeat (30) @(posedge clk);
    end
    check("hard reset held until PhyStatus falls", hard_rst_n, 1'b0);
    phy_status_any = 1'b0;
    repeat (10) @(posedge clk);
    check("hard reset released after rst_n", hard_rst_n, 1'b1);
    check("functional reset released after rst_n", func_rst_n, 1'b1);

    // Watch for longer than a whole test
    if (start_held) begin
      $display("watch 10000 cycles with start still high");
    end else begin
      $display("watch 10000 cycles with start cleared");
    end
    repeat (10000) @(posedge clk);
    #1;
    check("start still as the TAP left it", mbist_start, start_held);
    check("acknowledged and dropped", mbist_ack, start_held);
    check("not busy", mbist_busy, 1'b0);
    check("no test started after the reset", busy_rises, 1);
    check("status zero", mbist_status, 36'h0);
    for (int m = 0; m < 7; m++) begin
      check($sformatf("%s A_BIST_EN rose and fell once", MACRO_NAME[m]), en_changes[m], 2);
      check($sformatf("%s A_BIST_EN low", MACRO_NAME[m]), pin_bist_en[m], 1'b0);
    end

    // Let the TAP clear start and read the registers
    $display("read MBIST_STATUS and MBIST_CTRL through JTAG");
    tck_run = 1'b1;
    idle(8);
    check("TAP clears start", mbist_start, 1'b0);
    repeat (50) @(posedge clk);
    check("acknowledge low", mbist_ack, 1'b0);
    read_status(result);
    check("MBIST_STATUS reads zero", result, 36'h0);
    read_ctrl(3'b111, ctrl);
    check("MBIST_CTRL: acknowledge and start low", ctrl, 5'b0_0_111);
    repeat (1000) @(posedge clk);
    check("still no test after the reset", busy_rises, 1);

    // A new start runs to its end
    $display("a new start of all three groups runs");
    write_ctrl(3'b111, 1'b1);
    polls = 0;
    do begin
      idle(200);
      read_status(result);
      polls++;
    end while (((result[0] != 1'b1) || (result[12] != 1'b1) || (result[24] != 1'b1)) && polls < 100);
    wait (!mbist_busy);
    for (int g = 0; g < 3; g++) begin
      check($sformatf("G%0d done, no fail", g), group_status(result, g), 12'h001);
    end
    check("one new test", busy_rises, 2);
    changes = 0;
    for (int m = 0; m < 7; m++) begin
      check($sformatf("%s A_BIST_EN rose and fell again", MACRO_NAME[m]), en_changes[m], 4);
      changes += en_changes[m];
    end

    $display("A_BIST_EN changes seen at the macros: %0d", changes);
    check("memory enables low on each side of every A_BIST_EN change", rule_errors, 0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "die reset during a memory test: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
