// PHY model unit testbench
`timescale 1ns / 1ps

module phy_tb;

  localparam int Lanes = 5;
  localparam int StartupLimit = 1000;
  localparam int AnswerLimit = 16;
  localparam int ReportLimit = 4;

  logic refclk = 1'b0;
  logic reset_n = 1'b0;
  logic pclk;

  logic [Lanes-1:0]       tx_detectrx = '0;
  logic [Lanes-1:0][1:0]  powerdown = {Lanes{2'd2}};
  logic [31:0]            tx_data = '0;
  logic [3:0]             tx_datak = '0;
  logic                   tx_elecidle = 1'b1;
  logic [1:0]             tx_lfps = 2'd0;

  logic [Lanes-1:0][31:0] rx_data;
  logic [Lanes-1:0][3:0]  rx_datak;
  logic [Lanes-1:0]       rx_valid;
  logic [Lanes-1:0]       rx_elecidle;
  logic [Lanes-1:0][2:0]  rx_status;
  logic [Lanes-1:0]       phy_status;
  logic [Lanes-1:0][1:0]  rx_lfps;
  logic [Lanes-1:0]       lane_tx_p;
  logic [Lanes-1:0]       lane_tx_n;

  always #4 refclk = !refclk;

  usb_ss_phy phy (
    .refclk            (refclk),
    .reset_n           (reset_n),
    .pclk              (pclk),
    .lane0_tx_p        (lane_tx_p[0]),
    .lane0_tx_n        (lane_tx_n[0]),
    .lane0_rx_p        (1'b0),
    .lane0_rx_n        (1'b0),
    .lane1_tx_p        (lane_tx_p[1]),
    .lane1_tx_n        (lane_tx_n[1]),
    .lane1_rx_p        (1'b0),
    .lane1_rx_n        (1'b0),
    .lane2_tx_p        (lane_tx_p[2]),
    .lane2_tx_n        (lane_tx_n[2]),
    .lane2_rx_p        (1'b0),
    .lane2_rx_n        (1'b0),
    .lane3_tx_p        (lane_tx_p[3]),
    .lane3_tx_n        (lane_tx_n[3]),
    .lane3_rx_p        (1'b0),
    .lane3_rx_n        (1'b0),
    .lane4_tx_p        (lane_tx_p[4]),
    .lane4_tx_n        (lane_tx_n[4]),
    .lane4_rx_p        (1'b0),
    .lane4_rx_n        (1'b0),
    .pipe0_tx_data     (tx_data),
    .pipe0_tx_datak    (tx_datak),
    .pipe0_tx_elecidle (tx_elecidle),
    .pipe0_tx_detectrx (tx_detectrx[0]),
    .pipe0_tx_lfps     (tx_lfps),
    .pipe0_powerdown   (powerdown[0]),
    .pipe0_rx_data     (rx_data[0]),
    .pipe0_rx_datak    (rx_datak[0]),
    .pipe0_rx_valid    (rx_valid[0]),
    .pipe0_rx_elecidle (rx_elecidle[0]),
    .pipe0_rx_status   (rx_status[0]),
    .pipe0_phy_status  (phy_status[0]),
    .pipe0_rx_lfps     (rx_lfps[0]),
    .pipe1_tx_data     (tx_data),
    .pipe1_tx_datak    (tx_datak),
    .pipe1_tx_elecidle (tx_elecidle),
    .pipe1_tx_detectrx (tx_detectrx[1]),
    .pipe1_tx_lfps     (tx_lfps),
    .pipe1_powerdown   (powerdown[1]),
    .pipe1_rx_data     (rx_data[1]),
    .pipe1_rx_datak    (rx_datak[1]),
    .pipe1_rx_valid    (rx_valid[1]),
    .pipe1_rx_elecidle (rx_elecidle[1]),
    .pipe1_rx_status   (rx_status[1]),
    .pipe1_phy_status  (phy_status[1]),
    .pipe1_rx_lfps     (rx_lfps[1]),
    .pipe2_tx_data     (tx_data),
    .pipe2_tx_datak    (tx_datak),
    .pipe2_tx_elecidle (tx_elecidle),
    .pipe2_tx_detectrx (tx_detectrx[2]),
    .pipe2_tx_lfps     (tx_lfps),
    .pipe2_powerdown   (powerdown[2]),
    .pipe2_rx_data     (rx_data[2]),
    .pipe2_rx_datak    (rx_datak[2]),
    .pipe2_rx_valid    (rx_valid[2]),
    .pipe2_rx_elecidle (rx_elecidle[2]),
    .pipe2_rx_status   (rx_status[2]),
    .pipe2_phy_status  (phy_status[2]),
    .pipe2_rx_lfps     (rx_lfps[2]),
    .pipe3_tx_data     (tx_data),
    .pipe3_tx_datak    (tx_datak),
    .pipe3_tx_elecidle (tx_elecidle),
    .pipe3_tx_detectrx (tx_detectrx[3]),
    .pipe3_tx_lfps     (tx_lfps),
    .pipe3_powerdown   (powerdown[3]),
    .pipe3_rx_data     (rx_data[3]),
    .pipe3_rx_datak    (rx_datak[3]),
    .pipe3_rx_valid    (rx_valid[3]),
    .pipe3_rx_elecidle (rx_elecidle[3]),
    .pipe3_rx_status   (rx_status[3]),
    .pipe3_phy_status  (phy_status[3]),
    .pipe3_rx_lfps     (rx_lfps[3]),
    .pipe4_tx_data     (tx_data),
    .pipe4_tx_datak    (tx_datak),
    .pipe4_tx_elecidle (tx_elecidle),
    .pipe4_tx_detectrx (tx_detectrx[4]),
    .pipe4_tx_lfps     (tx_lfps),
    .pipe4_powerdown   (powerdown[4]),
    .pipe4_rx_data     (rx_data[4]),
    .pipe4_rx_datak    (rx_datak[4]),
    .pipe4_rx_valid    (rx_valid[4]),
    .pipe4_rx_elecidle (rx_elecidle[4]),
    .pipe4_rx_status   (rx_status[4]),
    .pipe4_phy_status  (phy_status[4]),
    .pipe4_rx_lfps     (rx_lfps[4])
  );

  // Failure counts by check
  int startup_errors = 0;
  int answer_errors = 0;
  int status_errors = 0;
  int lfps_errors = 0;
  int unknown_errors = 0;

  int edges = 0;
  int detections = 0;
  logic checking = 1'b0;

  // Check every lane on every pclk edge once reset_n is released
  always @(posedge pclk) begin
    if (checking) begin
      edges++;
      for (int lane = 0; lane < Lanes; lane++) begin
        // Copy the lane first, because Icarus reports a packed array element
        // with a variable index as unknown even when it is not.
        logic [5:0] outputs;
        outputs = {rx_status[lane], rx_lfps[lane], phy_status[lane]};
        if ($isunknown(outputs)) begin
          if (unknown_errors < ReportLimit) begin
            $display("FAIL lane %0d unknown at %0t: rx_status %b, rx_lfps %b, phy_status %b",
                     lane, $time, rx_status[lane], rx_lfps[lane], phy_status[lane]);
          end
          unknown_errors++;
        end
        if (rx_lfps[lane] !== 2'd0) begin
          if (lfps_errors < ReportLimit) begin
            $display("FAIL lane %0d rx_lfps %b at %0t, nothing is attached",
                     lane, rx_lfps[lane], $time);
          end
          lfps_errors++;
        end
      end
    end
  end

  // Request a detection on the given lanes and check each answer
  task automatic detect(input logic [Lanes-1:0] lanes);
    logic [Lanes-1:0] answered;
    answered = '0;

    // Pulse tx_detectrx for one cycle in P2
    @(negedge pclk);
    tx_detectrx = lanes;
    @(negedge pclk);
    tx_detectrx = '0;

    // Wait for phy_status on each requested lane
    for (int cycle = 2; cycle <= AnswerLimit && answered != lanes; cycle++) begin
      @(posedge pclk);
      for (int lane = 0; lane < Lanes; lane++) begin
        if (lanes[lane] && !answered[lane] && phy_status[lane] === 1'b1) begin
          answered[lane] = 1'b1;
          detections++;
          if (rx_status[lane] === 3'd0) begin
            $display("phy_tb: lane %0d detection answered %0d cycles after tx_detectrx, rx_status 0",
                     lane, cycle);
          end else begin
            $display("FAIL lane %0d detection answered with rx_status %b, expected 0 (no receiver)",
                     lane, rx_status[lane]);
            status_errors++;
          end
        end
      end
    end

    for (int lane = 0; lane < Lanes; lane++) begin
      if (lanes[lane] && !answered[lane]) begin
        $display("FAIL lane %0d no phy_status within %0d cycles of tx_detectrx",
                 lane, AnswerLimit);
        answer_errors++;
      end
    end

    repeat (4) @(posedge pclk);
  endtask

  task automatic finish_run;
    int errors;
    errors = startup_errors + answer_errors + status_errors + lfps_errors + unknown_errors;
    if (errors == 0) begin
      $display("PASS phy_tb: %0d detections answered with rx_status 0, rx_lfps 0 on %0d edges of %0d lanes",
               detections, edges, Lanes);
    end else begin
      $display("FAIL phy_tb: startup %0d, answer %0d, rx_status %0d, rx_lfps %0d, unknown %0d",
               startup_errors, answer_errors, status_errors, lfps_errors, unknown_errors);
    end
    $finish;
  endtask

  initial begin
    int cycles;
    $timeformat(-9, 0, " ns", 0);

    // Show the far ends as the lane package starts them
    for (int lane = 0; lane < Lanes; lane++) begin
      $display("phy_tb: lane %0d far end: present %b, elecidle %b, lfps %b",
               lane, usb_ss_phy_lanes::far_present[lane],
               usb_ss_phy_lanes::far_tx_elecidle[lane], usb_ss_phy_lanes::far_tx_lfps[lane]);
    end

    // Hold reset for eight cycles
    // Inputs change on the falling edge of pclk. Verilator lets a change made
    // on the rising edge of refclk reach the model's pclk flops at that same
    // edge, one cycle ahead of Icarus.
    $display("phy_tb: reset");
    repeat (8) @(negedge pclk);
    reset_n = 1'b1;
    checking = 1'b1;

    // Wait for phy_status to fall on every lane
    cycles = 0;
    while (phy_status !== '0 && cycles < StartupLimit) begin
      @(posedge pclk);
      cycles++;
    end
    if (phy_status !== '0) begin
      $display("FAIL phy_status still %b after %0d cycles", phy_status, StartupLimit);
      startup_errors++;
    end else begin
      $display("phy_tb: PLL locked, phy_status low on every lane after %0d cycles", cycles);

      // Detect on each lane alone, then on all lanes together
      for (int lane = 0; lane < Lanes; lane++) begin
        detect(Lanes'(1) << lane);
      end
      detect('1);

      // Keep watching rx_lfps for a while
      repeat (200) @(posedge pclk);
    end

    @(negedge pclk);
    $display("phy_tb: %0d pclk edges checked", edges);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $display("FAIL phy_tb: watchdog expired");
    $finish;
  end

endmodule
