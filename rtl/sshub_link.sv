// Link layer
module sshub_link
  import sshub_pkg::*;
#(
  parameter bit UPSTREAM = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // PIPE transmit
  output logic [31:0]      tx_data,
  output logic [3:0]       tx_datak,
  output logic             tx_elecidle,
  output logic             tx_detectrx,
  output logic [1:0]       tx_lfps,
  output logic [1:0]       powerdown,

  // PIPE receive
  input  logic [31:0]      rx_data,
  input  logic [3:0]       rx_datak,
  input  logic             rx_valid,
  input  logic             rx_elecidle,
  input  logic [2:0]       rx_status,
  input  logic             phy_status,
  input  logic [1:0]       rx_lfps,

  // Port control
  input  logic             port_enable,
  input  logic             hot_reset_req,
  input  logic             warm_reset_req,
  input  logic             u3_req,
  input  logic             wake_req,
  input  logic             u1_enable,
  input  logic             u2_enable,
  input  logic [7:0]       u1_timeout,
  input  logic [7:0]       u2_timeout,
  output logic [3:0]       ltssm_state,
  output logic             link_reset,
  output logic [EVENTS-1:0] ev,

  // Received headers
  output logic             rx_hvalid,
  output logic [1:0]       rx_hidx,
  output logic [31:0]      rx_hword,
  output logic             rx_hend,
  output logic             rx_hgood,

  // Received payload
  output logic             rx_dvalid,
  output logic [31:0]      rx_dword,
  output logic             rx_dend,
  output logic [31:0]      rx_dcrc,
  output logic             rx_dcrc_ok,
  output logic             rx_dabort,

  // Credits given to the partner
  input  logic             cred_grant,
  output logic             cred_adv,

  // Headers to send
  input  logic             tx_hvalid,
  input  logic [95:0]      tx_hdr,
  input  logic [1:0]       tx_hflags,
  input  logic             tx_hdata,
  input  logic [TAGW-1:0]  tx_htag,
  input  logic             tx_hretry,
  output logic             tx_hready,
  output logic             rt_req,
  output logic [TAGW-1:0]  rt_tag,

  // Payload to send
  output logic             tx_dreq,
  output logic [TAGW-1:0]  tx_dtag,
  input  logic             tx_dvalid,
  input  logic [31:0]      tx_dword,
  input  logic             tx_dend,
  input  logic [31:0]      tx_dcrc,
  input  logic             tx_dabort,

  // Acknowledgements
  output logic             tx_acked,
  output logic [TAGW-1:0]  tx_acktag,
  output logic             tx_flush
);
endmodule
