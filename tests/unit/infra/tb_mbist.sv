// Memory test testbench: TAP, engines, reset control and the seven wrappers
module tb_mbist;

  import sram_fault::*;

  // Clocks
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b1;

  always #4 clk = !clk;

  always begin
    #25;
    if (tck_run) begin
      tck = !tck;
    end
  end

  // Reset control
  logic rst_pad_n = 1'b1;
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
  logic        trst_n = 1'b1;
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

  // Functional traffic, held off by the functional reset as the hub's units are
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

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(string name, logic [63:0] got, logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, got, want);
    end
  endtask

  // Idle cycle on each side of every A_BIST_EN change, and operation counts
  int ROWS [7] = '{256, 256, 256, 256, 64, 64, 256};
  int GROUP_OF [7] = '{0, 0, 1, 1, 1, 2, 2};

  int  writes [7];
  int  reads [7];
  int  idle_errors;
  int  en_changes [7];
  logic last_en [7];
  logic last_enable [7];
  longint cycle;
  longint en_rise [7];
  longint en_fall [7];
  longint done_rise [3];
  longint busy_fall;
  longint busy_rise;

  initial begin
    cycle = 0;
    idle_errors = 0;
    for (int m = 0; m < 7; m++) begin
      last_en[m] = 1'b0;
      last_enable[m] = 1'b0;
      en_changes[m] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int m = 0; m < 7; m++) begin
      if (bist_en[m] !== last_en[m]) begin
        en_changes[m]++;
        if (last_enable[m] || mem_men[m] || bist_men[m]) begin
          idle_errors++;
          $display("FAIL idle rule broken at macro %0d, cycle %0d", m, cycle);
        end
        if (bist_en[m]) begin
          en_rise[m] = cycle;
        end else begin
          en_fall[m] = cycle;
        end
      end
      if (bist_en[m] && bist_men[m] && bist_wen[m]) begin
        writes[m]++;
      end
      if (bist_en[m] && bist_men[m] && bist_ren[m]) begin
        reads[m]++;
      end
      last_en[m] <= bist_en[m];
      last_enable[m] <= mem_men[m] || bist_men[m];
    end
  end

  logic [2:0] last_done;
  logic       last_busy;

  always @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (mbist_status[12 * g] && !last_done[g]) begin
        done_rise[g] = cycle;
      end
    end
    if (!mbist_busy && last_busy) begin
      busy_fall = cycle;
    end
    if (mbist_busy && !last_busy) begin
      busy_rise = cycle;
    end
    last_done <= {mbist_status[24], mbist_status[12], mbist_status[0]};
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

  // Run one test through JTAG and wait for it to end
  task automatic run_test(logic [2:0] groups, output logic [35:0] result);
    logic [4:0] ctrl;
    int         polls;
    for (int m = 0; m < 7; m++) begin
      writes[m] = 0;
      reads[m] = 0;
    end
    write_ctrl(groups, 1'b1);
    idle(8);
    read_ctrl(groups, ctrl);
    check("start cleared by acknowledge", ctrl[3], 1'b0);
    polls = 0;
    do begin
      idle(200);
      read_status(result);
      polls++;
    end while (((result[0] != groups[0]) || (result[12] != groups[1]) || (result[24] != groups[2])) && polls < 100);
    wait (!mbist_busy);
  endtask

  function automatic logic [11:0] group_status(logic [35:0] value, int g);
    return value[12 * g +: 12];
  endfunction

  // Check that every enabled macro saw the whole March C+ sequence
  task automatic check_coverage(logic [2:0] groups);
    for (int m = 0; m < 7; m++) begin
      if (groups[GROUP_OF[m]]) begin
        check($sformatf("macro %0d writes", m), writes[m], 5 * ROWS[m]);
        check($sformatf("macro %0d reads", m), reads[m], 9 * ROWS[m]);
      end else begin
        check($sformatf("macro %0d untouched", m), writes[m] + reads[m], 0);
      end
    end
  endtask

  logic [35:0] result;
  logic [4:0]  ctrl;
  int          group_rows [3] = '{512, 576, 320};

  initial begin
    $display("power-up: TAP and PCLK domain reset, PhyStatus high");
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
    idle(4);

    $display("nothing runs after reset with start low");
    repeat (200) @(posedge clk);
    check("not busy", mbist_busy, 1'b0);
    check("no BIST enable", en_changes[0] + en_changes[2] + en_changes[5], 0);

    $display("clean run of all three groups in parallel");
    run_test(3'b111, result);
    for (int g = 0; g < 3; g++) begin
      check($sformatf("G%0d done, no fail", g), group_status(result, g), 12'h001);
    end
    check_coverage(3'b111);
    for (int m = 0; m < 7; m++) begin
      check($sformatf("macro %0d BIST enable cycles", m), en_fall[m] - en_rise[m], 14 * group_rows[GROUP_OF[m]] + 3);
    end
    check("A_BIST_EN rises 5 cycles after busy", en_rise[0] - busy_rise, 5);
    for (int g = 0; g < 3; g++) begin
      check($sformatf("G%0d done 14 x rows + 11 cycles after busy", g), done_rise[g] - busy_rise, 14 * group_rows[g] + 11);
    end
    check("busy falls 16 cycles after the last group", busy_fall - done_rise[1], 16);
    read_ctrl(3'b111, ctrl);
    check("acknowledge low once start is cleared", ctrl, 5'b0_0_111);
    check("functional reset released after the test", func_rst_n, 1'b1);

    $display("stuck-at-1 in u_mailbox row 37 bit 5, all groups");
    inst = "u_mailbox.u_macro";
    row = 37;
    bit_index = 5;
    stuck_value = 1'b1;
    run_test(3'b111, result);
    check("G0 clean", group_status(result, 0), 12'h001);
    check("G1 fails at macro 2 row 37", group_status(result, 1), {8'd37, 2'd2, 1'b1, 1'b1});
    check("G2 clean", group_status(result, 2), 12'h001);

    $display("stuck-at-0 in u_upbuf2 row 200 bit 63, G0 alone");
    inst = "u_upbuf2.u_macro";
    row = 200;
    bit_index = 63;
    stuck_value = 1'b0;
    run_test(3'b001, result);
    check("G0 fails at macro 1 row 200", group_status(result, 0), {8'd200, 2'd1, 1'b1, 1'b1});
    check("G1 not run", group_status(result, 1), 12'h000);
    check("G2 not run", group_status(result, 2), 12'h000);
    check_coverage(3'b001);

    $display("stuck-at-1 in u_hdrstore row 63 bit 0, G2 and G1");
    inst = "u_hdrstore.u_macro";
    row = 63;
    bit_index = 0;
    stuck_value = 1'b1;
    run_test(3'b110, result);
    check("G0 not run", group_status(result, 0), 12'h000);
    check("G1 clean", group_status(result, 1), 12'h001);
    check("G2 fails at macro 0 row 63", group_status(result, 2), {8'd63, 2'd0, 1'b1, 1'b1});

    $display("stuck-at-0 in u_dnbuf row 0 bit 17, G2");
    inst = "u_dnbuf.u_macro";
    row = 0;
    bit_index = 17;
    stuck_value = 1'b0;
    run_test(3'b100, result);
    check("G2 fails at macro 1 row 0", group_status(result, 2), {8'd0, 2'd1, 1'b1, 1'b1});
    inst = "";

    $display("rst_n with start still high does not start a test");
    write_ctrl(3'b111, 1'b1);
    tck_run = 1'b0;
    #20;
    rst_pad_n = 1'b0;
    #100;
    rst_pad_n = 1'b1;
    repeat (300) @(posedge clk);
    check("start still high in the TAP", mbist_start, 1'b1);
    check("not busy after reset", mbist_busy, 1'b0);
    check("acknowledged", mbist_ack, 1'b1);
    check("status cleared by reset", mbist_status, 36'h0);
    tck_run = 1'b1;
    idle(8);
    check("TAP clears start", mbist_start, 1'b0);
    repeat (50) @(posedge clk);
    check("acknowledge falls", mbist_ack, 1'b0);
    check("still not busy", mbist_busy, 1'b0);
    read_status(result);
    check("nothing ran", result, 36'h0);

    $display("a new start after the reset runs");
    run_test(3'b010, result);
    check("G1 done", group_status(result, 1), 12'h001);

    check("idle cycles around every A_BIST_EN change", idle_errors, 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
