// IEEE 1149.1 test access port
module sshub_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // Boundary scan: inputs seen at the pads, outputs from the core and to the pads
  input  logic [9:0]  bs_pad_in,
  input  logic [6:0]  bs_core_out,
  output logic [6:0]  bs_pad_out,
  output logic        extest,

  // Memory test
  output logic [2:0]  mbist_group_en,
  output logic        mbist_start,
  input  logic        mbist_ack,
  input  logic [35:0] mbist_status
);
endmodule
