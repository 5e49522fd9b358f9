// Clock multiplexer
module sshub_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);
endmodule
