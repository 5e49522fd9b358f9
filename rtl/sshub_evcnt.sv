// Event counters
module sshub_evcnt
  import sshub_pkg::*;
#(
  parameter int EVENT_COUNTERS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] ev [PORTS],

  // Register access
  input  logic              sel_we,
  input  logic [1:0]        port,
  input  logic [3:0]        index,
  input  logic [3:0]        sel_wdata,
  input  logic              clear,
  output logic [31:0]       count,
  output logic [3:0]        sel
);
endmodule
