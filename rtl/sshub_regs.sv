// Registers, port power and over-current, interrupt
module sshub_regs
  import sshub_pkg::*;
#(
  parameter int EVENT_COUNTERS = 8
) (
  input  logic             clk,
  input  logic             hard_rst_n,
  input  logic             rst_n,
  input  logic             scan_en,

  // Register bus from the SPI bridge
  input  logic             req,
  input  logic             we,
  input  logic [15:0]      addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,

  // Resets and hub state
  output logic             soft_reset,
  input  logic             up_reset,
  output logic             depth_valid,
  output logic [2:0]       hub_depth,
  input  logic [3:0]       lane0_state,
  output logic             suspend,
  output logic             up_enable,
  output logic             up_wake,
  input  logic             mbist_busy,

  // Board pins, raw
  input  logic             up_vbus,
  input  logic             local_pwr,
  input  logic [PORTS-1:0] port_oc_n,
  output logic [PORTS-1:0] port_pwr_en,
  output logic             irq_n,

  // Downstream port control and status, bit or entry 0 is port 1
  input  logic [3:0]       port_state [PORTS],
  output logic [PORTS-1:0] port_enable,
  output logic [PORTS-1:0] port_hot_reset,
  output logic [PORTS-1:0] port_warm_reset,
  output logic [PORTS-1:0] port_u3_req,
  output logic [PORTS-1:0] port_wake,
  output logic [PORTS-1:0] port_u1_en,
  output logic [PORTS-1:0] port_u2_en,
  output logic [7:0]       u1_timeout,
  output logic [7:0]       u2_timeout,

  // Mailbox
  output logic             mb_req,
  output logic             mb_we,
  output logic [6:0]       mb_addr,
  output logic [31:0]      mb_wdata,
  input  logic             mb_ack,
  input  logic [31:0]      mb_rdata,
  input  logic             mb_rx_full,
  input  logic [10:0]      mb_rx_len,
  input  logic             mb_rx_hasdata,
  input  logic             mb_rx_crc_ok,
  output logic             mb_rx_release,
  output logic             mb_tx_go,
  output logic [10:0]      mb_tx_len,
  output logic             mb_tx_hasdata,
  input  logic             mb_tx_busy,
  input  logic             mb_ev_rx,
  input  logic             mb_ev_txdone,

  // Event counters
  output logic             ec_sel_we,
  output logic [1:0]       ec_port,
  output logic [3:0]       ec_index,
  output logic [3:0]       ec_sel_wdata,
  output logic             ec_clear,
  input  logic [31:0]      ec_count,
  input  logic [3:0]       ec_sel
);
endmodule
