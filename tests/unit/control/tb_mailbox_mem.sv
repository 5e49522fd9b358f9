// Behavioural 64x64 mailbox memory
module tb_mailbox_mem (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic [63:0] rows [64];
  logic [63:0] macro_out;
  int          misuse;

  initial begin
    for (int r = 0; r < 64; r++) begin
      rows[r] = '0;
    end
    macro_out = '0;
    dout      = '0;
    misuse    = 0;
  end

  // Show a read requested in cycle n in dout in cycle n + 2, like the
  // wrapper. The macro's output holds until the next read, and a write
  // leaves it unchanged.
  always @(posedge clk) begin
    if (men && wen && ren) begin
      misuse++;
    end
    if (men && wen) begin
      rows[addr] <= din;
    end else if (men && ren) begin
      macro_out <= rows[addr];
    end
    dout <= macro_out;
  end

endmodule
