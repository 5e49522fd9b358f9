// Hub core
module sshub_core
  import sshub_pkg::*;
#(
  parameter int EVENT_COUNTERS = 4
) (
  // Clocks and resets
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // SPI
  input  logic                   spi_sck,
  input  logic                   spi_cs_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso,

  // Board pins
  output logic                   irq_n,
  input  logic                   up_vbus,
  input  logic                   local_pwr,
  output logic                   suspend,
  output logic [PORTS-1:0]       port_pwr_en,
  input  logic [PORTS-1:0]       port_oc_n,

  // JTAG
  input  logic                   jtag_tck,
  input  logic                   jtag_tms,
  input  logic                   jtag_tdi,
  input  logic                   jtag_trst_n,
  output logic                   jtag_tdo,
  output logic                   jtag_tdo_en,

  // PIPE, one entry per lane
  output logic [LANES-1:0][31:0] pipe_tx_data,
  output logic [LANES-1:0][3:0]  pipe_tx_datak,
  output logic [LANES-1:0]       pipe_tx_elecidle,
  output logic [LANES-1:0]       pipe_tx_detectrx,
  output logic [LANES-1:0][1:0]  pipe_tx_lfps,
  output logic [LANES-1:0][1:0]  pipe_powerdown,
  input  logic [LANES-1:0][31:0] pipe_rx_data,
  input  logic [LANES-1:0][3:0]  pipe_rx_datak,
  input  logic [LANES-1:0]       pipe_rx_valid,
  input  logic [LANES-1:0]       pipe_rx_elecidle,
  input  logic [LANES-1:0][2:0]  pipe_rx_status,
  input  logic [LANES-1:0]       pipe_phy_status,
  input  logic [LANES-1:0][1:0]  pipe_rx_lfps
);

  // Clock roots: TCK replaces PCLK and SCK in test mode
  logic clk;
  logic sck;

  sshub_clkmux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (jtag_tck),
    .sel     (test_mode),
    .clk_out (clk)
  );

  sshub_clkmux u_sck_mux (
    .clk0    (spi_sck),
    .clk1    (jtag_tck),
    .sel     (test_mode),
    .clk_out (sck)
  );

  // Resets
  logic hard_rst_n;
  logic func_rst_n;
  logic pkt_rst_n;
  logic core_in_reset;
  logic soft_reset;
  logic mbist_busy;
  logic up_reset;

  sshub_rstctl u_rstctl (
    .clk            (clk),
    .rst_pad_n      (rst_n),
    .test_mode      (test_mode),
    .phy_status_any (|pipe_phy_status),
    .soft_reset     (soft_reset),
    .mbist_busy     (mbist_busy),
    .up_reset       (up_reset),
    .hard_rst_n     (hard_rst_n),
    .func_rst_n     (func_rst_n),
    .pkt_rst_n      (pkt_rst_n),
    .core_in_reset  (core_in_reset)
  );

  // Link interfaces, entry 0 is the upstream lane
  logic [3:0]        ltssm_state [LANES];
  logic              link_reset  [LANES];
  logic [EVENTS-1:0] link_ev     [LANES];
  logic              rx_hvalid   [LANES];
  logic [1:0]        rx_hidx     [LANES];
  logic [31:0]       rx_hword    [LANES];
  logic              rx_hend     [LANES];
  logic              rx_hgood    [LANES];
  logic              rx_dvalid   [LANES];
  logic [31:0]       rx_dword    [LANES];
  logic              rx_dend     [LANES];
  logic [31:0]       rx_dcrc     [LANES];
  logic              rx_dcrc_ok  [LANES];
  logic              rx_dabort   [LANES];
  logic              cred_grant  [LANES];
  logic              cred_adv    [LANES];
  logic              tx_hvalid   [LANES];
  logic [95:0]       tx_hdr      [LANES];
  logic [1:0]        tx_hflags   [LANES];
  logic              tx_hdata    [LANES];
  logic [TAGW-1:0]   tx_htag     [LANES];
  logic              tx_hretry   [LANES];
  logic              tx_hready   [LANES];
  logic              rt_req      [LANES];
  logic [TAGW-1:0]   rt_tag      [LANES];
  logic              tx_dreq     [LANES];
  logic [TAGW-1:0]   tx_dtag     [LANES];
  logic              tx_dvalid   [LANES];
  logic [31:0]       tx_dword    [LANES];
  logic              tx_dend     [LANES];
  logic [31:0]       tx_dcrc     [LANES];
  logic              tx_dabort   [LANES];
  logic              tx_acked    [LANES];
  logic [TAGW-1:0]   tx_acktag   [LANES];
  logic              tx_flush    [LANES];

  // Port control from the registers
  logic             up_enable;
  logic             up_wake;
  logic [PORTS-1:0] port_enable;
  logic [PORTS-1:0] port_hot_reset;
  logic [PORTS-1:0] port_warm_reset;
  logic [PORTS-1:0] port_u3_req;
  logic [PORTS-1:0] port_wake_reg;
  logic [PORTS-1:0] port_wake_route;
  logic [PORTS-1:0] port_u1_en;
  logic [PORTS-1:0] port_u2_en;
  logic [7:0]       u1_timeout;
  logic [7:0]       u2_timeout;
  logic [3:0]       port_state [PORTS];

  // Links
  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    logic enable;
    logic hot_reset_req;
    logic warm_reset_req;
    logic u3_req;
    logic wake_req;
    logic u1_enable;
    logic u2_enable;
    logic [7:0] u1_time;
    logic [7:0] u2_time;

    if (lane == 0) begin : g_up
      assign enable         = up_enable;
      assign hot_reset_req  = 1'b0;
      assign warm_reset_req = 1'b0;
      assign u3_req         = 1'b0;
      assign wake_req       = up_wake;
      assign u1_enable      = 1'b1;
      assign u2_enable      = 1'b1;
      assign u1_time        = 8'd0;
      assign u2_time        = 8'd0;
    end else begin : g_down
      assign enable         = port_enable[lane-1];
      assign hot_reset_req  = port_hot_reset[lane-1] | up_reset;
      assign warm_reset_req = port_warm_reset[lane-1];
      assign u3_req         = port_u3_req[lane-1];
      assign wake_req       = port_wake_reg[lane-1] | port_wake_route[lane-1];
      assign u1_enable      = port_u1_en[lane-1];
      assign u2_enable      = port_u2_en[lane-1];
      assign u1_time        = u1_timeout;
      assign u2_time        = u2_timeout;
      assign port_state[lane-1] = ltssm_state[lane];
    end

    sshub_link #(
      .UPSTREAM (lane == 0)
    ) u_link (
      .clk            (clk),
      .rst_n          (func_rst_n),
      .test_mode      (test_mode),
      .tx_data        (pipe_tx_data[lane]),
      .tx_datak       (pipe_tx_datak[lane]),
      .tx_elecidle    (pipe_tx_elecidle[lane]),
      .tx_detectrx    (pipe_tx_detectrx[lane]),
      .tx_lfps        (pipe_tx_lfps[lane]),
      .powerdown      (pipe_powerdown[lane]),
      .rx_data        (pipe_rx_data[lane]),
      .rx_datak       (pipe_rx_datak[lane]),
      .rx_valid       (pipe_rx_valid[lane]),
      .rx_elecidle    (pipe_rx_elecidle[lane]),
      .rx_status      (pipe_rx_status[lane]),
      .phy_status     (pipe_phy_status[lane]),
      .rx_lfps        (pipe_rx_lfps[lane]),
      .port_enable    (enable),
      .hot_reset_req  (hot_reset_req),
      .warm_reset_req (warm_reset_req),
      .u3_req         (u3_req),
      .wake_req       (wake_req),
      .u1_enable      (u1_enable),
      .u2_enable      (u2_enable),
      .u1_timeout     (u1_time),
      .u2_timeout     (u2_time),
      .ltssm_state    (ltssm_state[lane]),
      .link_reset     (link_reset[lane]),
      .ev             (link_ev[lane]),
      .rx_hvalid      (rx_hvalid[lane]),
      .rx_hidx        (rx_hidx[lane]),
      .rx_hword       (rx_hword[lane]),
      .rx_hend        (rx_hend[lane]),
      .rx_hgood       (rx_hgood[lane]),
      .rx_dvalid      (rx_dvalid[lane]),
      .rx_dword       (rx_dword[lane]),
      .rx_dend        (rx_dend[lane]),
      .rx_dcrc        (rx_dcrc[lane]),
      .rx_dcrc_ok     (rx_dcrc_ok[lane]),
      .rx_dabort      (rx_dabort[lane]),
      .cred_grant     (cred_grant[lane]),
      .cred_adv       (cred_adv[lane]),
      .tx_hvalid      (tx_hvalid[lane]),
      .tx_hdr         (tx_hdr[lane]),
      .tx_hflags      (tx_hflags[lane]),
      .tx_hdata       (tx_hdata[lane]),
      .tx_htag        (tx_htag[lane]),
      .tx_hretry      (tx_hretry[lane]),
      .tx_hready      (tx_hready[lane]),
      .rt_req         (rt_req[lane]),
      .rt_tag         (rt_tag[lane]),
      .tx_dreq        (tx_dreq[lane]),
      .tx_dtag        (tx_dtag[lane]),
      .tx_dvalid      (tx_dvalid[lane]),
      .tx_dword       (tx_dword[lane]),
      .tx_dend        (tx_dend[lane]),
      .tx_dcrc        (tx_dcrc[lane]),
      .tx_dabort      (tx_dabort[lane]),
      .tx_acked       (tx_acked[lane]),
      .tx_acktag      (tx_acktag[lane]),
      .tx_flush       (tx_flush[lane])
    );
  end

  assign up_reset = link_reset[0];

  // Memory wrapper signals: 0 upbuf1, 1 upbuf2, 2 upbuf3, 3 upbuf4, 4 mailbox, 5 hdrstore, 6 dnbuf
  logic        mem_men  [7];
  logic        mem_wen  [7];
  logic        mem_ren  [7];
  logic [7:0]  mem_addr [7];
  logic [63:0] mem_din  [7];
  logic [63:0] mem_dout [7];
  logic        bist_en   [7];
  logic        bist_men  [7];
  logic        bist_wen  [7];
  logic        bist_ren  [7];
  logic [7:0]  bist_addr [7];
  logic [63:0] bist_din  [7];

  // Header store
  sshub_sram #(
    .WORDS (64),
    .ABITS (6)
  ) u_hdrstore (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (mem_men[5]),
    .wen       (mem_wen[5]),
    .ren       (mem_ren[5]),
    .addr      (mem_addr[5][5:0]),
    .din       (mem_din[5]),
    .dout      (mem_dout[5]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_ren  (bist_ren[5]),
    .bist_addr (bist_addr[5][5:0]),
    .bist_din  (bist_din[5])
  );

  // Downstream payload buffer
  sshub_sram #(
    .WORDS (256),
    .ABITS (8)
  ) u_dnbuf (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (mem_men[6]),
    .wen       (mem_wen[6]),
    .ren       (mem_ren[6]),
    .addr      (mem_addr[6]),
    .din       (mem_din[6]),
    .dout      (mem_dout[6]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_ren  (bist_ren[6]),
    .bist_addr (bist_addr[6]),
    .bist_din  (bist_din[6])
  );

  // Mailbox
  sshub_sram #(
    .WORDS (64),
    .ABITS (6)
  ) u_mailbox (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (mem_men[4]),
    .wen       (mem_wen[4]),
    .ren       (mem_ren[4]),
    .addr      (mem_addr[4][5:0]),
    .din       (mem_din[4]),
    .dout      (mem_dout[4]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr[4][5:0]),
    .bist_din  (bist_din[4])
  );

  assign mem_addr[4][7:6] = 2'b00;
  assign mem_addr[5][7:6] = 2'b00;

  // Upstream buffers
  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf1 (
    .clk (clk), .test_mode (test_mode),
    .men (mem_men[0]), .wen (mem_wen[0]), .ren (mem_ren[0]), .addr (mem_addr[0]), .din (mem_din[0]), .dout (mem_dout[0]),
    .bist_en (bist_en[0]), .bist_men (bist_men[0]), .bist_wen (bist_wen[0]), .bist_ren (bist_ren[0]), .bist_addr (bist_addr[0]), .bist_din (bist_din[0])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf2 (
    .clk (clk), .test_mode (test_mode),
    .men (mem_men[1]), .wen (mem_wen[1]), .ren (mem_ren[1]), .addr (mem_addr[1]), .din (mem_din[1]), .dout (mem_dout[1]),
    .bist_en (bist_en[1]), .bist_men (bist_men[1]), .bist_wen (bist_wen[1]), .bist_ren (bist_ren[1]), .bist_addr (bist_addr[1]), .bist_din (bist_din[1])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf3 (
    .clk (clk), .test_mode (test_mode),
    .men (mem_men[2]), .wen (mem_wen[2]), .ren (mem_ren[2]), .addr (mem_addr[2]), .din (mem_din[2]), .dout (mem_dout[2]),
    .bist_en (bist_en[2]), .bist_men (bist_men[2]), .bist_wen (bist_wen[2]), .bist_ren (bist_ren[2]), .bist_addr (bist_addr[2]), .bist_din (bist_din[2])
  );

  sshub_sram #(.WORDS (256), .ABITS (8)) u_upbuf4 (
    .clk (clk), .test_mode (test_mode),
    .men (mem_men[3]), .wen (mem_wen[3]), .ren (mem_ren[3]), .addr (mem_addr[3]), .din (mem_din[3]), .dout (mem_dout[3]),
    .bist_en (bist_en[3]), .bist_men (bist_men[3]), .bist_wen (bist_wen[3]), .bist_ren (bist_ren[3]), .bist_addr (bist_addr[3]), .bist_din (bist_din[3])
  );

  // Downstream payload buffer control
  logic        db_wr_start;
  logic        db_wr_ok;
  logic        db_wr_region;
  logic        db_wr_valid;
  logic [31:0] db_wr_word;
  logic        db_wr_end;
  logic [31:0] db_wr_crc;
  logic        db_wr_abort;
  logic        db_rd_start;
  logic        db_rd_region;
  logic        db_rd_busy;
  logic        db_rd_valid;
  logic [31:0] db_rd_word;
  logic        db_rd_end;
  logic [31:0] db_rd_crc;
  logic        db_rd_abort;
  logic        db_rel;
  logic        db_rel_region;
  logic [1:0]  db_free_regions;

  sshub_dnbuf u_dnbuf_ctl (
    .clk          (clk),
    .rst_n        (pkt_rst_n),
    .wr_start     (db_wr_start),
    .wr_ok        (db_wr_ok),
    .wr_region    (db_wr_region),
    .wr_valid     (db_wr_valid),
    .wr_word      (db_wr_word),
    .wr_end       (db_wr_end),
    .wr_crc       (db_wr_crc),
    .wr_abort     (db_wr_abort),
    .rd_start     (db_rd_start),
    .rd_region    (db_rd_region),
    .rd_busy      (db_rd_busy),
    .rd_valid     (db_rd_valid),
    .rd_word      (db_rd_word),
    .rd_end       (db_rd_end),
    .rd_crc       (db_rd_crc),
    .rd_abort     (db_rd_abort),
    .rel          (db_rel),
    .rel_region   (db_rel_region),
    .free_regions (db_free_regions),
    .mem_men      (mem_men[6]),
    .mem_wen      (mem_wen[6]),
    .mem_ren      (mem_ren[6]),
    .mem_addr     (mem_addr[6]),
    .mem_din      (mem_din[6]),
    .mem_dout     (mem_dout[6])
  );

  // Router
  logic             depth_valid;
  logic [2:0]       hub_depth;
  logic [PORTS-1:0] ev_deferred;
  logic             dfr_valid;
  logic [95:0]      dfr_hdr;
  logic             dfr_take;
  logic             hep_hvalid;
  logic [95:0]      hep_hdr;
  logic             hep_hdata;
  logic             hep_dvalid;
  logic [31:0]      hep_dword;
  logic             hep_dend;
  logic             hep_dcrc_ok;
  logic             hep_dabort;
  logic [5:0]       hs_addr;

  assign mem_addr[5][5:0] = hs_addr;

  sshub_route u_route (
    .clk           (clk),
    .rst_n         (pkt_rst_n),
    .depth_valid   (depth_valid),
    .hub_depth     (hub_depth),
    .rx_hvalid     (rx_hvalid[0]),
    .rx_hidx       (rx_hidx[0]),
    .rx_hword      (rx_hword[0]),
    .rx_hend       (rx_hend[0]),
    .rx_hgood      (rx_hgood[0]),
    .rx_dvalid     (rx_dvalid[0]),
    .rx_dword      (rx_dword[0]),
    .rx_dend       (rx_dend[0]),
    .rx_dcrc       (rx_dcrc[0]),
    .rx_dcrc_ok    (rx_dcrc_ok[0]),
    .rx_dabort     (rx_dabort[0]),
    .cred_grant    (cred_grant[0]),
    .cred_adv      (cred_adv[0]),
    .port_state    (port_state),
    .port_wake     (port_wake_route),
    .ev_deferred   (ev_deferred),
    .tx_hvalid     (tx_hvalid[1:4]),
    .tx_hdr        (tx_hdr[1:4]),
    .tx_hflags     (tx_hflags[1:4]),
    .tx_hdata      (tx_hdata[1:4]),
    .tx_htag       (tx_htag[1:4]),
    .tx_hretry     (tx_hretry[1:4]),
    .tx_hready     (tx_hready[1:4]),
    .rt_req        (rt_req[1:4]),
    .rt_tag        (rt_tag[1:4]),
    .tx_dreq       (tx_dreq[1:4]),
    .tx_dtag       (tx_dtag[1:4]),
    .tx_dvalid     (tx_dvalid[1:4]),
    .tx_dword      (tx_dword[1:4]),
    .tx_dend       (tx_dend[1:4]),
    .tx_dcrc       (tx_dcrc[1:4]),
    .tx_dabort     (tx_dabort[1:4]),
    .tx_acked      (tx_acked[1:4]),
    .tx_acktag     (tx_acktag[1:4]),
    .tx_flush      (tx_flush[1:4]),
    .hs_men        (mem_men[5]),
    .hs_wen        (mem_wen[5]),
    .hs_ren        (mem_ren[5]),
    .hs_addr       (hs_addr),
    .hs_din        (mem_din[5]),
    .hs_dout       (mem_dout[5]),
    .db_wr_start   (db_wr_start),
    .db_wr_ok      (db_wr_ok),
    .db_wr_region  (db_wr_region),
    .db_wr_valid   (db_wr_valid),
    .db_wr_word    (db_wr_word),
    .db_wr_end     (db_wr_end),
    .db_wr_crc     (db_wr_crc),
    .db_wr_abort   (db_wr_abort),
    .db_rd_start   (db_rd_start),
    .db_rd_region  (db_rd_region),
    .db_rd_busy    (db_rd_busy),
    .db_rd_valid   (db_rd_valid),
    .db_rd_word    (db_rd_word),
    .db_rd_end     (db_rd_end),
    .db_rd_crc     (db_rd_crc),
    .db_rd_abort   (db_rd_abort),
    .db_rel        (db_rel),
    .db_rel_region (db_rel_region),
    .db_free_regions (db_free_regions),
    .dfr_valid     (dfr_valid),
    .dfr_hdr       (dfr_hdr),
    .dfr_take      (dfr_take),
    .hep_hvalid    (hep_hvalid),
    .hep_hdr       (hep_hdr),
    .hep_hdata     (hep_hdata),
    .hep_dvalid    (hep_dvalid),
    .hep_dword     (hep_dword),
    .hep_dend      (hep_dend),
    .hep_dcrc_ok   (hep_dcrc_ok),
    .hep_dabort    (hep_dabort)
  );

  // Merge sources: 0 to 3 upstream buffers, 4 hub endpoint
  logic        pk_valid  [5];
  logic [95:0] pk_hdr    [5];
  logic        pk_data   [5];
  logic        pk_stored [5];
  logic        pk_region [5];
  logic        pk_take   [5];
  logic        rd_start  [5];
  logic        rd_region [5];
  logic        rd_busy   [5];
  logic        rd_valid  [5];
  logic [31:0] rd_word   [5];
  logic        rd_end    [5];
  logic [31:0] rd_crc    [5];
  logic        rd_abort  [5];
  logic        rel       [5];
  logic        rel_region[5];
  logic        upbuf_empty [PORTS];

  // Upstream buffer control
  logic [1:0]  pk_flags  [5];

  for (genvar port = 0; port < PORTS; port++) begin : g_upbuf
    sshub_upbuf u_upbuf_ctl (
      .clk        (clk),
      .rst_n      (pkt_rst_n),
      .scan_en    (scan_en),
      .wr_clear   (link_reset[port+1]),
      .rx_hvalid  (rx_hvalid[port+1]),
      .rx_hidx    (rx_hidx[port+1]),
      .rx_hword   (rx_hword[port+1]),
      .rx_hend    (rx_hend[port+1]),
      .rx_hgood   (rx_hgood[port+1]),
      .rx_dvalid  (rx_dvalid[port+1]),
      .rx_dword   (rx_dword[port+1]),
      .rx_dend    (rx_dend[port+1]),
      .rx_dcrc    (rx_dcrc[port+1]),
      .rx_dcrc_ok (rx_dcrc_ok[port+1]),
      .rx_dabort  (rx_dabort[port+1]),
      .cred_grant (cred_grant[port+1]),
      .cred_adv   (cred_adv[port+1]),
      .pk_valid   (pk_valid[port]),
      .pk_hdr     (pk_hdr[port]),
      .pk_data    (pk_data[port]),
      .pk_stored  (pk_stored[port]),
      .pk_region  (pk_region[port]),
      .pk_flags   (pk_flags[port]),
      .pk_take    (pk_take[port]),
      .rd_start   (rd_start[port]),
      .rd_region  (rd_region[port]),
      .rd_busy    (rd_busy[port]),
      .rd_valid   (rd_valid[port]),
      .rd_word    (rd_word[port]),
      .rd_end     (rd_end[port]),
      .rd_crc     (rd_crc[port]),
      .rd_abort   (rd_abort[port]),
      .rel        (rel[port]),
      .rel_region (rel_region[port]),
      .empty      (upbuf_empty[port]),
      .mem_men    (mem_men[port]),
      .mem_wen    (mem_wen[port]),
      .mem_ren    (mem_ren[port]),
      .mem_addr   (mem_addr[port]),
      .mem_din    (mem_din[port]),
      .mem_dout   (mem_dout[port])
    );
  end

  // Upstream merge
  // Headers from the hub endpoint carry no LCW flags
  assign pk_flags[4] = 2'b00;

  sshub_merge u_merge (
    .clk        (clk),
    .rst_n      (pkt_rst_n),
    .scan_en    (scan_en),
    .pk_valid   (pk_valid),
    .pk_hdr     (pk_hdr),
    .pk_data    (pk_data),
    .pk_stored  (pk_stored),
    .pk_region  (pk_region),
    .pk_flags   (pk_flags),
    .pk_take    (pk_take),
    .rd_start   (rd_start),
    .rd_region  (rd_region),
    .rd_busy    (rd_busy),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_end     (rd_end),
    .rd_crc     (rd_crc),
    .rd_abort   (rd_abort),
    .rel        (rel),
    .rel_region (rel_region),
    .dfr_valid  (dfr_valid),
    .dfr_hdr    (dfr_hdr),
    .dfr_take   (dfr_take),
    .tx_hvalid  (tx_hvalid[0]),
    .tx_hdr     (tx_hdr[0]),
    .tx_hflags  (tx_hflags[0]),
    .tx_hdata   (tx_hdata[0]),
    .tx_htag    (tx_htag[0]),
    .tx_hretry  (tx_hretry[0]),
    .tx_hready  (tx_hready[0]),
    .rt_req     (rt_req[0]),
    .rt_tag     (rt_tag[0]),
    .tx_dreq    (tx_dreq[0]),
    .tx_dtag    (tx_dtag[0]),
    .tx_dvalid  (tx_dvalid[0]),
    .tx_dword   (tx_dword[0]),
    .tx_dend    (tx_dend[0]),
    .tx_dcrc    (tx_dcrc[0]),
    .tx_dabort  (tx_dabort[0]),
    .tx_acked   (tx_acked[0]),
    .tx_acktag  (tx_acktag[0]),
    .tx_flush   (tx_flush[0])
  );

  // Hub endpoint and mailbox
  logic        mb_req;
  logic        mb_we;
  logic [6:0]  mb_addr;
  logic [31:0] mb_wdata;
  logic        mb_ack;
  logic [31:0] mb_rdata;
  logic        mb_rx_full;
  logic [10:0] mb_rx_len;
  logic        mb_rx_hasdata;
  logic        mb_rx_crc_ok;
  logic        mb_rx_release;
  logic        mb_tx_go;
  logic [10:0] mb_tx_len;
  logic        mb_tx_hasdata;
  logic        mb_tx_busy;
  logic        mb_ev_rx;
  logic        mb_ev_txdone;
  logic [5:0]  mb_mem_addr;

  assign mem_addr[4][5:0] = mb_mem_addr;

  sshub_hubep u_hubep (
    .clk           (clk),
    .rst_n         (pkt_rst_n),
    .hep_hvalid    (hep_hvalid),
    .hep_hdr       (hep_hdr),
    .hep_hdata     (hep_hdata),
    .hep_dvalid    (hep_dvalid),
    .hep_dword     (hep_dword),
    .hep_dend      (hep_dend),
    .hep_dcrc_ok   (hep_dcrc_ok),
    .hep_dabort    (hep_dabort),
    .pk_valid      (pk_valid[4]),
    .pk_hdr        (pk_hdr[4]),
    .pk_data       (pk_data[4]),
    .pk_stored     (pk_stored[4]),
    .pk_region     (pk_region[4]),
    .pk_take       (pk_take[4]),
    .rd_start      (rd_start[4]),
    .rd_region     (rd_region[4]),
    .rd_busy       (rd_busy[4]),
    .rd_valid      (rd_valid[4]),
    .rd_word       (rd_word[4]),
    .rd_end        (rd_end[4]),
    .rd_crc        (rd_crc[4]),
    .rd_abort      (rd_abort[4]),
    .rel           (rel[4]),
    .rel_region    (rel_region[4]),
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
    .mem_men       (mem_men[4]),
    .mem_wen       (mem_wen[4]),
    .mem_ren       (mem_ren[4]),
    .mem_addr      (mb_mem_addr),
    .mem_din       (mem_din[4]),
    .mem_dout      (mem_dout[4])
  );

  // SPI target
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        miso_core;

  sshub_spi u_spi (
    .sck           (sck),
    .cs_n          (spi_cs_n),
    .mosi          (spi_mosi),
    .miso          (miso_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pclk          (clk),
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
  logic             ec_sel_we;
  logic [1:0]       ec_port;
  logic [3:0]       ec_index;
  logic [3:0]       ec_sel_wdata;
  logic             ec_clear;
  logic [31:0]      ec_count;
  logic [3:0]       ec_sel;
  logic             irq_core_n;
  logic             suspend_core;
  logic [PORTS-1:0] port_pwr_en_core;

  sshub_regs #(
    .EVENT_COUNTERS (EVENT_COUNTERS)
  ) u_regs (
    .clk             (clk),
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
    .lane0_state     (ltssm_state[0]),
    .suspend         (suspend_core),
    .up_enable       (up_enable),
    .up_wake         (up_wake),
    .mbist_busy      (mbist_busy),
    .up_vbus         (up_vbus),
    .local_pwr       (local_pwr),
    .port_oc_n       (port_oc_n),
    .port_pwr_en     (port_pwr_en_core),
    .irq_n           (irq_core_n),
    .port_state      (port_state),
    .port_enable     (port_enable),
    .port_hot_reset  (port_hot_reset),
    .port_warm_reset (port_warm_reset),
    .port_u3_req     (port_u3_req),
    .port_wake       (port_wake_reg),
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
  logic [EVENTS-1:0] port_ev [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_ev
    always_comb begin
      port_ev[port] = link_ev[port+1];
      port_ev[port][EV_DEFERRED] = ev_deferred[port];
    end
  end

  sshub_evcnt #(
    .EVENT_COUNTERS (EVENT_COUNTERS)
  ) u_evcnt (
    .clk       (clk),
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

  // Memory test
  logic [2:0]  mbist_group_en;
  logic        mbist_start;
  logic        mbist_ack;
  logic [35:0] mbist_status;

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

  // Test access port and boundary scan
  logic [9:0] bs_pad_in;
  logic [6:0] bs_core_out;
  logic [6:0] bs_pad_out;
  logic       extest;

  assign bs_pad_in   = {port_oc_n, local_pwr, up_vbus, rst_n, spi_mosi, spi_cs_n, spi_sck};
  assign bs_core_out = {port_pwr_en_core, suspend_core, irq_core_n, miso_core};

  sshub_tap u_tap (
    .tck            (jtag_tck),
    .trst_n         (jtag_trst_n),
    .tms            (jtag_tms),
    .tdi            (jtag_tdi),
    .tdo            (jtag_tdo),
    .tdo_en         (jtag_tdo_en),
    .bs_pad_in      (bs_pad_in),
    .bs_core_out    (bs_core_out),
    .bs_pad_out     (bs_pad_out),
    .extest         (extest),
    .mbist_group_en (mbist_group_en),
    .mbist_start    (mbist_start),
    .mbist_ack      (mbist_ack),
    .mbist_status   (mbist_status)
  );

  // Board outputs, from the boundary-scan register in EXTEST
  logic [6:0] pad_out;

  assign pad_out     = extest ? bs_pad_out : bs_core_out;
  assign spi_miso    = pad_out[0];
  assign irq_n       = pad_out[1];
  assign suspend     = pad_out[2];
  assign port_pwr_en = pad_out[6:3];

endmodule
