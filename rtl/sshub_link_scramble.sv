// Scrambler keystream for one word
module sshub_link_scramble (
  input  logic [15:0] state,
  input  logic        com,
  output logic [31:0] mask,
  output logic [15:0] state_next
);

  // The state register holds the next 16 keystream bits instead of the
  // Galois register itself. The keystream obeys o[t+16] = o[t+5] ^ o[t+4] ^
  // o[t+3] ^ o[t], so the first half of every mask is free and the rest is a
  // few XOR levels deep.
  function automatic logic [47:0] galois_keystream(input logic [15:0] seed);
    logic [15:0] lfsr;
    logic [47:0] bits;
    lfsr = seed;
    for (int i = 0; i < 48; i++) begin
      bits[i] = lfsr[15];
      lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
    end
    return bits;
  endfunction

  function automatic logic [47:0] extend(input logic [15:0] head);
    logic [47:0] bits;
    bits = {32'h0, head};
    for (int i = 16; i < 48; i++) begin
      bits[i] = bits[i-16] ^ bits[i-13] ^ bits[i-12] ^ bits[i-11];
    end
    return bits;
  endfunction

  localparam logic [47:0] RESTART = galois_keystream(16'hFFFF);

  // Extend the keystream over the word and the next state
  logic [47:0] run;

  assign run = extend(state);

  // A COM word restarts the register from FFFF
  assign mask       = run[31:0];
  assign state_next = com ? RESTART[15:0] : run[47:32];

endmodule
