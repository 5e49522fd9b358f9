// March C+ engines, one per memory group
module sshub_mbist (
  input  logic         clk,
  input  logic         rst_n,

  // From the TAP, asynchronous
  input  logic [2:0]   group_en,
  input  logic         start,
  output logic         ack,
  output logic [35:0]  status,
  output logic         busy,

  // Memory BIST ports: 0 upbuf1, 1 upbuf2, 2 upbuf3, 3 upbuf4, 4 mailbox, 5 hdrstore, 6 dnbuf
  output logic         bist_en   [7],
  output logic         bist_men  [7],
  output logic         bist_wen  [7],
  output logic         bist_ren  [7],
  output logic [7:0]   bist_addr [7],
  output logic [63:0]  bist_din  [7],
  input  logic [63:0]  bist_dout [7]
);
endmodule
