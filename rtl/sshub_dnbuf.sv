// Downstream payload buffer control
module sshub_dnbuf (
  input  logic        clk,
  input  logic        rst_n,

  // Write stream from the router
  input  logic        wr_start,
  output logic        wr_ok,
  output logic        wr_region,
  input  logic        wr_valid,
  input  logic [31:0] wr_word,
  input  logic        wr_end,
  input  logic [31:0] wr_crc,
  input  logic        wr_abort,

  // Read stream to the router
  input  logic        rd_start,
  input  logic        rd_region,
  output logic        rd_busy,
  output logic        rd_valid,
  output logic [31:0] rd_word,
  output logic        rd_end,
  output logic [31:0] rd_crc,
  output logic        rd_abort,

  // Region release
  input  logic        rel,
  input  logic        rel_region,
  output logic [1:0]  free_regions,

  // Memory, read data registered in the wrapper
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  input  logic [63:0] mem_dout
);
endmodule
