// Upstream buffer control for one downstream port
module sshub_upbuf
  import sshub_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_clear,

  // Receive from the port's link
  input  logic        rx_hvalid,
  input  logic [1:0]  rx_hidx,
  input  logic [31:0] rx_hword,
  input  logic        rx_hend,
  input  logic        rx_hgood,
  input  logic        rx_dvalid,
  input  logic [31:0] rx_dword,
  input  logic        rx_dend,
  input  logic [31:0] rx_dcrc,
  input  logic        rx_dcrc_ok,
  input  logic        rx_dabort,
  output logic        cred_grant,
  input  logic        cred_adv,

  // Packets offered to the merge
  output logic        pk_valid,
  output logic [95:0] pk_hdr,
  output logic        pk_data,
  output logic        pk_stored,
  output logic        pk_region,
  input  logic        pk_take,

  // Payload reads for the merge
  input  logic        rd_start,
  input  logic        rd_region,
  output logic        rd_busy,
  output logic        rd_valid,
  output logic [31:0] rd_word,
  output logic        rd_end,
  output logic [31:0] rd_crc,
  output logic        rd_abort,

  // Region release after the host's acknowledgement
  input  logic        rel,
  input  logic        rel_region,
  output logic        empty,

  // Memory, read data registered in the wrapper
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);
endmodule
