// Direct payload elastic line
module sshub_route_elastic #(
  parameter int PW = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic          in_end,
  input  logic          in_abort,
  input  logic [31:0]   in_word,
  input  logic [PW-1:0] tap,
  output logic [PW-1:0] out_tap,
  output logic          out_valid,
  output logic          out_end,
  output logic          out_abort,
  output logic [31:0]   out_word
);

  localparam int DEPTH = 1 << PW;

  // The line shifts every cycle and the reader follows a stream at one stage,
  // so the words need no write enables and a gap-free input gives a gap-free
  // output.
  logic [DEPTH-1:0] line_valid;
  logic [DEPTH-1:0] line_end;
  logic [DEPTH-1:0] line_abort;
  logic [31:0]      line_word [DEPTH];
  logic [DEPTH-1:0] line_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_end   <= '0;
      line_abort <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        line_word[i] <= 32'd0;
      end
    end else begin
      line_valid <= {line_valid[DEPTH-2:0], in_valid};
      line_end   <= {line_end[DEPTH-2:0], in_end};
      line_abort <= {line_abort[DEPTH-2:0], in_abort};
      line_word[0] <= in_word;
      for (int i = 1; i < DEPTH; i++) begin
        line_word[i] <= line_word[i-1];
      end
    end
  end

  // Read the oldest beat at or below the tap
  // A gap in the input at the tap is closed by reading the next younger
  // beat, so the stream moves down the line instead of passing the gap on.
  assign line_beat = line_valid | line_end;

  always_comb begin
    out_tap = tap;
    for (int i = 0; i < DEPTH; i++) begin
      if (PW'(i) <= tap && line_beat[i]) begin
        out_tap = PW'(i);
      end
    end
  end

  assign out_valid = line_valid[out_tap];
  assign out_end   = line_end[out_tap];
  assign out_abort = line_abort[out_tap];
  assign out_word  = line_word[out_tap];

endmodule
