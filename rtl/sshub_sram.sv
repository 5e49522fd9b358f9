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

  logic [63:0] macro_dout;

  // Select the kit macro by depth
  if (WORDS == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({64{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({64{1'b1}})
    );
  end

  // Register read data at the macro
  // The register has no reset because it only ever carries data that a read
  // has loaded. In test mode it takes din so that scan capture never sees
  // the macro's unknown output.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      dout <= din;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
