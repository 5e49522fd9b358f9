// Read data of OC_FILTER
// Release 1.2 reads zero at word 6 of the register page, so the patched
// read data is release 1.2's next rdata with OC_FILTER ORed in while the
// bus sequencer is in its register state at that word.
module eco_rdata_delta (
  input  logic        bus_reg,
  input  logic        bus_mbox,
  input  logic        bus_drain,
  input  logic        mb_ack,
  input  logic [15:2] addr,
  input  logic [7:0]  oc_filter_q,
  input  logic [7:0]  old_d,
  output logic [7:0]  new_d
);

  // Synthesis keeps the bits of OC_FILTER that reset to 1 (122) inverted,
  // in flops that reset to 0
  localparam logic [7:0] STORED_INVERTED = 8'd122;

  // Match the resynthesized netlist where the one-hot bus state is not
  // one-hot
  // Equivalence compares next states with every register free, and there
  // the netlist lets the mailbox and drain states hold rdata ahead of the
  // register state.
  logic hold;
  logic select;

  assign hold   = (bus_mbox || bus_drain) && !mb_ack;
  assign select = bus_reg && !hold && (addr[15:8] == 8'h00) && (addr[7:2] == 6'h06);
  assign new_d  = old_d | ({8{select}} & (oc_filter_q ^ STORED_INVERTED));

endmodule
