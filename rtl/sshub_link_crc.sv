// Link CRC step over a block of bits
module sshub_link_crc #(
  parameter int          WIDTH = 16,
  parameter int          BITS  = 32,
  parameter logic [31:0] POLY  = 32'h1021
) (
  input  logic [WIDTH-1:0] crc_in,
  input  logic [BITS-1:0]  data,
  output logic [WIDTH-1:0] crc_out
);

  // In the serial definition (bit 0 of byte 0 first) register bit k and data
  // bit WIDTH-1-k always reach the feedback together, so they are combined
  // first and every output bit is one XOR tree over BITS inputs
  typedef logic [BITS-1:0] row_t;

  function automatic row_t [WIDTH-1:0] dependence();
    row_t [WIDTH-1:0] crc;
    row_t             feedback;
    for (int k = 0; k < WIDTH; k++) begin
      crc[k] = row_t'(1) << k;
    end
    for (int i = 0; i < BITS; i++) begin
      feedback = crc[WIDTH-1];
      if (i >= WIDTH) begin
        feedback = feedback ^ (row_t'(1) << i);
      end
      for (int k = WIDTH - 1; k > 0; k--) begin
        crc[k] = crc[k-1] ^ (POLY[k] ? feedback : row_t'(0));
      end
      crc[0] = POLY[0] ? feedback : row_t'(0);
    end
    return crc;
  endfunction

  localparam row_t [WIDTH-1:0] DEPENDENCE = dependence();

  // Fold the first WIDTH data bits into the register
  row_t folded;

  always_comb begin
    folded = data;
    for (int k = 0; k < WIDTH; k++) begin
      folded[k] = crc_in[k] ^ data[WIDTH-1-k];
    end
  end

  for (genvar k = 0; k < WIDTH; k++) begin : g_bit
    assign crc_out[k] = ^(folded & DEPENDENCE[k]);
  end

endmodule
