// Behavioural 256x64 buffer memory
module upstream_mem (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  output int          conflicts,
  output int          writes,
  output int          reads
);

  logic [63:0] rows [256];
  logic [63:0] macro_q;

  initial begin
    conflicts = 0;
    writes    = 0;
    reads     = 0;
    macro_q   = '0;
    dout      = '0;
    for (int r = 0; r < 256; r++) begin
      rows[r] = {2{32'hBAD0_0000 | 32'(r)}};
    end
  end

  // Read into dout two cycles after the request and hold it until the next
  // read, like the kit macro behind its wrapper register
  always @(posedge clk) begin
    if (men && wen && ren) begin
      conflicts <= conflicts + 1;
    end
    if (men && wen && !ren) begin
      rows[addr] <= din;
      writes <= writes + 1;
    end
    if (men && ren && !wen) begin
      macro_q <= rows[addr];
      reads <= reads + 1;
    end
    dout <= macro_q;
  end

endmodule
