// Scan shift test of the die netlist
`timescale 1ns / 1ps

module sshub_scan_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA = 256;
  localparam int MAX_BITS = 16384;

  // Board, in test mode with scan enabled
  logic       refclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       jtag_tck = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [4:0] lane_tx_p;
  wire  [4:0] lane_tx_n;
  wire        spi_miso;
  wire        irq_n;
  wire        jtag_tdo;
  wire        suspend;
  wire  [3:0] scan_out;

  sshub dut (
    .refclk      (refclk),
    .lane_tx_p   (lane_tx_p),
    .lane_tx_n   (lane_tx_n),
    .lane_rx_p   (5'b0),
    .lane_rx_n   (5'b0),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .rst_n       (rst_n),
    .up_vbus     (1'b1),
    .local_pwr   (1'b1),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b1),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .suspend     (suspend),
    .port_pwr_en (scan_out),
    .port_oc_n   (scan_in)
  );

  // Run refclk at 125 MHz and TCK at 20 MHz
  always #4 refclk = !refclk;
  always #25 jtag_tck = !jtag_tck;

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [MAX_BITS-1:0] pattern [CHAINS];
  int cycles;
  int failed;

  initial begin
    // Read each chain's length
    cycles = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("ERROR no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = given;
      cycles = (given > cycles) ? given : cycles;
    end
    cycles += EXTRA;
    if (cycles > MAX_BITS) begin
      $display("ERROR chains of %0d flops are longer than the bench's %0d bits", cycles - EXTRA, MAX_BITS);
      $display("SCAN FAIL");
      $finish;
    end

    // Draw a random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    // Release the reset, which drives the flops directly in test mode
    repeat (4) @(negedge jtag_tck);
    rst_n = 1'b1;
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift on each rising edge, drive and sample between them
    // After rising edge n the last flop of a chain of length L holds the
    // bit driven before edge n - L + 1.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge jtag_tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][index]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("ERROR chain %0d: cycle %0d gave %b for bit %0d, expected %b", chain, cycle,
                       scan_out[chain], index, pattern[chain][index]);
            end
          end
        end
        if (cycle < cycles) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains broken", failed);
    end
    $finish;
  end

endmodule
