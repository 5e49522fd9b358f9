// PCLK domain reset control
module sshub_rstctl (
  input  logic clk,
  input  logic rst_pad_n,
  input  logic test_mode,
  input  logic phy_status_any,
  input  logic soft_reset,
  input  logic mbist_busy,
  input  logic up_reset,
  output logic hard_rst_n,
  output logic func_rst_n,
  output logic pkt_rst_n,
  output logic core_in_reset
);
endmodule
