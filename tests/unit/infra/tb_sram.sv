// SRAM wrapper testbench
module tb_sram;

  import sram_fault::*;

  logic clk = 1'b0;
  logic test_mode = 1'b0;

  always #4 clk = !clk;

  // Both wrapper sizes
  logic        men [2];
  logic        wen [2];
  logic        ren [2];
  logic [7:0]  addr [2];
  logic [63:0] din [2];
  logic [63:0] dout [2];
  logic        bist_en [2];
  logic        bist_men [2];
  logic        bist_wen [2];
  logic        bist_ren [2];
  logic [7:0]  bist_addr [2];
  logic [63:0] bist_din [2];

  sshub_sram #(.WORDS (64), .ABITS (6)) u_small (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men[0]),
    .wen       (wen[0]),
    .ren       (ren[0]),
    .addr      (addr[0][5:0]),
    .din       (din[0]),
    .dout      (dout[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr[0][5:0]),
    .bist_din  (bist_din[0])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_large (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (men[1]),
    .wen       (wen[1]),
    .ren       (ren[1]),
    .addr      (addr[1]),
    .din       (din[1]),
    .dout      (dout[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr[1]),
    .bist_din  (bist_din[1])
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

  function automatic logic [63:0] pattern(int m, int row);
    return {32'(row * 32'h9E37_79B9 + m), 32'(~row ^ (m << 20))};
  endfunction

  // Drive one functional access, then return the port to idle
  task automatic access(int m, bit write, bit read, int row, logic [63:0] data);
    men[m]  = 1'b1;
    wen[m]  = write;
    ren[m]  = read;
    addr[m] = 8'(row);
    din[m]  = data;
    @(negedge clk);
    men[m]  = 1'b0;
    wen[m]  = 1'b0;
    ren[m]  = 1'b0;
  endtask

  task automatic bist_access(int m, bit write, bit read, int row, logic [63:0] data);
    bist_men[m]  = 1'b1;
    bist_wen[m]  = write;
    bist_ren[m]  = read;
    bist_addr[m] = 8'(row);
    bist_din[m]  = data;
    @(negedge clk);
    bist_men[m]  = 1'b0;
    bist_wen[m]  = 1'b0;
    bist_ren[m]  = 1'b0;
  endtask

  int rows [2] = '{64, 256};
  logic [63:0] previous;

  initial begin
    for (int m = 0; m < 2; m++) begin
      men[m] = 1'b0;
      wen[m] = 1'b0;
      ren[m] = 1'b0;
      addr[m] = '0;
      din[m] = '0;
      bist_en[m] = 1'b0;
      bist_men[m] = 1'b0;
      bist_wen[m] = 1'b0;
      bist_ren[m] = 1'b0;
      bist_addr[m] = '0;
      bist_din[m] = '0;
    end
    repeat (2) @(negedge clk);

    for (int m = 0; m < 2; m++) begin
      $display("wrapper %0d rows: write every row, read back with 2-cycle latency", rows[m]);
      for (int r = 0; r < rows[m]; r++) begin
        access(m, 1'b1, 1'b0, r, pattern(m, r));
      end

      // Request in cycle n, nothing new at edge n+1, data at edge n+2
      for (int r = 0; r < rows[m]; r += 7) begin
        previous = dout[m];
        access(m, 1'b0, 1'b1, r, 64'h0);
        check($sformatf("rows %0d: dout one cycle after request %0d", rows[m], r), dout[m], previous);
        @(negedge clk);
        check($sformatf("rows %0d: dout two cycles after request %0d", rows[m], r), dout[m], pattern(m, r));
        @(negedge clk);
        check($sformatf("rows %0d: dout held after read %0d", rows[m], r), dout[m], pattern(m, r));
      end

      $display("wrapper %0d rows: BIST port", rows[m]);
      @(negedge clk);
      bist_en[m] = 1'b1;
      @(negedge clk);
      bist_access(m, 1'b1, 1'b0, 3, 64'hA5A5_0000_FFFF_1234);
      access(m, 1'b1, 1'b0, 4, 64'hDEAD_BEEF_DEAD_BEEF);
      bist_access(m, 1'b0, 1'b1, 3, 64'h0);
      @(negedge clk);
      check("BIST write and read", dout[m], 64'hA5A5_0000_FFFF_1234);
      bist_access(m, 1'b0, 1'b1, 4, 64'h0);
      @(negedge clk);
      check("functional write ignored in BIST mode", dout[m], pattern(m, 4));
      @(negedge clk);
      bist_en[m] = 1'b0;
      @(negedge clk);
      access(m, 1'b0, 1'b1, 3, 64'h0);
      @(negedge clk);
      check("functional read of BIST data", dout[m], 64'hA5A5_0000_FFFF_1234);

      $display("wrapper %0d rows: test-mode bypass", rows[m]);
      test_mode = 1'b1;
      din[m] = 64'h0123_4567_89AB_CDEF;
      @(negedge clk);
      check("test mode loads din", dout[m], 64'h0123_4567_89AB_CDEF);
      access(m, 1'b0, 1'b1, 5, 64'hFEDC_BA98_7654_3210);
      check("test mode read still takes din", dout[m], 64'hFEDC_BA98_7654_3210);
      @(negedge clk);
      check("test mode ignores the macro", dout[m], din[m]);
      test_mode = 1'b0;
    end

    $display("fault injection: stuck-at-1 in row 9 bit 40 of the 64-row macro");
    inst = "u_small.u_macro";
    row = 9;
    bit_index = 40;
    stuck_value = 1'b1;
    access(0, 1'b1, 1'b0, 9, 64'h0);
    access(0, 1'b0, 1'b1, 9, 64'h0);
    @(negedge clk);
    check("stuck bit read", dout[0], 64'h0000_0100_0000_0000);
    access(0, 1'b0, 1'b1, 10, 64'h0);
    @(negedge clk);
    check("neighbour row clean", dout[0], pattern(0, 10));
    access(1, 1'b1, 1'b0, 9, 64'h0);
    access(1, 1'b0, 1'b1, 9, 64'h0);
    @(negedge clk);
    check("other macro clean", dout[1], 64'h0);
    inst = "u_large.g_macro.u_macro";
    access(1, 1'b0, 1'b1, 9, 64'h0);
    @(negedge clk);
    check("full path suffix", dout[1], 64'h0000_0100_0000_0000);
    inst = "";
    access(1, 1'b0, 1'b1, 9, 64'h0);
    @(negedge clk);
    check("fault removed", dout[1], 64'h0);

    // Break the idle rule once when asked, to show the model's check
    if ($test$plusargs("break_idle")) begin
      $display("negative run: functional enable next to an A_BIST_EN change");
      men[0] = 1'b1;
      bist_en[0] = 1'b1;
      @(negedge clk);
      @(negedge clk);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
