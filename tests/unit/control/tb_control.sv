// Control units through SPI
`timescale 1ns / 1ps

module tb_control;
  import sshub_pkg::*;

  localparam int COUNTERS = 8;

  // Register addresses
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CTRL        = 16'h0004;
  localparam logic [15:0] A_STATUS      = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] A_TIMEOUT     = 16'h0014;
  localparam logic [15:0] A_PORT_STATUS = 16'h0020;
  localparam logic [15:0] A_PORT_CTRL   = 16'h0030;
  localparam logic [15:0] A_MBOX_CTRL   = 16'h0040;
  localparam logic [15:0] A_MBOX_RX_LEN = 16'h0044;
  localparam logic [15:0] A_MBOX_TX_LEN = 16'h0048;
  localparam logic [15:0] A_EVCNT       = 16'h0100;
  localparam logic [15:0] A_EVSEL       = 16'h0200;
  localparam logic [15:0] A_MAILBOX     = 16'h1000;

  // Clocks: PCLK free-running, SCK only during frames
  logic pclk;
  logic pclk_hold;
  logic sck;

  initial begin
    pclk      = 1'b0;
    pclk_hold = 1'b0;
    #0.37;
    forever begin
      #4;
      pclk = !pclk && !pclk_hold;
    end
  end

  // Pins and stand-ins for the rest of the die
  logic              rst_n;
  logic              cs_n;
  logic              mosi;
  logic              miso;
  logic              test_mode;
  logic              scan_en;
  logic              phy_status_any;
  logic              mbist_busy;
  logic              up_reset;
  logic              up_vbus;
  logic              local_pwr;
  logic [PORTS-1:0]  port_oc_n;
  logic [PORTS-1:0]  port_pwr_en;
  logic              irq_n;
  logic [3:0]        lane0_state;
  logic [3:0]        port_state [PORTS];
  logic [EVENTS-1:0] port_ev [PORTS];

  // Resets
  logic hard_rst_n;
  logic func_rst_n;
  logic pkt_rst_n;
  logic core_in_reset;
  logic soft_reset;

  sshub_rstctl u_rstctl (
    .clk            (pclk),
    .rst_pad_n      (rst_n),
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

  // SPI target
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  sshub_spi u_spi (
    .sck           (sck),
    .cs_n          (cs_n),
    .mosi          (mosi),
    .miso          (miso),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pclk          (pclk),
    .hard_rst_n    (hard_rst_n),
    .prst_n        (func_rst_n),
    .core_in_reset (core_in_reset),
    .req           (bus_req),
    .we            (bus_we),
    .addr          (bus_addr),
    .wdata         (bus_wdata),
    .ack           (bus_ack),
    .rdata         (bus_rdata)
  );

  // Registers
  logic             depth_valid;
  logic [2:0]       hub_depth;
  logic             suspend;
  logic             up_enable;
  logic             up_wake;
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] port_hot_reset;
  logic [PORTS-1:0] port_warm_reset;
  logic [PORTS-1:0] port_u3_req;
  logic [PORTS-1:0] port_wake;
  logic [PORTS-1:0] port_u1_en;
  logic [PORTS-1:0] port_u2_en;
  logic [7:0]       u1_timeout;
  logic [7:0]       u2_timeout;
  logic             mb_req;
  logic             mb_we;
  logic [6:0]       mb_addr;
  logic [31:0]      mb_wdata;
  logic             mb_ack;
  logic [31:0]      mb_rdata;
  logic             mb_rx_full;
  logic [10:0]      mb_rx_len;
  logic             mb_rx_hasdata;
  logic             mb_rx_crc_ok;
  logic             mb_rx_release;
  logic             mb_tx_go;
  logic [10:0]      mb_tx_len;
  logic             mb_tx_hasdata;
  logic             mb_tx_busy;
  logic             mb_ev_rx;
  logic             mb_ev_txdone;
  logic             ec_sel_we;
  logic [1:0]       ec_port;
  logic [3:0]       ec_index;
  logic [3:0]       ec_sel_wdata;
  logic             ec_clear;
  logic [31:0]      ec_count;
  logic [3:0]       ec_sel;

  sshub_regs #(
    .EVENT_COUNTERS (COUNTERS)
  ) u_regs (
    .clk             (pclk),
    .hard_rst_n      (hard_rst_n),
    .rst_n           (func_rst_n),
    .scan_en         (scan_en),
    .req             (bus_req),
    .we              (bus_we),
    .addr            (bus_addr),
    .wdata           (bus_wdata),
    .ack             (bus_ack),
    .rdata           (bus_rdata),
    .soft_reset      (soft_reset),
    .up_reset        (up_reset),
    .depth_valid     (depth_valid),
    .hub_depth       (hub_depth),
    .lane0_state     (lane0_state),
    .suspend         (suspend),
    .up_enable       (up_enable),
    .up_wake         (up_wake),
    .mbist_busy      (mbist_busy),
    .up_vbus         (up_vbus),
    .local_pwr       (local_pwr),
    .port_oc_n       (port_oc_n),
    .port_pwr_en     (port_pwr_en),
    .irq_n           (irq_n),
    .port_state      (port_state),
    .port_enable     (port_enable),
    .port_hot_reset  (port_hot_reset),
    .port_warm_reset (port_warm_reset),
    .port_u3_req     (port_u3_req),
    .port_wake       (port_wake),
    .port_u1_en      (port_u1_en),
    .port_u2_en      (port_u2_en),
    .u1_timeout      (u1_timeout),
    .u2_timeout      (u2_timeout),
    .mb_req          (mb_req),
    .mb_we           (mb_we),
    .mb_addr         (mb_addr),
    .mb_wdata        (mb_wdata),
    .mb_ack          (mb_ack),
    .mb_rdata        (mb_rdata),
    .mb_rx_full      (mb_rx_full),
    .mb_rx_len       (mb_rx_len),
    .mb_rx_hasdata   (mb_rx_hasdata),
    .mb_rx_crc_ok    (mb_rx_crc_ok),
    .mb_rx_release   (mb_rx_release),
    .mb_tx_go        (mb_tx_go),
    .mb_tx_len       (mb_tx_len),
    .mb_tx_hasdata   (mb_tx_hasdata),
    .mb_tx_busy      (mb_tx_busy),
    .mb_ev_rx        (mb_ev_rx),
    .mb_ev_txdone    (mb_ev_txdone),
    .ec_sel_we       (ec_sel_we),
    .ec_port         (ec_port),
    .ec_index        (ec_index),
    .ec_sel_wdata    (ec_sel_wdata),
    .ec_clear        (ec_clear),
    .ec_count        (ec_count),
    .ec_sel          (ec_sel)
  );

  // Event counters
  sshub_evcnt #(
    .EVENT_COUNTERS (COUNTERS)
  ) u_evcnt (
    .clk       (pclk),
    .rst_n     (func_rst_n),
    .scan_en   (scan_en),
    .ev        (port_ev),
    .sel_we    (ec_sel_we),
    .port      (ec_port),
    .index     (ec_index),
    .sel_wdata (ec_sel_wdata),
    .clear     (ec_clear),
    .count     (ec_count),
    .sel       (ec_sel)
  );

  // Hub endpoint with stand-ins for the router and the merge
  logic        hep_hvalid;
  logic [95:0] hep_hdr;
  logic        hep_hdata;
  logic        hep_dvalid;
  logic [31:0] hep_dword;
  logic        hep_dend;
  logic        hep_dcrc_ok;
  logic        hep_dabort;
  logic        pk_valid;
  logic [95:0] pk_hdr;
  logic        pk_data;
  logic        pk_stored;
  logic        pk_region;
  logic        pk_take;
  logic        rd_start;
  logic        rd_busy;
  logic        rd_valid;
  logic [31:0] rd_word;
  logic        rd_end;
  logic [31:0] rd_crc;
  logic        rd_abort;
  logic        rel;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [5:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_dout;

  sshub_hubep u_hubep (
    .clk           (pclk),
    .rst_n         (pkt_rst_n),
    .hep_hvalid    (hep_hvalid),
    .hep_hdr       (hep_hdr),
    .hep_hdata     (hep_hdata),
    .hep_dvalid    (hep_dvalid),
    .hep_dword     (hep_dword),
    .hep_dend      (hep_dend),
    .hep_dcrc_ok   (hep_dcrc_ok),
    .hep_dabort    (hep_dabort),
    .pk_valid      (pk_valid),
    .pk_hdr        (pk_hdr),
    .pk_data       (pk_data),
    .pk_stored     (pk_stored),
    .pk_region     (pk_region),
    .pk_take       (pk_take),
    .rd_start      (rd_start),
    .rd_region     (1'b0),
    .rd_busy       (rd_busy),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .rd_end        (rd_end),
    .rd_crc        (rd_crc),
    .rd_abort      (rd_abort),
    .rel           (rel),
    .rel_region    (1'b0),
    .mb_req        (mb_req),
    .mb_we         (mb_we),
    .mb_addr       (mb_addr),
    .mb_wdata      (mb_wdata),
    .mb_ack        (mb_ack),
    .mb_rdata      (mb_rdata),
    .mb_rx_full    (mb_rx_full),
    .mb_rx_len     (mb_rx_len),
    .mb_rx_hasdata (mb_rx_hasdata),
    .mb_rx_crc_ok  (mb_rx_crc_ok),
    .mb_rx_release (mb_rx_release),
    .mb_tx_go      (mb_tx_go),
    .mb_tx_len     (mb_tx_len),
    .mb_tx_hasdata (mb_tx_hasdata),
    .mb_tx_busy    (mb_tx_busy),
    .mb_ev_rx      (mb_ev_rx),
    .mb_ev_txdone  (mb_ev_txdone),
    .mem_men       (mem_men),
    .mem_wen       (mem_wen),
    .mem_ren       (mem_ren),
    .mem_addr      (mem_addr),
    .mem_din       (mem_din),
    .mem_dout      (mem_dout)
  );

  tb_mailbox_mem u_mem (
    .clk  (pclk),
    .men  (mem_men),
    .wen  (mem_wen),
    .ren  (mem_ren),
    .addr (mem_addr),
    .din  (mem_din),
    .dout (mem_dout)
  );

  // Results
  int    passed;
  int    failed;
  int    errors;
  string current;
  string inject;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("  error in %s: %s", current, what);
    end
  endfunction

  function automatic bit injected(input string name);
    return inject == name;
  endfunction

  // Count cycles that each self-clearing output is high
  int width_soft;
  int width_up_wake;
  int width_hot   [PORTS];
  int width_warm  [PORTS];
  int width_wake  [PORTS];
  int rises_soft;
  int rises_hot   [PORTS];
  int rises_warm  [PORTS];
  int rises_wake  [PORTS];
  int rises_up_wake;
  logic soft_reset_q;
  logic up_wake_q;
  logic [PORTS-1:0] hot_q;
  logic [PORTS-1:0] warm_q;
  logic [PORTS-1:0] wake_q;

  task automatic clear_monitors();
    width_soft    = 0;
    width_up_wake = 0;
    rises_soft    = 0;
    rises_up_wake = 0;
    for (int p = 0; p < PORTS; p++) begin
      width_hot[p]  = 0;
      width_warm[p] = 0;
      width_wake[p] = 0;
      rises_hot[p]  = 0;
      rises_warm[p] = 0;
      rises_wake[p] = 0;
    end
  endtask

  always @(posedge pclk) begin
    if (soft_reset) width_soft++;
    if (soft_reset && !soft_reset_q) rises_soft++;
    if (up_wake) width_up_wake++;
    if (up_wake && !up_wake_q) rises_up_wake++;
    for (int p = 0; p < PORTS; p++) begin
      if (port_hot_reset[p]) width_hot[p]++;
      if (port_warm_reset[p]) width_warm[p]++;
      if (port_wake[p]) width_wake[p]++;
      if (port_hot_reset[p] && !hot_q[p]) rises_hot[p]++;
      if (port_warm_reset[p] && !warm_q[p]) rises_warm[p]++;
      if (port_wake[p] && !wake_q[p]) rises_wake[p]++;
    end
    soft_reset_q <= soft_reset;
    up_wake_q    <= up_wake;
    hot_q        <= port_hot_reset;
    warm_q       <= port_warm_reset;
    wake_q       <= port_wake;
  end

  // The mailbox port never reads and writes in one cycle
  always @(posedge pclk) begin
    if (u_mem.misuse != 0) begin
      $display("  error: mailbox read and write in one cycle");
      errors++;
      u_mem.misuse = 0;
    end
  end

  // SPI master, mode 0, SCK at 25 MHz
  // Each frame starts at a random phase against PCLK. MISO is sampled just
  // before each rising edge, so bit k of the result is the value launched
  // at edge k - 1.
  localparam real SCK_HALF = 20.0;

  // The frame loop runs in one process and the tasks below hand it work
  // through a level handshake, to keep Verilator from inlining the loop at
  // every call.
  logic [127:0] frame_out;
  logic [127:0] frame_in;
  int           frame_count;
  int           frame_stop;
  int           frame_release;
  logic         frame_req;
  logic         frame_ack;

  initial begin
    frame_req = 1'b0;
    frame_ack = 1'b0;
    forever begin
      wait (frame_req);
      frame_in = '0;
      #($urandom_range(0, 7999) / 1000.0);
      cs_n = 1'b0;
      #(SCK_HALF);
      for (int e = 1; e <= frame_count; e++) begin
        mosi = frame_out[frame_count - e];
        #(SCK_HALF);
        frame_in[frame_count - e] = miso;
        if (frame_release == e) begin
          rst_n = 1'b1;
        end
        sck = 1'b1;
        #(SCK_HALF);
        sck = 1'b0;
        if (frame_stop == e) begin
          break;
        end
      end
      mosi = 1'b0;
      #(SCK_HALF);
      cs_n = 1'b1;
      #(SCK_HALF * 2);
      frame_ack = 1'b1;
      wait (!frame_req);
      frame_ack = 1'b0;
    end
  end

  task automatic spi_frame(
    input  logic [127:0] out_bits,
    input  int           count,
    input  int           stop_after,
    input  int           release_at,
    output logic [127:0] in_bits
  );
    frame_out     = out_bits;
    frame_count   = count;
    frame_stop    = stop_after;
    frame_release = release_at;
    frame_req     = 1'b1;
    wait (frame_ack);
    in_bits   = frame_in;
    frame_req = 1'b0;
    wait (!frame_ack);
  endtask

  task automatic spi_read(input logic [15:0] addr, output logic [31:0] data, output logic [7:0] status);
    logic [127:0] out_bits;
    logic [127:0] in_bits;
    out_bits = '0;
    out_bits[71:40] = {8'h0B, addr, 8'h00};
    spi_frame(out_bits, 72, 0, 0, in_bits);
    data   = in_bits[39:8];
    status = in_bits[7:0];
    check(in_bits[71:40] == '0, $sformatf("MISO not low before read data at %04h", addr));
    check(status[7:2] == '0, $sformatf("status bits 7:2 set reading %04h", addr));
  endtask

  task automatic spi_write_edges(input logic [15:0] addr, input logic [31:0] data, input int stop_after, output logic [7:0] status);
    logic [127:0] out_bits;
    logic [127:0] in_bits;
    out_bits = '0;
    out_bits[63:8] = {8'h02, addr, data};
    spi_frame(out_bits, 64, stop_after, 0, in_bits);
    status = in_bits[7:0];
    check(in_bits[63:8] == '0, $sformatf("MISO not low before write status at %04h", addr));
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data, output logic [7:0] status);
    spi_write_edges(addr, data, 0, status);
    check(status[7:2] == '0, $sformatf("status bits 7:2 set writing %04h", addr));
  endtask

  task automatic spi_status(output logic [7:0] status);
    logic [127:0] out_bits;
    logic [127:0] in_bits;
    out_bits = '0;
    out_bits[15:8] = 8'h05;
    spi_frame(out_bits, 16, 0, 0, in_bits);
    status = in_bits[7:0];
    check(in_bits[15:8] == '0, "MISO not low before the status byte");
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] status;
    spi_read(addr, data, status);
    check(status == 8'h01, $sformatf("read %04h status %02h, expected 01", addr, status));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [7:0] status;
    spi_write(addr, data, status);
    check(status == 8'h01, $sformatf("write %04h status %02h, expected 01", addr, status));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check(data == value, $sformatf("%s: %04h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // Drive PCLK-side stimulus just after an edge
  task automatic cycles(input int n);
    repeat (n) @(posedge pclk);
    #1;
  endtask

  // Full reset of the die, PHY locked after a few cycles
  // rst_n starts high so that its fall is an edge for every flop, the gated
  // ones included.
  task automatic reset_all();
    rst_n          = 1'b1;
    #1;
    rst_n          = 1'b0;
    cs_n           = 1'b1;
    sck            = 1'b0;
    mosi           = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    phy_status_any = 1'b1;
    mbist_busy     = 1'b0;
    up_reset       = 1'b0;
    up_vbus        = 1'b0;
    local_pwr      = 1'b0;
    port_oc_n      = '1;
    lane0_state    = LS_DISABLED;
    hep_hvalid     = 1'b0;
    hep_hdr        = '0;
    hep_hdata      = 1'b0;
    hep_dvalid     = 1'b0;
    hep_dword      = '0;
    hep_dend       = 1'b0;
    hep_dcrc_ok    = 1'b0;
    hep_dabort     = 1'b0;
    pk_take        = 1'b0;
    rd_start       = 1'b0;
    rel            = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_state[p] = LS_DISABLED;
      port_ev[p]    = '0;
    end
    cycles(6);
    rst_n = 1'b1;
    cycles(4);
    phy_status_any = 1'b0;
    wait (core_in_reset == 1'b0);
    cycles(4);
    clear_monitors();
  endtask

  // Bit-serial CRC-32 as the interface page defines it
  function automatic logic [31:0] reference_crc(input logic [7:0] bytes [$]);
    logic [31:0] c;
    logic        f;
    c = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        f = bytes[i][b] ^ c[31];
        c = {c[30:0], 1'b0} ^ (f ? 32'h04C11DB7 : 32'h0);
      end
    end
    return ~c;
  endfunction

  // Router stand-in: one header, and its payload one word per cycle from
  // lead cycles later (0 is the header's own cycle)
  task automatic router_send(input logic [95:0] hdr, input bit has_data, input logic [31:0] words [$], input bit crc_ok, input bit abort, input int lead);
    int beat;
    @(posedge pclk);
    #1;
    hep_hvalid = 1'b1;
    hep_hdr    = hdr;
    hep_hdata  = has_data;
    for (int t = 0; t < 2000; t++) begin
      beat = t - lead;
      if (has_data && beat >= 0 && beat < words.size()) begin
        hep_dvalid = 1'b1;
        hep_dword  = words[beat];
      end else if (has_data && beat == words.size()) begin
        hep_dend    = 1'b1;
        hep_dcrc_ok = crc_ok;
        hep_dabort  = abort;
      end
      @(posedge pclk);
      #1;
      hep_hvalid  = 1'b0;
      hep_hdata   = 1'b0;
      hep_dvalid  = 1'b0;
      hep_dend    = 1'b0;
      hep_dcrc_ok = 1'b0;
      hep_dabort  = 1'b0;
      if (!has_data || beat >= words.size()) begin
        break;
      end
    end
  endtask

  function automatic logic [95:0] data_header(input logic [6:0] device, input int length);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    dw0 = {device, 20'h00000, TYPE_DP};
    dw1 = {16'(length), 12'h000, 4'h1};
    dw2 = 32'h0000_00A5;
    return {dw2, dw1, dw0};
  endfunction

  // Merge stand-in: take the offered packet
  task automatic merge_take(output logic [95:0] hdr, output logic data, output logic stored, input int limit);
    int waited;
    waited = 0;
    while (!pk_valid && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(pk_valid, "no packet offered to the merge");
    hdr    = pk_hdr;
    data   = pk_data;
    stored = pk_stored;
    check(pk_region == 1'b0, "pk_region not 0");
    pk_take = 1'b1;
    cycles(1);
    pk_take = 1'b0;
    cycles(1);
  endtask

  // Merge stand-in: read a payload and check its beats are back to back
  task automatic merge_read(output logic [31:0] words [$], output logic [31:0] crc, output logic abort);
    int  waited;
    bit  started;
    bit  gap;
    words = {};
    waited = 0;
    while (rd_busy && waited < 100) begin
      cycles(1);
      waited++;
    end
    rd_start = 1'b1;
    cycles(1);
    rd_start = 1'b0;
    started = 1'b0;
    gap     = 1'b0;
    crc     = '0;
    abort   = 1'b0;
    for (int t = 0; t < 400; t++) begin
      @(negedge pclk);
      if (rd_valid) begin
        if (gap) begin
          check(1'b0, "gap between payload beats");
        end
        words.push_back(rd_word);
        started = 1'b1;
      end else if (rd_end) begin
        crc   = rd_crc;
        abort = rd_abort;
        break;
      end else if (started) begin
        gap = 1'b1;
      end
      check(!(rd_valid && rd_end), "rd_valid with rd_end");
    end
    @(posedge pclk);
    #1;
  endtask

  task automatic merge_release();
    rel = 1'b1;
    cycles(1);
    rel = 1'b0;
    cycles(1);
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] data;

    // Reset values
    expect_reg(A_ID, 32'h55B50001, "ID");
    expect_reg(A_CTRL, 32'h0, "CTRL reset");
    expect_reg(A_STATUS, 32'h0, "STATUS reset");
    expect_reg(A_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_reg(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_reg(A_TIMEOUT, 32'h0, "TIMEOUT reset");
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(A_PORT_STATUS + 16'(4 * p), 32'h0, "PORT_STATUS reset");
      expect_reg(A_PORT_CTRL + 16'(4 * p), 32'h000000C0, "PORT_CTRL reset");
    end
    expect_reg(A_MBOX_CTRL, 32'h0, "MBOX_CTRL reset");
    expect_reg(A_MBOX_RX_LEN, 32'h0, "MBOX_RX_LEN reset");
    expect_reg(A_MBOX_TX_LEN, 32'h0, "MBOX_TX_LEN reset");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        expect_reg(A_EVSEL + 16'(64 * p + 4 * k), 32'(k), "EVSEL reset");
        expect_reg(A_EVCNT + 16'(64 * p + 4 * k), 32'h0, "EVCNT reset");
      end
    end
    check(port_u1_en == 4'hF && port_u2_en == 4'hF, "U1 and U2 enables not set after reset");

    // Read and write every RW register
    reg_write(A_CTRL, injected("registers") ? 32'h0000_0012 : 32'h0000_001A);
    expect_reg(A_CTRL, 32'h0000_001A, "CTRL depth");
    check(depth_valid && hub_depth == 3'd6, "depth outputs");
    reg_write(A_CTRL, 32'h0000_0004);
    expect_reg(A_CTRL, 32'h0000_0004, "CTRL depth cleared");
    check(!depth_valid && hub_depth == 3'd1, "depth outputs after clear");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(A_IRQ_ENABLE, 32'h0000_01FF, "IRQ_ENABLE all");
    reg_write(A_IRQ_ENABLE, 32'h0000_0155);
    expect_reg(A_IRQ_ENABLE, 32'h0000_0155, "IRQ_ENABLE pattern");
    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_write(A_TIMEOUT, 32'hFFFF_A53C);
    expect_reg(A_TIMEOUT, 32'h0000_A53C, "TIMEOUT");
    check(u1_timeout == 8'h3C && u2_timeout == 8'hA5, "timeout outputs");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_0052 ^ 32'(p << 6));
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_reg(A_PORT_CTRL + 16'(4 * p), (32'h0000_0052 ^ 32'(p << 6)) & 32'h0000_00D3, "PORT_CTRL");
    end
    check(port_u3_req == 4'hF, "u3 outputs");
    check(port_u1_en == 4'b0101 && port_u2_en == 4'b1100, "U1 and U2 enable outputs");
    check(port_enable == 4'h0 && port_pwr_en == 4'h0, "ports enabled without power");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_00C0);
    end
    reg_write(A_MBOX_TX_LEN, 32'hFFFF_FFFF);
    expect_reg(A_MBOX_TX_LEN, 32'h0001_07FF, "MBOX_TX_LEN all");
    check(mb_tx_len == 11'h7FF && mb_tx_hasdata, "tx length outputs");
    reg_write(A_MBOX_TX_LEN, 32'h0000_0123);
    expect_reg(A_MBOX_TX_LEN, 32'h0000_0123, "MBOX_TX_LEN");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        reg_write(A_EVSEL + 16'(64 * p + 4 * k), 32'hFFFF_FFF0 | 32'((15 - k - p) & 15));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        expect_reg(A_EVSEL + 16'(64 * p + 4 * k), 32'((15 - k - p) & 15), "EVSEL");
      end
    end

    // Read-only registers ignore writes
    reg_write(A_ID, 32'h0);
    expect_reg(A_ID, 32'h55B50001, "ID after write");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    expect_reg(A_STATUS, 32'h0, "STATUS after write");
    reg_write(A_PORT_STATUS, 32'hFFFF_FFFF);
    expect_reg(A_PORT_STATUS, 32'h0, "PORT_STATUS after write");
    reg_write(A_MBOX_RX_LEN, 32'hFFFF_FFFF);
    expect_reg(A_MBOX_RX_LEN, 32'h0, "MBOX_RX_LEN after write");

    // Unmapped addresses and counters beyond EVENT_COUNTERS read zero
    reg_write(16'h0018, 32'hFFFF_FFFF);
    expect_reg(16'h0018, 32'h0, "unmapped 0018");
    expect_reg(16'h0080, 32'h0, "unmapped 0080");
    expect_reg(16'h0800, 32'h0, "unmapped 0800");
    expect_reg(A_EVSEL + 16'(4 * COUNTERS), 32'h0, "EVSEL beyond the counters");
    expect_reg(16'h2000, 32'h0, "unmapped 2000");

    // Bits 1:0 of the address are ignored
    expect_reg(A_ID + 16'd3, 32'h55B50001, "ID at 0003");
  endtask

  task automatic test_pulses();
    logic [31:0] data;
    clear_monitors();
    reg_write(A_CTRL, 32'h0000_0100);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_00EC);
    end
    if (!injected("pulses")) begin
      reg_write(A_PORT_CTRL + 16'd4, 32'h0000_00C4);
    end
    cycles(4);
    check(rises_up_wake == 1 && width_up_wake == 1, $sformatf("up_wake pulse: %0d rises, %0d cycles", rises_up_wake, width_up_wake));
    for (int p = 0; p < PORTS; p++) begin
      int expect_hot;
      expect_hot = p == 1 ? 2 : 1;
      check(rises_hot[p] == expect_hot && width_hot[p] == expect_hot, $sformatf("hot reset pulse %0d: %0d rises, %0d cycles", p + 1, rises_hot[p], width_hot[p]));
      check(rises_warm[p] == 1 && width_warm[p] == 1, $sformatf("warm reset pulse %0d: %0d rises, %0d cycles", p + 1, rises_warm[p], width_warm[p]));
      check(rises_wake[p] == 1 && width_wake[p] == 1, $sformatf("wake pulse %0d: %0d rises, %0d cycles", p + 1, rises_wake[p], width_wake[p]));
      expect_reg(A_PORT_CTRL + 16'(4 * p), 32'h0000_00C0, "PORT_CTRL self-clearing bits read 0");
    end
    expect_reg(A_CTRL, 32'h0, "CTRL self-clearing bits read 0");
    check(rises_soft == 0, "soft reset without request");
  endtask

  task automatic test_status_byte();
    logic [7:0]  status;
    logic [31:0] data;

    // Read status before any access: nothing carried out yet
    spi_status(status);
    check(status == 8'h00, $sformatf("status before any access %02h", status));

    // After a carried-out access
    reg_read(A_ID, data);
    spi_status(status);
    check(status == 8'h01, $sformatf("status after a read %02h", status));

    // While the PCLK domain is in reset: core in reset, not ready
    mbist_busy = 1'b1;
    cycles(4);
    spi_status(status);
    check(status[1] == 1'b1, $sformatf("core in reset not shown: %02h", status));
    spi_read(A_ID, data, status);
    check(status == (injected("status_byte") ? 8'h01 : 8'h02), $sformatf("read status in reset %02h", status));
    check(data == 32'h0, $sformatf("read data in reset %08h", data));
    spi_status(status);
    check(status == 8'h02, $sformatf("status after a refused access %02h", status));
    mbist_busy = 1'b0;
    cycles(4);

    // An access in the first frame after the reset ends
    spi_read(A_ID, data, status);
    check(status == 8'h01 && data == 32'h55B50001, $sformatf("first read after reset: %08h status %02h", data, status));
  endtask

  task automatic test_core_in_reset();
    logic [7:0]  status;
    logic [31:0] data;

    // Hold the PHY's PhyStatus high after the pad reset
    rst_n          = 1'b0;
    phy_status_any = 1'b1;
    cycles(6);
    rst_n = 1'b1;
    cycles(20);
    spi_write(A_IRQ_ENABLE, 32'h0000_01FF, status);
    check(status == 8'h02, $sformatf("write before PhyStatus falls: status %02h", status));
    spi_read(A_ID, data, status);
    check(status == 8'h02, $sformatf("read before PhyStatus falls: status %02h", status));
    check(data == 32'h0, $sformatf("read before PhyStatus falls: data %08h", data));

    // Release the PCLK domain; the refused write had no effect
    if (!injected("core_in_reset")) begin
      phy_status_any = 1'b0;
    end
    wait (core_in_reset == 1'b0);
    cycles(2);
    spi_status(status);
    check(status[1] == 1'b0, "core in reset after the release");
    expect_reg(A_IRQ_ENABLE, 32'h0, "refused write had an effect");
    reg_write(A_IRQ_ENABLE, 32'h0000_0003);
    expect_reg(A_IRQ_ENABLE, 32'h0000_0003, "write after the release");
  endtask

  task automatic test_reset_mid_frame();
    logic [127:0] out_bits;
    logic [127:0] in_bits;
    logic [7:0]   status;

    // Start a frame with rst_n low and release it before edge 9; from there
    // on the frame would read as a whole write frame
    rst_n = 1'b0;
    cycles(4);
    out_bits = '0;
    out_bits[71:8] = {8'hFF, 8'h02, A_IRQ_ENABLE, 32'h0000_01FF};
    if (injected("reset_mid_frame")) begin
      out_bits[71:0] = {8'h02, A_IRQ_ENABLE, 32'h0000_01FF, 16'h0000};
      rst_n = 1'b1;
    end
    spi_frame(out_bits, 72, 0, 9, in_bits);
    check(in_bits == '0, "MISO driven in an ignored frame");
    cycles(20);
    check(core_in_reset == 1'b0, "PCLK domain still in reset");

    // The ignored write had no effect, the next frame works
    expect_reg(A_IRQ_ENABLE, 32'h0, "write in a frame under way at reset release");
    reg_write(A_IRQ_ENABLE, 32'h0000_0021);
    expect_reg(A_IRQ_ENABLE, 32'h0000_0021, "write in the next frame");

    // A frame with an unknown command is ignored
    out_bits = '0;
    out_bits[63:8] = {8'h03, A_IRQ_ENABLE, 32'h0000_0000};
    spi_frame(out_bits, 64, 0, 0, in_bits);
    check(in_bits == '0, "MISO driven for an unknown command");
    expect_reg(A_IRQ_ENABLE, 32'h0000_0021, "unknown command changed a register");
  endtask

  task automatic test_cs_abort();
    logic [7:0]  status;
    logic [31:0] data;
    logic [127:0] out_bits;
    logic [127:0] in_bits;

    // A write cut off in its data field has no effect
    spi_write_edges(A_TIMEOUT, 32'h0000_1234, injected("cs_abort") ? 60 : 50, status);
    expect_reg(A_TIMEOUT, 32'h0, "write cut off by spi_cs_n");

    // A read cut off in its address field, then a normal frame
    out_bits = '0;
    out_bits[71:40] = {8'h0B, A_ID, 8'h00};
    spi_frame(out_bits, 72, 14, 0, in_bits);
    expect_reg(A_ID, 32'h55B50001, "read after a cut-off read");

    // A write whose status is left unclocked still takes effect
    spi_write_edges(A_TIMEOUT, 32'h0000_5678, 56, status);
    spi_status(status);
    check(status == 8'h01, $sformatf("status after an unclocked write %02h", status));
    expect_reg(A_TIMEOUT, 32'h0000_5678, "write with unclocked status");
  endtask

  task automatic test_overcurrent();
    logic [31:0] data;

    reg_write(A_IRQ_ENABLE, 32'h0000_0080);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(A_PORT_CTRL + 16'(4 * p), 32'h0000_00C1);
    end
    cycles(4);
    check(port_pwr_en == 4'hF && port_enable == 4'hF, "ports not powered and enabled");
    reg_write(A_PORT_CTRL + 16'd12, 32'h0000_00C3);
    cycles(4);
    check(port_pwr_en == 4'hF && port_enable == 4'h7, "disable bit does not drop port_enable alone");
    reg_write(A_PORT_CTRL + 16'd12, 32'h0000_00C1);

    // Over-current on port 3: the switch and the port drop together
    if (!injected("overcurrent")) begin
      port_oc_n[2] = 1'b0;
    end
    for (int t = 0; t < 6 && port_pwr_en[2]; t++) begin
      @(negedge pclk);
      check(port_enable[2] == port_pwr_en[2], "port_enable and port_pwr_en fall in different cycles");
    end
    cycles(6);
    check(port_pwr_en == 4'b1011, $sformatf("VBUS switch after over-current: %b", port_pwr_en));
    check(port_enable == 4'b1011, $sformatf("port_enable after over-current: %b", port_enable));
    check(!irq_n, "no interrupt on over-current");
    expect_reg(A_PORT_STATUS + 16'd8, 32'h0000_0020, "PORT_STATUS 3 in over-current");
    expect_reg(A_IRQ_STATUS, 32'h0000_0080, "IRQ_STATUS over-current bit");

    // Latched after the flag clears, and while it is still set
    port_oc_n[2] = 1'b1;
    cycles(6);
    check(port_pwr_en == 4'b1011, "over-current not latched");
    expect_reg(A_PORT_STATUS + 16'd8, 32'h0000_0020, "PORT_STATUS 3 latched");
    port_oc_n[2] = 1'b0;
    cycles(4);
    reg_write(A_IRQ_STATUS, 32'h0000_0080);
    reg_write(A_PORT_CTRL + 16'd8, 32'h0000_00C1);
    cycles(4);
    expect_reg(A_PORT_STATUS + 16'd8, 32'h0000_0020, "latch cleared while over-current persists");
    expect_reg(A_IRQ_STATUS, 32'h0, "new over-current interrupt while still latched");
    check(port_pwr_en == 4'b1011, "VBUS switch on during over-current");

    // Writing power 1 again clears the latch
    port_oc_n[2] = 1'b1;
    cycles(6);
    reg_write(A_IRQ_STATUS, 32'h0000_0080);
    reg_write(A_PORT_CTRL + 16'd8, 32'h0000_00C1);
    cycles(4);
    expect_reg(A_PORT_STATUS + 16'd8, 32'h0000_0050, "PORT_STATUS 3 after power is written again");
    check(port_pwr_en == 4'hF && port_enable == 4'hF, "port 3 not restored");
    check(irq_n, "interrupt still asserted");

    // Power written 0 drops the switch
    reg_write(A_PORT_CTRL, 32'h0000_00C0);
    cycles(4);
    check(port_pwr_en == 4'b1110 && port_enable == 4'b1110, "power bit 0 does not drop port 1");
  endtask

  task automatic test_interrupts();
    logic [31:0] data;

    reg_write(A_IRQ_ENABLE, 32'h0000_01FF);
    cycles(4);
    check(irq_n, "interrupt with nothing pending");

    // Port state change, ports 1 to 4
    for (int p = 0; p < PORTS; p++) begin
      port_state[p] = LS_RXDETECT;
      cycles(1);
    end
    cycles(3);
    check(!irq_n, "no interrupt on a port state change");
    expect_reg(A_IRQ_STATUS, 32'h0000_000F, "port state change bits");
    expect_reg(A_PORT_STATUS + 16'd4, 32'(LS_RXDETECT), "PORT_STATUS link state");
    reg_write(A_IRQ_STATUS, 32'h0000_0005);
    expect_reg(A_IRQ_STATUS, 32'h0000_000A, "W1C of bits 0 and 2");
    reg_write(A_IRQ_STATUS, injected("interrupts") ? 32'h0000_0002 : 32'h0000_000A);
    cycles(4);
    check(irq_n, "interrupt after every bit was cleared");

    // Lane 0 state change and upstream reset
    lane0_state = LS_POLLING;
    cycles(1);
    up_reset = 1'b1;
    cycles(1);
    up_reset = 1'b0;
    cycles(4);
    expect_reg(A_IRQ_STATUS, 32'h0000_0140, "lane 0 and upstream reset bits");
    reg_write(A_IRQ_STATUS, 32'h0000_0140);

    // A disabled source sets its bit without asserting irq_n
    reg_write(A_IRQ_ENABLE, 32'h0000_00FF);
    lane0_state = LS_U0;
    cycles(4);
    check(irq_n, "disabled source asserts the interrupt");
    expect_reg(A_IRQ_STATUS, 32'h0000_0100, "disabled source bit");
    reg_write(A_IRQ_ENABLE, 32'h0000_01FF);
    cycles(4);
    check(!irq_n, "enabling a pending source does not assert the interrupt");
    reg_write(A_IRQ_STATUS, 32'h0000_0100);
    cycles(4);
    check(irq_n, "interrupt after clear");
  endtask

  task automatic test_soft_reset();
    logic [7:0]  status;
    logic [31:0] data;

    reg_write(A_CTRL, 32'h0000_0006);
    reg_write(A_TIMEOUT, 32'h0000_4321);
    reg_write(A_EVSEL + 16'd4, 32'h0000_000C);
    clear_monitors();

    // The write that starts the reset reports ready; the core may already
    // be in reset when bit 1 is launched
    spi_write(A_CTRL, injected("soft_reset") ? 32'h0000_0002 : 32'h0000_0001, status);
    check(status[0] == 1'b1, $sformatf("soft reset write status %02h", status));
    cycles(40);
    check(rises_soft == 1 && width_soft == 16, $sformatf("soft reset pulse: %0d rises, %0d cycles", rises_soft, width_soft));
    check(core_in_reset == 1'b0, "PCLK domain still in reset");

    // Everything on the functional reset is back to its reset value
    expect_reg(A_CTRL, 32'h0, "CTRL after soft reset");
    expect_reg(A_TIMEOUT, 32'h0, "TIMEOUT after soft reset");
    expect_reg(A_EVSEL + 16'd4, 32'h1, "EVSEL after soft reset");
    check(port_u1_en == 4'hF, "U1 enables after soft reset");
  endtask

  task automatic test_up_reset();
    logic [7:0] words_len;
    logic [31:0] words [$];

    reg_write(A_CTRL, 32'h0000_000A);
    check(depth_valid, "depth_valid not set");
    words = {32'h1, 32'h2};
    router_send(data_header(7'h11, 8), 1'b1, words, 1'b1, 1'b0, 2);
    cycles(10);
    check(mb_rx_full, "mailbox not full");
    if (!injected("up_reset")) begin
      up_reset = 1'b1;
    end
    cycles(1);
    up_reset = 1'b0;
    cycles(6);
    check(!depth_valid, "depth_valid survives the upstream reset");
    check(!mb_rx_full, "mailbox survives the upstream reset");
    expect_reg(A_CTRL, 32'h0000_0008, "CTRL after the upstream reset");
    expect_reg(A_IRQ_STATUS, 32'h0000_0050, "IRQ_STATUS after the upstream reset");
  endtask

  task automatic test_event_counters();
    logic [31:0] data;
    int          pulses;

    // Port 2 counter 3 counts event 5, counter 0 keeps event 0
    reg_write(A_EVSEL + 16'(64 * 1 + 4 * 3), 32'h5);
    pulses = injected("event_counters") ? 11 : 10;
    for (int i = 0; i < pulses; i++) begin
      port_ev[1][5] = 1'b1;
      port_ev[2][5] = 1'b1;
      cycles(1);
      port_ev[1] = '0;
      port_ev[2] = '0;
      port_ev[1][0] = i < 3;
      cycles(1);
      port_ev[1] = '0;
      cycles(i % 3);
    end
    cycles(4);
    expect_reg(A_EVCNT + 16'(64 * 1 + 4 * 3), 32'd10, "port 2 counter 3 (event 5)");
    expect_reg(A_EVCNT + 16'(64 * 1 + 4 * 5), 32'd10, "port 2 counter 5 (event 5)");
    expect_reg(A_EVCNT + 16'(64 * 1 + 4 * 0), 32'd3, "port 2 counter 0 (event 0)");
    expect_reg(A_EVCNT + 16'(64 * 2 + 4 * 5), 32'd10, "port 3 counter 5 (event 5)");
    expect_reg(A_EVCNT + 16'(64 * 2 + 4 * 3), 32'd0, "port 3 counter 3 (event 3)");
    expect_reg(A_EVCNT + 16'(64 * 0 + 4 * 5), 32'd0, "port 1 counter 5");

    // A held event counts every cycle
    port_ev[3][14] = 1'b1;
    cycles(100);
    port_ev[3][14] = 1'b0;
    cycles(2);
    expect_reg(A_EVCNT + 16'(64 * 3 + 4 * 6), 32'd0, "port 4 counter 6");
    reg_write(A_EVSEL + 16'(64 * 3 + 4 * 6), 32'd14);
    port_ev[3][14] = 1'b1;
    cycles(1000);
    port_ev[3][14] = 1'b0;
    cycles(2);
    expect_reg(A_EVCNT + 16'(64 * 3 + 4 * 6), 32'd1000, "port 4 counter 6 after 1000 cycles");

    // A write clears one counter
    reg_write(A_EVCNT + 16'(64 * 1 + 4 * 3), 32'hFFFF_FFFF);
    expect_reg(A_EVCNT + 16'(64 * 1 + 4 * 3), 32'd0, "cleared counter");
    expect_reg(A_EVCNT + 16'(64 * 1 + 4 * 5), 32'd10, "neighbour of the cleared counter");
    port_ev[1][5] = 1'b1;
    cycles(1);
    port_ev[1][5] = 1'b0;
    cycles(2);
    expect_reg(A_EVCNT + 16'(64 * 1 + 4 * 3), 32'd1, "cleared counter counts again");
  endtask

  task automatic test_mailbox_rx();
    logic [31:0] words [$];
    logic [31:0] data;
    logic [95:0] hdr;
    int          length;

    reg_write(A_IRQ_ENABLE, 32'h0000_0010);

    // A 37-byte data packet
    length = 37;
    hdr = data_header(7'h15, length);
    words = {};
    for (int i = 0; i < 10; i++) begin
      words.push_back(32'hC0DE_0000 + 32'(i * 32'h01010101));
    end
    router_send(hdr, 1'b1, words, 1'b1, 1'b0, 0);
    if (injected("mailbox_rx")) begin
      words[7] = words[7] ^ 32'h0000_0100;
    end
    cycles(10);
    check(!irq_n, "no interrupt for a received packet");
    expect_reg(A_MBOX_CTRL, 32'h0000_0009, "MBOX_CTRL full with good CRC");
    expect_reg(A_MBOX_RX_LEN, 32'h0001_0025, "MBOX_RX_LEN");
    expect_reg(A_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS received bit");

    // Header rows and payload through the register window
    expect_reg(A_MAILBOX + 16'd0, hdr[31:0], "row 0 low, DW0");
    expect_reg(A_MAILBOX + 16'd4, hdr[63:32], "row 0 high, DW1");
    expect_reg(A_MAILBOX + 16'd8, hdr[95:64], "row 1 low, DW2");
    expect_reg(A_MAILBOX + 16'd12, 32'h0, "row 1 high, DW3");
    foreach (words[i]) begin
      expect_reg(A_MAILBOX + 16'(16 + 4 * i), words[i], $sformatf("payload word %0d", i));
    end

    // Release, then a packet longer than the receive area
    reg_write(A_MBOX_CTRL, 32'h0000_0001);
    expect_reg(A_MBOX_CTRL, 32'h0000_0008, "MBOX_CTRL after release");
    reg_write(A_MAILBOX + 16'h100, 32'h1111_2222);
    hdr = data_header(7'h15, 300);
    words = {};
    for (int i = 0; i < 75; i++) begin
      words.push_back(32'hAB00_0000 + 32'(i));
    end
    router_send(hdr, 1'b1, words, 1'b1, 1'b0, 1);
    cycles(10);
    expect_reg(A_MBOX_CTRL, 32'h0000_0001, "MBOX_CTRL full, truncated");
    expect_reg(A_MBOX_RX_LEN, 32'h0001_00F0, "MBOX_RX_LEN truncated to 240");
    expect_reg(A_MAILBOX + 16'(16 + 4 * 59), words[59], "last stored payload word");
    expect_reg(A_MAILBOX + 16'h100, 32'h1111_2222, "transmit area overwritten by a long packet");
    reg_write(A_MBOX_CTRL, 32'h0000_0001);

    // A header-only packet
    hdr = {32'h3, 32'h0000_0001, {7'h15, 20'h0, TYPE_TP}};
    router_send(hdr, 1'b0, words, 1'b1, 1'b0, 2);
    cycles(10);
    expect_reg(A_MBOX_CTRL, 32'h0000_0009, "MBOX_CTRL header-only packet");
    expect_reg(A_MBOX_RX_LEN, 32'h0, "MBOX_RX_LEN header-only packet");
    expect_reg(A_MAILBOX + 16'd4, 32'h0000_0001, "header-only DW1");
    reg_write(A_MBOX_CTRL, 32'h0000_0001);

    // An empty payload whose end beat comes with the header
    hdr = data_header(7'h16, 0);
    words = {};
    router_send(hdr, 1'b1, words, 1'b0, 1'b0, 0);
    cycles(10);
    expect_reg(A_MBOX_CTRL, 32'h0000_0001, "MBOX_CTRL empty payload with a bad CRC");
    expect_reg(A_MBOX_RX_LEN, 32'h0001_0000, "MBOX_RX_LEN empty payload");
    expect_reg(A_MAILBOX + 16'd0, hdr[31:0], "empty payload DW0");
    reg_write(A_MBOX_CTRL, 32'h0000_0001);
  endtask

  task automatic write_tx_packet(input logic [95:0] hdr, input logic [7:0] bytes [$]);
    logic [31:0] word;
    reg_write(A_MAILBOX + 16'h100, hdr[31:0]);
    reg_write(A_MAILBOX + 16'h104, hdr[63:32]);
    reg_write(A_MAILBOX + 16'h108, hdr[95:64]);
    for (int w = 0; w < (bytes.size() + 3) / 4; w++) begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        if (4 * w + b < bytes.size()) begin
          word[8 * b +: 8] = bytes[4 * w + b];
        end
      end
      reg_write(A_MAILBOX + 16'(16'h110 + 4 * w), word);
    end
  endtask

  task automatic test_mailbox_tx();
    logic [7:0]  bytes [$];
    logic [95:0] hdr;
    logic [95:0] got_hdr;
    logic        got_data;
    logic        got_stored;
    logic [31:0] words [$];
    logic [31:0] crc;
    logic        abort;
    logic [31:0] expect_word;
    int          length;

    // Check the reference against the CRC-32 check value of "123456789"
    bytes = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    check(reference_crc(bytes) == {<<{32'hCBF43926}}, "reference CRC-32 disagrees with the check value");

    reg_write(A_IRQ_ENABLE, 32'h0000_0020);
    for (int pass = 0; pass < 3; pass++) begin
      length = pass == 0 ? 37 : pass == 1 ? 240 : 4;
      bytes = {};
      for (int i = 0; i < length; i++) begin
        bytes.push_back(8'($urandom));
      end
      hdr = data_header(7'h2A, length);
      write_tx_packet(hdr, bytes);
      reg_write(A_MBOX_TX_LEN, 32'h0001_0000 | 32'(length));
      if (injected("mailbox_tx")) begin
        u_mem.rows[34][13] = !u_mem.rows[34][13];
      end
      reg_write(A_MBOX_CTRL, 32'h0000_0002);
      expect_reg(A_MBOX_CTRL, 32'h0000_0004, "MBOX_CTRL transmit busy");

      merge_take(got_hdr, got_data, got_stored, 1000);
      check(got_hdr == hdr, $sformatf("offered header %024h, expected %024h", got_hdr, hdr));
      check(got_data && got_stored, "data packet not offered with a stored payload");

      // Read the payload twice, as a resend would
      for (int r = 0; r < 2; r++) begin
        merge_read(words, crc, abort);
        check(!abort, "payload read aborted");
        check(words.size() == (length + 3) / 4, $sformatf("%0d beats for %0d bytes", words.size(), length));
        for (int w = 0; w < words.size(); w++) begin
          expect_word = '0;
          for (int b = 0; b < 4; b++) begin
            if (4 * w + b < length) begin
              expect_word[8 * b +: 8] = bytes[4 * w + b];
            end
          end
          check(words[w] == expect_word, $sformatf("payload word %0d: %08h, expected %08h", w, words[w], expect_word));
        end
        check(crc == reference_crc(bytes), $sformatf("CRC-32 field %08h, expected %08h for %0d bytes", crc, reference_crc(bytes), length));
      end
      check(mb_tx_busy, "transmit done before rel");
      merge_release();
      cycles(2);
      expect_reg(A_MBOX_CTRL, 32'h0, "MBOX_CTRL after rel");
      check(!irq_n, "no interrupt for a sent packet");
      expect_reg(A_IRQ_STATUS, 32'h0000_0020, "IRQ_STATUS sent bit");
      reg_write(A_IRQ_STATUS, 32'h0000_0020);
    end

    // A header-only packet is done when taken
    hdr = {32'h0, 32'h0000_0001, {7'h2A, 20'h0, TYPE_TP}};
    write_tx_packet(hdr, bytes[0:-1]);
    reg_write(A_MBOX_TX_LEN, 32'h0);
    reg_write(A_MBOX_CTRL, 32'h0000_0002);
    merge_take(got_hdr, got_data, got_stored, 1000);
    check(got_hdr == hdr && !got_data && !got_stored, "header-only transmit packet");
    cycles(2);
    expect_reg(A_MBOX_CTRL, 32'h0, "MBOX_CTRL after a header-only packet");
  endtask

  // A mailbox write that meets both payload streams on the port is answered
  // not ready and has no effect
  task automatic test_mailbox_busy();
    logic [7:0]  bytes [$];
    logic [31:0] words [$];
    logic [31:0] got [$];
    logic [95:0] got_hdr;
    logic        got_data;
    logic        got_stored;
    logic [31:0] crc;
    logic        abort;
    logic [7:0]  status;
    logic        toggle;

    bytes = {};
    for (int i = 0; i < 240; i++) begin
      bytes.push_back(8'(i));
    end
    write_tx_packet(data_header(7'h2B, 240), bytes[0:99]);
    reg_write(A_MBOX_TX_LEN, 32'h0001_00F0);
    reg_write(A_MBOX_CTRL, 32'h0000_0002);
    merge_take(got_hdr, got_data, got_stored, 1000);
    reg_write(A_MAILBOX + 16'h1F0, 32'h0BAD_F00D);
    words = {};
    for (int i = 0; i < 60; i++) begin
      words.push_back(32'(i));
    end

    // Start both streams when the frame issues its write
    toggle = u_spi.u_frame.req_toggle;
    fork
      spi_write(A_MAILBOX + 16'h1F0, 32'h1234_5678, status);
      begin
        wait (u_spi.u_frame.req_toggle != toggle);
        if (!injected("mailbox_busy")) begin
          fork
            router_send(data_header(7'h17, 240), 1'b1, words, 1'b1, 1'b0, 0);
            merge_read(got, crc, abort);
          join
        end
      end
    join
    check(status == 8'h00, $sformatf("write against a busy port: status %02h", status));
    cycles(100);
    expect_reg(A_MAILBOX + 16'h1F0, 32'h0BAD_F00D, "write answered not ready took effect");
    spi_status(status);
    check(status == 8'h01, $sformatf("status after a served read %02h", status));
    reg_write(A_MAILBOX + 16'h1F0, 32'h1234_5678);
    expect_reg(A_MAILBOX + 16'h1F0, 32'h1234_5678, "write once the port is free");
    merge_release();
  endtask

  // A frame while PCLK has stopped gets no answer and reports not ready

  task automatic test_pclk_stopped();
    logic [31:0] data;
    logic [7:0]  status;
    reg_write(A_TIMEOUT, 32'h0000_7777);
    expect_reg(A_TIMEOUT, 32'h0000_7777, "TIMEOUT");
    if (!injected("pclk_stopped")) begin
      pclk_hold = 1'b1;
    end
    spi_read(A_TIMEOUT, data, status);
    check(status == 8'h00 && data == 32'h0, $sformatf("read while PCLK is stopped: %08h status %02h", data, status));
    spi_write(A_TIMEOUT, 32'h0000_1111, status);
    check(status == 8'h00, $sformatf("write while PCLK is stopped: status %02h", status));
    pclk_hold = 1'b0;
    cycles(40);

    // The frames' requests were one pending access, carried out once PCLK runs
    spi_status(status);
    check(status == 8'h01, $sformatf("status after PCLK restarts %02h", status));
    expect_reg(A_TIMEOUT, 32'h0000_7777, "write of a frame that found the bridge busy");
  endtask

  // Sweep the length of the competing streams across the bridge's time-out,
  // so that some writes are served just before it and some just after.
  // Status and effect must agree in every case.
  task automatic test_mailbox_race();
    logic [7:0]  bytes [$];
    logic [31:0] words [$];
    logic [31:0] got [$];
    logic [95:0] got_hdr;
    logic        got_data;
    logic        got_stored;
    logic [31:0] crc;
    logic        abort;
    logic [7:0]  status;
    logic [31:0] value;
    logic        toggle;
    int          served;
    int          refused;

    served  = 0;
    refused = 0;
    for (int n = 2; n <= 40; n++) begin
      bytes = {};
      for (int i = 0; i < 4 * n; i++) begin
        bytes.push_back(8'(i));
      end
      reg_write(A_MBOX_TX_LEN, 32'h0001_0000 | 32'(4 * n));
      reg_write(A_MBOX_CTRL, 32'h0000_0002);
      merge_take(got_hdr, got_data, got_stored, 1000);
      reg_write(A_MAILBOX + 16'h1F8, 32'h0);
      words = {};
      for (int i = 0; i < n; i++) begin
        words.push_back(32'(i));
      end
      toggle = u_spi.u_frame.req_toggle;
      fork
        spi_write(A_MAILBOX + 16'h1F8, 32'(n), status);
        begin
          wait (u_spi.u_frame.req_toggle != toggle);
          fork
            router_send(data_header(7'h18, 4 * n), 1'b1, words, 1'b1, 1'b0, 0);
            merge_read(got, crc, abort);
          join
        end
      join
      if (injected("mailbox_race") && n == 20) begin
        u_mem.rows[63][31:0] = status[0] ? 32'h0 : 32'(n);
      end
      reg_read(A_MAILBOX + 16'h1F8, value);
      check(status[1] == 1'b0, "core in reset");
      check(status[0] == (value == 32'(n)), $sformatf("streams of %0d words: status %02h, row reads %08h", n, status, value));
      if (status[0]) begin
        served++;
      end else begin
        refused++;
      end
      merge_release();
      reg_write(A_MBOX_CTRL, 32'h0000_0001);
    end
    $display("  %0d writes served, %0d refused", served, refused);
    check(served > 0 && refused > 0, "the sweep did not cross the time-out");
  endtask

  // An interrupt event in the cycle of a clearing write is kept
  task automatic test_irq_race();
    reg_write(A_IRQ_ENABLE, 32'h0000_0040);
    up_reset = 1'b1;
    cycles(1);
    up_reset = 1'b0;
    cycles(2);
    fork
      reg_write(A_IRQ_STATUS, 32'h0000_0040);
      begin
        wait (u_regs.wr_irq_status);
        if (!injected("irq_race")) begin
          up_reset = 1'b1;
        end
        @(posedge pclk);
        #1;
        up_reset = 1'b0;
      end
    join
    cycles(4);
    expect_reg(A_IRQ_STATUS, 32'h0000_0040, "event in the cycle of the clearing write");
    check(!irq_n, "interrupt lost");
  endtask

  task automatic test_nrdy_erdy();
    logic [31:0] words [$];
    logic [95:0] got_hdr;
    logic        got_data;
    logic        got_stored;
    logic [95:0] nrdy;
    logic [95:0] erdy;
    logic [7:0]  bytes [$];

    // Fill the receive area
    words = {32'h1};
    router_send(data_header(7'h21, 4), 1'b1, words, 1'b1, 1'b0, 2);
    cycles(10);
    check(mb_rx_full, "receive area not full");
    if (injected("nrdy_erdy")) begin
      reg_write(A_MBOX_CTRL, 32'h0000_0001);
    end

    // A packet while full is dropped and answered NRDY
    router_send(data_header(7'h23, 4), 1'b1, words, 1'b1, 1'b0, 2);
    cycles(4);
    nrdy = {32'h0, 32'h0000_0002, {7'h23, 20'h0, TYPE_TP}};
    merge_take(got_hdr, got_data, got_stored, 20);
    check(got_hdr == nrdy, $sformatf("NRDY header %024h, expected %024h", got_hdr, nrdy));
    check(!got_data && !got_stored, "NRDY offered with a payload");
    expect_reg(A_MAILBOX + 16'd0, {7'h21, 20'h0, TYPE_DP}, "dropped packet overwrote the receive area");

    // Each drop is answered; NRDY goes ahead of a waiting transmit packet
    bytes = {8'h5A};
    write_tx_packet(data_header(7'h2A, 1), bytes);
    reg_write(A_MBOX_TX_LEN, 32'h0001_0001);
    router_send(data_header(7'h24, 4), 1'b1, words, 1'b1, 1'b0, 2);
    router_send(data_header(7'h25, 4), 1'b1, words, 1'b1, 1'b0, 2);
    router_send(data_header(7'h26, 4), 1'b1, words, 1'b1, 1'b0, 2);
    reg_write(A_MBOX_CTRL, 32'h0000_0002);
    nrdy = {32'h0, 32'h0000_0002, {7'h24, 20'h0, TYPE_TP}};
    merge_take(got_hdr, got_data, got_stored, 20);
    check(got_hdr == nrdy, $sformatf("second NRDY header %024h, expected %024h", got_hdr, nrdy));
    nrdy = {32'h0, 32'h0000_0002, {7'h26, 20'h0, TYPE_TP}};
    merge_take(got_hdr, got_data, got_stored, 20);
    check(got_hdr == nrdy, $sformatf("coalesced NRDY header %024h, expected %024h", got_hdr, nrdy));
    merge_take(got_hdr, got_data, got_stored, 1000);
    check(got_hdr == data_header(7'h2A, 1) && got_data, "transmit packet after the NRDY");
    check(!pk_valid, "extra packet offered");

    // Release: ERDY with the last dropped address
    reg_write(A_MBOX_CTRL, 32'h0000_0001);
    erdy = {32'h0, 32'h0000_0003, {7'h26, 20'h0, TYPE_TP}};
    merge_take(got_hdr, got_data, got_stored, 1000);
    check(got_hdr == erdy, $sformatf("ERDY header %024h, expected %024h", got_hdr, erdy));
    cycles(10);
    check(!pk_valid, "packet offered after the ERDY");

    // A later release without a drop sends nothing
    router_send(data_header(7'h27, 4), 1'b1, words, 1'b1, 1'b0, 2);
    cycles(10);
    reg_write(A_MBOX_CTRL, 32'h0000_0001);
    cycles(10);
    check(!pk_valid, "ERDY without a preceding NRDY");
  endtask

  task automatic test_board_status();
    up_vbus   = 1'b1;
    local_pwr = 1'b1;
    cycles(4);
    check(up_enable, "up_enable does not follow up_vbus");
    expect_reg(A_STATUS, 32'h0000_0030, "STATUS up_vbus and local_pwr");
    lane0_state = injected("board_status") ? LS_U2 : LS_U3;
    cycles(4);
    check(suspend, "suspend not set in U3");
    expect_reg(A_STATUS, 32'h0000_0077, "STATUS suspended");
    lane0_state = LS_U0;
    up_vbus     = 1'b0;
    cycles(4);
    check(!suspend && !up_enable, "suspend or up_enable stuck");
    expect_reg(A_STATUS, 32'h0000_0024, "STATUS in U0");
  endtask

  // Run each test from a fresh reset
  function automatic bit selected(input string name);
    return inject == "" || inject == name;
  endfunction

  task automatic start_test(input string name);
    reset_all();
    current = name;
    errors  = 0;
    $display("test %s", name);
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", current);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", current, errors);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (inject != "") begin
      $display("injecting a fault into test %s", inject);
    end
    if (selected("registers")) begin
      start_test("registers");
      test_registers();
      finish_test();
    end
    if (selected("pulses")) begin
      start_test("pulses");
      test_pulses();
      finish_test();
    end
    if (selected("status_byte")) begin
      start_test("status_byte");
      test_status_byte();
      finish_test();
    end
    if (selected("core_in_reset")) begin
      start_test("core_in_reset");
      test_core_in_reset();
      finish_test();
    end
    if (selected("reset_mid_frame")) begin
      start_test("reset_mid_frame");
      test_reset_mid_frame();
      finish_test();
    end
    if (selected("cs_abort")) begin
      start_test("cs_abort");
      test_cs_abort();
      finish_test();
    end
    if (selected("overcurrent")) begin
      start_test("overcurrent");
      test_overcurrent();
      finish_test();
    end
    if (selected("interrupts")) begin
      start_test("interrupts");
      test_interrupts();
      finish_test();
    end
    if (selected("soft_reset")) begin
      start_test("soft_reset");
      test_soft_reset();
      finish_test();
    end
    if (selected("up_reset")) begin
      start_test("up_reset");
      test_up_reset();
      finish_test();
    end
    if (selected("event_counters")) begin
      start_test("event_counters");
      test_event_counters();
      finish_test();
    end
    if (selected("mailbox_rx")) begin
      start_test("mailbox_rx");
      test_mailbox_rx();
      finish_test();
    end
    if (selected("mailbox_tx")) begin
      start_test("mailbox_tx");
      test_mailbox_tx();
      finish_test();
    end
    if (selected("pclk_stopped")) begin
      start_test("pclk_stopped");
      test_pclk_stopped();
      finish_test();
    end
    if (selected("mailbox_race")) begin
      start_test("mailbox_race");
      test_mailbox_race();
      finish_test();
    end
    if (selected("irq_race")) begin
      start_test("irq_race");
      test_irq_race();
      finish_test();
    end
    if (selected("mailbox_busy")) begin
      start_test("mailbox_busy");
      test_mailbox_busy();
      finish_test();
    end
    if (selected("nrdy_erdy")) begin
      start_test("nrdy_erdy");
      test_nrdy_erdy();
      finish_test();
    end
    if (selected("board_status")) begin
      start_test("board_status");
      test_board_status();
      finish_test();
    end
    if (passed + failed == 0) begin
      $display("no test named %s", inject);
      failed++;
    end
    $display("tb_control: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("tb_control: timeout");
    $display("tb_control: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
