// Payload CRC-32 over one or two bytes
module sshub_hubep_crc (
  input  logic [31:0] crc_in,
  input  logic [15:0] data,
  input  logic        two,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'h04C11DB7;

  // Advance the register over one byte, bit 0 first
  function automatic logic [31:0] step_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    logic        feedback;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      feedback = value[i] ^ c[31];
      c        = {c[30:0], 1'b0} ^ (feedback ? POLY : 32'd0);
    end
    return c;
  endfunction

  // Byte 0 first, and byte 1 when two are due
  logic [31:0] after1;
  logic [31:0] after2;

  assign after1  = step_byte(crc_in, data[7:0]);
  assign after2  = step_byte(after1, data[15:8]);
  assign crc_out = two ? after2 : after1;

endmodule
