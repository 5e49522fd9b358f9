// Hub endpoint responder and mailbox
module sshub_hubep
  import sshub_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Packets from the router
  input  logic        hep_hvalid,
  input  logic [95:0] hep_hdr,
  input  logic        hep_hdata,
  input  logic        hep_dvalid,
  input  logic [31:0] hep_dword,
  input  logic        hep_dend,
  input  logic        hep_dcrc_ok,
  input  logic        hep_dabort,

  // Packets offered to the merge
  output logic        pk_valid,
  output logic [95:0] pk_hdr,
  output logic        pk_data,
  output logic        pk_stored,
  output logic        pk_region,
  input  logic        pk_take,
  input  logic        rd_start,
  input  logic        rd_region,
  output logic        rd_busy,
  output logic        rd_valid,
  output logic [31:0] rd_word,
  output logic        rd_end,
  output logic [31:0] rd_crc,
  output logic        rd_abort,
  input  logic        rel,
  input  logic        rel_region,

  // Register side
  input  logic        mb_req,
  input  logic        mb_we,
  input  logic [6:0]  mb_addr,
  input  logic [31:0] mb_wdata,
  output logic        mb_ack,
  output logic [31:0] mb_rdata,
  output logic        mb_rx_full,
  output logic [10:0] mb_rx_len,
  output logic        mb_rx_hasdata,
  output logic        mb_rx_crc_ok,
  input  logic        mb_rx_release,
  input  logic        mb_tx_go,
  input  logic [10:0] mb_tx_len,
  input  logic        mb_tx_hasdata,
  output logic        mb_tx_busy,
  output logic        mb_ev_rx,
  output logic        mb_ev_txdone,

  // Memory, read data registered in the wrapper
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [5:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);
endmodule
