// Single-port SRAM wrapper with test bypass
module sshub_sram #(
  parameter int WORDS = 256,
  parameter int ABITS = 8
) (
  input  logic             clk,
  input  logic             test_mode,

  // Functional port
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [ABITS-1:0] addr,
  input  logic [63:0]      din,
  output logic [63:0]      dout,

  // BIST port
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [ABITS-1:0] bist_addr,
  input  logic [63:0]      bist_din
);
endmodule
