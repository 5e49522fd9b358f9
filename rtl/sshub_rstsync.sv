// Reset synchronizer
module sshub_rstsync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);
endmodule
