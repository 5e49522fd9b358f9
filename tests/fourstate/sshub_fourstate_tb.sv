// Four-state reset check of the die netlist
`timescale 1ns / 1ps

module sshub_fourstate_tb;

  import usb_ss_phy_lanes::*;

  // Board
  logic       refclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       jtag_trst_n = 1'b0;
  wire  [4:0] lane_tx_p;
  wire  [4:0] lane_tx_n;
  wire        spi_miso;
  wire        irq_n;
  wire        jtag_tdo;
  wire        suspend;
  wire  [3:0] port_pwr_en;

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
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .suspend     (suspend),
    .port_pwr_en (port_pwr_en),
    .port_oc_n   (4'hf)
  );

  // Run refclk at 125 MHz and TCK at 20 MHz, with TMS high
  always #4 refclk = !refclk;
  always #25 jtag_tck = !jtag_tck;

  // Control outputs of the die and the PIPE controls at the PHY's pins
  localparam int PROBES = 26;
  int unknown = 0;
  int samples [PROBES];

  // Report the first unknown sample of each signal
  task automatic probe(input int index, input string name, input logic [1:0] value, input int bits);
    if (((bits == 1) ? (^value[0]) : (^value)) === 1'bx) begin
      unknown++;
      samples[index]++;
      if (samples[index] == 1) begin
        if (bits == 1) begin
          $display("ERROR %0t: %s is %b", $time, name, value[0]);
        end else begin
          $display("ERROR %0t: %s is %b", $time, name, value);
        end
      end
    end
  endtask

  task automatic probe_all();
    probe(0, "irq_n", {1'b0, irq_n}, 1);
    probe(1, "suspend", {1'b0, suspend}, 1);
    probe(2, "port_pwr_en[1:0]", port_pwr_en[1:0], 2);
    probe(3, "port_pwr_en[3:2]", port_pwr_en[3:2], 2);
    probe(4, "spi_miso", {1'b0, spi_miso}, 1);
    probe(5, "jtag_tdo enable", {1'b0, dut.u_pad_jtag_tdo.c2p_en}, 1);
    probe(6, "pipe0_tx_elecidle", {1'b0, dut.u_phy.pipe0_tx_elecidle}, 1);
    probe(7, "pipe0_tx_detectrx", {1'b0, dut.u_phy.pipe0_tx_detectrx}, 1);
    probe(8, "pipe0_tx_lfps", dut.u_phy.pipe0_tx_lfps, 2);
    probe(9, "pipe0_powerdown", dut.u_phy.pipe0_powerdown, 2);
    probe(10, "pipe1_tx_elecidle", {1'b0, dut.u_phy.pipe1_tx_elecidle}, 1);
    probe(11, "pipe1_tx_detectrx", {1'b0, dut.u_phy.pipe1_tx_detectrx}, 1);
    probe(12, "pipe1_tx_lfps", dut.u_phy.pipe1_tx_lfps, 2);
    probe(13, "pipe1_powerdown", dut.u_phy.pipe1_powerdown, 2);
    probe(14, "pipe2_tx_elecidle", {1'b0, dut.u_phy.pipe2_tx_elecidle}, 1);
    probe(15, "pipe2_tx_detectrx", {1'b0, dut.u_phy.pipe2_tx_detectrx}, 1);
    probe(16, "pipe2_tx_lfps", dut.u_phy.pipe2_tx_lfps, 2);
    probe(17, "pipe2_powerdown", dut.u_phy.pipe2_powerdown, 2);
    probe(18, "pipe3_tx_elecidle", {1'b0, dut.u_phy.pipe3_tx_elecidle}, 1);
    probe(19, "pipe3_tx_detectrx", {1'b0, dut.u_phy.pipe3_tx_detectrx}, 1);
    probe(20, "pipe3_tx_lfps", dut.u_phy.pipe3_tx_lfps, 2);
    probe(21, "pipe3_powerdown", dut.u_phy.pipe3_powerdown, 2);
    probe(22, "pipe4_tx_elecidle", {1'b0, dut.u_phy.pipe4_tx_elecidle}, 1);
    probe(23, "pipe4_tx_detectrx", {1'b0, dut.u_phy.pipe4_tx_detectrx}, 1);
    probe(24, "pipe4_tx_lfps", dut.u_phy.pipe4_tx_lfps, 2);
    probe(25, "pipe4_powerdown", dut.u_phy.pipe4_powerdown, 2);
  endtask

  // Functional reset register of the core, by its net name in the flat netlist
  wire core_ready = dut.\u_core.u_rstctl.func_q ;
  wire phy_busy = dut.u_phy.pipe0_phy_status | dut.u_phy.pipe1_phy_status |
                  dut.u_phy.pipe2_phy_status | dut.u_phy.pipe3_phy_status |
                  dut.u_phy.pipe4_phy_status;

  int cycles;

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Hold the far ends idle, receivers present
    for (int lane = 0; lane < 5; lane++) begin
      far_tx_data[lane] = '0;
      far_tx_datak[lane] = '0;
      far_tx_elecidle[lane] = 1'b1;
      far_tx_lfps[lane] = '0;
      far_present[lane] = 1'b1;
    end

    // Hold reset for 50 refclk periods
    $display("fourstate: rst_n low");
    repeat (50) @(posedge refclk);
    @(negedge refclk);
    probe_all();
    $display("fourstate: %0d unknown in reset", unknown);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    $display("fourstate: rst_n released at %0t", $time);

    // Wait for the PLL to lock
    cycles = 0;
    while (phy_busy !== 1'b0 && cycles < 1000) begin
      @(posedge refclk);
      cycles++;
    end
    if (phy_busy !== 1'b0) begin
      $display("ERROR PhyStatus still %b after %0d cycles", phy_busy, cycles);
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate: PHY locked after %0d cycles", cycles);

    // Wait for the core to leave reset
    cycles = 0;
    while (core_ready !== 1'b1 && cycles < 200) begin
      @(posedge refclk);
      cycles++;
    end
    if (core_ready !== 1'b1) begin
      $display("ERROR core still in reset (%b) after %0d cycles", core_ready, cycles);
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate: core left reset after %0d more cycles", cycles);

    // Probe every cycle, between edges
    repeat (2000) begin
      @(negedge refclk);
      probe_all();
    end
    $display("fourstate: irq_n %b, suspend %b, port_pwr_en %b, spi_miso %b, jtag_tdo %b",
             irq_n, suspend, port_pwr_en, spi_miso, jtag_tdo);
    $display("fourstate: lane_tx_p %b, powerdown %b %b %b %b %b", lane_tx_p,
             dut.u_phy.pipe4_powerdown, dut.u_phy.pipe3_powerdown, dut.u_phy.pipe2_powerdown,
             dut.u_phy.pipe1_powerdown, dut.u_phy.pipe0_powerdown);
    if (unknown != 0) begin
      $display("FOURSTATE FAIL: %0d unknown samples", unknown);
    end else begin
      $display("FOURSTATE PASS: no control output unknown in or after reset");
    end
    $finish;
  end

endmodule
