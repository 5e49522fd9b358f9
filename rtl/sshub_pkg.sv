// Shared constants
package sshub_pkg;

  // Lanes and ports
  localparam int LANES = 5;
  localparam int PORTS = 4;

  // Special symbols (byte value with datak set)
  localparam logic [7:0] K_SKP = 8'h3C;
  localparam logic [7:0] K_SDP = 8'h5C;
  localparam logic [7:0] K_EDB = 8'h7C;
  localparam logic [7:0] K_COM = 8'hBC;
  localparam logic [7:0] K_SHP = 8'hFB;
  localparam logic [7:0] K_END = 8'hFD;
  localparam logic [7:0] K_SLC = 8'hFE;
  localparam logic [7:0] K_EPF = 8'hF7;

  // Framing words, symbol 0 in bits 7:0
  localparam logic [31:0] W_HPSTART  = {K_EPF, K_SHP, K_SHP, K_SHP};
  localparam logic [31:0] W_DPPSTART = {K_EPF, K_SDP, K_SDP, K_SDP};
  localparam logic [31:0] W_DPPEND   = {K_EPF, K_END, K_END, K_END};
  localparam logic [31:0] W_DPPABORT = {K_EPF, K_EDB, K_EDB, K_EDB};
  localparam logic [31:0] W_LCSTART  = {K_EPF, K_SLC, K_SLC, K_SLC};
  localparam logic [31:0] W_SKP      = {K_SKP, K_SKP, K_SKP, K_SKP};
  localparam logic [31:0] W_COM      = {K_COM, K_COM, K_COM, K_COM};

  // Training sequence identifiers
  localparam logic [7:0] TS1_ID = 8'h4A;
  localparam logic [7:0] TS2_ID = 8'h45;

  // Header packet types, DW0[4:0]
  localparam logic [4:0] TYPE_LMP = 5'h00;
  localparam logic [4:0] TYPE_TP  = 5'h04;
  localparam logic [4:0] TYPE_DP  = 5'h08;
  localparam logic [4:0] TYPE_ITP = 5'h0C;

  // Transaction packet subtypes, DW1[3:0]
  localparam logic [3:0] TP_ACK  = 4'h1;
  localparam logic [3:0] TP_NRDY = 4'h2;
  localparam logic [3:0] TP_ERDY = 4'h3;

  // Link command classes, info[10:7]
  localparam logic [3:0] LC_LGOOD = 4'd0;
  localparam logic [3:0] LC_LCRD  = 4'd1;
  localparam logic [3:0] LC_LRTY  = 4'd2;
  localparam logic [3:0] LC_LBAD  = 4'd3;
  localparam logic [3:0] LC_LGOU1 = 4'd4;
  localparam logic [3:0] LC_LGOU2 = 4'd5;
  localparam logic [3:0] LC_LGOU3 = 4'd6;
  localparam logic [3:0] LC_LAU   = 4'd7;
  localparam logic [3:0] LC_LXU   = 4'd8;
  localparam logic [3:0] LC_LPMA  = 4'd9;
  localparam logic [3:0] LC_LUP   = 4'd10;

  // Link training and status states, as reported in PORT_STATUS
  localparam logic [3:0] LS_DISABLED = 4'd0;
  localparam logic [3:0] LS_INACTIVE = 4'd1;
  localparam logic [3:0] LS_RXDETECT = 4'd2;
  localparam logic [3:0] LS_POLLING  = 4'd3;
  localparam logic [3:0] LS_U0       = 4'd4;
  localparam logic [3:0] LS_U1       = 4'd5;
  localparam logic [3:0] LS_U2       = 4'd6;
  localparam logic [3:0] LS_U3       = 4'd7;
  localparam logic [3:0] LS_RECOVERY = 4'd8;
  localparam logic [3:0] LS_HOTRESET = 4'd9;
  localparam logic [3:0] LS_WARMRESET = 4'd10;

  // PIPE power states
  localparam logic [1:0] PD_P0 = 2'd0;
  localparam logic [1:0] PD_P1 = 2'd1;
  localparam logic [1:0] PD_P2 = 2'd2;
  localparam logic [1:0] PD_P3 = 2'd3;

  // LFPS requests and indications
  localparam logic [1:0] LFPS_NONE  = 2'd0;
  localparam logic [1:0] LFPS_BURST = 2'd1;
  localparam logic [1:0] LFPS_WARM  = 2'd2;

  // Link event pulses, index into ev
  localparam int EV_HDR_RX     = 0;
  localparam int EV_HDR_TX     = 1;
  localparam int EV_WORD_RX    = 2;
  localparam int EV_WORD_TX    = 3;
  localparam int EV_LBAD_TX    = 4;
  localparam int EV_LBAD_RX    = 5;
  localparam int EV_RETRY      = 6;
  localparam int EV_RECOVERY   = 7;
  localparam int EV_U1         = 8;
  localparam int EV_U2         = 9;
  localparam int EV_U3         = 10;
  localparam int EV_CRC32_ERR  = 11;
  localparam int EV_HDR_ERR    = 12;
  localparam int EV_NO_CREDIT  = 13;
  localparam int EV_U0_CYCLE   = 14;
  localparam int EV_DEFERRED   = 15;
  localparam int EVENTS        = 16;

  // Transmit tags: 0 to 15 header store slots or merge retry entries, 16 the ITP register
  localparam int TAGW = 5;
  localparam logic [TAGW-1:0] TAG_ITP = 5'd16;

endpackage
