// Downstream router and header store control
module sshub_route
  import sshub_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Configuration
  input  logic             depth_valid,
  input  logic [2:0]       hub_depth,

  // Lane 0 receive
  input  logic             rx_hvalid,
  input  logic [1:0]       rx_hidx,
  input  logic [31:0]      rx_hword,
  input  logic             rx_hend,
  input  logic             rx_hgood,
  input  logic             rx_dvalid,
  input  logic [31:0]      rx_dword,
  input  logic             rx_dend,
  input  logic [31:0]      rx_dcrc,
  input  logic             rx_dcrc_ok,
  input  logic             rx_dabort,
  output logic             cred_grant,
  input  logic             cred_adv,

  // Downstream port states and wake requests, bit or entry 0 is port 1
  input  logic [3:0]       port_state [PORTS],
  output logic [PORTS-1:0] port_wake,
  output logic [PORTS-1:0] ev_deferred,

  // Downstream link transmit, one entry per port
  output logic             tx_hvalid [PORTS],
  output logic [95:0]      tx_hdr    [PORTS],
  output logic [1:0]       tx_hflags [PORTS],
  output logic             tx_hdata  [PORTS],
  output logic [TAGW-1:0]  tx_htag   [PORTS],
  output logic             tx_hretry [PORTS],
  input  logic             tx_hready [PORTS],
  input  logic             rt_req    [PORTS],
  input  logic [TAGW-1:0]  rt_tag    [PORTS],
  input  logic             tx_dreq   [PORTS],
  input  logic [TAGW-1:0]  tx_dtag   [PORTS],
  output logic             tx_dvalid [PORTS],
  output logic [31:0]      tx_dword  [PORTS],
  output logic             tx_dend   [PORTS],
  output logic [31:0]      tx_dcrc   [PORTS],
  output logic             tx_dabort [PORTS],
  input  logic             tx_acked  [PORTS],
  input  logic [TAGW-1:0]  tx_acktag [PORTS],
  input  logic             tx_flush  [PORTS],

  // Header store memory, read data registered in the wrapper
  output logic             hs_men,
  output logic             hs_wen,
  output logic             hs_ren,
  output logic [5:0]       hs_addr,
  output logic [63:0]      hs_din,
  input  logic [63:0]      hs_dout,

  // Downstream payload buffer
  output logic             db_wr_start,
  input  logic             db_wr_ok,
  input  logic             db_wr_region,
  output logic             db_wr_valid,
  output logic [31:0]      db_wr_word,
  output logic             db_wr_end,
  output logic [31:0]      db_wr_crc,
  output logic             db_wr_abort,
  output logic             db_rd_start,
  output logic             db_rd_region,
  input  logic             db_rd_busy,
  input  logic             db_rd_valid,
  input  logic [31:0]      db_rd_word,
  input  logic             db_rd_end,
  input  logic [31:0]      db_rd_crc,
  input  logic             db_rd_abort,
  output logic             db_rel,
  output logic             db_rel_region,
  input  logic [1:0]       db_free_regions,

  // Deferred headers returned upstream
  output logic             dfr_valid,
  output logic [95:0]      dfr_hdr,
  input  logic             dfr_take,

  // Packets for the hub endpoint
  output logic             hep_hvalid,
  output logic [95:0]      hep_hdr,
  output logic             hep_hdata,
  output logic             hep_dvalid,
  output logic [31:0]      hep_dword,
  output logic             hep_dend,
  output logic             hep_dcrc_ok,
  output logic             hep_dabort
);
endmodule
