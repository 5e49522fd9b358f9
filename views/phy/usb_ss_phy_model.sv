// PHY simulation model
module usb_ss_phy (
  input  logic        refclk,
  input  logic        reset_n,
  output logic        pclk,
  output logic        lane0_tx_p,
  output logic        lane0_tx_n,
  input  logic        lane0_rx_p,
  input  logic        lane0_rx_n,
  output logic        lane1_tx_p,
  output logic        lane1_tx_n,
  input  logic        lane1_rx_p,
  input  logic        lane1_rx_n,
  output logic        lane2_tx_p,
  output logic        lane2_tx_n,
  input  logic        lane2_rx_p,
  input  logic        lane2_rx_n,
  output logic        lane3_tx_p,
  output logic        lane3_tx_n,
  input  logic        lane3_rx_p,
  input  logic        lane3_rx_n,
  output logic        lane4_tx_p,
  output logic        lane4_tx_n,
  input  logic        lane4_rx_p,
  input  logic        lane4_rx_n,
  input  logic [31:0] pipe0_tx_data,
  input  logic [3:0]  pipe0_tx_datak,
  input  logic        pipe0_tx_elecidle,
  input  logic        pipe0_tx_detectrx,
  input  logic [1:0]  pipe0_tx_lfps,
  input  logic [1:0]  pipe0_powerdown,
  output logic [31:0] pipe0_rx_data,
  output logic [3:0]  pipe0_rx_datak,
  output logic        pipe0_rx_valid,
  output logic        pipe0_rx_elecidle,
  output logic [2:0]  pipe0_rx_status,
  output logic        pipe0_phy_status,
  output logic [1:0]  pipe0_rx_lfps,
  input  logic [31:0] pipe1_tx_data,
  input  logic [3:0]  pipe1_tx_datak,
  input  logic        pipe1_tx_elecidle,
  input  logic        pipe1_tx_detectrx,
  input  logic [1:0]  pipe1_tx_lfps,
  input  logic [1:0]  pipe1_powerdown,
  output logic [31:0] pipe1_rx_data,
  output logic [3:0]  pipe1_rx_datak,
  output logic        pipe1_rx_valid,
  output logic        pipe1_rx_elecidle,
  output logic [2:0]  pipe1_rx_status,
  output logic        pipe1_phy_status,
  output logic [1:0]  pipe1_rx_lfps,
  input  logic [31:0] pipe2_tx_data,
  input  logic [3:0]  pipe2_tx_datak,
  input  logic        pipe2_tx_elecidle,
  input  logic        pipe2_tx_detectrx,
  input  logic [1:0]  pipe2_tx_lfps,
  input  logic [1:0]  pipe2_powerdown,
  output logic [31:0] pipe2_rx_data,
  output logic [3:0]  pipe2_rx_datak,
  output logic        pipe2_rx_valid,
  output logic        pipe2_rx_elecidle,
  output logic [2:0]  pipe2_rx_status,
  output logic        pipe2_phy_status,
  output logic [1:0]  pipe2_rx_lfps,
  input  logic [31:0] pipe3_tx_data,
  input  logic [3:0]  pipe3_tx_datak,
  input  logic        pipe3_tx_elecidle,
  input  logic        pipe3_tx_detectrx,
  input  logic [1:0]  pipe3_tx_lfps,
  input  logic [1:0]  pipe3_powerdown,
  output logic [31:0] pipe3_rx_data,
  output logic [3:0]  pipe3_rx_datak,
  output logic        pipe3_rx_valid,
  output logic        pipe3_rx_elecidle,
  output logic [2:0]  pipe3_rx_status,
  output logic        pipe3_phy_status,
  output logic [1:0]  pipe3_rx_lfps,
  input  logic [31:0] pipe4_tx_data,
  input  logic [3:0]  pipe4_tx_datak,
  input  logic        pipe4_tx_elecidle,
  input  logic        pipe4_tx_detectrx,
  input  logic [1:0]  pipe4_tx_lfps,
  input  logic [1:0]  pipe4_powerdown,
  output logic [31:0] pipe4_rx_data,
  output logic [3:0]  pipe4_rx_datak,
  output logic        pipe4_rx_valid,
  output logic        pipe4_rx_elecidle,
  output logic [2:0]  pipe4_rx_status,
  output logic        pipe4_phy_status,
  output logic [1:0]  pipe4_rx_lfps
);

  import usb_ss_phy_lanes::*;

  // Clock from the PLL, locked to refclk
  assign pclk = refclk;

  // PLL lock
  int unsigned lock_count;
  logic        locked;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      lock_count <= 0;
      locked <= 1'b0;
    end else if (!locked) begin
      lock_count <= lock_count + 1;
      locked <= (lock_count + 1 >= lock_cycles);
    end
  end

  // Lanes
  logic [31:0] tx_data     [5];
  logic [3:0]  tx_datak    [5];
  logic        tx_elecidle [5];
  logic        tx_detectrx [5];
  logic [1:0]  tx_lfps     [5];
  logic [1:0]  powerdown   [5];
  logic [31:0] rx_data     [5];
  logic [3:0]  rx_datak    [5];
  logic        rx_valid    [5];
  logic        rx_elecidle [5];
  logic [2:0]  rx_status   [5];
  logic        phy_status  [5];
  logic [1:0]  rx_lfps     [5];

  assign tx_data[0] = pipe0_tx_data;
  assign tx_datak[0] = pipe0_tx_datak;
  assign tx_elecidle[0] = pipe0_tx_elecidle;
  assign tx_detectrx[0] = pipe0_tx_detectrx;
  assign tx_lfps[0] = pipe0_tx_lfps;
  assign powerdown[0] = pipe0_powerdown;
  assign pipe0_rx_data = rx_data[0];
  assign pipe0_rx_datak = rx_datak[0];
  assign pipe0_rx_valid = rx_valid[0];
  assign pipe0_rx_elecidle = rx_elecidle[0];
  assign pipe0_rx_status = rx_status[0];
  assign pipe0_phy_status = phy_status[0];
  assign pipe0_rx_lfps = rx_lfps[0];
  assign lane0_tx_p = !pipe0_tx_elecidle;
  assign lane0_tx_n = 1'b0;
  assign tx_data[1] = pipe1_tx_data;
  assign tx_datak[1] = pipe1_tx_datak;
  assign tx_elecidle[1] = pipe1_tx_elecidle;
  assign tx_detectrx[1] = pipe1_tx_detectrx;
  assign tx_lfps[1] = pipe1_tx_lfps;
  assign powerdown[1] = pipe1_powerdown;
  assign pipe1_rx_data = rx_data[1];
  assign pipe1_rx_datak = rx_datak[1];
  assign pipe1_rx_valid = rx_valid[1];
  assign pipe1_rx_elecidle = rx_elecidle[1];
  assign pipe1_rx_status = rx_status[1];
  assign pipe1_phy_status = phy_status[1];
  assign pipe1_rx_lfps = rx_lfps[1];
  assign lane1_tx_p = !pipe1_tx_elecidle;
  assign lane1_tx_n = 1'b0;
  assign tx_data[2] = pipe2_tx_data;
  assign tx_datak[2] = pipe2_tx_datak;
  assign tx_elecidle[2] = pipe2_tx_elecidle;
  assign tx_detectrx[2] = pipe2_tx_detectrx;
  assign tx_lfps[2] = pipe2_tx_lfps;
  assign powerdown[2] = pipe2_powerdown;
  assign pipe2_rx_data = rx_data[2];
  assign pipe2_rx_datak = rx_datak[2];
  assign pipe2_rx_valid = rx_valid[2];
  assign pipe2_rx_elecidle = rx_elecidle[2];
  assign pipe2_rx_status = rx_status[2];
  assign pipe2_phy_status = phy_status[2];
  assign pipe2_rx_lfps = rx_lfps[2];
  assign lane2_tx_p = !pipe2_tx_elecidle;
  assign lane2_tx_n = 1'b0;
  assign tx_data[3] = pipe3_tx_data;
  assign tx_datak[3] = pipe3_tx_datak;
  assign tx_elecidle[3] = pipe3_tx_elecidle;
  assign tx_detectrx[3] = pipe3_tx_detectrx;
  assign tx_lfps[3] = pipe3_tx_lfps;
  assign powerdown[3] = pipe3_powerdown;
  assign pipe3_rx_data = rx_data[3];
  assign pipe3_rx_datak = rx_datak[3];
  assign pipe3_rx_valid = rx_valid[3];
  assign pipe3_rx_elecidle = rx_elecidle[3];
  assign pipe3_rx_status = rx_status[3];
  assign pipe3_phy_status = phy_status[3];
  assign pipe3_rx_lfps = rx_lfps[3];
  assign lane3_tx_p = !pipe3_tx_elecidle;
  assign lane3_tx_n = 1'b0;
  assign tx_data[4] = pipe4_tx_data;
  assign tx_datak[4] = pipe4_tx_datak;
  assign tx_elecidle[4] = pipe4_tx_elecidle;
  assign tx_detectrx[4] = pipe4_tx_detectrx;
  assign tx_lfps[4] = pipe4_tx_lfps;
  assign powerdown[4] = pipe4_powerdown;
  assign pipe4_rx_data = rx_data[4];
  assign pipe4_rx_datak = rx_datak[4];
  assign pipe4_rx_valid = rx_valid[4];
  assign pipe4_rx_elecidle = rx_elecidle[4];
  assign pipe4_rx_status = rx_status[4];
  assign pipe4_phy_status = phy_status[4];
  assign pipe4_rx_lfps = rx_lfps[4];
  assign lane4_tx_p = !pipe4_tx_elecidle;
  assign lane4_tx_n = 1'b0;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    logic [1:0] last_powerdown;
    logic [2:0] status_delay;
    logic       detecting;
    logic       detect_result;

    // Near end seen by the testbench
    always_ff @(posedge pclk) begin
      near_tx_data[lane]     <= tx_data[lane];
      near_tx_datak[lane]    <= tx_datak[lane];
      near_tx_elecidle[lane] <= tx_elecidle[lane];
      near_tx_detectrx[lane] <= tx_detectrx[lane];
      near_tx_lfps[lane]     <= tx_lfps[lane];
      near_powerdown[lane]   <= powerdown[lane];
    end

    // Receive path, power state changes and receiver detection
    always_ff @(posedge pclk or negedge reset_n) begin
      if (!reset_n) begin
        rx_data[lane]     <= '0;
        rx_datak[lane]    <= '0;
        rx_valid[lane]    <= 1'b0;
        rx_elecidle[lane] <= 1'b1;
        rx_status[lane]   <= '0;
        phy_status[lane]  <= 1'b1;
        rx_lfps[lane]     <= '0;
        last_powerdown    <= 2'd2;
        status_delay      <= '0;
        detecting         <= 1'b0;
        detect_result     <= 1'b0;
      end else if (!locked) begin
        phy_status[lane]  <= 1'b1;
        last_powerdown    <= powerdown[lane];
      end else begin
        rx_elecidle[lane] <= far_tx_elecidle[lane];
        rx_lfps[lane]     <= far_tx_lfps[lane];
        if (far_tx_elecidle[lane] || powerdown[lane] != 2'd0) begin
          rx_data[lane]  <= '0;
          rx_datak[lane] <= '0;
          rx_valid[lane] <= 1'b0;
        end else begin
          rx_data[lane]  <= far_tx_data[lane];
          rx_datak[lane] <= far_tx_datak[lane];
          rx_valid[lane] <= 1'b1;
        end
        phy_status[lane] <= 1'b0;
        rx_status[lane]  <= '0;
        last_powerdown   <= powerdown[lane];
        if (status_delay != 0) begin
          status_delay <= status_delay - 1;
          if (status_delay == 1) begin
            phy_status[lane] <= 1'b1;
            if (detecting) begin
              rx_status[lane] <= detect_result ? 3'd3 : 3'd0;
              detecting <= 1'b0;
            end
          end
        end else if (powerdown[lane] != last_powerdown) begin
          status_delay <= 3'd4;
        end else if (tx_detectrx[lane] && powerdown[lane] == 2'd2 && !detecting) begin
          status_delay  <= 3'd4;
          detecting     <= 1'b1;
          detect_result <= far_present[lane];
        end
      end
    end
  end

endmodule
