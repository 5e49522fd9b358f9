// Upstream merge and lane 0 header retry buffer
module sshub_merge
  import sshub_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Sources 0 to 3 are the upstream buffers, 4 is the hub endpoint
  input  logic             pk_valid  [5],
  input  logic [95:0]      pk_hdr    [5],
  input  logic             pk_data   [5],
  input  logic             pk_stored [5],
  input  logic             pk_region [5],
  output logic             pk_take   [5],
  output logic             rd_start  [5],
  output logic             rd_region [5],
  input  logic             rd_busy   [5],
  input  logic             rd_valid  [5],
  input  logic [31:0]      rd_word   [5],
  input  logic             rd_end    [5],
  input  logic [31:0]      rd_crc    [5],
  input  logic             rd_abort  [5],
  output logic             rel       [5],
  output logic             rel_region[5],

  // Deferred headers from the router
  input  logic             dfr_valid,
  input  logic [95:0]      dfr_hdr,
  output logic             dfr_take,

  // Lane 0 transmit
  output logic             tx_hvalid,
  output logic [95:0]      tx_hdr,
  output logic [1:0]       tx_hflags,
  output logic             tx_hdata,
  output logic [TAGW-1:0]  tx_htag,
  output logic             tx_hretry,
  input  logic             tx_hready,
  input  logic             rt_req,
  input  logic [TAGW-1:0]  rt_tag,
  input  logic             tx_dreq,
  input  logic [TAGW-1:0]  tx_dtag,
  output logic             tx_dvalid,
  output logic [31:0]      tx_dword,
  output logic             tx_dend,
  output logic [31:0]      tx_dcrc,
  output logic             tx_dabort,
  input  logic             tx_acked,
  input  logic [TAGW-1:0]  tx_acktag,
  input  logic             tx_flush
);
endmodule
