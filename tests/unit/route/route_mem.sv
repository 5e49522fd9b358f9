// Behavioural single-port memory with the wrapper's read latency
module route_mem #(
  parameter int WORDS = 64,
  parameter int ABITS = 6
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [ABITS-1:0] addr,
  input  logic [63:0]      din,
  output logic [63:0]      dout,
  output int               errors
);

  logic [63:0] mem [WORDS];
  logic [63:0] row;
  logic        read_q;
  int          poison;

  initial begin
    errors = 0;
    read_q = 1'b0;
    poison = 1;
    for (int i = 0; i < WORDS; i++) begin
      mem[i] = {32'hBAD0_0000 | 32'(i), 32'h5EED_0000 | 32'(i)};
    end
  end

  // Write at the edge, read the old contents, and show the row only in the
  // second cycle after the read so that a late or early use reads garbage
  always @(posedge clk) begin
    if (men && wen && ren) begin
      errors <= errors + 1;
      $display("memory error: read and write in one cycle at address %0d", addr);
    end
    if (!men && (wen || ren)) begin
      errors <= errors + 1;
      $display("memory error: wen or ren without men");
    end
    if (men && wen) begin
      mem[addr] <= din;
    end
    read_q <= men && ren && !wen;
    row    <= mem[addr];
    poison <= poison * 1103515245 + 12345;
    dout   <= read_q ? row : {poison, ~poison};
  end

endmodule
