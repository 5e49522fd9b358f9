// Scan shift test of the die netlist
`timescale 1ns / 1ps

module sshub_scan_tb;

  localparam int CHAINS = 4;
  localparam int EXTRA = 256;
  localparam int MAX_BITS = 8192;
  localparam int MAX_CYCLES = 2 * MAX_BITS;
  localparam int SLIP = 32;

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
  int bits;
  int cycles;
  logic [MAX_BITS-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  int failed;

  // Build a chain's pattern from alternating, walking-one, walking-zero and
  // random sections
  // The walking sections space their lone bits ever further apart, so that
  // a copy of the pattern moved by any number of cycles differs from it.
  task automatic make_pattern(input int chain);
    int quarter;
    int gap;
    int next;
    quarter = bits / 4;
    gap = 1;
    next = quarter;
    for (int index = 0; index < bits; index++) begin
      if (index == quarter || index == 2 * quarter) begin
        next = index;
        gap = 1;
      end
      if (index < quarter) begin
        pattern[chain][index] = 1'((index + chain) % 2);
      end else if (index < 3 * quarter) begin
        pattern[chain][index] = (index == next) ^ (index >= 2 * quarter);
        if (index == next) begin
          next += gap;
          gap++;
        end
      end else begin
        pattern[chain][index] = 1'($urandom);
      end
    end
  endtask

  // Count the bits of a chain's output that differ from its pattern, with
  // the output taken a given number of cycles after the chain's length
  function automatic int errors_at(input int chain, input int offset);
    int count;
    int cycle;
    count = 0;
    for (int index = 0; index < bits; index++) begin
      cycle = length[chain] + offset + index;
      if (cycle < 0 || cycle >= cycles || observed[chain][cycle] !== pattern[chain][index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Judge one chain and name the cause of a failure
  task automatic judge(input int chain);
    int wrong;
    int unknown;
    int first;
    int best;
    int best_errors;
    int errors;
    wrong = 0;
    unknown = 0;
    first = -1;
    for (int index = 0; index < bits; index++) begin
      logic bit_out;
      bit_out = observed[chain][length[chain] + index];
      if (bit_out !== pattern[chain][index]) begin
        wrong++;
        unknown += (bit_out === 1'bx || bit_out === 1'bz);
        if (first < 0) begin
          first = index;
        end
        if (wrong <= 3) begin
          $display("ERROR chain %0d: bit %0d came out as %b at cycle %0d, expected %b", chain, index, bit_out,
                   length[chain] + index, pattern[chain][index]);
        end
      end
    end
    $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain], bits,
             wrong, unknown);
    if (wrong == 0) begin
      return;
    end
    failed++;

    // Look for the same pattern a few cycles early or late
    best = 0;
    best_errors = bits + 1;
    for (int offset = -SLIP; offset <= SLIP; offset++) begin
      errors = errors_at(chain, offset);
      if (errors < best_errors) begin
        best = offset;
        best_errors = errors;
      end
    end
    if (best != 0 && best_errors == 0) begin
      $display("ERROR chain %0d: the pattern comes out after %0d cycles, %0d %s for a chain of %0d flops", chain,
               length[chain] + best, (best > 0) ? best : -best, (best > 0) ? "late" : "early", length[chain]);
    end else if (unknown == wrong) begin
      $display("ERROR chain %0d: port_pwr_en[%0d] is unknown from bit %0d", chain, chain, first);
    end else begin
      $display("ERROR chain %0d: port_pwr_en[%0d] does not carry the pattern, %0d of %0d bits wrong from bit %0d",
               chain, chain, wrong, bits, first);
    end
  endtask

  initial begin
    // Read each chain's length
    bits = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("ERROR no length given for chain %0d", chain);
        $display("SCAN FAIL: no chain length");
        $finish;
      end
      length[chain] = given;
      bits = (given > bits) ? given : bits;
    end
    bits += EXTRA;
    cycles = bits - EXTRA + bits + SLIP;
    if (bits > MAX_BITS) begin
      $display("ERROR chains of %0d flops are longer than the bench's %0d bits", bits - EXTRA, MAX_BITS);
      $display("SCAN FAIL: chains too long");
      $finish;
    end

    // Give each chain its own pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end

    // Reset the flops, then release the reset, which comes from the pad in test mode
    repeat (4) @(negedge jtag_tck);
    rst_n = 1'b1;
    $display("scan: shifting %0d bits a chain in %0d cycles", bits, cycles);

    // Sample each output and drive the next bit between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge jtag_tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < bits) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // Compare each chain's output with its pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift %0d bits each", CHAINS, bits);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
    end
    $finish;
  end

endmodule
