// TAP testbench
module tb_tap;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic [9:0]  bs_pad_in = '0;
  logic [6:0]  bs_core_out = '0;
  logic [6:0]  bs_pad_out;
  logic        extest;
  logic [2:0]  mbist_group_en;
  logic        mbist_start;
  logic        mbist_ack = 1'b0;
  logic [35:0] mbist_status = '0;

  always #25 tck = !tck;

  sshub_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bs_pad_in      (bs_pad_in),
    .bs_core_out    (bs_core_out),
    .bs_pad_out     (bs_pad_out),
    .extest         (extest),
    .mbist_group_en (mbist_group_en),
    .mbist_start    (mbist_start),
    .mbist_ack      (mbist_ack),
    .mbist_status   (mbist_status)
  );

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

  // One TCK period: sample what the tester sees at the coming rising edge,
  // then set TMS and TDI for that edge
  bit seen_tdo;
  bit seen_en;

  task automatic tick(bit t, bit d);
    @(negedge tck);
    seen_tdo = tdo;
    seen_en  = tdo_en;
    tms = t;
    tdi = d;
    #1;
  endtask

  task automatic idle(int n);
    for (int i = 0; i < n; i++) begin
      tick(1'b0, 1'b0);
    end
  endtask

  // Shift a register of the given length from Run-Test/Idle back to Run-Test/Idle
  int enable_errors;

  task automatic scan(bit ir, int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tick(1'b1, 1'b0);
    if (ir) begin
      tick(1'b1, 1'b0);
    end
    tick(1'b0, 1'b0);
    tick(1'b0, 1'b0);
    if (seen_en) begin
      enable_errors++;
    end
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i]);
      data_out[i] = seen_tdo;
      if (!seen_en) begin
        enable_errors++;
      end
    end
    tick(1'b1, 1'b0);
    if (seen_en) begin
      enable_errors++;
    end
    tick(1'b0, 1'b0);
  endtask

  task automatic load_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic load_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  // Paths from Run-Test/Idle to every state, TMS first bit first
  typedef struct {
    string      name;
    int         length;
    logic [7:0] path;
  } route_t;

  route_t routes [16] = '{
    '{"Test-Logic-Reset", 3, 8'b0000_0111},
    '{"Run-Test/Idle",    0, 8'b0000_0000},
    '{"Select-DR-Scan",   1, 8'b0000_0001},
    '{"Capture-DR",       2, 8'b0000_0001},
    '{"Shift-DR",         3, 8'b0000_0001},
    '{"Exit1-DR",         3, 8'b0000_0101},
    '{"Pause-DR",         4, 8'b0000_0101},
    '{"Exit2-DR",         5, 8'b0001_0101},
    '{"Update-DR",        4, 8'b0000_1101},
    '{"Select-IR-Scan",   2, 8'b0000_0011},
    '{"Capture-IR",       3, 8'b0000_0011},
    '{"Shift-IR",         4, 8'b0000_0011},
    '{"Exit1-IR",         4, 8'b0000_1011},
    '{"Pause-IR",         5, 8'b0000_1011},
    '{"Exit2-IR",         6, 8'b0010_1011},
    '{"Update-IR",        5, 8'b0001_1011}
  };

  int tms_high = 5;
  logic [3:0]  captured_ir;
  logic [63:0] out;
  logic [6:0]  preload;

  initial begin
    void'($value$plusargs("tms_high=%d", tms_high));
    enable_errors = 0;

    $display("reset by jtag_trst_n: IDCODE selected");
    repeat (3) @(negedge tck);
    check("TDO disabled in reset", tdo_en, 1'b0);
    trst_n = 1'b1;
    tick(1'b0, 1'b0);
    load_dr(32, 64'h0, out);
    check("IDCODE after trst_n", out[31:0], 32'h15B5_0001);

    $display("instruction register capture");
    load_ir(4'b1111, captured_ir);
    check("IR captures 0001", captured_ir, 4'b0001);

    $display("BYPASS for 1111 and every unused code");
    for (int code = 0; code < 16; code++) begin
      if (code inside {0, 1, 2, 8, 9}) begin
        continue;
      end
      load_ir(4'(code), captured_ir);
      load_dr(9, 64'b1_0110_1011, out);
      check($sformatf("bypass delay for code %b", 4'(code)), out[8:0], 9'b0_1101_0110);
    end

    $display("SAMPLE/PRELOAD captures pads and core outputs");
    bs_pad_in = 10'b11_0100_1101;
    bs_core_out = 7'b101_1001;
    load_ir(4'b0010, captured_ir);
    check("SAMPLE leaves extest low", extest, 1'b0);
    preload = 7'b011_0110;
    load_dr(17, {40'h0, preload, 10'h0}, out);
    check("SAMPLE capture order", out[16:0], {7'b101_1001, 10'b11_0100_1101});
    check("PRELOAD reaches the update stage", bs_pad_out, preload);

    $display("EXTEST drives the pads from the update stage");
    load_ir(4'b0000, captured_ir);
    check("extest high", extest, 1'b1);
    check("preloaded value on the pads", bs_pad_out, preload);
    bs_pad_in = 10'b00_1011_0010;
    load_dr(17, {40'h0, 7'b100_0011, 10'h3FF}, out);
    check("EXTEST capture", out[16:0], {7'b101_1001, 10'b00_1011_0010});
    check("EXTEST update", bs_pad_out, 7'b100_0011);

    $display("IDCODE instruction ends EXTEST");
    load_ir(4'b0001, captured_ir);
    check("extest low after IDCODE", extest, 1'b0);
    load_dr(36, 64'h0, out);
    check("IDCODE then TDI", out[35:0], {4'h0, 32'h15B5_0001});

    $display("MBIST_CTRL write, acknowledge and self-clear");
    load_ir(4'b1000, captured_ir);
    load_dr(5, 64'b0_1_101, out);
    check("CTRL capture before start", out[4:0], 5'b0_0_000);
    check("group enables", mbist_group_en, 3'b101);
    check("start set", mbist_start, 1'b1);
    idle(6);
    check("start held without acknowledge", mbist_start, 1'b1);
    load_dr(5, 64'b0_1_101, out);
    check("CTRL reads start and groups", out[4:0], 5'b0_1_101);
    #13 mbist_ack = 1'b1;
    idle(4);
    check("start cleared after acknowledge", mbist_start, 1'b0);
    check("groups kept", mbist_group_en, 3'b101);
    load_dr(5, 64'b0_0_101, out);
    check("CTRL reads acknowledge", out[4:0], 5'b1_0_101);
    #7 mbist_ack = 1'b0;
    idle(4);
    load_dr(5, 64'b0_0_011, out);
    check("acknowledge falls", out[4:0], 5'b0_0_101);
    check("group enables rewritten", mbist_group_en, 3'b011);

    $display("MBIST_STATUS capture");
    mbist_status = 36'h9A5_3C6_F0F;
    idle(3);
    load_ir(4'b1001, captured_ir);
    load_dr(36, 64'h0, out);
    check("status capture", out[35:0], 36'h9A5_3C6_F0F);
    mbist_status = 36'h000_000_000;
    idle(3);
    load_dr(36, 64'h0, out);
    check("status cleared", out[35:0], 36'h0);

    $display("%0d TMS-high clocks reach Test-Logic-Reset from every state", tms_high);
    for (int s = 0; s < 16; s++) begin
      load_ir(4'b1000, captured_ir);
      load_dr(5, 64'b0_1_111, out);
      load_ir(4'b0000, captured_ir);
      for (int i = 0; i < routes[s].length; i++) begin
        tick(routes[s].path[i], 1'b0);
      end
      for (int i = 0; i < tms_high; i++) begin
        tick(1'b1, 1'b0);
      end
      tick(1'b0, 1'b0);
      check($sformatf("extest low after reset from %s", routes[s].name), extest, 1'b0);
      check($sformatf("start low after reset from %s", routes[s].name), mbist_start, 1'b0);
      check($sformatf("groups low after reset from %s", routes[s].name), mbist_group_en, 3'b000);
      load_dr(32, 64'h0, out);
      check($sformatf("IDCODE after reset from %s", routes[s].name), out[31:0], 32'h15B5_0001);
    end

    $display("jtag_trst_n in the middle of EXTEST");
    load_ir(4'b0000, captured_ir);
    load_dr(17, {40'h0, 7'h7F, 10'h0}, out);
    check("pads driven", bs_pad_out, 7'h7F);
    @(negedge tck);
    #10 trst_n = 1'b0;
    #1;
    check("extest cleared at once", extest, 1'b0);
    check("update stage cleared at once", bs_pad_out, 7'h00);
    @(negedge tck);
    trst_n = 1'b1;
    tick(1'b0, 1'b0);
    load_dr(32, 64'h0, out);
    check("IDCODE after trst_n", out[31:0], 32'h15B5_0001);

    check("TDO enabled exactly in Shift-IR and Shift-DR", enable_errors, 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
